Engineering change orders
=========================

Once the block is signed off, its RTL, scripts and settings stay as they are,
so that ``make`` rebuilds the signed-off database from a clean checkout. A
later change is made on that database, by a script, and is signed off on its
own. There are two kinds.

Timing ECO
----------

A timing ECO repairs setup or hold on the routed block without changing its
function, for example after a new corner, a changed port budget or a late
look at the parasitics. ``make eco`` runs ``flow/eco.tcl``:

1. It reads the final database (``build/pnt/6_final.odb``) and the
   parasitics of the last sign-off run, ``SS.spef`` and ``FF.spef`` from the
   folder ``ECO_PARASITICS`` (by default ``build/signoff/pnt/parasitics``,
   which a whole sign-off run leaves behind).
2. It removes the fill, repairs setup with the flow's margin and hold with no
   margin, since the parasitics are already the extracted ones.
3. Cells the repair did not touch are locked through legalization, so only
   new and resized cells move. Global routing is incremental, and the
   detailed router redoes only the changed nets.
4. It puts the fill back and writes ``7_eco.odb``, ``7_eco.def`` and the
   netlist ``7_eco.v`` next to the final database, which it leaves unchanged.

The block owner then streams the GDS from ``7_eco.def`` and runs the sign-off
on the ECO database: a copy of ``signoff/pnt.toml`` whose ``[files]`` name
``7_eco.def`` and its GDS, with a ``[frozen]`` table that starts from
``6_final.def`` and keeps ``logic``, ``pins`` and ``outline``. The frozen
check then proves that only sizes and buffers changed, and equivalence
proves the netlist against the same RTL. Run r08 is such a round on an
earlier layout; it gained nothing there, because the misses were structural,
and its database was not kept.

Functional ECO
--------------

A functional ECO changes what the block does after the layout is frozen. It
never edits the frozen RTL, tests or scripts. The change is a patch in
``eco/NAME/`` (``patch -p1`` on the repository) with its reason in a short
README, and its own sign-off configuration, ``signoff/pnt_NAME.toml``, which
includes locked limits of that name and holds a ``[frozen]`` table on 1.0's
``6_final.def``. Release 1.1 (``eco/saturation``, ``make eco-saturation``)
is the first such change, and its make target runs these steps:

1. ``make eco-source`` copies ``rtl``, ``tb``, ``model``, ``tests``, ``doc``
   and ``design.json`` to ``build/eco/saturation/src``, applies the patch, and
   writes ``build/eco/saturation/design.json``, the design description that
   sign-off reads, with every path led by that folder. ``make eco-test`` runs
   the model tests and the testbench there.
2. The patched RTL is synthesized with the released settings
   (``build/eco/saturation/pnt/synth.v``). ``scripts/eco_targets.py`` compares
   its registers with 1.0's netlist. Registers found only in the new netlist
   are new, and ``eco/saturation/registers.txt`` names the existing registers
   whose next state the patch changes. ``flow/eco_cones.tcl`` writes the fan-in
   cone of each such register, back to registers, clock gates, SRAMs and
   ports, which the old database already has.
3. ``flow/eco_route.tcl`` loads a copy of 1.0's final database and swaps the
   cones in (``flow/eco_apply.tcl``). Every cone cell is built new, even
   where the old database has the same gate, and every old net that gains new
   loads gets a buffer beside its driver that carries them. Sharing gates hung
   the new loads on nets that 1.0's repair had sized for their old ones, and
   cost 600 ps on the read decode. The cones that the changed registers leave
   behind are swept.
4. New cells start at the mean place of their neighbours (a register follows
   its data input alone, so that a long wire falls on its output) and are
   spread by an incremental global placement and legalized, with every old
   cell and the isolating buffers locked. Each new register joins the nearest
   leaf net of its clock tree, at most four to a leaf. The new logic is then
   sized and buffered on placement wires with every old cell under
   dont_touch, and hold is repaired.
5. Spare cells are placed (``flow/eco_spares.tcl``), and each spare
   flip-flop joins the ``clk`` leaf net whose driver is nearest. The new and
   spare scan flip-flops are stitched into the chains of their own clock
   where they add the least wire, so that the core chains still differ by at
   most one flip-flop, and a new ``apb_clk`` flip-flop goes into the APB
   chain (``flow/eco_scan.tcl``, which writes ``scan_chains.txt`` of 1.1).
6. Nets whose pins changed, or whose cells moved or were resized, lose their
   wires. Global routing is incremental and the detailed router routes only
   those nets.
7. ``flow/eco_repair.tcl`` extracts the ECO layout, and while setup or hold
   misses it runs the routed repair with the flow's margins (5 ps setup, 5 ps
   hold on routed wires). A round that gains nothing is followed by a round of
   useful-skew buffers on the capture registers, as in the flow's routing
   stage. Each round routes its changes and extracts again.
8. The finish stage of the flow (``flow/finish.tcl``) fills and writes the
   final database, DEF and netlist, the GDS is streamed, and the hand-off views
   are written. The abstract LEF and the Liberty views are committed as
   ``views/pnt_saturation*``, and the netlist and SPEF are built by
   ``make eco-views`` and handed over from the build folder.

Starting utilization is measured on the ECO netlist, 1.0's synthesized
netlist with the same cone swap (``flow/eco_netlist.tcl``), because a whole
resynthesis moves by more than the block's headroom. Without a clock tree, the
ECO netlist clocks each new register from the net of an old register on the
same clock, so that sign-off's equivalence and gate-level checks can use it. The whole resynthesis is
the reference of the equivalence checks. Run r21 records the first round of
release 1.1, and r23 the second, which added the flush bit of the register
file and picked the spare flip-flops' clock leaves by their drivers.

Metal-only changes
------------------

Release 1.1 also placed 400 spare cells in 40 clusters, listed in
:doc:`integration`. A later fix that fits in them can be made without moving
a cell: the spare gates are connected in place of their tie nets, the touched
nets lose their wires, and global and detailed routing run incrementally as in
step 6. The ``[frozen]`` table of such a change keeps ``base_layers`` and names
the metal and via layers that may change.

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

A functional ECO changes what the block does, for example a register field or
a fix in one unit, after the layout is frozen. It never edits the frozen RTL,
tests or scripts. Instead:

* The RTL and test change is a patch in ``eco/NAME/`` (``patch -p1`` on the
  repository), with its reason in a short README beside it.
* A make target applies the patch to a copy of the repository under
  ``build/eco/NAME``, runs the testbench there, synthesizes the changed RTL,
  and runs an ECO script on a copy of the final database that swaps in the
  changed logic, preferably on spare cells and upper metal only.
* The ECO has its own sign-off configuration, ``signoff/pnt_NAME.toml``. It
  includes the same locked limits, names the ECO's own files, and holds a
  ``[frozen]`` table on ``6_final.def`` that lists what may change (for a
  metal-only change, ``base_layers`` kept and the changed layers named) and
  the targets the ECO must reach. Equivalence then compares the ECO netlist
  with the patched RTL.

No functional ECO has been built for PNT so far, so this flow is described
here but not yet scripted.

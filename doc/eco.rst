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
   folder ``ECO_PARASITICS`` (by default ``build/signoff/pnt_saturation/parasitics``,
   which a whole sign-off run leaves behind).
2. It removes the fill, repairs setup with the flow's margin and hold with no
   margin, since the parasitics are already the extracted ones.
3. Cells the repair did not touch are locked through legalization, so only
   new and resized cells move. Global routing is incremental, and the
   detailed router redoes only the changed nets.
4. It puts the fill back and writes ``7_eco.odb``, ``7_eco.def`` and the
   netlist ``7_eco.v`` next to the final database, which it leaves unchanged.

The block owner then streams the GDS from ``7_eco.def`` and runs the sign-off
on the ECO database: a copy of ``signoff/pnt_saturation.toml`` whose ``[files]`` name
``7_eco.def`` and its GDS, with a ``[frozen]`` table that starts from
``6_final.def`` and keeps ``logic``, ``pins`` and ``outline``. The frozen
check then proves that only sizes and buffers changed, and equivalence
proves the netlist against the same RTL. Run r08 is such a round on an
earlier layout; it gained nothing there, because the misses were structural,
and its database was not kept.

Functional ECO
--------------

A functional ECO changes what the block does after the layout is frozen. The
change is a patch in ``eco/NAME/`` with its reason, carried as the changed
registers' fan-in cones into a copy of the routed database, with the pins,
outline and untouched cells kept. Release 1.1's saturation counts were first
made this way on release 1.0's database (``eco/saturation``, runs r21 to r25).
The repairs that followed changed the ingress, drain, tracker and register
file too widely for such a round, so release 1.1 is now laid out anew from its
own RTL with release 1.0's pins and outline (``runs/r26_relayout.rst``). The
patch, its faults and the ECO scripts (``flow/eco_*.tcl`` other than
``flow/eco.tcl``, ``scripts/eco_*``) stay in the tree outside the build and
CI, and run at commit ced1178 with ``make eco-saturation``, where
``doc/eco.rst`` gives their steps.

The layout of this tree has no spare cells, so a metal-only change has nothing
to connect. A later functional change is either a cone ECO as above or a new
layout run with the frozen pins.

r21: release 1.1 ECO round (saturation counts)
===============================================

``make eco-saturation THREADS=8`` on commit 9121152 (with 35fdb3b's views and
checks) took the released routed database of 1.0, rebuilt byte for byte
(final DEF sha256 f0b334a5...), through the ECO of :doc:`../doc/eco`. The
patched RTL synthesized to 142,805 cells. 143 of its registers are new (the
eight 16-bit counts, the lane and slot clip flags, the two slot events with
their streams and the read's pending flag) and 33 changed (the read data and
error of the core side of the register file). Their cones hold 2,091 cells
over 1,631 leaves in the old database.

Cells and nets
--------------

=================================================== =========
Item                                                Count
=================================================== =========
Cone cells and registers carried                    2,234
Buffers that keep new loads off old nets            1,488
Cells swept from the replaced cones                 913
Repair on placement wires (new cells only):         578 buffers,
                                                    3,462 resized
Hold buffers before routing                         33
Spare cells (40 clusters)                           400
New and spare flip-flops stitched into chains       183
Nets rerouted after the edits                       7,145
Routed repair, round 1                              5 buffers, 130
                                                    resized, 160 hold
                                                    buffers
Placed cells after the round (no fill, no taps)     178,852
=================================================== =========

The new registers joined 41 leaf nets of the existing clock tree, at most
four to a leaf. An earlier dev round gave each group of twelve a cloned leaf
buffer on the nearest leaf's parent net. Their new input wires set the
clusters up to 90 ps apart, and routing ended at -129 ps against -33 ps with
the leaf joins. In that round a repair before routing that sized the whole
design changed 115,383 cells and rerouted 81,145 nets, so the repair now runs
with every old cell under dont_touch. The counter path itself went from 20
logic levels to 11 once the upper 12 bits were incremented from the register
alone and picked by the low carry (the patch's RTL).

The re-stitch added 2,267 um of scan links (Manhattan), 299 um at most for
one flip-flop. The chains hold 2,085 or 2,086 flip-flops, as listed in
:doc:`../doc/integration`.

Repair rounds
-------------

Figures from the flow's extraction of the ECO layout
(``build/eco/saturation/pnt/eco_repair_rounds.txt``):

===================== ========== ========= ==========
Point                 Setup (ps) Hold (ps) TNS (ps)
===================== ========== ========= ==========
Placement estimate    -21.2      +10.0     --
After routing         -32.8      -18.0     -392.2
After repair round 1  +4.7       +9.8      0
Final database        +4.76      +9.79     0
===================== ========== ========= ==========

The worst path before repair ran from a count's register to the next count
bit. Round 1 of the routed repair kept four of its inner steps (setup +2.7,
+3.4, +4.2 ps, then +4.7 ps) and cleaned hold with 160 buffers. The finish
stage moved no SLVT cell back to LVT, since none had 50 ps to spare
(32.9% SLVT).

Checks on the ECO layout
------------------------

::

   make eco-check-floorplan   16 passed, 0 failed
   make eco-check-route       8 passed, 0 failed (setup 4.75 ps, hold 9.77 ps, router violations 0)
   make eco-check-targets     7 passed, 0 failed (starting utilization 55.9%, 66,566 um2, on the ECO netlist)
   make eco-scan-flush        SCAN FLUSH PASS (15 core chains of 2,085 or 2,086, chain 15 of 83)
   make eco-reset-x           RESET X PASS

The picture marks the new logic (red), the new and changed registers (orange)
and the spare cells (blue). The new logic lies in the register file's core
side, in the middle of the logic band, and beside the egress on the east.

.. image:: ../doc/figures/pnt_saturation_eco.png
   :width: 600

r23: release 1.1, second ECO round (flush bit, spare clock leaves)
==================================================================

``make eco-saturation THREADS=8`` on commit 9de2774 took 1.0's routed database,
rebuilt byte for byte from an empty build folder (final DEF sha256
f0b334a5...), through the ECO of :doc:`../doc/eco` again. Two things had kept
1.1 from sign-off after r21 and r22:

* The ``apb_reset`` run followed by the ``saturation`` run failed. An APB reset
  in the setup phase of a SATURATIONS read let the APB side store the read's
  word, and the flush after the reset read it and cleared the count (review
  E7). The same flush also cleared the tones counted since a completed read
  (E8).
* ``spare_15_flop`` had 63.3 ps of clock slew at TT against 60 ps (E9).

The patch now gives the flush a flush bit (``request_flush`` on the APB side,
``command_flush`` in the core), and the core serves a flush without any side
effect. The testbench checks the count exactly after resets in the setup
phase, the access phase and with no access, and two new faults
(``flush_clears``, ``flush_bit_stuck``) must fail it. The spare flip-flops now
join the ``clk`` leaf whose driver is nearest.

The flush bit is the first new register of the APB domain, and the re-stitch
took only ``clk`` flip-flops (E10). It now puts a flip-flop of another clock
into the cheapest link of that clock's chain.

Cells and nets
--------------

========================================== ========== ==========
Item                                       r21        r23
========================================== ========== ==========
Patched RTL, synthesized cells             142,805    143,656
New / changed registers                    143 / 33   145 / 33
Cone cells (leaves)                        2,091      2,335
                                           (1,631)    (1,643)
Cells added / removed by the swap          3,722 /    3,978 /
                                           913        913
Buffers that keep new loads off old nets   1,488      1,498
Repair on placement wires                  578 buf.,  809 buf.,
                                           3,462 res. 3,595 res.
Hold buffers before routing                33         38
Spare cells (40 clusters)                  400        400
Flip-flops stitched into chains            183        185
Nets rerouted after the edits              7,145      7,783
Placed cells (no fill, taps or SRAMs)      178,852    179,397
========================================== ========== ==========

The chains: 2,085 or 2,086 flip-flops on each core chain, and 84 on the APB
chain, which took ``u_regs.u_apb.request_flush``. The re-stitch added 2,200 um
of scan links (Manhattan), 303 um at most for one flip-flop.

Repair rounds
-------------

From ``build/eco/saturation/pnt/eco_repair_rounds.txt``, on the flow's own
extraction of the ECO layout:

===================== ========== ========= ==========
Point                 Setup (ps) Hold (ps) TNS (ps)
===================== ========== ========= ==========
After routing         -28.4      -18.3     -939.4
Round 1, repair       -3.9       +7.2      -9.3
Round 2, repair       -3.9       +7.2      -9.3
Round 3, useful skew  -0.2       +7.2      -0.3
Round 4, repair       +5.6       +7.2      0
===================== ========== ========= ==========

After routing the worst ends were old ones in the ingress skid
(``u_ingress.u_skid.count[0]``) and the register file's readback, whose nets
the swap rerouted. Round 2 undid its own repair for too little gain, so
round 3 gave 20 useful-skew buffers to 30 capture registers, and round 4
closed the last ends on a clock gate's enable and the skid entries.

Checks on the ECO layout
------------------------

::

   make eco-check-floorplan   16 passed, 0 failed
   make eco-check-route       8 passed, 0 failed (setup 5.56 ps, hold 7.24 ps, router violations 0)
   make eco-check-targets     7 passed, 0 failed (starting utilization 55.9%, 66,572 um2, on the ECO netlist; SLVT 32.8%)
   make eco-scan-flush        SCAN FLUSH PASS (15 core chains of 2,085 or 2,086, chain 15 of 84)
   make eco-reset-x           RESET X PASS
   make eco-equiv             EQUIVALENCE PASS (routed ECO netlist against the patched RTL)

A sign-off run of slack, electrical and clocks alone on this layout gave setup
+8.5 ps at SS and hold +5.4 ps at FF, and no clock pin over the slew limit:
clocks failed only on the pending row of the spare flip-flop's slew, which
matched nothing any more and was removed.

The picture marks the new logic (red), the new and changed registers (orange)
and the spare cells (blue), from this layout:

.. image:: ../doc/figures/pnt_saturation_eco.png
   :width: 600

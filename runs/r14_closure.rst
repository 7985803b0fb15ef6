r14: the APB reset fix through the flow, useful skew and the SRAM clock lead
============================================================================

The APB reset fix (commits f414567, then c257540) changed a few gates of the
APB side, and synthesis of the whole block moved more than the change:
146,220 cells for f414567's RTL and 145,381 for c257540's (31,186 registers,
66,173 um2), against 142,748 before, with adders mapped differently in units
that the change does not touch. f414567's layout closed as r13's did (setup
+8.0 ps at SS and hold +9.0 ps at FF in the sign-off's slack check), but its
crossings failed, and c257540's layout did not close with the flow as it was.

=================================== ======== ======== ======== =========== =========
Layout of c257540                   Tree     Routed   Final    TNS (ps)    Sign-off
                                    (ps)     GR (ps)  (ps)                 SS (ps)
=================================== ======== ======== ======== =========== =========
Flow as at r13 (skew limit 30 ps)   -58.0    -28.5    -16.7    -140.8      -13.5
Timing ECO on sign-off parasitics   --       --       -13.8    -61.6       --
Skew limit 57 ps                    -31.3    -27.2    -9.3     -29.0       -5.9
Skew limit 57 ps, useful skew       -31.3    -1.6     +3.8     0           --
Skew limit 30 ps, useful skew       -58.0    -11.2    -1.35    -1.35       --
=================================== ======== ======== ======== =========== =========

The misses are long tracker paths (``u_recip_p.recip`` into
``innovation_sum_7``, the gain's ``sum``), an ingress skid path and the
front end's derotation products, 30 ends at most. In each, the tree reaches
the launch register 50 to 75 ps after the capture register (456 against
403 ps at SS on the worst path), so the path loses the skew. Timing repair on
the routed database with the sign-off parasitics (``make eco``) gained 0.1 ps,
as in r08: the paths are already SLVT and short of logic to resize. A looser
skew bound let the tree builder balance differently, but it found nothing to
gain by skew on purpose (its report is in tools/log_excerpts.rst), and the
sign-off still missed.

The route stage now gives the tree skew on purpose where it is missing: after
repair on global-route wires, each register at a failing end whose own
outputs keep 40 ps of setup slack, and which is not on a port path, gets a
BUFx2 on its clock pin, one for the registers of a leaf net (50 buffers for
130 registers; 22 to 47 ps each at SS). Repair then runs again for setup and
hold before detailed routing. The skew bound stays at 30 ps, which the port
budgets need.

The SRAM clock branch then led the registers by 69.7 ps at FF on the sign-off
parasitics, against its target of 75 ps: the tree stage sets the lead on
placement wires (82.8 ps there), and the routed register tree came out 13 ps
earlier. The tree stage now aims 15 ps above the target, and the finish stage
fails when the routed lead is under it.

Timing repair at placement also moved loads back onto the ``rst_n`` pin,
past the port buffer that the place stage inserts by hand, and the sign-off's
electrical check failed on it, on the layout of c257540 and on the first
useful-skew trial::

   FAIL  electrical   12 of 13 items passed
           fail port_buffers: 1 ports meet logic with no buffer or pad between: rst_n

The three port nets that the place stage buffers by hand are now kept as they
are. That changed placement repair enough that the tree stage ends at
-23.4 ps (from -58.0), and the route stage needs only 6 skew buffers for 11
registers. The flow was run from an empty build folder in a fresh clone of
commit 5853e7f, at 8 threads, in about 9 minutes.

=================================== ============ ============
Layout                              c257540      5853e7f
=================================== ============ ============
Synthesized cells                   145,381      145,381
Tree stage WNS (flow)               -58.0 ps     -23.4 ps
Route stage WNS on GR wires         -28.5 ps     +4.6 ps
Useful-skew buffers (registers)     --           6 (11)
Final WNS / TNS (flow)              -16.7 / -141 +6.2 / 0
Final hold (flow)                   +8.6 ps      +9.3 ps
Sign-off setup, func, SS            -13.5 ps     +4.8 ps
Sign-off hold, func, FF             +8.3 ps      +8.9 ps
Sign-off slack items                47 of 48     48 of 48
SRAM clock lead FF / SS (sign-off)  68.6 / 138.3 89.0 / 173.3
Placed cells, taps and fill aside   --           176,352
Router violations                   0            0
=================================== ============ ============

The sign-off figures come from ``signoff run --only`` runs on that build
(slack, clocks, electrical, SDC, constraints, corners, exceptions, parasitics,
size, placement, bench, power, routing and goals, with ``--record``), which
renewed ``runs/signoff.csv`` for the release run. A first run of them with
eight jobs beside two DRC runs ran out of memory in the timing checks (the
timer was killed, and those checks ended in an error); they were run again
with three jobs. The project's own checks on the same build: floorplan 16 of
16, route 8 of 8, scan flush and reset X pass, the routed netlist is
equivalent to the RTL, and targets 6 of 7, where the starting utilization is
56.1% against 56% (see the specification's RTL freeze section).

The views read back as the flow wrote them: a second fresh clone built the
same final DEF, abstract and Liberty views byte for byte.

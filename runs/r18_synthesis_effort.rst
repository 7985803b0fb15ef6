r18: synthesis at high effort, and useful skew on routed wires
==============================================================

The release candidate of r17 (commit 2f6182e) signed off, but the project's
target check failed on the starting utilization, and with it CI::

   FAIL utilization      56.1% of the core at synthesis (66830 um2), sized for 56%

The netlist of c257540 had come out 0.25% larger than the freeze netlist,
because synthesis mapped adders differently in units that the APB fix did
not touch. The synthesis log had advised more effort on every run, since its
estimate missed the clock::

   Note: [FLOW-044] the clock is missed by 13.1%: --effort 3 (synthesize -effort high) wins some
   3% of the period in six times the time and meets one such miss in nine

At high effort the same RTL gives 4,995 fewer cells and 528 um2 less area,
and an estimate 5 ps nearer the clock, in 43 s. Medium effort with the
area goal gave 66,069 um2, too little to matter, and was not taken further.

=============================== ============ ============
Synthesis of c257540's RTL      Medium       High
=============================== ============ ============
Cells                           145,381      138,386
Registers                       31,186       31,186
Area by Liberty (um2)           66,172.6     65,644.9
Cell outlines (um2)             66,830       66,303
Starting utilization            56.1%        55.7%
Estimated miss after layout     91 ps        86 ps
=============================== ============ ============

Closure on the new netlist
--------------------------

The flow as it was closed the tree and global route (+2.2 ps), but the
detailed route left ten lane-1 derotation ends short, all from three launch
registers of the front end (``u_front.x_i[17]``, ``x_q[21]``, ``x_q[22]``)::

   -7.76  u_front.g_derotate[1].u_derotate.real_imag[21]$_DFF_P_/D <- u_front.x_i[17]$_DFF_P_/QN
   -5.94  u_front.g_derotate[1].u_derotate.real_imag[26]$_DFF_P_/D <- u_front.x_i[17]$_DFF_P_/QN
   -5.26  u_front.g_derotate[1].u_derotate.imag_imag[21]$_DFF_P_/D <- u_front.x_q[21]$_DFF_P_/QN

The launch and capture registers lie 7 um apart, but the tree reaches them
through different halves of its root: the launch at 537.9 ps (late) and the
capture at 455.7 ps (early), 55 ps against the path after pessimism removal.
The logic itself takes 608 ps. The routed repair had taken the worst end from
-13.3 to -7.8 ps and had nothing more to resize. The capture registers keep 80
to 250 ps of slack at their outputs, so they can give skew.

The route stage now runs the useful-skew step a second time after detailed
routing, on extracted wires, in up to three rounds: each round picks the ends
under the 5 ps setup margin, buffers their capture registers' clocks, repairs
hold, places the new cells with the others locked and reroutes the nets that
changed. The first trial buffered only failing ends and repaired no hold, and
a scan neighbour of a buffered register lost its hold margin. The second
repaired hold to the global-route margin of 10 ps, and 2,073 hold buffers went
in where the routed wires already met hold with a few ps to spare. On routed
wires the flow's hold figure lies within a few tenths of a ps of sign-off's
(9.27 against 8.9 ps in r17), so the rounds repair hold to 5 ps.

=================================== ========= ======== ========= ==============
Route stage on the high-effort      WNS (ps)  TNS (ps) Hold (ps) Buffers added
netlist, final database (flow)                                   after routing
=================================== ========= ======== ========= ==============
Useful skew at global route only    -7.76     -40.2    +8.62     --
One round, failing ends, no hold    -3.89     -8.6     +2.28     2 skew
Three rounds, failing ends, hold    -0.05     -0.05    +12.98    4 skew, 2,401
to 10 ps                                                         hold
Three rounds, ends under 5 ps,      +4.85     0        +10.24    11 skew, 352
hold to 5 ps                                                     hold
=================================== ========= ======== ========= ==============

In the last row the first round buffered 23 registers on 10 leaf nets and the
second one register, and the third found nothing to do. The sign-off's slack
check on that layout (``--only slack,electrical``) gave::

   PASS  electrical   13 of 13 items passed, 934 s
   PASS  slack        48 of 48 items passed, 936 s
   figures: period_ns=0.694 setup_slack_ns=0.003924 hold_slack_ns=0.010026

A fresh clone of commit d9ec9c0, with an empty build folder, built the same
final DEF and netlist byte for byte (``make finish views THREADS=8``, about
10 minutes beside a DRC run).

=============================== =============== ===============
Layout                          r17 (5853e7f)   r18 (d9ec9c0)
=============================== =============== ===============
Synthesized cells               145,381         138,386
Placed cells, fill and taps     176,336         174,853
aside (sign-off count)
Useful-skew buffers             6               29
Hold buffers                    7,384           9,072
Wire length (um)                1,492,738       1,508,771
Sign-off setup at SS (ps)       +4.8            +3.9
Sign-off hold at FF (ps)        +8.9            +10.0
SRAM clock lead FF / SS (flow)  89.6 / 173.9    94.1 / 191.7
SLVT share                      33.0%           33.0%
Starting utilization            56.1%           55.7%
=============================== =============== ===============

The figures that a release compares with were renewed on this build by
``signoff run --only`` with ``--record`` on every check but DRC, with seven
jobs beside a DRC run of another seed, in 3,467 s; all 28 checks passed::

   PASS  slack        48 of 48 items passed, 1308 s
   PASS  gatesim      24 of 24 items passed, 2755 s
   PASS  mutants      2 of 2 items passed, 2818 s
   PASS  routing      6 of 6 items passed, 3452 s
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PARTIAL pnt (not signed off): 28 passed; not applicable: frozen, antenna, levels, faults, record; not run: drc

The sign-off counts 138,370 synthesized cells, where synthesis reports
138,386, and power on the workload rose from 269.7 to 270.2 mW at TT.

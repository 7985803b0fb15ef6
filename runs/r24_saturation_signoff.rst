r24: release 1.1, whole sign-off run of the second ECO layout
=============================================================

``make signoff-saturation THREADS=8 SIGNOFF_FLAGS="-j 12 --record"`` ran the
whole sign-off of the r23 layout in the working build folder, on commit
9de2774 with the uncommitted views of r23 not yet copied to ``views/``. It
took 4,020 s, and wrote the first ``pnt_saturation`` rows of
``runs/signoff.csv``.

::

   PASS  lock         2 of 2 items passed, 0 s
   FAIL  rebuilt      1 of 3 items passed, 0 s
   PASS  bench        16 of 16 items passed, 178 s
   PASS  mutants      2 of 2 items passed, 512 s
   PASS  coverage     3 of 3 items passed, 631 s
   PASS  frozen       3 of 3 items passed, 689 s
   PASS  crossings    11 of 11 items passed, 764 s
   PASS  electrical   13 of 13 items passed, 1192 s
   PASS  slack        48 of 48 items passed, 1212 s
   FAIL  equiv        4 of 6 items passed, 1366 s
   PASS  lvs          7 of 7 items passed, 1434 s
   PASS  power        4 of 4 items passed, 2575 s
   FAIL  gatesim      12 of 24 items passed, 2602 s
   PASS  ir           2 of 2 items passed, 3186 s
   PASS  drc          3 of 3 items passed, 3206 s
   PASS  clocks       16 of 16 items passed, 3366 s
   ERROR rtl          0 of 1 items passed, 3894 s
   PASS  routing      6 of 6 items passed, 4020 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  faults       12 of 12 items passed, 328 s
   SIGNOFF FAIL pnt_saturation (not signed off): 27 passed; failed: gatesim, equiv, rtl, rebuilt

The testbench, mutants, coverage, every timing corner and mode, clocks, IR,
DRC and the twelve faults passed. The four misses:

* rebuilt: the committed Liberty views were those of r21. They were renewed
  from r23 in commit 495d7af.
* equiv and gatesim: the ECO netlist (``files.synth``), which r22 had not
  compared, left the clock pins of its 145 new registers open, because only
  the layout joins them to the tree. The equivalence check found their clocks
  different and seven next states with them, and the gate-level runs of that
  netlist read wrong counts. The final netlist passed all twelve runs.
  ``flow/eco_netlist.tcl`` now clocks each new register from the net of an
  old register on the same clock. On that netlist, equiv alone passed 6 of 6
  and the synthesized netlist's gate-level runs passed.
* rtl ended in an error, not a failed point: "nothing behind [[retimed]]
  changed in the random cycles (g_lane[0].u_lane.z_i[0] ... and 391 more)".
  The same check passed in r22 on the first ECO layout, whose lanes are the
  same.

The rtl check was run again alone on this layout (``--only rtl``, 1,890 s) and
ended in the same error, and alone on 1.0's layout (991 s), where it passed
with 3,070 of 97,961 compare points resting on random cycles. On 1.0 the
check kept its first read of the RTL (a miter of 35,423 inputs). On the ECO
layout it went on to an optimized read (``read_slang-optimised``, a miter of
1,350 inputs and 3,541 outputs), whose open points lie in the lanes alone.
Its random cycles start from reset, and the lanes move only once an APB write
has set the enable and a whole symbol has arrived, so none of those points
moves and the check stops. We list it as a fault of the command
(``signoff/pending``), with ``make eco-equiv``, which proves the routed ECO
netlist equivalent to the patched RTL, standing in.

=============================== =============== ===============
Figure                          r22             r24
=============================== =============== ===============
Setup at SS, func (ps)          +11.9           +8.5
Hold at FF (ps)                 +9.5            +5.4
Scan shift setup at SS (ns)     +5.46           +5.46
Clock slew at TT, worst (ps)    63.3            43.3
                                (spare_15_flop) (spare_15_flop)
IR drop VDD / VSS               1.18% / 1.76%   1.18% / 1.76%
Power at TT (mW)                not read        270.9
Mutants, all / control          not judged      30/30, 20/20
Lines / branches                not judged      99.2% / 97.9%
Faults caught                   not judged      12 of 12
SLVT share (own check)          32.9%           32.8%
=============================== =============== ===============

r28: release 1.1 with the drain's first runs in turn, whole sign-off
====================================================================

``make signoff THREADS=8 SIGNOFF_FLAGS="-j 12 --record"`` on commit 2fe1df0,
which lays out release 1.1 again from the RTL of commit 171316a. The run
ended SIGNOFF PASS with 31 checks passed (antenna and levels do not apply),
in 6,640 s, and wrote the figures of ``runs/signoff.csv``.

Cause and fix
-------------

r27's layout held the input for 398 cycles in the testbench's even-rate
workload at two lanes. A trace of the writer showed stream 7 alone stalling,
its write pointer 12 words into the next symbol while the drain's read
pointer still sat at the previous symbol's base. The writer announces the
symbols of a symbol time one a cycle, stream 0 first, and in the cycle after
stream 0's announcement it was still the only stream pending, so the
scheduler gave it a second run. Stream 7's first run then came fifth on its
lane instead of fourth, about 530 cycles into the symbol time, one run too
late for its 14 free ring words.

The drain now picks no stream in the cycle after it picked it, so the first
runs of a symbol time go 0, 1, 2, ... 7. The same runs at two lanes then show
no stall, and the peak ring occupancy is 510 of the 512 words (the writer
stalls at 511), at each of 18 start phases of the traffic against the
drain's scan. Three and four lanes were run the same way (peak 506 and 504,
no stall). Latency stays 33 cycles and the drain of a symbol time goes from
15,936 to 15,937 cycles.

The workload run now fails on any input stall. On the RTL before the fix it
fails with::

   BENCH FAIL: input stall cycles at the plan's average rate without backpressure: 398, target 0

Lines of the run
----------------

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      3 of 3 items passed, 2 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 120 s
   PASS  design       14 of 14 items passed, 166 s
   PASS  placement    4 of 4 items passed, 206 s
   PASS  structure    7 of 7 items passed, 229 s
   PASS  bench        16 of 16 items passed, 255 s
           note: the runs took 49 s in all; over 40 s makes gatesim and mutants slow
   PASS  grid         7 of 7 items passed, 358 s
   PASS  coverage     3 of 3 items passed, 391 s
   PASS  crossings    13 of 13 items passed, 662 s
   PASS  mutants      2 of 2 items passed, 757 s
           note: survivor 101 (control): rtl/pnt_drain.sv:301: 'read_rank(k, read_first) <
           read_rank(l, read_first)' stuck at 1, in the logic of u_drain.g_lane[0].u_lane.read_grant
   PASS  equiv        6 of 6 items passed, 763 s
   PASS  frozen       3 of 3 items passed, 822 s
   PASS  macros       7 of 7 items passed, 2368 s
   PASS  lvs          7 of 7 items passed, 2523 s
   PASS  electrical   13 of 13 items passed, 2793 s
   PASS  parasitics   3 of 3 items passed, 2806 s
   PASS  slack        48 of 48 items passed, 2822 s
   PASS  corners      11 of 11 items passed, 2828 s
   PASS  gatesim      24 of 24 items passed, 4053 s
   PASS  power        4 of 4 items passed, 4469 s
   PASS  drc          3 of 3 items passed, 5286 s
           note: the deck ran on 252 of the die's 1260 windows; --seed draws others
   PASS  ir           2 of 2 items passed, 5398 s
   PASS  rtl          7 of 7 items passed, 6276 s
           note: not a full proof: 1811 of 94253 compare points rest on 20000 random cycles
   PASS  routing      6 of 6 items passed, 6580 s
   PASS  constrained  19 of 19 items passed, 6638 s
   PASS  clocks       16 of 16 items passed, 6638 s
   PASS  exceptions   3 of 3 items passed, 6638 s
   PASS  sdc          21 of 21 items passed, 6639 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       12 of 12 items passed, 583 s
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS pnt_saturation: 31 passed; not applicable: antenna, levels, record

Before and after
----------------

=============================== ================= =================
Figure                          r27 (23a24f5)     r28 (2fe1df0)
=============================== ================= =================
Cells, synthesized (placed)     145,967 (179,502) 143,070 (179,476)
Starting utilization            56.5%             56.3%
Setup at SS, sign-off           met               +4.6 ps
Hold at FF, sign-off            met               +10.0 ps
Setup / hold, flow extraction   +5.69 / +9.33 ps  +3.05 / +10.28 ps
Input stall cycles (even rate)  398               0
Drain of a symbol time          15,936 cycles     15,937 cycles
Latency                         33 cycles         33 cycles
Clock skew / slew at TT         pass              59.7 ps / 30.6 ps
Static IR drop VDD / VSS        pass              1.41% / 2.48%
Power on the workload, TT       pass (not kept)   283.1 mW
Mutants, all / control          30/30, 19/20      30/30, 19/20
Line / branch coverage          pass              99.2% / 97.5%
=============================== ================= =================

The power figure is the first on the even-rate workload. Release 1.0's
270.2 mW and the ECO's 270.9 mW came from the bursty workload, whose symbol
times end in some 3,600 idle input cycles.

Own checks on the same build
----------------------------

=================================== =====================================
Check                               Result
=================================== =====================================
Floorplan and scan                  16 of 16
Route                               8 of 8: setup +3.05 ps, hold +10.28 ps,
                                    0 router violations
Targets                             6 passed, 1 open (utilization 56.3%)
Scan flush                          16 chains, 0 wrong, 0 unknown
Four-state reset run                pass
SRAM clock lead (sign-off           92.4 ps at FF, 187.1 ps at SS
parasitics)
Equivalence of the routed netlist   equivalent
=================================== =====================================

What stays open
---------------

* The control mutant above survives this run as it did r27's. The testbench
  check that catches it (the group latency part of ``alone``, commit 16b892d)
  was written during this run, so it is not in r28's bench. Run r29 judges it.
* Starting utilization is 56.3%, over the 56% the frozen outline was sized
  for (``signoff/pending``).
* The bench's runs took 49 s beside the run's other checks, over the 40 s
  that the command asks for.
* DRC ran on 252 of 1,260 windows, LVS traces metal only, and the SRAM views
  are typical only, as for every run of this block.

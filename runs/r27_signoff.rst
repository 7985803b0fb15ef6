r27: whole sign-off of release 1.1 laid out anew
================================================

``make signoff SIGNOFF_FLAGS="-j 12 --record"`` on commit 23a24f5, whose layout
is that of r26's last row (commit ff04f65; the RTL did not change between
them). The run started at 21:22 and had not finished when this record was
written: routing, antenna, clocks, sdc, constrained, exceptions, levels,
goals and faults were still running or waiting.
Those checks are unjudged for this layout, and ``runs/signoff.csv`` was not
renewed. Lines of the run so far::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      3 of 3 items passed, 1 s
   PASS  size         2 of 2 items passed, 106 s
   PASS  design       14 of 14 items passed, 153 s
   PASS  placement    4 of 4 items passed, 182 s
   PASS  structure    7 of 7 items passed, 214 s
   PASS  bench        16 of 16 items passed, 236 s
           note: the runs took 44 s in all; over 40 s makes gatesim and mutants slow
   PASS  grid         7 of 7 items passed, 327 s
   PASS  coverage     3 of 3 items passed, 370 s
   PASS  crossings    13 of 13 items passed, 614 s
   PASS  equiv        6 of 6 items passed, 701 s
   PASS  mutants      2 of 2 items passed, 720 s
   ERROR rtl          0 of 1 items passed, 723 s
           error run: [[retimed]] registers: 'u_tracker.plus_2' matches no register of the RTL
   PASS  frozen       3 of 3 items passed, 755 s
   PASS  macros       7 of 7 items passed, 1336 s
   PASS  lvs          7 of 7 items passed, 2445 s
   PASS  electrical   13 of 13 items passed, 2567 s
   PASS  parasitics   3 of 3 items passed, 2582 s
   PASS  slack        48 of 48 items passed, 2593 s
   PASS  corners      11 of 11 items passed, 2595 s
   PASS  gatesim      24 of 24 items passed, 4116 s
   PASS  power        4 of 4 items passed, 4818 s
   PASS  drc          3 of 3 items passed, 5069 s
   PASS  ir           2 of 2 items passed, 5744 s

The ``rtl`` error is the project's: the ``[[retimed]]`` list named the
tracker's stage-2 arrays of the old tap update, which the repair replaced by
``plus_sum_1`` and ``plus_sum_2`` (and their ``minus`` twins). The list was
corrected after the run (commit f6a52a4); the check was not run again. The
project's own proof of the routed netlist against the RTL passes (``make
equiv``: equivalent, with ``scan_en`` at 0 and without the rules on clock and
reset glitches).

Mutants caught 30 of 30 in the whole draw (2 more proved equivalent) and 19 of
20 in the control draw. The survivor is ``read_rank(k, read_first) <
read_rank(l, read_first)`` stuck at 1 in ``u_drain``'s read grant, which no
run tells from the RTL; it is listed, and the test that would catch it is not
written yet.

The bench passes every run, and the workload prints ``FIGURE
input_stall_cycles 398``, which the goals check will fail as listed in
``signoff/pending``. The faults check would have run the bench as it was at
this commit, on which ``saturation_flush_clears`` passes; the ``apb_flush``
check was tightened after the run (commit 794d9df) and fails on that fault at
every step, seen in a direct run of the testbench on the patched RTL.

Completion
----------

The checks left unjudged were run the next day on the same layout, with the
tree at commit a10cb50 (the corrected ``[[retimed]]`` list and the tightened
``apb_flush`` check), as one ``--only`` run at 8 cores with its own output
folder::

   signoff run signoff/pnt_saturation.toml -j 8 --out build/signoff/rest \
     --only rtl,routing,antenna,clocks,sdc,constrained,exceptions,levels,goals,faults

   N/A   antenna      the kit has no antenna rules
   PASS  rtl          7 of 7 items passed, 2173 s
           note: not a full proof: 3147 of 101444 compare points rest on 20000 random cycles
   PASS  routing      6 of 6 items passed, 3555 s
   PASS  constrained  19 of 19 items passed, 5454 s
   PASS  exceptions   3 of 3 items passed, 5455 s
   PASS  clocks       16 of 16 items passed, 5455 s
   PASS  sdc          21 of 21 items passed, 5456 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   ERROR goals        0 of 4 items passed, 0 s
   PASS  faults       12 of 12 items passed, 956 s

The goals check has nothing to judge in a run without the bench and the
layout figures, so its error says only that. All twelve planted faults are
caught, ``saturation_flush_clears`` among them. Every check of the r27 layout
has now passed once, except the goal on input stalls, which this layout
misses (398 cycles). That layout was then replaced (r28).

Own checks on the same build:

=================================== =====================================
Check                               Result
=================================== =====================================
Floorplan and scan                  16 of 16
Route                               8 of 8: setup +5.69 ps, hold +9.33 ps,
                                    0 router violations
Targets                             6 passed, 1 open (utilization 56.5%)
Scan flush                          16 chains, 0 wrong, 0 unknown
Four-state reset run                pass
SRAM clock lead (sign-off           96.7 ps at FF, 193.5 ps at SS
parasitics)
Equivalence of the routed netlist   equivalent
=================================== =====================================

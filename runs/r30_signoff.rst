r30: release 1.1 with the read turn rule, laid out anew and signed off
======================================================================

``make signoff THREADS=8 SIGNOFF_FLAGS="-j 12 --record"`` on commit f8f0eea,
which lays out release 1.1 from the RTL of commit 43ae0c0 with the flow and
settings of r28. The run ended SIGNOFF PASS with 31 checks passed (antenna
and levels do not apply), in 6,878 s, and wrote the figures of
``runs/signoff.csv``.

Cause and fix
-------------

The stall requirement says that the registered downstream ready stops every
lane stage and the SRAM reads in the next cycle. r28's RTL decided a read in
a cycle with ``slot_phase = 0`` when the scheduler's copy of ``dm_ready`` was
high in that cycle or in the cycle before (the ``ready_before`` term that
keeps a demapper ready only in cycles of one parity moving). So a read could
be decided in the first cycle of a stall and reach its macro two cycles after
the registered ready fell. A new assertion in ``pnt`` (no ``rd_en`` in the
cycle after one whose scheduler copy was low) fails three bench runs on that
RTL::

   backpressure          [12301000] %Error: pnt.sv:497: Assertion failed in pnt_tb.dut
   edges, ready_parity   [6198000] %Error: pnt.sv:497: Assertion failed in pnt_tb.dut
   backpressure_short    [7107000] %Error: pnt.sv:497: Assertion failed in pnt_tb.dut

A read is now decided only in a cycle whose copy is high. A cycle with
``slot_phase = 1`` gives a read turn when the cycle before gave none, so
one-parity ready still moves the drain, and such a read reaches the macros in
the write slot. The writer shows for each stream the macro that its next
write may use (``wr_claim``), and the read keeps off it. With the claim tied
to zero the buffer's access assertion fires in ``backpressure`` and
``ready_parity``. With the claim, all twelve runs pass; in ``backpressure``
597 of 8,960 reads went out in a write slot and 274 decisions waited on a
claim. Without backpressure nothing changes: latency 33, drain 15,937 cycles,
no input stall.

A review of the rule from the requirements and the plan (design review T1 to
T3) raised three cases that the plan's wording allowed and the RTL does not;
the plan now states the release bound, what raises a claim and what the stall
stops.

Lines of the run
----------------

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      3 of 3 items passed, 2 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 141 s
   PASS  design       14 of 14 items passed, 174 s
   PASS  placement    4 of 4 items passed, 271 s
   PASS  structure    7 of 7 items passed, 288 s
   PASS  bench        16 of 16 items passed, 291 s
           note: the runs took 46 s in all; over 40 s makes gatesim and mutants slow
   PASS  grid         7 of 7 items passed, 389 s
   PASS  coverage     3 of 3 items passed, 467 s
   PASS  macros       7 of 7 items passed, 480 s
   PASS  crossings    13 of 13 items passed, 727 s
   PASS  equiv        6 of 6 items passed, 850 s
   PASS  mutants      2 of 2 items passed, 869 s
   PASS  frozen       3 of 3 items passed, 942 s
   PASS  lvs          7 of 7 items passed, 2614 s
   PASS  electrical   13 of 13 items passed, 2749 s
   PASS  parasitics   3 of 3 items passed, 2759 s
   PASS  slack        48 of 48 items passed, 2772 s
   PASS  corners      11 of 11 items passed, 2776 s
   PASS  gatesim      24 of 24 items passed, 4273 s
   PASS  rtl          7 of 7 items passed, 4529 s
           note: not a full proof: 3140 of 101444 compare points rest on 20000 random cycles
   PASS  power        4 of 4 items passed, 4738 s
   PASS  drc          3 of 3 items passed, 5514 s
           note: the deck ran on 252 of the die's 1260 windows; --seed draws others
   PASS  ir           2 of 2 items passed, 5711 s
   PASS  exceptions   3 of 3 items passed, 6630 s
   PASS  constrained  19 of 19 items passed, 6630 s
   PASS  clocks       16 of 16 items passed, 6630 s
   PASS  sdc          21 of 21 items passed, 6631 s
   PASS  routing      6 of 6 items passed, 6878 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       12 of 12 items passed, 583 s
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS pnt_saturation: 31 passed; not applicable: antenna, levels, record

The worst setup path at SS is ``dm_ready`` to ``u_egress.dm_i[10]``
(+6.6 ps), the worst hold path at FF a scan link in the tracker (+9.3 ps).

Before and after
----------------

=============================== ================= =================
Figure                          r28 (2fe1df0)     r30 (f8f0eea)
=============================== ================= =================
Cells, synthesized (placed)     143,070 (179,476) 147,274 (179,628)
Starting utilization            56.3%             56.6%
Setup at SS, sign-off           +4.6 ps           +6.6 ps
Hold at FF, sign-off            +10.0 ps          +9.3 ps
Setup / hold, flow extraction   +3.05 / +10.28 ps +5.77 / +9.14 ps
Stall assertion in the bench    fails 3 runs      holds in 12 runs
Input stall cycles (even rate)  0                 0
Drain of a symbol time          15,937 cycles     15,937 cycles
Latency                         33 cycles         33 cycles
Clock skew / slew at TT         59.7 / 30.6 ps    40.0 / 33.6 ps
Static IR drop VDD / VSS        1.41% / 2.48%     1.36% / 1.76%
Power on the workload, TT       283.1 mW          283.9 mW
Mutants, all / control          30/30, 19/20      30/30, 20/20
Line / branch coverage          99.2% / 97.5%     99.2% / 97.5%
Wire length                     1.495 m           1.574 m
=============================== ================= =================

Own checks on the same build
----------------------------

=================================== =====================================
Check                               Result
=================================== =====================================
Floorplan and scan                  16 of 16
Route                               8 of 8: setup +5.77 ps, hold +9.14 ps,
                                    0 router violations
Targets                             6 passed, 1 open (utilization 56.6%)
SRAM clock lead (sign-off           93.0 ps at FF, 183.7 ps at SS
parasitics)
=================================== =====================================

What stays open
---------------

* Starting utilization is 56.6% (67,394 um2 at synthesis), over the 56% the
  frozen outline was sized for (``signoff/pending``). Synthesis gave 4,204
  cells and 385 um2 more than for r28's RTL, more than the claim logic itself
  accounts for.
* The bench's runs took 46 s beside the run's other checks, over the 40 s
  that the command asks for.
* DRC ran on 252 of 1,260 windows, LVS traces metal only, and the SRAM views
  are typical only, as for every run of this block.

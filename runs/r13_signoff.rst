r13: whole sign-off with the reference model in the testbench, SIGNOFF PASS
===========================================================================

Commit e4c939a: r12's RTL and layout settings, with the reference model now
in SystemVerilog inside the testbench (``tb/pnt_model.sv``), the SDC of each
mode moved to ``flow/`` and the specification renamed to ``doc/plan.rst``.
The move changed the stages' inputs by path only, so ``make finish views
THREADS=8`` rebuilt the whole flow (15 minutes) and gave a routed database,
DEF, netlist and GDS byte-identical to r12's. Then ``signoff run
signoff/pnt.toml -j 8 --record`` ran for 10,093 s.

::

   PASS  bench        16 of 16 items passed, 172 s
           note: the runs took 42 s in all; over 40 s makes gatesim and mutants slow
   PASS  coverage     3 of 3 items passed, 317 s
   PASS  slack        42 of 42 items passed, 2736 s
   PASS  mutants      2 of 2 items passed, 6729 s
   PASS  ir           2 of 2 items passed, 8261 s
   PASS  gatesim      24 of 24 items passed, 8934 s
   PASS  drc          3 of 3 items passed, 10058 s
           note: the deck ran on 252 of the die's 1260 windows; --seed draws others
           note: 196328 markers lie in 16 rules that stock blocks break too, and are not judged
   SIGNOFF PASS pnt: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

=============================== =============== ===============
Figure                          r12             r13
=============================== =============== ===============
Setup at SS, func (ps)          +8.0            +8.0
Hold at FF (ps)                 +9.0            +9.0
IR drop VDD / VSS               1.25% / 1.91%   1.25% / 1.91%
Mutants, all / control          30/30, 20/20    30/30, 20/20
Lines / branches                99.0% / 97.7%   99.0% / 97.7%
Gate-level runs passing         24 of 24        24 of 24
Bench runs in the check         47 s            42 s
Power at TT (mW)                269.9           269.9
=============================== =============== ===============

The layout figures repeat r12's because the layout is the same. What changed
is the testbench. Every expected tone, readback value and read result now
comes from the model running beside the block, and the case files of the
Python model cross-check it. All runs, mutants and coverage pass as before.
The longest gate-level run of the final netlist took 839 s (``gaps`` from all
ones), inside the 20 minutes.

Not met or not measured: the bench's 40 s (42 s in the check, beside the other
checks); DRC judged 252 of 1,260 windows, with the markers of 16 rules that
stock blocks also break left unjudged; LVS without a device deck. The
project's own checks passed on this layout (route 8 of 8, floorplan 16 of 16,
targets 7 of 7, scan flush, reset X, equivalence of the routed netlist with
the RTL).

r12: whole sign-off, SIGNOFF PASS
=================================

Commit bae2d9f: r11's design with the denser M8 and M9 straps, the clock tree
stage connecting its own buffers' supplies, the new tests for the mutant
survivors and the shorter runs, and the unpacked register arrays listed for
the RTL check. The flow was rebuilt at 8 threads (``make finish views``) and
gave the same final database as a first build of the same settings in another
folder, then ``signoff run signoff/pnt.toml -j 8 --record`` ran for 9,959 s.

::

   PASS  bench        16 of 16 items passed, 180 s
           note: the runs took 47 s in all; over 40 s makes gatesim and mutants slow
   PASS  slack        42 of 42 items passed, 4294 s
   PASS  rtl          7 of 7 items passed, 5039 s
   PASS  ir           2 of 2 items passed, 5700 s
   PASS  gatesim      24 of 24 items passed, 8672 s
   PASS  mutants      2 of 2 items passed, 8902 s
   PASS  drc          3 of 3 items passed, 9959 s
           note: the deck ran on 252 of the die's 1260 windows; --seed draws others
   SIGNOFF PASS pnt: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

=============================== =============== ===============
Figure                          r11             r12            
=============================== =============== ===============
Setup at SS, func (ps)          +17.0           +8.0
Hold at FF (ps)                 +9.3            +9.0
IR drop VDD / VSS               1.84% / 3.50%   1.25% / 1.91%
Mutants, all / control          30/30, 18/20    30/30, 20/20
Lines / branches                98.9% / 97.5%   99.0% / 97.7%
Gate-level runs passing         14 of 22        24 of 24
Power at TT (mW)                269.8           269.9
Placed cells                    172,722         172,055
SRAM clock lead FF / SS (ps)    --              75.4 / 147.5
=============================== =============== ===============

The longest gate-level run of the final netlist took 673 s (workload), well
inside the 20 minutes. Not met or not measured: the bench's 40 s (47 s in
the check, beside the other checks); DRC judged 252 of 1,260 windows, with
196,328 markers in 16 rules that stock blocks also break left unjudged; LVS
without a device deck. The project's own checks passed on this layout (route
8 of 8, floorplan 16 of 16, targets 7 of 7, scan flush, reset X, equivalence
with the RTL).

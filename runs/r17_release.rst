r17: release candidate, whole sign-off under the release bars
=============================================================

This candidate was not released. The sign-off passed, but the project's
target check failed on the starting utilization (56.1%), and CI with it. r18
gives the fix and r19 the release run of Release 1.0.

The layout is the one that commit 5853e7f builds (r14). A fresh clone of the
repository, with ``build/`` linked to an empty folder, built it with ``make
finish views THREADS=8`` in about 9 minutes, and the final DEF and the abstract
and Liberty views came out byte for byte as in a first clone (only the GDS
header's date differs). Then ``make signoff THREADS=8 SIGNOFF_FLAGS="-j 10
--release"`` ran the whole sign-off and the project's own checks.

First attempt, on commit 017829b
--------------------------------

All checks passed but the record, in 3,478 s::

   FAIL  record       21 of 22 items passed, 0 s
           fail excepted_endpoints: 9822, recorded as 9814 (within 0.02)
   SIGNOFF FAIL pnt (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, levels, faults

A release compares its figures with ``runs/signoff.csv`` and cannot write it
(``--release --record`` is refused), so the record had been renewed by
``--only`` runs with ``--record`` on the first clone's build. The run that
would have renewed the exception and endpoint counts was stopped before its
audits ended (r14), and the count of excepted endpoints was still r13's. It
was renewed by ``signoff run --only slack,exceptions,constrained,sdc,clocks
--record`` on the same build, and the release run was made again.

Release run, on commit 2f6182e
------------------------------

``make signoff THREADS=8 SIGNOFF_FLAGS="-j 14 --release"`` in the same clone,
whose build the pull of the record commit left as it was, ran for 2,935 s::

   PASS  rebuilt      3 of 3 items passed, 1 s
   PASS  slack        48 of 48 items passed, 1037 s
   PASS  gatesim      24 of 24 items passed, 1866 s
   PASS  drc          3 of 3 items passed, 2039 s
           note: the deck ran on 252 of the die's 1260 windows; --seed draws others
           note: 193251 markers lie in 16 rules that stock blocks break too, and are not judged
   PASS  ir           2 of 2 items passed, 2340 s
   PASS  routing      6 of 6 items passed, 2935 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS pnt: 30 passed; not applicable: frozen, antenna, levels, faults

=============================== =============== ===============
Figure                          r13             r17
=============================== =============== ===============
Setup at SS, func (ps)          +8.0            +4.8
Hold at FF (ps)                 +9.0            +8.9
Scan shift setup at SS (ns)     +5.45           +5.53
IR drop VDD / VSS               1.25% / 1.91%   1.24% / 1.83%
Power at TT (mW)                269.9           269.7
Mutants, all / control          30/30, 20/20    30/30, 20/20
Lines / branches                99.0% / 97.7%   99.0% / 97.6%
Gate-level runs passing         24 of 24        24 of 24
Bench runs in the check         42 s            14.3 s
Synthesized / placed cells      142,732 /       145,365 /
                                172,055         176,336
Die (um2)                       122,085         122,085 (goal met)
=============================== =============== ===============

The project's own checks ran after it in the same ``make signoff``: SRAM
clock lead 89.0 ps at FF and 173.3 ps at SS on the run's parasitics,
floorplan 16 of 16, route 8 of 8, scan flush and reset X pass, the routed
netlist is equivalent to the RTL, and targets 6 of 7::

   FAIL utilization      56.1% of the core at synthesis (66830 um2), sized for 56%

so ``make signoff`` ended with exit code 2. The miss stands in
``signoff/pending`` as the project's own row; the specification's freeze
section gives its cause. The pictures were already up to date from the first
attempt on the same DEF, and ``doc/figures/pnt_units_r17.png`` is
``build/pnt/pnt_units.png`` of this clone.

Views read back
---------------

Each view was read once in a session of its own, as the top would read it:

* the abstract LEF with the kit's technology LEF in OpenROAD: no warning or
  error, macro ``pnt`` of class BLOCK, 412.560 x 295.920 um, 315 signal pins
  (M4 on the west and east edges, M5 on the south edge), ``VDD`` and ``VSS``
  with 323 shapes each, one obstruction over the die on M1 to M6, M8, M9 and
  the threshold-voltage layers, and 43 on M7 that leave every reserved stripe
  open;
* each Liberty view in OpenSTA, under a small top with the specification's
  port budgets and the top's registers clocked at the block's mean insertion:
  no warning or error; setup at SS +35.1 ps and hold at FF +16.2 ps over all
  ports, ``det_ready`` +167.0 ps at SS;
* the final netlist with the hand-off SPEF and ``pnt_func.sdc`` in OpenSTA, at
  SS and at FF: the timer finds 200 drivers that the SPEF leaves unannotated
  (on an earlier layout all of them were unconnected adder outputs; not
  examined here), setup +1.0 ps at SS (at ``dm_ready``) and hold +9.3 ps at FF, where
  the sign-off's own extraction gives +4.8 and +8.9 ps.

OpenSTA's ``report_lib_cell`` ends in a segmentation fault on the views' clock
tree arcs, so the arcs were listed from the files.

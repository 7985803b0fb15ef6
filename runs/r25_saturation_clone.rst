r25: release 1.1, whole sign-off from a fresh clone
===================================================

A fresh clone of commit 84257e0, with ``build/`` linked to an empty folder,
ran ``make signoff-saturation THREADS=8 SIGNOFF_FLAGS="-j 12 --record"``: the
1.0 flow, the ECO round, the views, the whole sign-off of the ECO layout and
the project's own checks, in about 4,700 s. Both final DEFs came out byte for
byte as in the working build (1.0 sha256 f0b334a5..., 1.1 sha256
27dc43d3...), and the figures it recorded equal those of r24, so
``runs/signoff.csv`` did not change.

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      3 of 3 items passed, 0 s
   PASS  equiv        6 of 6 items passed, 433 s
   PASS  coverage     3 of 3 items passed, 490 s
   PASS  mutants      2 of 2 items passed, 528 s
   PASS  frozen       3 of 3 items passed, 537 s
   PASS  slack        48 of 48 items passed, 1142 s
   PASS  gatesim      24 of 24 items passed, 2247 s
   PASS  ir           2 of 2 items passed, 2540 s
   PASS  drc          3 of 3 items passed, 2667 s
   PASS  clocks       16 of 16 items passed, 2842 s
   OPEN  rtl          0 of 1 items passed, 3266 s
   PASS  routing      6 of 6 items passed, 3275 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  faults       12 of 12 items passed, 313 s
   SIGNOFF OPEN pnt_saturation (not signed off): 30 passed; open: rtl; not applicable: antenna, levels, record

The fixed ECO netlist and the renewed views cleared the three failures of
r24 (rebuilt, equiv, gatesim). The only item left is the ``tool:`` row for
rtl, whose error is the same as in r24. The project's own checks that the
target runs after it all passed: floorplan and scan 16 of 16, route 8 of 8,
targets 7 of 7, the scan flush, the four-state reset run, the equivalence
proof of the routed ECO netlist against the patched RTL (equivalent), and the
SRAM clock lead of 93.8 ps at FF and 190.6 ps at SS.

No release run was made: the release bars fail any open item, so it could not
pass while the rtl row stands.

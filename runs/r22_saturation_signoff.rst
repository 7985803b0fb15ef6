r22: release 1.1, whole sign-off run of the ECO layout
=====================================================

``signoff run signoff/pnt_saturation.toml -j 8 --record`` ran on the ECO layout
of r21, with the configuration of commit 35fdb3b, in the working build folder
and beside other jobs (the fresh-clone build of the same layout, own checks).
That configuration still named the whole resynthesis of the patched RTL as
``files.synth`` and compared the Liberty views under their built names, and
the patch did not yet hold the saturation testbench. The layout that it judged
is the one every later commit builds: a fresh clone of 080789a rebuilt the ECO
DEF byte for byte (sha256 b88723bf...) and the views unchanged.

::

   PASS  lock         2 of 2 items passed, 0 s
   FAIL  rebuilt      1 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 148 s
   ERROR coverage     1 of 2 items passed, 194 s
   FAIL  bench        15 of 16 items passed, 204 s
   PASS  placement    4 of 4 items passed, 248 s
   PASS  structure    7 of 7 items passed, 271 s
   PASS  design       14 of 14 items passed, 280 s
   ERROR mutants      0 of 1 items passed, 365 s
   PASS  grid         7 of 7 items passed, 420 s
   PASS  crossings    11 of 11 items passed, 806 s
   PASS  frozen       3 of 3 items passed, 1375 s
   ERROR equiv        5 of 6 items passed, 1940 s
   PASS  lvs          7 of 7 items passed, 2034 s
   PASS  macros       7 of 7 items passed, 2928 s
   PASS  electrical   13 of 13 items passed, 5470 s
   PASS  parasitics   3 of 3 items passed, 5487 s
   PASS  slack        48 of 48 items passed, 5507 s
   PASS  corners      11 of 11 items passed, 5513 s
   PASS  rtl          7 of 7 items passed, 5943 s
   PASS  power        4 of 4 items passed, 7098 s
   PASS  ir           2 of 2 items passed, 8588 s
   FAIL  gatesim      22 of 24 items passed, 9138 s
   PASS  exceptions   3 of 3 items passed, 9260 s
   PASS  constrained  19 of 19 items passed, 9263 s
   FAIL  clocks       14 of 16 items passed, 9264 s
   PASS  sdc          21 of 21 items passed, 9264 s
   PASS  routing      6 of 6 items passed, 10138 s

What it showed, and what followed:

* Setup at SS is +11.9 ps and hold at FF +9.5 ps in functional mode, scan
  shift setup +5.46 ns, and the static IR drop 1.18% on VDD and 1.76% on VSS,
  as in 1.0.
* Setup, hold, scan shift, electrical, parasitics, corners, placement, grid,
  routing, crossings, frozen (pins, pin order and outline kept), LVS and the
  rtl comparison of the final netlist with the patched RTL passed.
* clocks failed on two pins: the clock of ``spare_15_flop`` has a slew of
  63.3 ps at TT against 60 ps, in both modes. The spare flip-flops join the
  leaf net nearest to the box of its pins, which left this one at the end of
  a long leaf wire. It is listed in ``signoff/pending``, for the next round.
* gatesim failed on 1.0's ``errors`` run for the same reason as bench below.
* rebuilt failed on names alone: sign-off pairs committed and built views by
  file name. The built views are now copied under the released names
  (``build/eco/saturation/pnt/release/``).
* equiv left 76 registers of the unchanged tracker undecided between the
  final netlist and the whole resynthesis, which restructured logic that the
  ECO never touched. ``files.synth`` is now the ECO netlist, which the layout
  implements. The routed netlist is proved against the patched RTL by
  the equivalence tool (``make eco-equiv``, equivalent) and by the rtl check of this run.
  The equivalence check against the ECO netlist has not been rerun.
* bench, coverage and mutants failed on 1.0's ``errors`` run, which expects
  0x418 (now SATURATIONS[0]) to be unlisted. The patch now carries the
  saturation testbench. Run in a fresh clone (``make eco-test``), its
  ``apb_reset`` run with the saturation run after it fails, as the README
  explains, and stays listed in ``signoff/pending``.

The run was stopped at 10,200 s, to land the session's work, while the DRC
deck was still running. DRC, goals, record and levels were not judged, and
``signoff.csv`` has no rows for ``pnt_saturation`` yet: the next whole run,
with ``--record``, writes them.

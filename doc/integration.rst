Integration notes
=================

This page is for the engineers who place the PNT block in the baseband top.
Ports and registers are in :doc:`interface`, the behaviour in
:doc:`plan`.

Hand-off views
--------------

``make views`` writes them from the routed database into ``build/pnt/views/``,
and ``make finish`` the GDS, with fill, as ``build/pnt/6_final.gds``. The
abstract, the two Liberty views and the two SDC files of release 1.1 are also
committed in ``views/`` as ``pnt_saturation.lef``, ``pnt_saturation_SS.lib``,
``pnt_saturation_FF.lib`` and ``pnt_saturation_*.sdc`` (``make release-views``
copies them there), and the sign-off compares them with the ones just built.
The GDS, netlist and SPEF are built, not committed. Release 1.0's views are
those of commit 1152350.

============================== ================================================
View                           Content
============================== ================================================
``pnt.lef``                    Abstract: outline, signal pins, the M9 supply
                               straps as ``VDD`` and ``VSS`` pins (with the
                               M8 and M9 straps' ends at the die edge), and
                               obstructions over the whole die on M1 to M9,
                               except the reserved M7 stripes, which stay open
                               for the top
``pnt_SS.lib``, ``pnt_FF.lib`` Timing views of functional mode at the slow and
                               fast corners, each written in a session of its
                               own corner
``pnt.v``                      Final netlist with scan chains
``pnt.spef``                   Extracted parasitics (the kit has one RC set)
``pnt_func.sdc``,              The block's constraints by mode
``pnt_scan_shift.sdc``
============================== ================================================

Timing figures that rest on the SRAM arcs are estimates, because the SRAM's
Liberty view is typical only; its arcs carry a 10% derate at both corners.

Unless a line names another source, the figures on this page were measured on
the layout of release 1.1 that this tree builds, in run r30 (commit f8f0eea).
Release 1.1 has the pins, pin order and outline of release 1.0, so a top that
placed 1.0 takes it in the same place. The comparison of the views with flat
timing below was made on release 1.0's layout (run r19) and was not repeated
for 1.1.

Timing with the views
~~~~~~~~~~~~~~~~~~~~~

The Liberty views hold functional mode only. They are written with ``scan_en``
and ``test_mode`` at 0, so those two pins have no arcs and scan shift must be
timed on the netlist with ``pnt_scan_shift.sdc``. The six inputs that the block
never reads (``apb_paddr[1:0]`` and ``apb_pwdata[31:28]``) have no arcs either,
and the resets have setup arcs only. The ``area`` of the cell (72,378 um2) is
the cell area, so take the outline from the abstract. Each view also carries
minimum and maximum clock tree arcs on both clocks, which span from the SRAM
branch, the earliest sink, to the latest register (247 and 494 ps for a
rising ``clk`` at SS, at zero slew on the clock pin). The minimum period of
``clk`` in a view is the block's worst internal path, 690.5 ps at SS and
418.4 ps at FF, which the top's timer checks at the block's clock pin.

Time the views with propagated clocks, and clock the top's port registers at
the block's insertion delay (see Clocks and resets). With ideal clocks,
OpenSTA takes the minimum clock tree arc off every ``clk`` arc, which is about
200 ps less than the registers' own insertion at SS. On the layout of commit
6ca3551, with the top's registers at no latency, the input slack of ``clk``
ports then came out about 210 ps too high (+218 ps at the detector inputs at
SS, where the flat netlist gave +7 ps); with them at the mean insertion it
comes out about 240 ps too low on the released layout.

Even with propagated clocks, the views differ from the flat netlist at a few
ports, so we time those ports flat (netlist, SPEF and ``pnt_func.sdc``). The
figures below come from a small top with a register at every pin of the
block, clocked at the mean insertion, and the specification's port budgets:

* At the ``clk`` inputs the views give 36 to 62 ps more setup slack at SS and
  4 to 19 ps more hold slack at FF than the flat netlist (detector inputs
  +56.6 against +13.4 ps setup at SS, +43.6 against +31.1 ps hold at FF,
  ``dm_ready`` +51.8 against +15.1 ps setup at SS); the ``clk`` scan inputs
  differ in the same way, by up to 59 ps. The SDC counts an input budget from
  a reference register, whose arrival is taken late for setup and early for
  hold with the 5% derate, 35.6 ps after the mean at SS. A top that clocks its
  port registers at the mean insertion counts from the mean, so it should keep
  about 60 ps in hand at these ports, or time them flat.
* ``pnt_func.sdc`` takes the reset synchronizers' release to ``det_ready``,
  ``dm_valid`` and ``apb_pready`` out of setup, and a view keeps no exception,
  so the views are written without the release flops' clock arcs. Their
  paths reach those ports later than the gated registers' at both corners, so
  the hold arcs are those of the registers (measured on the layout of commit
  5853e7f: the earliest arrival at ``det_ready`` at FF was 444 ps through the
  release flop against 384 ps through its register). Under a top
  ``det_ready`` keeps +129.0 ps of setup at SS against +133.0 ps flat. Views
  written with those arcs gave -10 ps there on the layout of commit 6ca3551.
* The resets are bounded by a maximum delay in the SDC, which a view cannot
  carry either, so time ``rst_n`` and ``apb_rst_n`` flat. Under the top,
  ``rst_n`` to ``dm_valid[1]`` reads -35.6 ps against the output budget,
  where the flat maximum delay check gives +51.3 ps.

The APB inputs agree within 15 ps, the outputs within 10 ps at SS, and the
output hold checks within 6 ps. The flat netlist with the hand-off SPEF gives
+4.8 ps of setup at SS and +10.2 ps of hold at FF in plain OpenSTA, against
+3.9 ps and +10.0 ps in the sign-off's slack check, which extracts its own
parasitics. In plain OpenSTA, set ``::clock_tree_built`` to 1 before reading
``pnt_func.sdc``: the port budgets count from the mean clock arrival only if
the clocks are propagated when the SDC is read, and without it the worst
setup reads -423 ps. The timer finds 379 drivers that the SPEF leaves
unannotated; none of them has a load (249 unused adder outputs, 129 unloaded
nets and the output of one clock gate, ``u_regs.u_core.g_offset[16].u_gate``,
whose registers synthesis removed). OpenSTA 3.1.0 reads and times the views,
but its ``report_lib_cell`` ends in a segmentation fault on their clock tree
arcs.

Placement in the top
--------------------

The outline is 412.56 um wide and 295.92 um high (core 408.24 x 291.60 um,
2.16 um margin), and is fixed. The detector link enters on the west edge,
the demapper link leaves on the east edge, and clock, resets, APB and test
pins are on the south edge with ``clk`` at its middle. Edge pins are on M4 and
south pins on M5. Place the detector's output registers and the demapper's
input registers close to those edges: the block's budgets leave 280 ps
(detector) and 310 ps (demapper) outside the block, counted from the mean
clock arrival at the block's registers.

The pins by interface, from the final DEF (``scripts/integration_tables.tcl``
writes this table and the scan table below):

============= =================== ==== ===== ===== ======================
Interface     Ports               Pins Edge  Layer Position (um)
============= =================== ==== ===== ===== ======================
Detector link det_*               99   west  M4    y = 94.524 to 122.748
Demapper link dm_*                97   east  M4    y = 102.396 to 122.460
Core clock    clk                 1    south M5    x = 206.268
Core reset    rst_n               1    south M5    x = 191.196
APB clock     apb_clk             1    south M5    x = 183.996
APB reset     apb_rst_n           1    south M5    x = 190.428
APB           apb_p*              81   south M5    x = 5.052 to 196.956
Scan chains   scan_in*, scan_out* 32   south M5    x = 5.628 to 221.724
Test control  scan_en, test_mode  2    south M5    x = 182.076 to 190.908
============= =================== ==== ===== ===== ======================

Positions are pin centres from the die origin. South pins are 0.024 um wide
and 0.084 um deep, edge pins are the same turned by 90 degrees.

The block routes signals on M1 to M7 and keeps one M7 track in three free for
the top's converter sample buses. The M7 power straps stand in the part of
every other period that the block keeps. In x from the die origin:

=================== ============= ======== ======== =====
M7 shapes           First (um)    Width    Pitch    Count
=================== ============= ======== ======== =====
Reserved stripes    0.000         3.200    9.600    43
``VSS`` straps      5.584         0.544    19.200   22
``VDD`` straps      6.672         0.544    19.200   22
=================== ============= ======== ======== =====

The last stripe spans 403.2 to 406.4 um, and every stripe runs over the full
height of the die. The abstract's M7 obstructions cover the other 6.4 um of
each period (66.6% of the width), and none of them overlaps a stripe. The top
may route over the block on those stripes only, since the abstract obstructs
M1 to M6, M8 and M9 over the whole die.

Clocks and resets
-----------------

``clk`` is the 1.44 GHz core clock and ``apb_clk`` the 200 MHz APB clock; the
two are asynchronous and the block crosses between them only through its own
synchronizers. The top balances its own registers against the block's
insertion delay, measured from the clock port to the register clock pins:

======== ====== ============== ================== ==================
Clock    Corner Register mean  Registers, range   SRAM clock pins
======== ====== ============== ================== ==================
clk      SS     464.8 ps       421.9 to 530.1 ps  259.9 to 280.9 ps
clk      FF     290.5 ps       261.6 to 331.3 ps  178.0 to 196.9 ps
apb_clk  SS     92.6 ps        78.1 to 112.7 ps   none
apb_clk  FF     54.2 ps        46.5 to 65.1 ps    none
======== ====== ============== ================== ==================

They were measured on the routed database with the SPEF of each corner, in
one session a corner (``make clock-insertion``), with ``pnt_func.sdc`` and propagated clocks, so they
include the SDC's BUFx4 driver at the clock port (9 to 11 ps at SS). The
mean is taken over the midpoints of early and late arrival at the 32,258
registers of ``clk`` and the 89 of ``apb_clk``, as the block's port budgets
count it, and the range runs from the earliest early to the latest late
arrival, with the SDC's 5% derates. The SRAM branch leads the registers' mean
by 183.7 ps at SS and 93.0 ps at FF (``make sram-lead``, on the sign-off's
parasitics), against its target of 75 ps at FF. The SRAM columns and the lead
are estimates, because the SRAM's clock pin is typical only.

``rst_n`` and ``apb_rst_n`` are active low and may be asserted at any time
without a clock. Each resets its own domain: a core reset clears the whole
core, configuration included, and an APB reset only the APB interface. While
a reset lasts, the ports of its domain accept nothing: ``det_ready``,
``dm_valid`` and ``apb_pready`` fall in the cycle in which the reset asserts.
Release is synchronized inside the block. An access in the first cycle after
either reset ends is served.

Power
-----

The supplies are ``VDD`` and ``VSS`` on M9 straps, which are the block's
supply pins, over M8 straps of the same pattern. Both layers carry one pair
per pitch, ``VSS`` first, and reach the die edge:

===== ========== ============ ================ ===== ===== =====
Layer Direction  Net          First centre     Width Pitch Count
===== ========== ============ ================ ===== ===== =====
M9    vertical   ``VSS``      x = 4.16 um      1.6   5.6   73
M9    vertical   ``VDD``      x = 6.96 um      1.6   5.6   73
M8    horizontal ``VSS``      y = 4.16 um      1.6   5.6   52
M8    horizontal ``VDD``      y = 6.96 um      1.6   5.6   52
===== ========== ============ ================ ===== ===== =====

The block's static IR drop was computed with the flip-chip bumps that
``scripts/power_sources.tcl`` places and ``signoff/pnt.toml`` lists as feed
points. The bumps of each rail are 50 um apart, and ``VSS`` is offset from
``VDD`` by half a pitch in both directions:

====== ====================================================== =====
Rail   Bump centres (um)                                      Bumps
====== ====================================================== =====
VDD    x = 25 + 50 i (i = 0 to 7), y = 25 + 50 j (j = 0 to 5) 48
VSS    x = 50 + 50 i (i = 0 to 7), y = 50 + 50 j (j = 0 to 4) 40
====== ====================================================== =====

Each bump has a 16 um pad that lands on the M9 straps of its net under it
(three, or two for the ``VSS`` bumps at x = 400 um), and each strap is fed at
the pad's centre line and 6 um above and below. With 8 mW per SRAM and the
workload's power at TT (0.70 V), the sign-off command's IR check in run r30
found a drop of 1.36% on ``VDD`` (9.5 mV) and 1.76% on ``VSS`` (12.3 mV).
The specification's 3% per rail is shared between the levels, so the top's
drop from its supply to these bumps must stay within 1.64% (11.5 mV) on
``VDD`` and 1.24% (8.7 mV) on ``VSS``. A top that feeds the block through
fewer or other bumps must compute the block's drop again. These IR figures are
estimates, because the SRAM's power view is typical only.

On the workload of the testbench, at the plan's even input rate, the sign-off
command's power check in r30 gives 283.9 mW at TT, of which 192.4 mW are the
SRAMs (128 mW of them the specification's 8 mW per macro) and 2.8 mW leakage.
That figure is an estimate for the same reason.

Test
----

Scan has 16 chains: chains 0 to 14 in the core domain and chain 15 in the APB
domain, each starting at ``scan_in[i]`` and ending at ``scan_out[i]`` on the
south edge. Every scan flip-flop stores the complement of its scan input
(ASAP7's SDFH has only an inverted output), so a chain inverts at every stage;
``build/pnt/scan_chains.txt`` lists the order. Shift runs with ``scan_en`` and
``test_mode`` at 1 and both clocks at up to 100 MHz; ``test_mode`` also hands
both resets straight to their pins. Clock gates are transparent while
``scan_en`` is 1. The five flip-flops with an asynchronous reset (the two
release stages of each reset synchronizer and ``u_regs.u_apb.request``) are on
no chain, so shift neither loads nor observes them.

The chains were walked in the final DEF from ``scan_out`` back to ``scan_in``.
A bit leaves ``scan_out`` inverted when the flip-flops and the inverters of the
shift path add up to an odd count. The inverters come from buffering of the
flip-flops' outputs, and are always in pairs:

===== ======= ========== ========= ========================
Chain Clock   Flip-flops Inverters scan_out against scan_in
===== ======= ========== ========= ========================
0     clk     2150       142       same
1     clk     2150       252       same
2     clk     2151       318       inverted
3     clk     2150       510       same
4     clk     2151       286       inverted
5     clk     2150       152       same
6     clk     2150       270       same
7     clk     2151       174       inverted
8     clk     2150       106       same
9     clk     2151       40        inverted
10    clk     2150       200       same
11    clk     2151       350       inverted
12    clk     2150       76        same
13    clk     2151       206       inverted
14    clk     2150       270       same
15    apb_clk 86         44        same
===== ======= ========== ========= ========================

Measured figures
----------------

============================ ============= =====================================
Figure                       Value         Source
============================ ============= =====================================
Latency, last tone in to     33 cycles     Testbench workload run
first tone out                             (``+test=workload``, the line
                                           ``FIGURE latency_cycles``), in r30
Drain of a symbol time of    15,937 cycles Same run (``FIGURE drain_cycles``),
all eight streams, from the                31,872 tones at two lanes
first corrected tone of the
symbol time to its last,
inclusive
Input stall cycles at the    0             Same run (the line
plan's even input rate                     ``FIGURE input_stall_cycles``),
                                           against a target of 0
SLVT share of cells          33.0%         ``make check-targets`` on the
                                           layout of r30 (179,628 cells)
============================ ============= =====================================

The specification allows 36 cycles of latency and 35% SLVT. The drain bound of
the sign-off goal is 32,350 lane cycles, and two lanes use 31,874.

Programming
-----------

After reset the block is disabled and idle, with the EHT 320 MHz tone plan
and its 64 data-field pilots loaded. To use another plan, write the ranges, pilots and thresholds while
STATUS.IDLE is set, then set CTRL.ENABLE; a plan outside 2,048 to 4,000 tones
is refused. To stop, clear CTRL.ENABLE and wait for STATUS.IDLE, which comes
once every complete symbol has drained.

Integration notes
=================

This page is for the engineers who place the PNT block in the baseband top.
Ports and registers are in :doc:`interface`, the behaviour in
:doc:`plan`.

Hand-off views
--------------

``make views`` writes them from the routed database into ``build/pnt/views/``,
and ``make finish`` the GDS as ``build/pnt/6_final.gds``.

============================== ================================================
View                           Content
============================== ================================================
``pnt.lef``                    Abstract: outline, pins, supply pins, and
                               obstructions over the die on M1 to M7, except the
                               reserved M7 stripes, which stay open for the top
``pnt_SS.lib``, ``pnt_FF.lib`` Timing views at the slow and fast corners, each
                               written in a session of its own corner
``pnt.v``                      Final netlist with scan chains
``pnt.spef``                   Extracted parasitics (the kit has one RC set)
``pnt_func.sdc``,              The block's constraints by mode
``pnt_scan_shift.sdc``
============================== ================================================

Timing figures that rest on the SRAM arcs are estimates, because the SRAM's
Liberty view is typical only; its arcs carry a 10% derate at both corners.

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

The block routes signals on M1 to M7 and keeps one M7 track in three free in
stripes of 3.2 um every 9.6 um, starting at the west edge of the die, for the
top's converter sample buses. The top may route over the block on those
stripes and on M8 and M9 between the block's straps.

Clocks and resets
-----------------

``clk`` is the 1.44 GHz core clock and ``apb_clk`` the 200 MHz APB clock; the
two are asynchronous and the block crosses between them only through its own
synchronizers. The timing views model the block's clock tree, so the top
balances its own registers against the insertion delay that the views give.

``rst_n`` and ``apb_rst_n`` are active low and may be asserted at any time
without a clock. Each resets its own domain: a core reset clears the whole
core, configuration included, and an APB reset only the APB interface. While
a reset lasts, the ports of its domain accept nothing: ``det_ready``,
``dm_valid`` and ``apb_pready`` fall in the cycle in which the reset asserts.
Release is synchronized inside the block. An access in the first cycle after
either reset ends is served.

Power
-----

The supplies are ``VDD`` and ``VSS`` on M9 straps of 1.6 um at a pitch of 5.6
um (one pair per pitch), which are the block's supply pins. The block's static
IR drop was computed with bumps of each rail 50 um apart, VSS offset from VDD by
half a pitch, each with a 16 um pad that feeds the M9 straps of its net under
it; the figure is in the README. The specification's 3% per rail is shared
between the levels, so the top's own drop must fit in what the block leaves of
it.

Test
----

Scan has 16 chains: chains 0 to 14 in the core domain and chain 15 in the APB
domain, each starting at ``scan_in[i]`` and ending at ``scan_out[i]`` on the
south edge. Every scan flip-flop stores the complement of its scan input
(ASAP7's SDFH has only an inverted output), so a chain inverts at every stage;
``build/pnt/scan_chains.txt`` lists the order. Shift runs with ``scan_en`` and
``test_mode`` at 1 and both clocks at up to 100 MHz; ``test_mode`` also hands
both resets straight to their pins. Clock gates are transparent while
``scan_en`` is 1.

Programming
-----------

After reset the block is disabled and idle, with the EHT 320 MHz tone plan
loaded. To use another plan, write the ranges, pilots and thresholds while
STATUS.IDLE is set, then set CTRL.ENABLE; a plan outside 2,048 to 4,000 tones
is refused. To stop, clear CTRL.ENABLE and wait for STATUS.IDLE, which comes
once every complete symbol has drained.

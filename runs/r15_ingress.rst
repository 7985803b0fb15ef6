r15: the ingress beside the detector pins, judged at placement
==============================================================

Commit f414567. In the routed picture the ingress sits in the middle of the logic
band, about 190 um east of the ``det_*`` pins, while the front end and the
accumulators that it feeds lie west. We placed the block three times from the
same scan database (``2_scan.odb``, 4 threads, in a separate build folder):
as the flow does, with the ingress registers in a guide region of 43 x 42 um at
the west edge, and with them in a fence of 22 x 28 um there. The region was
made before global placement by this stage script, sourced from
``flow/place.tcl`` ahead of ``global_placement``::

   set block [ord::get_db_block]
   set region [odb::dbRegion_create $block ingress]
   lassign [lmap value $ingress_box { ord::microns_to_dbu $value }] x_low y_low x_high y_high
   odb::dbBox_create $region $x_low $y_low $x_high $y_high
   $region setRegionType $ingress_region_type   ;# SUGGESTED (guide) or EXCLUSIVE (fence)
   foreach inst [$block getInsts] {
     if {[string match u_ingress.* [$inst getName]]} { $region addInst $inst }
   }

Only the 911 ingress registers keep the unit's name in the flat netlist, so
they are the members and the gates follow them by their wires. The flow's own
placement was byte-identical to the one in the build folder.

=============================== ============= ============= =============
At placement, SS                Middle        Guide         Fence
=============================== ============= ============= =============
Ingress registers, centroid     (188, 105)    (36, 106)     (15, 108)
Worst ``det_*`` input slack     70.9 ps       179.1 ps      186.8 ps
``det_ready`` from its register 55.3 ps       126.7 ps      164.0 ps
Worst slack                     +1.9 ps       -12.9 ps      -9.6 ps
TNS                             0             -262.1 ps     -121.7 ps
Failing endpoints               0             83            33
Signal HPWL (no clock nets)     1,279.4 mm    1,322.1 mm    1,326.3 mm
Design area, utilization        70,774, 59%   70,861, 60%   70,819, 59%
=============================== ============= ============= =============

A second placement seed gave 1,281.5 mm and +17.0 ps in the middle, and
1,338.1 mm and +14.8 ps with the guide, so the extra wire belongs to the
region and the slack moves about as much between seeds. The cause is the
register file: about 600 of its registers reach 818 ingress registers
through the tone-plan range match, 1,348 of the 1,722 ingress nets and 25.7
of their 32.1 mm of wire. With a region the register file follows the ingress
west, its own wiring grows from about 42 to 53 to 59 mm, and it pushes the
accumulators and the front end east (``doc/figures/ingress_regions.png``:
middle, guide and fence from left to right, drawn by
``scripts/module_map.py`` from the three placed DEFs; ingress red, registers
navy). The tones leave on a narrow bus, to 192 front-end registers 37 um away
and 64 writer registers 38 um away on average.

On the routed layout of the same commit the worst detector path keeps 12.9 ps
at SS with extracted parasitics (``det_bin`` to the input skid over 216 um),
about what ``dm_ready`` keeps over 61 um (11.7 ps), and ``det_ready`` keeps
81.4 ps. The ingress therefore stays in the middle, and the flow is unchanged.
The reasoning stands in the specification (Floorplan, Ingress placement).

Not done: the region variants went no further than placement, and their
timing is the layout tool's own at placement, not sign-off's.

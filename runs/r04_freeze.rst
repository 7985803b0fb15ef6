r04: RTL freeze
===============

The frozen RTL (commit 71f835d: tracker phase sums on their own stage, reset
release false at the port gates, outline 408.24 x 291.60 um) with synthesis no
longer relaxed:

::

   synthesis  137,428 cells, 29,696 registers; the clock missed by 102 ps (estimate)
   placement  worst slack -36.83 ps, TNS -4,104 ps
   tree       worst slack -58.83, hold 5.38; Inserted 14949 hold buffers
   route      setup slack -59.266, total -25944.273, hold slack 0.034; 1538 endpoints

The violating endpoints after routing, by unit (own extraction):

================================ ======= =========
Unit                             Ends    Worst (ps)
================================ ======= =========
u_tracker                        138     -17.7
u_front.g_derotate               66      -42.2
u_front.g_product                52      -21.6
u_tracker.u_recip_*              123     -17.5
u_drain, lanes, gain unit        14      -8.2
================================ ======= =========

Of the 15,059 hold buffers after the tree, 12,323 drove scan inputs and 2,480
drove other hold buffers. The derotation's two 14 x 16 products and their sum
in one stage were the worst path, which r06 splits; the hold buffers are r05's.

The synthesized cell area at freeze is 65,200 um2 by the Liberty views
(20,512 um2 of standard cells and 44,688 um2 of SRAMs), or 21,170 um2 of cell
outlines in the floorplan's count, which gives the frozen outline. These
figures come from synthesizing commit 71f835d again (137,428 cells, as in
the run) and running its floorplan stage.

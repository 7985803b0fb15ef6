r06: derotation over two stages
===============================

The derotation's four products are now registered before their sums and
rounding, and the front end's correlation sums move ahead of the weight
multiply (front end 6 cycles, latency 31, commit 9c470b1).

=============================== ========= =========
Figure                          r05       r06
=============================== ========= =========
Placement WNS (ps)              -51.2     +6.5
After the tree WNS (ps)         -58.7     -32.6
Hold buffers after the tree     2,274     2,931
Routed WNS (ps)                 -55.7     -26.0
Routed TNS (ns)                 -14.8     -4.1
Router violations               0         0
=============================== ========= =========

The worst path after the tree moved to the tracker's coefficient products
(``u_tracker.minus_11`` to ``minus_parts_12``, -32.6 ps), which the next run
splits over two stages.

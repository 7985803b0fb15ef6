r07: coefficient stage, port buffers and the Vt mix
===================================================

The tracker's coefficient products register their partial products first
(tracker 14 cycles, latency 32), every reset port gets a buffer, and the
finish stage returns SLVT cells with 50 ps of setup slack or more to LVT
(commits a888aaa and the two after it). This is the layout of the last whole
sign-off run.

=============================== ========= =========
Figure                          r06       r07
=============================== ========= =========
Placement WNS (ps)              +6.5      -2.0
After the tree WNS (ps)         -32.6     -25.0
Hold buffers, tree and route    2,931     5,414
Routed WNS (ps)                 -26.0     -24.6
Routed TNS (ns)                 -4.1      -2.7
Routed hold (ps)                +0.6      +6.1
Router violations               0         0
SLVT share of cells             --        38.9% before the finish stage, 33.0% after
Cells, final                    --        169,733 (137,832 at synthesis)
SRAM clock lead, FF / SS (ps)   --        83.2 / 167.9
=============================== ========= =========

Own extraction after routing showed the remaining setup misses on the
SRAM read captures in the channels (``u_buffer.group_word``) and one
reciprocal stage, all within 25 ps.

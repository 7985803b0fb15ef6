r08: timing ECO on the sign-off parasitics
==========================================

``make eco`` reads r07's final database with the parasitics of its whole
sign-off run, repairs setup and hold once, and routes the changed nets
incrementally (``flow/eco.tcl``, database ``7_eco``).

::

   worst slack max -19.07
   Found 190 endpoints with setup violations.
   final |  0 | 23 | 0 | 0 | 0 | -0.0% | -18.954 | -1339.1 | 189 | g_lane\[1\].u_lane.real_q\[1\]\[27\]$_DFF_P_/D
   RSZ-9933 ... At this slack 1 % of the period is worth 16.3 % of area.
   Inserted 115 hold buffers.   Number of violations = 0.

A second try with a price of 80 instead of 20 on area (a scratch run, not
kept) ended at the same -18.95 ps. The misses are structural: each lane forms
three 14 x 16 complex products and their exact sum in one stage, and the path
from the neighbour operand registers (``xm_q``, ``xp_i``) through a product
into the 33-bit sum is about 20 ps too long at SS. Sizing and threshold swaps
do not reach it. The fix is to register the products before the sum, which
adds one lane cycle (latency 33 of 36) and needs a new run through the flow and
a whole sign-off; this was not done. The ECO database is not the one signed
off, since it gained nothing.

=============================== ========= =========
Figure                          r07       r08
=============================== ========= =========
Setup WNS (ps)                  -19.07    -18.95
Setup TNS (ns)                  -1.38     -1.34
Failing setup ends              190       189
Hold WNS at FF (ps)             +4.2      +4.2
Router violations               0         0
=============================== ========= =========

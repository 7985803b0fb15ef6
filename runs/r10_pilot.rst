r10: pilot marking in the front end, routing from M2
====================================================

Commits e3d85ab, 732a2ad and 5523c13. The pilot-table lookup moves from the
ingress to the front end (its own unit, ``pnt_front_pilot``), so the tone
record between them carries no pilot flag and the ingress lookup keeps only
the range tests. The drain's read pointer of each stream is computed from
that stream's own fit and length, not from the stream pick, which removes
r09's only setup miss (``u_drain.coef_ready`` to ``g_stream[0].ptr[9]``).
Detailed routing starts at M2, and setup repair keeps 5 ps in hand.

The flow ran at 8 threads in a separate build folder in about 7 minutes.

=============================== ========= =========
Figure                          r09       r10
=============================== ========= =========
Cells at synthesis              --        142,748
Registers at synthesis          --        31,185
Cell area at synthesis (um2)    --        66,017.5
Routed WNS, flow (ps)           -7.9      +6.05
Routed TNS, flow (ns)           --        0
Routed hold, flow (ps)          --        +1.37
Router violations               0         0
SLVT share of cells             --        33.0% (57,003 of 172,738)
Bench runs passing              15 of 15  15 of 15
Latency, drain (cycles)         33, --    33, 15,937
=============================== ========= =========

The same commits are rebuilt from empty on the replacement machine and
signed off in r11.

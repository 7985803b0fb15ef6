r05: scan chains by clock-gate group
====================================

Almost every shift path of r04 crossed between branches of the clock tree:
the chains ran by location, while 1,244 clock gates that synthesis inferred
put neighbouring registers on different gated branches, whose skew the tree
builder balances only coarsely. SDFH's scan input needs no hold time of its
own (about -4 ps at FF), so the misses were skew alone.

The stitch now takes the registers behind one clock net in one run, ordered as
before inside the group, and orders the groups by their centres. A stage is
also redone when a hook of the layout tool changes, and timing repair may
trade more area for period.

=============================== ========= =========
Figure                          r04       r05
=============================== ========= =========
Hold buffers after the tree     14,949    2,274
Setup after routing (ps)        -59.3     -55.7
TNS after routing (ns)          -25.9     -14.8
Hold after routing (ps)         +0.03     +3.1
Router violations               0         0
=============================== ========= =========

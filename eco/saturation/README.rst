Saturation counts (release 1.1)
===============================

The lanes clip a corrected tone to 14 bits without telling the firmware, although
a stream that clips is the first sign that the detector's output scaling is too
high for it. This change adds SATURATIONS[s], a clear-on-read count of the
clipped tones of each stream, specified in ``doc/interface.rst`` of the patched
sources. Because a read now has a side effect, the patch also gives the APB
side's flush after a reset a flush bit, which the core serves without any side
effect, so that an APB reset never clears a count.

Release 1.0's layout is frozen, so the change is made as an ECO on its routed
database. ``saturation.patch`` holds the RTL, specification, model and testbench
change against release 1.0 (``patch -p1`` at the project's root), and
``registers.txt`` names the existing registers whose next state it changes. The
registers that it adds are found by name. ``make eco-saturation`` applies the
patch to a copy under ``build/eco/saturation/src`` and builds the ECO layout from
there, and ``doc/eco.rst`` describes the round.

Release 1.1 is now laid out from its own RTL, which holds this patch and the
repairs that followed it, so the patch no longer applies to the tree and the
ECO is no longer built. ``make eco-saturation`` runs it at commit ced1178,
whose Makefile, scripts and faults it uses.

r26: release 1.1 laid out from its own RTL
==========================================

The repairs that followed the saturation counts change the ingress, drain,
tracker, gain unit and register file, far more than the ECO of release 1.1
(r21 to r25) could carry into 1.0's routed database. So release 1.1 is now
synthesized and laid out from scratch with the flow of release 1.0, and each
group of repairs was laid out as it landed, at 8 threads, to see what it does
to timing before the next one came in.

======================== ========= ========= ========= ========= ============
Layout                   Commit    Cells     Tree WNS  Final WNS Final hold
                                   (synth.)  (ps)      (ps)      (ps)
======================== ========= ========= ========= ========= ============
Saturation counts only   bf36772   143,656   +1.97     +5.06     +5.16
With the drain repairs   e9d75f6   146,811   -3.49     +5.83     +5.91
With the tracker repairs 223efe7   143,457   -33.25    +5.48     +8.64
With the register repair ff04f65   145,967   -0.55     +5.69     +9.33
======================== ========= ========= ========= ========= ============

All four close on the flow's extraction with no router violation. The
tracker's new tap update put its reciprocal paths
(``u_tracker.u_recip_p.recip`` into ``innovation_sum_7``) 33 ps short after
the tree, and the route stage's useful skew took them back (142 buffers for
338 registers on the global-route wires). In the last layout the tree stage
misses by 0.55 ps on the same path and the route stage needs 19 buffers for
30 registers. The flow settings are those of release 1.0.

The first layout put 292 of the 315 signal pins elsewhere, since the pin
placer assigns pins from the netlist. A top has placed release 1.0, so the
floorplan now places every signal pin from ``views/pnt_1.0_pins.def``, which
``scripts/pins_def.py`` made from 1.0's final DEF (commit 1152350, rebuilt
here byte for byte, sha256 f0b334a5...). The pin table of the integration
notes, written from the last layout, is the same as 1.0's.

Starting utilization rises with each repair: 56.1% of the frozen core for
the saturation counts alone, 56.4% with the drain repairs and 56.5% for the
last layout (67,267 um2), against the 56% that the outline was sized for at
the RTL freeze (55.7% for release 1.0). Synthesis at maximum effort gave the
same netlist as at high effort for the first layout, so it was not pursued.
The outline cannot grow, so the project's target check lists the figure as
open (``signoff/pending``). Placement reaches 60.1% after scan and repair.

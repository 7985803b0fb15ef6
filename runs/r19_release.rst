r19: release 1.0, whole sign-off under the release bars
=======================================================

The layout is the one that commit d9ec9c0 builds (r18); commit 1152350 adds
only the record, the views and documents. A fresh clone of 1152350, with
``build/`` linked to an empty folder, ran ``make signoff THREADS=8
SIGNOFF_FLAGS="-j 12 --release"``: the flow, the views, the whole sign-off
and the project's own checks, in 3,439 s, of which the sign-off
run took about 2,770 s. The final DEF came out byte for
byte as in the clone of r18.

::

   PASS  rebuilt      3 of 3 items passed, 0 s
   PASS  slack        48 of 48 items passed, 1063 s
   PASS  gatesim      24 of 24 items passed, 1817 s
   PASS  ir           2 of 2 items passed, 2252 s
   PASS  drc          3 of 3 items passed, 2280 s
           note: the deck ran on 252 of the die's 1260 windows; --seed draws others
           note: 198794 markers lie in 16 rules that stock blocks break too, and are not judged
   PASS  routing      6 of 6 items passed, 2768 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS pnt: 30 passed; not applicable: frozen, antenna, levels, faults

=============================== =============== ===============
Figure                          r17             r19
=============================== =============== ===============
Setup at SS, func (ps)          +4.8            +3.9
Hold at FF (ps)                 +8.9            +10.0
Scan shift setup at SS (ns)     +5.53           +5.46
IR drop VDD / VSS               1.24% / 1.83%   1.18% / 1.76%
Power at TT (mW)                269.7           270.2
Mutants, all / control          30/30, 20/20    30/30, 20/20
Lines / branches                99.0% / 97.6%   99.0% / 97.6%
Gate-level runs passing         24 of 24        24 of 24
Bench runs in the check         14.3 s          14.4 s
Synthesized / placed cells      145,365 /       138,370 /
                                176,336         174,853
Starting utilization (own)      56.1%           55.7%
=============================== =============== ===============

The project's own checks ran after it in the same ``make signoff``, and all
passed: SRAM clock lead 94.1 ps at FF and 190.8 ps at SS on the run's
parasitics, route 8 of 8, targets 7 of 7 (starting utilization 55.7%, SLVT
33.0%), a scan flush through all 16 chains, the four-state reset run, and
equivalence of the routed netlist with the RTL::

   PASS utilization      55.7% of the core at synthesis (66303 um2), sized for 56%
   SCAN FLUSH PASS
   RESET X PASS
   EQUIVALENCE PASS

The floorplan check (16 of 16) ran before the sign-off, as ``make signoff``
requires it. ``doc/figures/pnt_units_r19.png`` is ``build/pnt/pnt_units.png``
of this clone.

Views read back
---------------

Each view of this layout was read once in a session of its own, as the top
would read it, with the open tools and four threads:

* The abstract LEF with the kit's technology LEF in OpenROAD: no warning or
  error, macro ``pnt`` of class BLOCK, 412.560 x 295.920 um, 315 signal pins
  (99 west and 97 east on M4, 119 south on M5), ``VDD`` and ``VSS`` with 323
  shapes each (73 M9 straps and the M8 and M9 straps' ends at the die edge),
  one obstruction over the die on M1 to M6, M8, M9 and the threshold-voltage
  layers, and 43 on M7 (66.6% of the width) that overlap none of the reserved
  stripes. The overlap test reported a failure on a copy of the abstract with
  one M7 obstruction widened over a stripe.
* Each Liberty view in OpenSTA: no warning or error; cell area 71,693 um2;
  minimum period of ``clk`` 689.5 ps at SS and 417.2 ps at FF. Under a small
  top with a register at every pin, clocked at the block's mean insertion, and
  the specification's port budgets: setup at SS +51.8 ps (``dm_ready``) and
  hold at FF +20.7 ps (``apb_pwdata[10]``) over all ports, ``det_ready``
  +129.0 ps at SS. ``rst_n`` reads -35.6 ps there, since a view cannot carry
  the SDC's maximum delay on the resets; flat it is +51.3 ps.
* The final netlist with the hand-off SPEF and ``pnt_func.sdc`` in OpenSTA, at
  SS and at FF: setup +4.8 ps at SS
  (``u_tracker.u_recip_lp.remainder_3[8]``) and hold +10.2 ps at FF, where
  the sign-off's own extraction gives +3.9 and +10.0 ps. The SPEF leaves 379
  drivers unannotated, and none of them has a load: 249 unused adder outputs,
  129 unloaded nets, and the output of the clock gate
  ``u_regs.u_core.g_offset[16].u_gate``, whose register synthesis removed
  because nothing reads it. The gate is kept because synthesis keeps every
  instantiated clock gate; it costs one cell and is listed as a weakness.

Reading the SDC in plain OpenSTA needs ``::clock_tree_built`` set to 1 first,
or the port budgets count from the ideal edge and the worst setup reads
-423 ps. OpenSTA's ``report_lib_cell`` still ends in a segmentation fault on
the views' clock tree arcs. The comparison of each port, view against flat,
is in the integration notes.

r09: whole sign-off of the mesh power grid (partial record)
===========================================================

The layout of commit 948555f (fourth lane stage, packet start, and the power
grid as a mesh from the rails to M9 with a macro grid over the SRAMs) went
through a whole ``signoff run signoff/pnt.toml -j 8``. The flow's own
extraction ended at -7.9 ps setup after routing, with detailed routing
still starting at M1.

The machine that made the run was replaced before the run's log and
reports could be committed, so this record keeps only what was read while
the run was going; it is not a sign-off result and has no row in
``signoff.csv``.

- Passed: lock, size, bench (15 of 15), design, structure, placement, grid,
  coverage, crossings, equiv, lvs, electrical, parasitics, corners, macros,
  rtl.
- Failed: slack, setup/func/SS -2.06 ps at one end,
  ``u_drain.coef_ready`` to ``g_stream[0].ptr[9]``. Nothing failed under
  the pending rows output_setup, hold/func/FF and hold/scan_shift/FF of r07,
  so those rows go.
- Not read before the machine went: power, ir, drc, gatesim, mutants,
  clocks, sdc, constrained, exceptions, goals and the rest.

A DRC-only sign-off run of the same grid on the earlier netlist (scratch
configuration, not kept) showed the grid's V6 spacing and M7 width markers
gone; its only rule left was V0.M1.AUX.3 (6 markers), where router wires on
M1 widened M1 over the cells' V0 cuts. The layout tool's own IR analysis of
the grid at 265 mW gave about 1.6% drop on VDD and 2.0% on VSS, against
about 88% on r07's grid.

What it decided: detailed routing starts at M2 (commit 732a2ad), setup
repair aims at +5 ps because the flow's extraction and sign-off's differ by
a few ps at single paths, and the drain's pointer no longer waits on the
stream pick (commit e3d85ab, run r10).

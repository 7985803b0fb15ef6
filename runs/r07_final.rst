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

The whole sign-off run on this layout (``signoff run signoff/pnt.toml -j 8``,
71 minutes) ended SIGNOFF FAIL, 23 checks passed:

::

   FAIL  slack   setup/func/SS: -0.018808 ns ... g_lane[1].u_lane.xm_q[2] to g_lane[1].u_lane.real_q[1][27];
                 178 of 66160 endpoints miss, by 1.272 ns in all
   FAIL  slack   output_setup/func/SS: -0.058963 ns, u_core_reset.release_stage[1] to dm_valid[0]
   FAIL  slack   hold/func/FF: -0.003294 ns, det_q[15] to u_ingress.u_skid.entry[252]
   FAIL  sdc     read/func: constraints/pnt_func.sdc:80: instance 'u_core_reset.release_stage\[1\]*' not found
   FAIL  ir      drop/VDD: 49.95 % (at most 3), 350 mV at u_buffer.g_stream[6].u_sram_b.u_macro
   FAIL  ir      drop/VSS: 38.778 % (at most 3), 271 mV at u_buffer.g_stream[2].u_sram_a.u_macro
   FAIL  drc     rule/V6.S.1-2-3: 109077 of 'Min. spacing between V6 : 45nm' ...
   FAIL  drc     rule/M7.W.2: 5116 of 'Max. horizontal width of M7 : 640nm' ...
   FAIL  mutants all: 80 % (at least 85), 24 of 30 caught
   PASS  lock design bench coverage gatesim size equiv rtl structure crossings placement
         macros grid routing electrical clocks constrained exceptions corners parasitics
         power lvs goals

Figures: clock skew 23.8 ps, port skew 12.9 ps, clock latency 463 ps at SS,
power 269 mW at TT on the workload (SRAMs 192 mW, clock 22 mW, leakage 2.8
mW), lines 98.8% and branches 97.2% covered.

The bracketed cell pattern of the reset-release false path matched nothing
in the DEF, whose names escape the brackets; the committed SDC names the cells
without brackets, and an early sign-off on the placed design then passes sdc
with 21 of 21 items. The IR drop and the DRC markers come from the power grid
(no macro grid over the SRAM field; default cut pitch in the stacks from the
rails to M9), and the setup misses from the lanes (r08).

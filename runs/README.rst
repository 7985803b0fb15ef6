Runs
====

Each row is a run of the flow on the full design, from the commit named. WNS
and TNS are setup at the slow corner, hold is the worst hold slack at the fast
corner, both from the flow's own extraction after the stage reached unless the
row says sign-off. Overflow is global-route overflow, DRC the router's
violations, and cells the placed instances without fill and taps.

======= ========= ============= ========= ========== ======== ======== ===== ======== ====================
Run     Commit    Stage reached WNS (ps)  TNS (ns)   Hold     Overflow DRC   Cells    Record
======= ========= ============= ========= ========== ======== ======== ===== ======== ====================
r01     591d206   synthesis     --        --         --       --       --    146,007  r01_lanes
r02     fbf9d31   route, final  -208      -720       +1.1     0        0     183,003  r02_trial
r03     fbf9d31   sign-off      -197      -653.5     -0.0001  --       --    183,003  r03_trial_signoff
r04     71f835d   route         -59       -25.9      +0.0     0        0     156,107  r04_freeze
r05     11f2580   route         -56       -14.8      +3.1     0        0     --       r05_scan_groups
r06     9c470b1   route         -26       -4.1       +0.6     0        0     --       r06_derotation
r07     ec7276f   sign-off      -18.8     -1.27      -3.3     0        0     169,733  r07_final
r08     ec7276f   ECO           -19.0     -1.34      +4.2     0        0     169,848  r08_eco
r09     948555f   sign-off      -2.06     --         --       0        0     --       r09_grid_signoff
r10     5523c13   route, final  +6.05     0          +1.37    0        0     172,738  r10_pilot
r11     0369288   sign-off      +17.0     0          +9.3     0        0     172,722  r11_signoff
r12     bae2d9f   sign-off      +8.0      0          +9.0     0        0     172,055  r12_signoff
r13     e4c939a   sign-off      +8.0      0          +9.0     0        0     172,055  r13_signoff
r14     5853e7f   sign-off      +4.8      0          +8.9     0        0     176,352  r14_closure
r15     f414567   placement     +1.9      0          --       --       --    --       r15_ingress
r16     5853e7f   DRC seeds     --        --         --       --       0     --       r16_drc_seeds
r17     2f6182e   sign-off      +4.8      0          +8.9     0        0     176,336  r17_release
r18     d9ec9c0   sign-off      +3.9      0          +10.0    0        0     174,853  r18_synthesis_effort
r19     1152350   sign-off      +3.9      0          +10.0    0        0     174,853  r19_release
r20     d9ec9c0   DRC seeds     --        --         --       --       0     --       r20_drc_seeds
r21     9121152   ECO route     +4.7      0          +9.8     0        0     178,852  r21_eco_saturation
r22     35fdb3b   ECO sign-off  +11.9     0          +9.5     0        0     178,852  r22_saturation_signoff
r23     9de2774   ECO route     +5.6      0          +7.2     0        0     179,397  r23_eco_flush
r24     9de2774   ECO sign-off  +8.5      0          +5.4     0        0     179,397  r24_saturation_signoff
r25     84257e0   ECO sign-off  +8.5      0          +5.4     0        0     179,397  r25_saturation_clone
r26     ff04f65   route, final  +5.69     0          +9.33    0        0     179,502  r26_relayout
r27     23a24f5   sign-off      met       0          met      0        0     179,502  r27_signoff
r28     2fe1df0   sign-off      +4.6      0          +10.0    0        0     179,476  r28_signoff
r29     16431ca   bench checks  --        --         --       --       --    179,476  r29_bench
r30     f8f0eea   sign-off      +6.6      0          +9.3     0        0     179,628  r30_signoff
======= ========= ============= ========= ========== ======== ======== ===== ======== ====================

``signoff.csv`` holds the figures that a release compares with, written by
``signoff run --record``. A release run cannot record, so for r17 they were
written by ``--only`` runs with ``--record`` on the same layout (r14 and r17;
r18 for the release run r19). Commit 1152350 builds the same layout as
d9ec9c0, since only the record and documents lie between them.

Runs r21 to r25 are of release 1.1, the ECO of the saturation counts, on
1.0's routed database; their rows give the ECO layout's figures. The layout of
r21 and r22 was replaced by that of r23, whose patch adds the flush bit.

Runs r26 to r30 are of release 1.1 laid out anew from its own RTL with
release 1.0's pins and outline; r26 lists the four layouts made as the
repairs landed, and its row gives the last, which r27 judged. r28 judged the
layout with the drain's first runs in turn, which signed release 1.1 off at 2fe1df0 and
wrote its figures to ``signoff.csv``. r29 repeated the checks that read the
testbench after the group latency check was added. r30 judged the layout with
the read turn rule (no read decided while the scheduler's ready is low), which
signs release 1.1 off and renewed ``signoff.csv``.

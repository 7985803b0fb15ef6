r29: checks that read the testbench, after the group latency check
====================================================================

The control mutant that survived r27 and r28 (``read_rank(k, read_first) <
read_rank(l, read_first)`` stuck at 1 in lane 0's read grant of
``rtl/pnt_drain.sv``) lets lane 1 win every read turn in which both lanes ask
for one SRAM group. In the workload the two lanes' first runs are filled two
cycles apart, so lane 0 always had a read turn to itself and no output
changed. Commit 16b892d adds the group latency part to the ``alone`` run:
streams 0 and 1, which share a group, complete a symbol a cycle apart at all
four phases of the read turns, and stream 0 must leave after exactly the
latency table's 33 cycles.

With the mutant applied by hand the part fails on two of four symbols::

   BENCH FAIL: group latency: stream 0 symbol 0: latency 36 cycles, latency table 33
   BENCH FAIL: group latency: stream 0 symbol 2: latency 38 cycles, latency table 33

The checks that read the testbench were then run again on commit 16431ca,
whose RTL and layout are those of r28, as one ``--only`` run at 8 cores with
its own output folder::

   signoff run signoff/pnt_saturation.toml -j 8 --out build/signoff/r29_bench \
     --only bench,coverage,mutants,gatesim,faults

::

   PASS  bench        16 of 16 items passed, 229 s
   PASS  coverage     3 of 3 items passed, 238 s
   PASS  mutants      2 of 2 items passed, 1355 s
   PASS  gatesim      24 of 24 items passed, 2653 s
   PASS  faults       12 of 12 items passed, 769 s
   figures: bench_latency_cycles=33 bench_drain_cycles=15937 bench_lanes=2
            bench_input_stall_cycles=0 bench_cycles=1.7405e+05 bench_alone_latency_cycles=33
   SIGNOFF PARTIAL pnt_saturation (not signed off): 5 passed; not run: ...

The mutant check caught 30 of 30 mutants in the whole draw (2 more proved
equivalent) and 20 of 20 in the control draw, mutant 101 among them, in the
``alone`` run. The gate-level runs pass on the synthesized and the final
netlist with the new part, and all twelve planted faults are caught. The
bench check gave no note on the runs' time this time (r28's said 49 s, over
the 40 s asked for, beside the whole run's other checks).

A partial run signs nothing off by itself. Release 1.1 rests on the whole
run r28; r29 shows that the testbench as it now stands passes on the same
RTL and netlists and catches every drawn mutant. The part adds about 12,300
cycles to ``alone``.

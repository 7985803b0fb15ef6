PNT verification plan
=====================

The block is checked by a self-checking testbench, ``tb/pnt_tb.sv``, which
drives the ports as the detector, the demapper and an APB master would, and
compares every corrected tone, readback register and register read with the
reference model.

Reference models
----------------

The reference model, ``tb/pnt_model.sv``, is a SystemVerilog package that runs
inside the testbench. It models the block at the level of transactions and
bit for bit, from :doc:`plan` and :doc:`interface`: registers with
their masks and ``apb_pslverr``, the enable, framing with its flags and
counters, the front end, accumulators, tracker and lane correction. The
testbench passes it every tone that the block takes, in the order taken, and
every write that the testbench makes, once the block has answered it. The
model is held in reset with the core. A write that an APB reset cuts short is
passed with the cycle of the access in which ``apb_rst_n`` fell, and the model
does it only if its request to the core was already raised (see APB reset in
:doc:`interface`). The run's resets fall 2.8 ns after an ``apb_clk`` edge, so a
raised request has had the three ``clk`` cycles that the core needs to serve
it, and the run does not probe the window in which a request may be dropped. Each expected tone, readback value and read result is what
the model gives at that point of the run.

The model has no timing. It completes a symbol at its last tone, so it reads
STATUS.IDLE as the inverse of the enable. The testbench therefore waits for
the block's idle before any write that needs it. The one write that it makes
while the block drains, which must be refused, is checked by the testbench
alone.

The cases in ``tests/cases/`` are written by a second model, the case
generator's ``model/pnt_model.py``, which was written separately in plain
Python. Their expected data serve as a cross-check of the first model. Every
symbol that the model completes must equal the case's ``expect.hex``, and its
readback and read data must equal ``readback.hex`` and the reads of
``setup.hex``, ``post.hex`` and ``hold.hex``. A difference fails the run and
names the case, the stream or file, and the position or line. For example,
with the lane's rounding changed to ties toward plus infinity in the
SystemVerilog model, the ``errors`` run fails with ``case errors: model and
expect.hex differ in stream 0 symbol 0 at position 438 (line 439)``. At the
end of each case the model must also have completed as many symbols of each
stream as ``expect.hex`` lists. Where a core reset cuts a case short, only the
symbols completed before the reset are compared.

Writing the SystemVerilog model showed four places where the Python model
departed from :doc:`interface`, none of them reached by a case: it refused
writes to read-only registers with ``apb_pslverr``, it gave no
``apb_pslverr`` on a read of an unlisted address, it rejected an empty range
(STOP = START - 1), and it counted a range with STOP further below START as
negative, so that such a plan could pass the enable's check of N. The Python
model now follows the interface in all four, like the RTL and the
SystemVerilog model, and its own tests check them. The case files did not
change.

Case files
----------

Each case is a folder ``tests/cases/NAME/`` with these files, one hexadecimal
word per line.

================ ======= ======================================================
File             Width   Content
================ ======= ======================================================
``info.hex``     32      [0] tones, [1] expected outputs, [2] set-up lines,
                         [3] symbols per stream, [4] N, [5] streams used,
                         [6] cycles per symbol time (0: as fast as allowed)
``setup.hex``    48      APB operations before the enable: [47:44] operation
                         (1 write, 2 read and compare), [43:32] address,
                         [31:0] data
``tones.hex``    48      Tones in arrival order: [47] ``det_first``,
                         [46:44] stream, [43:32] bin, [31:28] weight,
                         [27:14] Q, [13:0] I
``expect.hex``   48      Corrected tones, same packing, for each stream in
                         symbol order and ascending bin within a symbol
``readback.hex`` 32      The 48 readback registers (PHASE to SYMBOLS of streams
                         0 to 7, in address order) after the last update
``post.hex``     48      Optional. APB operations after the traffic
``hold.hex``     48      Optional. Operation 3 holds the detector before the
                         tone whose index is in [31:0]; the operations after it
                         run once every earlier tone is taken and 1,200 cycles
                         have passed, and then the detector goes on
================ ======= ======================================================

The testbench packs tones two to a transfer in file order, never putting a
tone in slot 1 without one in slot 0. It pairs each corrected tone with the
oldest symbol of its stream that has not yet delivered that bin, so the free
order between output slots is allowed for, while a lost, repeated or wrong tone
fails. A hold waits 1,200 cycles because the shared gain unit may take up to
1,024 cycles after the last hand-off, and the readback includes its result.

The demapper's ready is held low through the power-up reset and for 300
cycles after it. From every core reset until the first tone of new traffic is
taken, any ``dm_valid`` fails the run, so a tone left in a lane or slot from
before the reset cannot pass unseen.

Runs
----

=============================== ====================================================
Run (plusargs)                  What it shows
=============================== ====================================================
``+test=workload``              EHT 320 MHz plan, eight streams in bin-major order
                                at the real symbol rate, no backpressure. Prints
                                ``FIGURE latency_cycles``, ``FIGURE drain_cycles``
                                and ``FIGURE lanes``; bit-exact outputs and readback,
                                and the latency table's 33 cycles exactly for the
                                first stream of each symbol
``+test=alone``                 One stream's symbol at a time, for each stream:
                                latency at most 36 cycles for every stream; then
                                the symbol interlock of each stream in turn
                                (``interlock``)
``+test=backpressure``          Random ``dm_ready`` at about 40%, full plan
``+test=backpressure_short``    The same on a 2,048-tone plan, four symbols, which
                                lets the writer interlock act
``+test=stream_major``          Whole symbols of one stream at a time, two tones of
                                the stream per transfer, long backpressure
``+test=errors``                Missing, repeated, out-of-order and outside bins,
                                tones before the first bin; flags, counters and
                                back-to-back reads
``+test=enable``                Enable cleared mid-symbol, wait for idle, reprogram
                                with a full pilot table, restart; refused writes
``+test=core_reset``            ``rst_n`` asserted between edges in mid-traffic with
                                the demapper stalled; an access in the first cycle
                                after
``+test=apb_reset``             ``apb_rst_n`` alone in mid-traffic and mid-access,
                                then short resets in each cycle around a read, then
                                resets that cut short writes to ERRORS
``+test=packet``                Packets of other stations, marked by ``det_first``,
                                with the tracker read in mid-case
``+test=edges``                 Slicer and qualification edges, exact negative ties
                                at the derotation
``+test=gaps``                  Ring full with the ingress empty, then 800-tone
                                fills under long backpressure
=============================== ====================================================

Each run has a watchdog and ends with ``BENCH PASS`` or ``BENCH FAIL``. The
twelve runs take 909,748 core cycles in all. Run one after another with the
sign-off command's own build, each the best of three on a shared machine,
they take 13.4 s, and the command's bench check, run alone with four jobs,
reports 15.3 s against the budget of 40 s. The previous revision took 990,505
cycles, 14.2 s and 15.2 s in the same measurements. In the bench check of the
whole release run r17, beside the command's other checks, the runs took
14.3 s (16.0 s in its first attempt), and 14.4 s in that of r19. In that of run r13 the previous
revision's runs took 42 s; the cause of that spread was not found, since the
same runs now take 14 to 16 s in every measurement.

The cycles came down by removing repeated reads and a long case, without
dropping a check:

* The ``apb_reset`` run has a case of its own, with one symbol of each stream
  (31,871 tones, against the 63,744 of ``reset_a`` that it used before).
* ``reset_a`` and ``apb_reset`` write only their tracker parameters, not the
  power-up plan again with its read-back (148 accesses fewer each).
* After the core reset every register is read once, with the demapper
  stalled, and no longer again in the set-up of ``reset_b`` (142 reads).
* The tracker's initial state is read in the workload run and at the start of
  every later case of a run, after a restart or a core reset, rather than at
  the start of every run (48 reads in each of ten runs).

================== ============== ==========
Run                Cycles before  Cycles now
================== ============== ==========
workload           95,874         95,874
alone              71,299         69,224
backpressure       102,639        100,607
backpressure_short 96,817         94,836
stream_major       92,286         88,727
errors             33,410         31,234
enable             94,072         91,680
core_reset         82,401         70,045
apb_reset          76,291         29,065
packet             91,414         89,253
edges              46,623         44,706
gaps               107,379        104,497
================== ============== ==========

Coverage did not change (2,251 of 2,273 lines and 711 of 728 branches, the
same points uncovered). A profile of the ``backpressure`` run finds 1.4% of
the time in the model and under 1% in the testbench's own processes, and
nearly all the rest in the evaluation of the block. The idle waits that
remain (300 cycles after power-up, 600 after each case's last output and
1,200 at each hold) are about 2% of the cycles and were left as they are.
The bench time can therefore come down further only with fewer cycles of
traffic or a faster simulation of the block.

No run is longer than about 110,000 cycles, because the gate-level simulation of the final netlist
runs at about 100 ns of simulated time per second and stops a run after 20
minutes; the longer backpressure and gaps runs of an earlier revision
timed out there.

Test plan
---------

The checks that follow the packet start, the framing of a repeated first
tone, the core reset under a stalled demapper and the mutants that survived
a sign-off run are listed here with the run that holds them.

========================================================== ================
Check                                                      Run
========================================================== ================
After a packet at 30 degrees, a marked packet from a        ``packet``
station at 0 degrees gives the model's output, and the
readback after its first symbol shows the restart
(PHASE near 0, NOISE from the initial state, SYMBOLS 1)
A packet of one symbol between two others                   ``packet``
Marks on positions other than 0, and on a repeated first    ``packet``
tone, are ignored
A marked first tone that ends a short symbol with a fill    ``packet``
starts the packet
A repeated first tone (q = 1) is dropped with REPEAT        ``errors``,
                                                            ``packet``
A symbol without its last tone is filled by the next        ``errors``
symbol's first tone, which keeps all its tones
Each of the 15 boundaries of the 16-range plan loses two    ``errors``
tones on either side, so a fill ends on the first tone of
every range but the first
All eight streams skip the same 800 bins in bin-major       ``gaps``
order; at least one fill must take 200 cycles longer than
two tones per cycle, which shows that the writer held it
With nothing drained, the writer holds the input as soon    ``gaps``
as stream 0's next write is within one word of its limit,
and no transfer is taken in the next 400 cycles although
the ingress is empty
With the demapper stopped once half of a stream's first     ``alone``
symbol has left, the input is held before the last
eight tones of its second symbol and nothing is taken for
100 cycles, for each stream in turn (N = 2,048)
Core reset while the slots hold tones and ``dm_ready`` is   ``core_reset``
low through the reset and while every register is read
back after it: no ``dm_valid`` until new traffic, STATUS
idle
The same at power-up, in every run                          all
All 64 pilot entries written, read back and used            ``enable``
(PILOT[45] at a bin whose bit 9 is clear)
Derotated I or Q an exact negative tie at a slicer edge,    ``edges``
64 tones per symbol on two streams, two symbols each
I and Q at every multiple of 128 and one either side, at    ``edges``
the clamp at 4,032, at the ``DMAX`` edge and at both ends
of the range, with weights at and below ``WMIN``
Transfers offered back to back while ``det_ready`` falls    ``gaps``,
for fills and writer holds, so the skid is refilled while   ``errors``,
full                                                        ``packet``
An access in the first cycle after APB resets that start    ``apb_reset``
in each of ten cycles around a read
``apb_rst_n`` falls in the setup phase of a write to        ``apb_reset``
ERRORS, in the first access cycle of one that waits behind
a read (neither clears its flag), and once the request is
raised, before and while the core answers (each clears
its flag); ERRORS is read in the first cycle after each
reset
Reads that follow one another with no idle cycle return     ``errors``
their own registers and last at least five cycles
Latency 33 cycles (limit 36)                                ``workload``,
                                                            ``alone``
========================================================== ================

The Python model's own tests (``make model-test``) check the framing and packet rules
directly, for example that a restarted stream gives exactly what a fresh
enable gives for the same packet. They also replay the ``packet``, ``edges``
and ``enable_b`` cases through variants of the model that get one rule wrong
(marks ignored or read at any position, the old rule for a repeated first
tone, a restart that keeps the count, the noise, the phase or the angles,
the symbol after the first one derotated, each bit of the I decision error
inverted or stuck, the level edge moved, a lost negative tie, a stuck bit of
PILOT[45]) and require that the case tells each variant from the model.

Status
------

With the RTL of this revision all twelve runs pass in the sign-off command's
bench check, and the workload run measures latency 33 cycles, drain 15,937
cycles at two lanes and no input stall. In the command's mutant check the runs
catch all 30 drawn mutants and all 20 in control logic in the whole sign-off
runs r12 and r13 (19 of 20 in the run that added these tests), so both bars are met. The draw includes the survivors of earlier
runs. A lost offset bit of range 10 in the slot 0 lookup is caught by the
boundary fills of ``errors``, and a wrong word count of stream 6 by the symbol
interlock check that follows ``alone``, which covers every stream.

The rank compare of the drain's read grant for lane 0, stuck at 1, survived
that draw. With it, lane 0 yields to lane 1 whenever both ask for one SRAM
group, and neither reads in a turn where lane 0 should have won. No word is
lost, and the workload run gave latency 34 and drain 15,943 cycles, inside the
limits. The workload run now also requires that the first stream of each
symbol, which finds no other drain in progress, meets the latency table's
total of 33 cycles exactly, and with this change applied by hand it fails
there (latency 34).

The unit benches in ``tests/unit/`` were run by hand while the units were
written and are not part of CI. The register bench passes 595,001 checks with
the APB side of this revision (595,058 before it), after its own expectations
were corrected to the reset rules of the top. It found
one weakness: in the APB clock edge after ``apb_rst_n`` falls, the APB side
could still take an access and raise a request from what the bus held, so a
write still in its setup phase reached the core. The specification now gives
the outcome for each phase of an access (APB reset in :doc:`interface`), the
request to the core falls as soon as ``apb_rst_n`` falls, and the
``apb_reset`` run checks every phase. On the RTL before that change the run fails with
``APB reset in cycle 0 of a write (not done by the model): read of 0x008
gave 0x0000000e, expected 0x0000000f``, and likewise for the write that
waits behind a read. The Python model's tests run in CI (``make model-test``).

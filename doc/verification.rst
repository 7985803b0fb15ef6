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

The saturation counts are the one place where the testbench supplies timing.
The model flags each corrected tone that the lane clipped, and the monitor
passes it every clipped tone in the cycle in which it is transferred. A read
of SATURATIONS[s] is timed from the interface: the request rises at the APB
edge that ends the setup phase, the core's synchronizer first sees it at the
next ``clk`` edge, and the core answers in the cycle that starts three edges
later. The testbench reads the model at the start of that answer cycle,
before it counts the tones of the cycle that ends there, so a tone
transferred two cycles before the answer is in the read and one transferred
in the cycle before it is left for the next. The read is compared with
``apb_prdata`` when the access completes. To know the answer cycle exactly,
a SATURATIONS read starts only where the raising APB edge is at least 20 ps
from a ``clk`` edge, and otherwise one APB cycle later.

The first access after either reset cannot be timed this way, because its
request rises only once the core has echoed the handshake's token, at a time
that the interface leaves open. The testbench makes it only on a stream that
has no clipped tone on its way, and fails if one leaves before the access
completes. The token carries no access, so the model does nothing for it. A
read that must be timed exactly after an APB reset waits 30 APB cycles first,
by which time the echo is back.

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
``clipped.hex``  1       Optional. For each line of ``expect.hex``, 1 where the
                         lane clipped the tone's I or Q. The model's flags must
                         equal it for every symbol that it completes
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

====================================== ====================================================
Run (plusargs)                         What it shows
====================================== ====================================================
``+test=workload``                     Sustained run: EHT 320 MHz plan, eight streams in
                                       bin-major order at the plan's average rate for
                                       eight symbol times, no backpressure (Sustained run
                                       below). Prints ``FIGURE latency_cycles``,
                                       ``FIGURE drain_cycles``, ``FIGURE lanes`` and
                                       ``FIGURE input_stall_cycles``; bit-exact outputs
                                       and readback, no input stall, and the latency
                                       table's 33 cycles exactly for the first stream
                                       of each symbol
``+test=alone +then=tap_trust``        One stream's symbol at a time, for each stream:
                                       latency at most 36 cycles for every stream; then
                                       the symbol interlock of each stream in turn
                                       (``interlock``); then the group latency
                                       (``group_latency``); then ``tap_trust``
``+test=backpressure``                 Random ``dm_ready`` at about 40%, full plan
``+test=backpressure_short``           The same on a 2,048-tone plan, four symbols, which
                                       lets the writer interlock act
``+test=stream_major``                 Whole symbols of one stream at a time, two tones of
                                       the stream per transfer, long backpressure
``+test=errors +then=empty_ranges``    Missing, repeated, out-of-order and outside bins,
                                       tones before the first bin; flags, counters and
                                       back-to-back reads; then ``empty_ranges``
``+test=enable``                       Enable cleared mid-symbol, wait for idle, reprogram
                                       with a full pilot table, restart; refused writes
``+test=core_reset +then=apb_flush``   ``rst_n`` asserted between edges in mid-traffic with
                                       the demapper stalled; an access in the first cycle
                                       after; every register at its reset value, the pilot
                                       table against the standard's; then ``apb_flush``
``+test=apb_reset +then=saturation``   ``apb_rst_n`` alone in mid-traffic and mid-access,
                                       then short resets in each cycle around a read, then
                                       resets that cut short writes to ERRORS. Then, from a
                                       power-up of its own, the saturation counts (see
                                       Saturation counts)
``+test=packet``                       Packets of other stations, marked by ``det_first``,
                                       with the tracker read in mid-case
``+test=edges +then=ready_parity``     Slicer and qualification edges, exact negative ties
                                       at the derotation; then ``ready_parity``
``+test=gaps``                         Ring full with the ingress empty, then 800-tone
                                       fills under long backpressure
====================================== ====================================================

The sign-off command allows at most twelve runs, so the saturation run shares
the simulation of ``apb_reset``, and the four tests of Built cases below share
the simulations of ``alone``, ``errors``, ``core_reset`` and ``edges``.
``+then=`` takes a list of tests separated by commas. It starts with both resets
and its own random sequence, and runs exactly as ``+test=saturation`` does
alone. Every run reads the eight SATURATIONS registers with its final
readback, and ``core_reset`` after the reset. In the ``edges`` run they hold
33 and 32 for streams 0 and 1, as the Python model counts for that case, and
0 elsewhere. The initial readback at the start of a case does not read them.

Each run has a watchdog and ends with ``BENCH PASS`` or ``BENCH FAIL``. The
twelve runs of release 1.0 took 909,748 core cycles in all. Run one after another with the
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

With the sustained run of eight symbol times and the built cases, the runs
take about 1.13 million cycles. The command's bench check reports 43 s at a
load average of 2 with the run that holds ``empty_ranges`` stopped early by a
failing check, so all twelve will take about 45 s, over the budget of 40 s.
The sustained run alone takes 174,051 cycles and 7.5 s.

Coverage did not change (2,251 of 2,273 lines and 711 of 728 branches, the
same points uncovered). A profile of the ``backpressure`` run finds 1.4% of
the time in the model and under 1% in the testbench's own processes, and
nearly all the rest in the evaluation of the block. The idle waits that
remain (300 cycles after power-up, 600 after each case's last output and
1,200 at each hold) are about 2% of the cycles and were left as they are.
The bench time can therefore come down further only with fewer cycles of
traffic or a faster simulation of the block.

Apart from the workload, no run is longer than about 110,000 cycles, because the gate-level simulation of the final netlist
runs at about 100 ns of simulated time per second and stops a run after 20
minutes; the longer backpressure and gaps runs of an earlier revision
timed out there. The workload's eight symbol times need about 174,000
cycles (121 us), which puts that run at the limit of the gate-level
simulation.

Sustained run
-------------

The workload run sends the ``workload`` case's four symbol times and then the
same tones again, so that it covers eight symbol times of the EHT plan with
eight streams in bin-major order. The tones of each symbol time are spread
evenly over its 19,584 cycles at the plan's average rate: in cycle ``c`` of a
symbol time the detector may offer up to ``floor((c+1) x 31,872 / 19,584) -
floor(c x 31,872 / 19,584)`` more tones, one or two, which is 1.627 tones per
cycle on average. ``dm_ready`` is high throughout. A tone that is held by a
low ``det_ready`` is offered again in the next cycle with what has come due
since, at most two per transfer.

The run measures three figures.

======================== ==========================================================
Figure                   Measured as
======================== ==========================================================
``input_stall_cycles``   Cycles in which a transfer is offered and ``det_ready`` is
                         low, from the first transfer on. It must be 0, and the
                         sign-off judges it as a goal of at most 0 as well.
``latency_cycles``       For each symbol, from the cycle in which the last tone of
                         the first stream to leave is taken to the cycle in which
                         that stream's first corrected tone is transferred; the
                         largest over the eight symbols. It must be 33.
``drain_cycles``         For each symbol time, from the cycle of its first
                         corrected tone to that of its last, both included; the
                         largest over the eight symbol times. Times ``LANES`` it
                         must stay within 32,350 lane cycles.
======================== ==========================================================

At two lanes a symbol time drains in about 15,940 cycles, well inside the
next symbol time, so the first stream of every symbol finds no other drain in
progress. The initial readback
is read during the first symbol time, the case's ``readback.hex`` in the
symbol time after the case's last symbol (from 1,200 cycles after its last
tone, before the next update), and the final readback while the last symbol
drains. Symbols 4 to 7 and the final readback are checked against the
SystemVerilog model alone.

Built cases
-----------

Four tests build their plan and tones in the testbench rather than reading a
case. Every corrected tone is compared with the SystemVerilog model, and its
``dm_bin`` must be a bin of the plan that the testbench derives from the
ranges it wrote. Wrong output tones of a built case are counted and reported
once at its end. Values that the model does not give are computed in the
testbench from the specification: positions from the ranges, the pilot bins
of the reset plan from the standard, and the error of the output against the
tones sent.

``empty_ranges`` runs three plans with an empty range (STOP = START - 1) and
three random plans. Each of these sets ERRORS, DROPS and FILLS must read 0 at
the end, because every tone is sent once and in order, and STATUS.IDLE must
be set within 40 reads after the enable is cleared. A case that hangs is
ended with a core reset so the next one starts clean.

============================= =================================================================
Plan                          Traffic
============================= =================================================================
100..1099, 1500..1499,        One symbol of stream 2, one or two tones per transfer
1600..2699 (empty middle)
100..2199, 3000..2999         Two symbols each of streams 2 and 5, bin-major. The detector
(empty last)                  waits after each symbol time until it has left, which must
                              happen within its lane cycles and 400 more
40..39, 100..1299,            Two symbols each of streams 3 and 6, bin-major
1400..2499 (empty first)
Random                        3 to 16 ranges, at least one empty, N of 2,048 to 4,000, up to
                              six pilots; one symbol of one stream
============================= =================================================================

``ready_parity`` sends one symbol each of streams 1 and 2 on one range of
2,048 bins while ``dm_ready`` is high only in cycles of one parity. Five
patterns (high in cycle 0 of 8, 0 of 4, 0 of 2, 1 and 3 of 4, and 0, 2 and 4
of 6) are each applied for 512 cycles at both phases of the cycle count,
the slowest first. In each window the tones must leave at one for every four
cycles with ``dm_ready`` high at least, an eighth of what two lanes can give,
unless none are left, and all of them must have left within four cycles per
tone after the last window.

``tap_trust`` runs the reset plan's ranges with the standard's 64 pilot bins
written into PILOT and QUALIFY at WMIN 8 and DMAX 0. Stream 4 sends four
symbols of exact 4096-QAM points at weight 7 and BPSK pilots of 3,328 at
weight 15. In symbol 0 only, the first pilot with a right neighbour in its
range (bin 44) is received as (3388, 60) and that neighbour as (64, -64) at
weight 15, the symbol's one qualifying pair. TAP_PLUS[4] read after symbol 0
must equal the model and must not be 0x3C000000, the measurement of that one
pair, and symbols 1 to 3 must leave with an error against the tones sent
below -40 dB.

``apb_flush`` makes a write of 0x10 to PILOT_AMP whose setup phase ends
0.3 to 4.35 ns (ten steps) after ``rst_n`` falls, with ``rst_n`` low for
13.1 ns, so that its request is still up when the core's reset ends. After one
idle cycle, reads of Q_PHI, Q_OMEGA, Q_TAP, NOISE_SHIFT and PILOT_AMP follow
back to back, then a write of PILOT_AMP and its read. Each read must return
its reset value and last at least four access cycles, or five when it follows
another at once. The request rose after the core's reset began, so the write
must complete with ``apb_pslverr`` and PILOT_AMP must keep its reset value of
52.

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
Streams 0 and 1 (one SRAM group) complete a symbol a cycle  ``alone``
apart, stream 0 first, at all four phases of the symbol's   (``group_latency``)
end against the read turns: stream 0's latency is exactly
33 cycles, although both lanes' first reads ask for one
group in one read turn
Every read of SATURATIONS equals the model, read at the     all
start of the core's answer cycle
No APB reset clears a count of itself: after APB resets    ``saturation``
in the setup and access phases of a SATURATIONS read,
and with no access under traffic and after it, the next
read returns every tone since the last read or the cut
read's answer
The lane's clip flag equals the Python model's for every    ``saturation``,
tone of both saturation cases, zero tones and the Q-only    ``edges``
clip included; 33 and 32 clipped tones in ``edges``
An empty range first, in the middle or last, and random     ``empty_ranges``
plans with empty ranges, change no framing, fill or bin:
outputs equal the model with ``dm_bin`` in the plan,
ERRORS, DROPS and FILLS stay 0, each symbol leaves at
once after its last tone, and STATUS.IDLE comes after the
enable is cleared
``dm_ready`` high only on cycles of one parity, in five     ``ready_parity``
patterns at both phases: the tones leave, each once and
in order, at one for every four ready cycles at least
No read reaches the buffer in the cycle after one whose     ``backpressure``,
scheduler copy of ``dm_ready`` was low (assertion in        ``backpressure_short``,
``pnt``), and no read in a write slot meets a write at      ``ready_parity``, every
its macro (the buffer's assertion)                          run
PILOT[0..63] after reset are the EHT 320 MHz pilot bins,    ``core_reset``
``c +- {18, 86, 152, 220, 266, 334, 400, 468}`` for
``c`` = 512, 1536, 2560 and 3584, computed in the
testbench from IEEE 802.11be-2024, Table 36-58
One qualifying pair with a large error in the first         ``tap_trust``
symbol of a pilots-alone packet does not set TAP_PLUS to
its measurement, and exact symbols after it leave with
an error below -40 dB
At the plan's average rate, evenly spread, eight streams    ``workload``
and eight symbol times without backpressure, the cycles
in which a transfer waits with ``det_ready`` low are
counted for the sign-off goal of 0
After a write that meets a core reset, every access is     ``apb_flush``
answered by the core: right data, at least four access
cycles (five back to back), over ten phases of ``rst_n``
against ``apb_clk``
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

Saturation counts
-----------------

Release 1.1 adds SATURATIONS[s] (Saturation counts in :doc:`interface`). Its
run, ``+test=saturation``, follows ``apb_reset`` in the same simulation and
takes 62,400 of that simulation's 91,839 cycles. It runs the two saturation
cases of ``tests/cases/`` in two parts.

The first part runs ``saturation``, one symbol on each of the eight streams
under random ``dm_ready`` at 70%. About half of the tones are clipped, some
only in Q, and the punctured tones and the ten fills of stream 3 carry zero
tones among them. While streams 0 to 5 send, the testbench reads their counts
at random with up to three idle APB cycles between reads. Streams 6 and 7
send first, and once they are quiet and a third of the others' tones have
left, five APB resets follow, four of them with the traffic still moving.

No APB reset may clear a count, so the read that follows each one must
return every tone clipped since the stream's last completed read, or since
the answer to the read that the reset cut short. The busy stream is the one of
streams 0 to 5 that is still sending and has the largest count.

========================= =====================================================
APB reset                 Check
========================= =====================================================
Setup phase, busy stream  A read of the same stream has completed, and the
                          stream has clipped a tone since. The core never sees
                          the cut read. The first access reads stream 6, and a
                          timed read of the busy stream then returns every tone
                          since the completed read.
Access phase, stream 7    The reset falls 2.8 ns into the access phase, and the
                          core serves the read, so its count is lost. The
                          first access reads stream 7 and gives 0.
Access phase, busy stream The core serves the read in the same way. A timed
                          read 30 APB cycles later returns every tone since its
                          answer.
No access, under traffic  A read of SATURATIONS[1] has completed, and stream 1
                          has clipped a tone since. A timed read 30 APB cycles
                          later returns every tone since the completed read.
No access, after traffic  The last access was a read of SATURATIONS[1] under
                          traffic. The first access reads SATURATIONS[1] and
                          returns every tone since that read.
========================= =====================================================

The APB side keeps the word of its last access through the reset, that of the
cut read included when the reset falls in its setup phase. In the first,
fourth and fifth resets it is a SATURATIONS word whose count is not 0, so a
reset that served the held word again would be seen.

Writing 1 to CTRL while the enable is set, writing 0xFFFF to SATURATIONS[4]
and clearing the enable must each leave the counts of streams 3 to 5 as they
were, and setting the enable for the next part must clear the count that
stream 0 kept.

The second part runs ``saturation_hot``, 34 symbols of stream 0 without
backpressure, in which all 2,016 data tones of each symbol are clipped and
leave on both lanes. The ceiling is reached by traffic, not by a force,
because the sign-off command does not let the testbench reach inside the
block: the first read of stream 0 comes once 65,836 of its tones are clipped
and must give 65,535. About 17 reads of stream 0 and the other streams follow
while its last symbols leave. Then ``rst_n`` is asserted two cycles before
the core would answer a read of stream 0. That access must end with
``apb_pslverr`` and data 0, the first access after the reset and every later
read must give 0, and CTRL and STATUS must be at their reset values.

The run also requires that its reads met clipped tones of their own stream in
the cycle two before the answer (26 reads) and in the cycle before it (33),
and two in one cycle (16), and that some cycle carried two clipped tones of
one stream (33,868 cycles). A check that needs a nonzero count fails the run
if the model holds none, so that a change of seed cannot leave it empty.

Address 0x418, which the ``errors`` run read as an unlisted address, is now
SATURATIONS[0], so that run reads 0x41C instead, the one readback address
that stays unlisted. The Python model's register test changed in the same
way, and its check of the case files counts 17 cases. No other check of
release 1.0 changed.

The Python model keeps the counts too, with its own tests (``make
model-test``): clip flags at both rounding edges of each end, for Q alone and
for punctured tones, counting at the transfer, the ceiling, each clear, the
ignored writes, reads cut short by an APB reset, and a count that an APB reset
with no access leaves running. Each of these tests fails on a variant of the
model that drops the rule it checks. Its ``clipped.hex`` files cross-check the
SystemVerilog model's flags.

Faults
^^^^^^

Each patch ``tests/faults/saturation_*.patch`` puts one fault into the
saturation logic or the register handshake. The sign-off command plants each
in a copy of the sources and requires that the bench fails there. The first
failures in the table were seen with the bench check run on such a copy,
except in the last three rows, which are read from the testbench.

==================== ========================================== ==========================================
Fault                Change                                     Caught by (first failure)
==================== ========================================== ==========================================
``enable_clear``     Setting ENABLE does not clear the counts   ``saturation``: SATURATIONS[0] after the
                                                                enable gave 168, expected 0
``ceiling``          A count past 65,535 wraps                  ``saturation``: past its ceiling gave 322,
                                                                expected 65,535
``stream_event``     Every lane's event counted on lane 0's     ``saturation``, ``edges``
                     stream
``read_decode``      SATURATIONS[s] returns stream 6 for every  ``saturation``, ``edges``
                     s
``clear_drops_late`` The read clears to 0, losing the tones of  ``saturation``: a random read gave 17,
                     the cycle before the answer                expected 18
``event_same_cycle`` The clip event is not registered, so that  ``saturation``: a random read gave 73,
                     cycle's tones go to this read              expected 72
``skid_flag``        A tone from the skid entry takes the       ``saturation``, ``edges``
                     lane's present flag
``lane_q_clip``      Only a clipped I is flagged                ``saturation``, ``edges``
``zero_tone``        A zero tone is flagged when the unused     ``saturation``: a random read gave 74,
                     sum would clip                             expected 72
``write_clears``     A write to SATURATIONS clears it like a    ``saturation``: SATURATIONS[4] after a
                     read                                       write gives 0, the model a nonzero count
``flush_bit_stuck``  The core never leaves the stale state      Every run, at its first access
                     after its reset, so every access           (``apb_pslverr``)
                     completes with ``apb_pslverr`` and no
                     effect
``flush_clears``     A write whose request was up when the      ``apb_flush``: PILOT_AMP read 0x10,
                     core's reset ended, which the core must    expected 0x34, at every step
                     answer as stale, takes effect
==================== ========================================== ==========================================

The testbench's own checks of this run were each seen to fail on a scratch
variant: a model that flags only a clipped I fails against ``clipped.hex``, a
model read one cycle early gives counts one off, the first access after an
APB reset on a busy stream fails its quiet check, a core reset placed after the
answer fails both checks of that read, and a monitor that counts no clipped
tone per cycle fails the check of what the reads met.

Mutants, coverage and time
^^^^^^^^^^^^^^^^^^^^^^^^^^

In the sign-off command's mutant and coverage checks the runs catch 30 of 30
drawn mutants and 20 of 20 in control logic (two more were proved
equivalent), and cover 2,316 of 2,335 lines (99.2%) and 731 of 747 branches
(97.9%). No point of the saturation logic or of the register handshake is
uncovered.
Two drawn control mutants fell in the counts (the ceiling's full flag
inverted, and a constant bit of the upper adder), and ``saturation`` and
``edges`` catch them.

The twelve runs take 977,435 cycles (909,748 in release 1.0), of which 62,400
are the saturation part and about 5,300 the reads of the counts in the other
runs. The command's bench check reported 48 s with the machine's load average
at 14 of its 15 cores, over the budget of 40 s, and the runs took 37.9 s in a
later check at a load of 9. Under the same load, release 1.0's runs on its own
testbench took 33 to 40 s, so the 15.3 s measured for release 1.0 could not be
repeated for comparison.

Not checked
^^^^^^^^^^^

* A SATURATIONS read whose request falls less than three ``clk`` cycles
  after it was raised, which the core may serve or drop, is not probed, as
  for the other registers.
* Reads of SATURATIONS that follow another access at once, whose request
  rises an edge later, are not made. The core answers them as it answers any
  other read.
* The exact cycle of the first access after either reset is left open by the
  interface, so that access reads only streams without traffic.
* The read of SATURATIONS[0] that a core reset gives up in the
  ``saturation_hot`` part has fallen before the reset ends, so no stale read
  of a count is made. One could change nothing, because the reset clears
  every count and they stay 0 until a write sets the enable.
* The counts are not in the readback of the 1.0 cases' files, so there the
  SystemVerilog model alone gives the expected value. The Python model's
  count agrees in ``edges``, the only 1.0 case with clipped tones.

Status
------

With release 1.1 all twelve runs pass in the sign-off command's bench check
of run r30, and the stall assertion holds in every run. The workload run
measures latency 33 cycles, drain 15,937 cycles at two lanes and no input
stall, and the sign-off goals pass. The mutant check of r30 catches all 30
drawn mutants and all 20 in control logic.

With the RTL of release 1.0 all twelve runs pass in the sign-off command's
bench check, and the workload run measures latency 33 cycles, drain 15,937
cycles at two lanes and no input stall. In the command's mutant check the runs
catch all 30 drawn mutants and all 20 in control logic in the whole sign-off
runs r12 and r13 (19 of 20 in the run that added these tests), so both bars are met. The draw includes the survivors of earlier
runs. A lost offset bit of range 10 in the slot 0 lookup is caught by the
boundary fills of ``errors``, and a wrong word count of stream 6 by the symbol
interlock check that follows ``alone``, which covers every stream.

The rank compare of the drain's read grant for lane 0, stuck at 1, needs a
check of its own. With it, lane 0 yields to lane 1 whenever both
ask for one SRAM group. No word is lost, and with the current drain the
workload run gives latency 33 and drain 15,942 cycles, inside the limits,
because there the two lanes' first runs are filled two cycles apart and lane
0 always has a read turn to itself. The group latency part of ``alone`` makes
the two lanes' first reads meet: streams 0 and 1, which share a group,
complete a symbol a cycle apart, at each of the four phases of the read
turns, and stream 0, which finds no other drain in progress when its last
tone is taken, must leave after exactly 33 cycles. With the mutant applied by
hand it fails on two of the four symbols (latency 36 and 38), at seeds 1, 2,
3 and 7; the RTL passes at every one. The part adds about 12,300 cycles to
``alone``.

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

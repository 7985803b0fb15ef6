Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and who worked concrete cases through it. Each
finding below gives the failing case, its severity, the fix now in
:doc:`plan`, and the run that covers it. Runs are those of
:doc:`verification`; flow figures are in ``runs/``.

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 28 18

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - O1
     - Last tones arrive two per cycle in bin-major bursts while the tracker
       takes one stream per cycle. Stream 7 was taken at t+14 after its
       accumulator had already counted bin 0 of the next symbol at t+13, so
       its sums mixed two symbols.
     - high
     - Four-entry hand-off queue; a stream's accumulators restart in the
       cycle of its last tone.
     - workload, bit-exact across symbol boundaries
   * - O2
     - In the workload, streams 3 to 7 wait one or two runs for a lane
       (stream 7 about 153 cycles at three lanes), so a latency over all
       streams misses 36. Only the first stream meets the condition of no
       other drain in progress.
     - medium
     - ``latency_cycles`` is the first stream of each symbol time to get a
       lane, the largest over the run; a stream alone is checked for every
       stream.
     - workload (figure), alone (bound for every stream)
   * - O3
     - The ICI taps were normalized by the energy of all used tones. With 80%
       of data tones qualifying both taps came out 20% low.
     - medium
     - Pair energies ``LM`` and ``LP`` over used pairs, one reciprocal each.
     - model test of tap convergence with about half the tones qualifying
   * - O4, B1
     - 504 runs at three lanes leave 159 cycles of drain allowance, less than
       one cycle per run switch; one lost cycle per switch gives 10,802 cycles
       against 10,783, and fails at two and four lanes as well.
     - high
     - Run switch without a lost cycle: a second coefficient set per lane
       selected by a run bit, next run fetched during the current one. Runs of
       up to 16 words.
     - workload: ``drain_cycles * lanes <= 32,350``
   * - L1
     - Symbol m's first 14 words land on symbol m-2's last 14 words, which
       the interlock did not check; at 40% output duty up to 112 tones per
       stream were overwritten. Short plans let three symbols into the ring
       and reuse a coefficient parity.
     - high
     - Word-level limit against the drain pointer, and symbol m writes
       nothing until m-2 is drained. At most two symbols per stream.
     - backpressure, backpressure_short
   * - L2
     - Clearing the enable or an APB reset changed the configuration under
       up to 20,000 cycles of symbols in flight; the core could never reach a
       stopping point.
     - high
     - Configuration in the core domain behind a handshake, writable only
       while idle (else ``apb_pslverr``); clearing the enable drops
       ``det_ready``, discards partial symbols, drains complete ones, then
       sets IDLE.
     - enable, apb_reset
   * - L3
     - Symbols were framed by count. A core reset at position 1,234 shifted
       every later symbol's bins, and a missing bin left words that the drain
       read as X.
     - high
     - Framing by bin with zero fill, drops of repeated, out-of-order and
       outside bins, and waiting for the plan's first bin.
     - core_reset, errors
   * - L4
     - The interlock stalled only when a second word completed; with a
       registered ``det_ready`` and staging words 325 um away, 4 to 8 tones of
       the blocked stream were lost.
     - high
     - ``wr_stall`` rises while any stream's next write is within one word of
       its limit; the ingress stops in the second cycle after; a second
       staging word takes the tones in flight.
     - stream_major, backpressure_short
   * - L5
     - ``det_ready`` and ``dm_valid`` came from synchronously reset flops, so
       one transfer completed on the first edge of a reset.
     - medium
     - ``det_ready``, ``dm_valid`` and ``apb_pready`` are gated by their
       domain's asynchronously asserted reset.
     - core_reset, apb_reset
   * - B2
     - An early SRAM clock of 80 ps at SS shrinks to about 47 ps at FF, which
       left about 3 ps of hold margin at the 4,256 SRAM inputs.
     - medium
     - The SRAM branch is at least 75 ps ahead at FF (about 125 ps at SS).
     - sign-off hold at FF; clock offset report in ``runs/``
   * - B3
     - On the plan's estimates four lanes come nearer to 80,000 cells than
       three, with read buses and east pins that the floorplan had not laid
       out.
     - medium
     - ``LANES`` is chosen at the first synthesis; the floorplan and east edge
       are laid out for four.
     - first synthesis record in ``runs/``
   * - B4
     - The specification's cell ceiling of 160,000 lets synthesis pass at up
       to 240,000 cells, above the 110,000 that sign-off holds on this machine.
     - low
     - No change to the limits. The synthesized and final cell counts are
       reported against about 110,000 at every run.
     - synthesis record in ``runs/``

Changes made while writing the specification
--------------------------------------------

These changes to the plan were worked through in the same way, with the
failing case that led to each.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 28 18

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - With the scheduler keeping each stream's last two tones between runs,
       a stream alone cannot have two runs in two lanes at once, because the
       second run's carry is the first run's last tone, not yet read. A lone
       stream then drains at one tone per cycle.
     - medium
     - Each run also reads the word before and the word after it, so runs
       are independent. This costs two reads per run of 16 words, 12.5% of
       the read bandwidth, and no lane cycle.
     - alone, workload
   * - S2
     - A write that has priority at its macro needs a grant from the channel
       arbiter back to the drain in the same cycle, a path of about 200 um out
       and back plus the arbitration, inside 694 ps.
     - medium
     - Writes use even cycles and reads mostly odd ones (``slot_phase``); a
       read that reaches the macros in a write cycle (F8) keeps off the macro
       that the writer may write. The drain keeps its own reads apart by
       macro. A macro then serves one read every two cycles, against at most
       one every seven that a lane needs.
     - workload, backpressure
   * - S3
     - A shared gain unit of about 250 cycles a stream takes 2,000 cycles for
       eight streams, while a stream alone can end its next symbol 512 cycles
       after the last (at 1,024 tones), so its gains would not be ready. Eight
       separate units cost 24,000 cells.
     - high
     - One shared gain unit serves the streams in turn and finishes each
       stream within 1,024 cycles; setting the enable is refused for plans
       under 2,048 tones, whose symbols last at least 1,024 cycles. The RTL
       asserts that gains are ready when used.
     - stream_major, alone, assertion in every run
   * - S4
     - After a symbol's last tone, a repeated last tone would be taken as a
       jump into the next symbol and fill a whole symbol with zeros.
     - low
     - Between symbols only the plan's first bin starts a symbol; other tones
       are dropped as UNFRAMED. A symbol whose first bin is missing is lost,
       which the counters show.
     - errors
   * - S5
     - With ``DMAX`` at 32 the qualification keeps mostly the data tones in
       which noise or ICI cancels the residual phase, so the model measured a
       0.1 degree phase as 0.01 degree, and with ICI taps of -33 dB (as large
       as half the level spacing) the tap estimate never converged. The
       workload's EVM improved only from -29.0 to -29.4 dB.
     - medium
     - ``DMAX`` resets to 64, so the slicer alone decides; the thresholds stay
       programmable. The test signal is a link that can carry 4096-QAM (ICI
       below -40 dB, SNR 42 to 46 dB), where the workload's EVM improves from
       -35.1 to -37.6 dB.
     - model tests; workload case
   * - S6
     - Every register resets synchronously from the synchronizer's output,
       which the synchronizer's clear drives at once, so the raw reset reached
       4,670 registers and clock-gate enables through the clear-to-output arc,
       asynchronously to their clock; the sign-off crossing check found it on
       the first routed trial.
     - medium
     - Each reset synchronizer has a plain third stage that resets the
       domain's logic on a clock edge. Only the port gates take the early
       output, and their release is proved harmless by an assertion (the
       registers behind them are still in reset).
     - core_reset, apb_reset; sign-off crossings
   * - S7
     - An APB reset that falls between edges leaves the APB side's
       registers running until the next edge, which took an access from the
       bus and raised its request. A write to ERRORS still in its setup
       phase, and one waiting behind a read, then reached the core and
       cleared a flag (0x0F read back as 0x0E), though neither had been
       raised when the reset came and the master never saw either complete.
     - medium
     - The request to the core is a flip-flop that the reset
       synchronizer's early output clears as soon as ``apb_rst_n`` falls,
       so nothing taken on that edge reaches the core. A request raised
       three ``clk`` cycles or more before the fall has been served; a later
       one is served or dropped whole. Gating the APB side's logic with the
       early output instead put the raw reset on the data inputs of the
       APB side's registers, which the sign-off's crossing check failed. The
       specification gives the outcome for each phase of an access.
     - apb_reset (six writes cut short)

Second review of the plan
-------------------------

A second reading of the plan and the requirements raised four more cases,
worked through on paper. Each was then checked on the design with a directed
test. R1 failed and was fixed; R2, R3 and R4 held for the design as it stood,
though the plan's wording allowed each.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 28 18

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The link carries no packet boundary. A new station's packet on stream
       0 started from the last packet's phase (0.10 turn, settled gain), so
       its first symbols were derotated by about 34 degrees, far beyond what
       a 4096-QAM point tolerates. A test with one continuous packet passes.
     - high
     - Input ``det_first`` marks a packet's first symbol. Its tone at
       position 0 makes the front end use angle 0 for that symbol and the
       next, and its hand-off returns the stream's tracker to the initial
       state, gains and covariances included.
     - ``packet``; model tests
   * - R2
     - The last tone of a symbol is lost. Read as "out of order", the next
       symbol's first bin would be dropped, and with it that whole symbol.
     - high
     - None needed: the first bin with ``q > 1`` already fills the symbol and
       starts the next. Settled in the specification that the first bin at
       ``q = 1`` is a repeat and is dropped.
     - ``errors``, ``packet``
   * - R3
     - A gap of 800 bins in all eight streams at once turns a few accepted
       tones into 100 words each, while transfers are still in flight behind
       the registered ready and the interlock lowers it only one word ahead.
     - high
     - None needed: fills are made in the ingress two tones per cycle with
       ``det_ready`` low, and pass the writer's interlock like arriving tones,
       so the skid holds the transfers in flight and a fill waits for room.
     - ``gaps``
   * - R4
     - Lane registers reset only on a clock edge behind clock gates whose
       enables follow the registered ``dm_ready``. With ``dm_ready`` low
       through a core reset, valid bits would survive it.
     - high
     - None needed: every gate in front of a register that the reset clears
       opens in reset. The rule is now in the specification.
     - ``core_reset``, power-up of every run

Release 1.1 review
------------------

The plan of the saturation counts, made as an ECO on the released layout,
was reviewed in the same way before the change was written (E1 to E6). E7 and
E8 came from the first ECO round's testbench, and E9 from its sign-off run.
The flush bit that fixed E7 and E8 in the ECO was reviewed again in the same
way before the second round, which found E10 and the missing crossing entry of
the new bit, both fixed before that round was built. In the release 1.1 that
this tree builds, the token of F6 takes the place of the flush and its bit,
and E7 and E8 stay fixed by it.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 28 18

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - The count was taken on the registered ready. With ``dm_ready`` high,
       low, high, a clipped tone delivered into an empty slot transfers in
       the third cycle while the registered ready is low, and is never
       counted. Counting on the port instead puts an adder behind
       ``dm_ready``, which has about 12 ps to spare.
     - high
     - A transfer is ``dm_valid[k]`` with ``dm_ready`` at the port. The
       egress registers one event per slot with its stream, and the counters
       add the events a cycle later. The clip flag rides the skid entries.
     - ``saturation`` run (random saturation under random backpressure on
       every stream, against the model); ``dm_ready`` timing in the ECO's
       sign-off run
   * - E2
     - About 140 new flip-flops appended to the nearest chain make it about
       2,210 long against 2,073, and spare scan flip-flops with tied inputs
       sit on no chain. The floorplan check fails both.
     - high
     - The chains are stitched again so that the core chains differ by at
       most one flip-flop. Spare flip-flops are stitched in with D tied.
     - ``make eco-check-floorplan`` and ``make eco-scan-flush``; chain table
       in :doc:`integration`
   * - E3
     - Repair on 1.0's extracted parasitics holds nothing for new nets and the
       old wire for rerouted ones, and with no hold margin, against +3.9 ps
       of setup and +10.0 ps of hold in 1.0.
     - high
     - Repair with the flow's margins on parasitics extracted from the ECO
       layout, with extraction, repair and incremental routing repeated
       until clean.
     - setup at SS and hold at FF in the ECO's sign-off run
   * - E4
     - Starting utilization measured on a whole resynthesis moves by about
       410 um2 after a small change, against 421 um2 of headroom.
     - medium
     - Starting utilization of 1.1 is measured on the ECO netlist (1.0's
       netlist with the changed cones swapped). The whole resynthesis is
       only the reference for equivalence.
     - ``make eco-check-targets``
   * - E5
     - A configuration named ``pnt_saturation`` must include a locked limits
       file of that name, and one named ``pnt`` would share 1.0's sign-off
       folder, which every run empties.
     - high
     - ``signoff/pnt_saturation.limits.toml`` is locked and holds the block's
       limits unchanged. The configuration names a design description of
       the patched sources.
     - lock check in CI (``eco-function``) and in the ECO's sign-off run
   * - E6
     - With write-to-clear, a read and its clearing write come about 25 ns
       apart, and up to about 70 saturations of a stream fall between them
       unreported.
     - medium
     - Clear-on-read in the core cycle that answers the read, restarting from
       that cycle's clipped tones. A read that an APB reset abandons after
       the core answered loses its count, as the interface says.
     - ``saturation`` run (read in the cycle of a saturated transfer, APB
       reset during a read)
   * - E7
     - An APB reset falls in the setup phase of a SATURATIONS read. At the
       next ``apb_clk`` edge the early reset already holds the request low,
       but the APB side still stores the read's word, and the flush after the
       reset reads that word and clears the count. The APB reset table says
       that the core never sees such an access.
     - high
     - The flush carries a flush bit with the held word, and the core gives a
       flush no side effect, so it clears no count.
     - ``apb_reset`` run followed by the ``saturation`` run (exact count after
       resets in the setup phase, the access phase and with no access);
       faults ``flush_clears`` and ``flush_bit_stuck``
   * - E8
     - A read of SATURATIONS[1] completes, then an APB reset comes with no
       access under way. The flush reads the held word again and clears the
       tones counted since the completed read, which no read ever returns.
     - medium
     - Same flush bit as E7. A reset of the APB side now never changes a count.
     - the same run and faults as E7
   * - E9
     - A spare flip-flop joins the ``clk`` leaf net nearest to the box of
       that net's pins. ``spare_15_flop`` hung at the end of a long leaf wire
       and reached 63.3 ps of clock slew at TT against 60 ps.
     - medium
     - A spare flip-flop joins the leaf whose driver is nearest, so its branch
       is short.
     - clocks check of the ECO's sign-off run (r24)
   * - E10
     - The flush bit is the first new register of the APB domain, and the
       re-stitch took only ``clk`` flip-flops, so the ECO stopped before
       routing.
     - high
     - A new flip-flop of another clock goes into the cheapest link of that
       clock's chain (the APB chain 15), which the core chains' balance
       leaves alone.
     - ``make eco-check-floorplan`` and ``make eco-scan-flush`` (r23)

Release 1.1 repairs
-------------------

Simulation of release 1.1 at the specified clocks, at two to four lanes,
found the cases below. Each was mended at its cause, and each has a test that
fails on the RTL before the mend. They changed too much logic for an ECO, so
release 1.1 is laid out anew (``runs/r26_relayout.rst``).

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 28 18

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - An empty range (STOP = START - 1) in the middle, last or first
       broke framing: wrong bins and a fill, symbols that never ended, or
       every tone dropped as unframed.
     - high
     - The ingress and the drain keep registered tables of the first, last
       and next non-empty range, and every place that took the next or first
       range uses them.
     - ``empty_ranges`` (the three cases and random plans); ingress and drain
       unit benches
   * - F2
     - With ``dm_ready`` high only in cycles of one parity, no read was ever
       issued and the drain stopped for good.
     - high
     - A cycle with ``slot_phase = 1`` gives a read turn when the cycle
       before gave none (F8), and a lane's read credit returns when the lane
       takes the word's last tone.
     - ``ready_parity``; drain unit bench
   * - F3
     - The reset pilot table was not the EHT 320 MHz data-field pilot set.
     - high
     - Reset values at +-{18, 86, 152, 220, 266, 334, 400, 468} around each
       80 MHz subblock's centre, in the RTL, both models and the cases.
     - ``core_reset`` (PILOT readback against the offsets); model tests
   * - F4
     - One qualifying pair of small energy after a symbol without pairs
       replaced a tap outright (gain of 1 where the divisor was 0). The phase
       filter had the same fault after a symbol with no used tone.
     - high
     - A tap measurement is weighted by its own symbol's pair energy, and no
       pair means no change; the phase filter gives no trust after a symbol
       with P = 0.
     - ``tap_trust``, ``packet``; model tests; tracker and gain unit benches
   * - F5
     - At two lanes and the plan's even input rate, the writer held the
       input. A ring word was freed only when its whole run ended, and the
       first stream of a symbol time took a second run before the last
       stream had its first, which then came one run late.
     - high
     - A ring word is freed as soon as the lane has read it, and a stream
       is not picked in the cycle after it was picked, so the first runs go
       in turn. The peak ring occupancy at two lanes is 510 of 512 words.
     - ``workload``, which fails on any input stall (398 stall cycles with
       the first change alone, 1,641 before both)
   * - F6
     - After an access that a core reset cut short, a stale acknowledge was
       taken as the flush's answer, and the flush's as the next access's.
     - high
     - A token replaces the flush: after a reset the APB side raises no
       request until the core has returned it, and a request still up when
       the core's reset ends is answered with ``apb_pslverr`` and no effect.
     - ``apb_flush``; register unit bench
   * - F7
     - The 5 ns bound on ``apb_rst_n`` let a request loaded on the edge after
       it fell stay up long enough to be served.
     - medium
     - A maximum delay of one ``clk`` period from ``apb_rst_n`` to the clear
       of the request register.
     - slack check of the sign-off run
   * - F8
     - The mend of F2 let a read be decided in the first cycle of a stall, on
       a ready sampled in the cycle before, so at two lanes under random
       backpressure a read reached its macro two cycles after the
       registered ready fell.
     - high
     - A read is decided only in a cycle whose scheduler copy is high. A
       cycle with ``slot_phase = 1`` gives a turn after a cycle without one,
       and such a read keeps off the macro that the writer shows for its
       next write.
     - stall assertion at the top (fails in ``backpressure``,
       ``backpressure_short`` and ``ready_parity`` before); buffer access
       assertion; drain unit bench

Review of the read turn rule
----------------------------

The rule of F8 was reviewed in the same way, from the requirements and the
plan alone, before its layout. The three cases below rest on the plan's
wording at the time. Each holds for the RTL, and the plan now states the rule
that decides it.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 28 18

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - If ``rd_ptr`` reached the writer in the cycle after a read is decided,
       a read in the write slot that frees a full ring would meet, at its
       macro and address, the write that it frees.
     - high
     - None needed. The release passes the drain's scan and three registers
       in the writer, so a write that reuses a word comes at least seven
       cycles after its read was decided. The plan states this bound.
     - buffer access assertion in every bench run
   * - T2
     - If a word held back by the interlock (a fill that ``wr_stall`` holds
       in the ingress) counted as closing, its macro would be shown for good.
       With ``dm_ready`` high only in odd cycles, both lanes would wait on it
       while the ring that raised ``wr_stall`` never drains.
     - medium
     - None needed. Only a complete word or a tone in the writer's two input
       stages raises the claim, and the ingress stops emitting within two
       cycles of ``wr_stall``. The plan now says so and gives the bound.
     - ``ready_parity``, ``backpressure``; drain block unit bench
   * - T3
     - A read decided in the last ready cycle still reaches its macro and
       lands after the registered ready has fallen.
     - low
     - Reads already decided complete. The plan now states that the stall
       stops the read decisions and that the lane's word store takes landing
       words in every cycle.
     - stall assertion at the top

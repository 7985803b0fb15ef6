PNT ports and registers
=======================

This page gives what is seen at the block's ports and registers. The behaviour
behind them is in :doc:`plan`.

Detector link (west edge)
-------------------------

A transfer happens in a cycle with ``det_valid[0]`` and ``det_ready`` high.
Slot 1 is valid only with slot 0, and slot 0 precedes slot 1. Slot ``i``
occupies bits ``14 i + 13 .. 14 i`` of ``det_i`` and ``det_q``, and likewise
for the other buses. ``det_ready`` comes from a register. It is low while
``rst_n`` is asserted (it falls in that cycle), while the enable is clear,
while the ingress fills missing tones, while the writer holds the input, and
while the ingress's input skid holds two transfers. The skid fills for two
cycles after a transfer whose slot 1 the ingress frames a cycle later, as for
two tones of one stream on either side of a range boundary. For example, one
stream sent in pairs on odd positions loses 14 input cycles over the 7 range
boundaries of the reset plan.
A transfer offered while ``det_ready`` is low is not taken and must be held.
``det_valid = 2'b10`` is not allowed.

============== ===== ===== ==================================================
Port           Width Dir.  Meaning
============== ===== ===== ==================================================
det_valid      2     in    Slot valid
det_ready      1     out   Block accepts
det_i, det_q   2x14  in    Tone, two's complement, 12 fraction bits
det_weight     2x4   in    Reliability weight, 0 for a punctured tone
det_stream     2x3   in    Stream index
det_bin        2x12  in    FFT bin, 0 to 4095, DC at 2048
det_first      2     in    Packet start: the tone opens its stream's first
                           symbol of a packet (read at position 0 only)
============== ===== ===== ==================================================

Demapper link (east edge)
-------------------------

Slot ``i`` transfers when ``dm_valid[i]`` and ``dm_ready`` are high. A slot
whose tone was not taken keeps presenting it, unchanged, until it is. The
demapper may lower ``dm_ready`` in any cycle. Within one slot a run's tones
leave in ascending bin order. The order between slots, and between runs of one
stream, is free. The tones of one bin of a stream leave in symbol order.

============== ========== ===== ===============================================
Port           Width      Dir.  Meaning
============== ========== ===== ===============================================
dm_valid       LANES      out   Slot valid
dm_ready       1          in    Demapper accepts
dm_i, dm_q     LANES x 14 out   Corrected tone
dm_weight      LANES x 4  out   Weight, passed through
dm_stream      LANES x 3  out   Stream index
dm_bin         LANES x 12 out   FFT bin
============== ========== ===== ===============================================

Configuration, clocks and test (south edge)
-------------------------------------------

=================================== ===== ===== =====================================
Port                                Width Dir.  Meaning
=================================== ===== ===== =====================================
clk, rst_n                          1     in    Core clock, active-low reset
apb_clk, apb_rst_n                  1     in    APB clock, active-low reset
apb_psel, apb_penable, apb_pwrite   1     in    APB control
apb_paddr                           12    in    Byte address (bits 1:0 ignored)
apb_pwdata                          32    in    Write data
apb_prdata                          32    out   Read data
apb_pready, apb_pslverr             1     out   APB response
scan_en, test_mode                  1     in    Scan shift enable, test mode
scan_in, scan_out                   16    in,   Scan chains (tied low in RTL,
                                            out   stitched in the layout)
=================================== ===== ===== =====================================

The APB slave follows AMBA APB (version 2.0 signals with ``pready`` and
``pslverr``). It takes an access at the ``apb_clk`` edge that ends the setup
phase, and at that edge it raises a request to the core domain, holding the
word address and write data until the core answers. An access whose setup
phase comes at once after the previous access's ``pready`` waits for that
handshake to close, so its request is raised one edge later, at the end of the
first cycle of its access phase. Outside resets, at the specified clocks the
access phase lasts four ``apb_clk`` cycles, or five when an access follows
another at once, the plan walk included, since the walk after a plan write
ends before the next request can reach the core. Every access completes on the
core's answer to its own request.

While the core is in reset an access completes with ``apb_pslverr`` and read
data 0, after three cycles of the APB side's reset synchronizer, and the
request that it had raised falls. A request that is still up when the core's
reset ends was raised before the APB side knew of the reset, so the core
answers it with ``apb_pslverr`` and read data 0 and without any effect. A
write whose request is up when a core reset begins takes effect only if the
core served it before the reset began. After a core reset the APB side raises no request
until the core has shown that it holds none and that no answer to an earlier
one can still arrive. An access that starts in the first cycle after either
reset ends is served normally, once the core has shown this.

APB reset
^^^^^^^^^

``apb_rst_n`` is asserted asynchronously. From the moment it falls the APB
port is closed: ``apb_pready`` is low and the request to the core is held low,
so nothing that the bus presents from then on reaches the core. The APB side's
own registers are reset one ``apb_clk`` edge later, and the port stays closed
until the fourth ``apb_clk`` edge after ``apb_rst_n`` rises, which is the first
edge that can take an access.

A request that was already raised falls with ``apb_rst_n``. The core serves a
request three ``clk`` cycles after its synchronizer first sees it, and only if
it still sees it then, so a request raised at least three ``clk`` cycles
(2.1 ns) before ``apb_rst_n`` falls is served, and one that falls sooner may
be dropped. Either way an access reaches the core whole or not at all. At the
specified clocks a request raised at the edge that ends the setup phase is
served if ``apb_rst_n`` falls after the middle of the first access cycle. The
master never sees the answer.

================================ =============================== ==========================
Access when ``apb_rst_n`` falls  Core                            Master
================================ =============================== ==========================
Setup phase                      Never sees it. A write has no   No ``apb_pready``
                                 effect.
Access phase, request not yet    Never sees it. A write has no   No ``apb_pready``
raised (the first cycle of an    effect.
access that follows another at
once)
Access phase, request raised     Serves it. A write takes        No ``apb_pready``
at least three ``clk`` cycles    effect.
before
Access phase, request raised     Serves it or drops it whole.    No ``apb_pready``
less than three ``clk`` cycles
before
Answer on its way back, or       Has served it. A write has      ``apb_pready`` falls with
``apb_pready`` high              taken effect.                   ``apb_rst_n``, and the
                                                                 access does not complete
================================ =============================== ==========================

For example, a write of 1 to ERRORS[0] whose setup phase is under way when
``apb_rst_n`` falls leaves OUTSIDE set, while the same write cut short in the
middle of the next cycle clears it.

After the reset the APB side cannot tell whether the core still holds the old
request, so it raises none until the core has shown, as after a core reset,
that it holds none and that no answer to it can still arrive. An access whose
setup phase starts in the first cycle after ``apb_rst_n`` rises is taken at
the fourth edge, served once the core has shown this, and completes normally.
The same happens to an access that the master holds through the reset, so a
write held in this way is done twice if the core had served its request before
the reset.

After a plan write the plan walk holds the next capture off for 19 core
cycles, but at the specified clocks no request comes less than 25 ns after a
served write, so the walk delays no request that an APB reset can cut short.

Registers
---------

All registers are 32 bits wide and in the core domain. Unused bits read as 0
and ignore writes. A write to a read-only register is ignored without
``apb_pslverr``, and a write returns read data 0. A range whose STOP is
START - 1 is empty; one with STOP further below START makes N too large, so the
enable is refused. PLAN_NR reads back as written, and values above 16 count as
16. An address that is not listed reads as 0 and completes with
``apb_pslverr``. A write marked *idle* is done only while STATUS.IDLE is set;
otherwise nothing changes and the access completes with ``apb_pslverr``.

============ ================ ====== ======== =====================================================
Address      Name             Access Reset    Fields
============ ================ ====== ======== =====================================================
0x000        CTRL             rw              [0] ENABLE. Setting it is refused (pslverr) while
                                              the plan's N is outside 2,048 to 4,000, or while
                                              the core is not idle. Writing 1 while it is set
                                              changes nothing and completes without
                                              apb_pslverr.
0x004        STATUS           ro              [0] IDLE, [1] ENABLE as set
0x008        ERRORS           rw1c            Sticky flags: [0] OUTSIDE, [1] UNFRAMED, [2] MISSING,
                                              [3] REPEAT, [4] PARTIAL. Writing 1 clears a flag.
0x00C        DROPS            ro     0        [15:0] dropped tones, saturating
0x010        FILLS            ro     0        [15:0] zero tones inserted, saturating
0x014        PLAN_INFO        ro              [11:0] N, [24:16] WPS; undefined while N is 4,096
                                              or more
0x020        PILOT_AMP        idle   52       [5:0] pilot amplitude in units of 64 (3,328)
0x024        QUALIFY          idle            [3:0] WMIN (reset 8), [14:8] DMAX (reset 64)
0x028        NOISE_SHIFT      idle   3        [2:0]
0x02C        Q_PHI            idle   1024     [15:0]
0x030        Q_OMEGA          idle   16       [15:0]
0x034        Q_TAP            idle   256      [15:0]
0x03C        PLAN_NR          idle   8        [4:0] number of ranges, 1 to 16
0x080+4r     RANGE[r]         idle   plan     [11:0] START, [27:16] STOP, r = 0 to 15
0x100        PILOT_NP         idle   64       [6:0] number of pilots, 0 to 64; values above
                                              64 count as 64
0x200+4i     PILOT[i]         idle   plan     [11:0] pilot bin, i = 0 to 63, ascending
0x400+32s+0  PHASE[s]         ro     0        [15:0] phase of stream s (top 16 bits of phi)
0x400+32s+4  RATE[s]          ro     0        [23:0] omega, sign-extended to 32 bits
0x400+32s+8  TAP_MINUS[s]     ro     0        [15:0] TM real, [31:16] TM imaginary
0x400+32s+C  TAP_PLUS[s]      ro     0        [15:0] TP real, [31:16] TP imaginary
0x400+32s+10 NOISE[s]         ro     4096     [15:0] SIGMA2
0x400+32s+14 SYMBOLS[s]       ro     0        [15:0] updates since the enable or packet start
0x400+32s+18 SATURATIONS[s]   ro     0        [15:0] clipped tones of stream s since the last
                                              read of this register; clear-on-read
============ ================ ====== ======== =====================================================

CTRL resets to 0, so the block starts disabled and idle. The reset values of
RANGE and PILOT form the EHT 320 MHz plan of :doc:`plan`: RANGE[0..7]
are (12, 509), (515, 1012), (1036, 1533), (1539, 2036), (2060, 2557), (2563,
3060), (3084, 3581), (3587, 4084), RANGE[8..15] are 0, and PILOT[0..63] are the
64 data-field pilot bins of the four 996-tone RUs in ascending order, from 44,
112, 178, 246, 292, 360, 426, 494, 530 up to 4052. Q_PHI, Q_OMEGA and Q_TAP are
the tracker's process noise per symbol (:doc:`plan`, Gain step). A tap
filter's covariance never exceeds 32,768, so a Q_TAP of 32,768 or more keeps
it there and weighs every symbol's tap measurement against the prior alone. Readback registers show the tracker's state
after its last update, and the initial state from the enable on. SYMBOLS wraps
at 65,536 and restarts at the update of a packet's first symbol.

Saturation counts
^^^^^^^^^^^^^^^^^

The lanes round each corrected tone to 14 bits and clip it to the range
-8,192 to 8,191. SATURATIONS[s] counts the tones of stream ``s`` whose I or Q
(or both) was clipped, each tone once. A zero tone that the ingress inserted
for a missing bin is never clipped. A tone is counted when it is transferred on
the demapper link, that is in a cycle with ``dm_valid[k]`` and ``dm_ready``
high, so a tone that waits in its slot under backpressure counts once, when it
leaves. All tones of one stream that leave in one cycle count, up to one for
each lane.

A count is clear-on-read. The core answers a read in one ``clk`` cycle, the
cycle before its acknowledge rises. A tone transferred two or more cycles before
that cycle is returned by this read (or an earlier one), and a tone transferred
in the cycle before it or later is left for the next read. So every clipped tone
is returned by exactly one read, and none is lost between two reads. The count
stops at 65,535 and stays there until it is read. Setting ENABLE clears every
count, as does a core reset. A write to SATURATIONS is ignored like a write to
any read-only register and does not clear it.

A read that an APB reset cuts short after the core has answered it has still
cleared its count, so the tones that it held are lost. A read that the core
drops whole, as in the APB reset table above, clears nothing, and neither does
a read that the core answers without effect after its own reset. For example, a
read of SATURATIONS[1] that completes, followed by an APB reset with no access
under way, leaves the count of stream 1 running from that read, and the next
read returns every tone clipped since it.

For example, with stream 2 clipping one tone in every cycle on both lanes and
``dm_ready`` high, a read of SATURATIONS[2] every 100 cycles returns about 200
each time, and the returned values add up to the number of clipped tones that
left the block, up to the two cycles before the last answer.

Requests that meet
------------------

Wherever two requests can meet on one register, memory or stream, the outcome
is fixed as follows, or the order is stated to be free.

=========================================== =========================================================
Requests                                    Outcome
=========================================== =========================================================
Two tones of one stream in one transfer     Allowed. Slot 0 is framed and stored before slot 1, as
                                            if it had come a cycle earlier.
A write and a read at one SRAM in one cycle Cannot happen, and a write never waits. The writer
                                            writes only in every other cycle. A read that reaches
                                            the SRAMs in such a cycle keeps off the SRAM that the
                                            writer may write in it, and waits while that SRAM is
                                            claimed.
APB access and a core update of one         Served in the order in which the core receives them. APB
register                                    allows one access at a time, so no two APB accesses meet.
                                            A write to ERRORS that clears a flag in the cycle in
                                            which the ingress sets it leaves the flag set.
An access given up at a reset of either     The next access is raised only once the core can no
side, and the next access                   longer answer the old one, and completes on its own
                                            answer. The old one took effect only if the core
                                            served it before its request fell and before any
                                            core reset.
Readback while the tracker updates that     Free. A read returns the field whole, as it stood in the
stream                                      cycle in which the core sampled it. An update
                                            writes PHASE and RATE in one cycle, the taps one cycle
                                            later and SYMBOLS three cycles after that, and the gain
                                            unit writes NOISE up to 1,024 cycles after the symbol's
                                            hand-off. Reads of several fields during an update can
                                            therefore mix two symbols; a consistent set is read
                                            while the stream has no traffic.
Read of SATURATIONS[s] and a clipped tone   Both take effect. Tones of stream ``s`` transferred in
of stream s in the cycles around it         the cycle before the core answers go to the next read.
Read of ERRORS, DROPS or FILLS and the      Free. A transfer's flag and count are in the registers
tone that sets or counts them               from the second ``clk`` edge after the one that takes the
                                            transfer, when nothing waits ahead of it in the ingress.
                                            A fill or a writer hold delays them.
Configuration write while not idle          Refused: the access completes with ``apb_pslverr`` and
                                            nothing changes (the *idle* registers and setting
                                            ENABLE).
=========================================== =========================================================

DROPS and FILLS saturate at 65,535 and are cleared only by reset.

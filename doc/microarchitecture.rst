PNT microarchitecture
=====================

This page lists the signals between the units of :doc:`plan`, so
that each unit can be written and tested on its own. Every unit runs on
``clk`` and resets synchronously on ``rst`` (active high, from the core's
reset synchronizer). Types are in ``rtl/pnt_pkg.sv``. All outputs listed
here come from registers unless the table says *comb*.

Configuration and control
-------------------------

``pnt_regs`` drives ``cfg`` (``cfg_t``), which changes only while the core is
idle, and ``cfg_init``, a one-cycle pulse in the cycle after the enable is
set. On ``cfg_init`` every unit returns its per-symbol state to the start
state (expected positions, symbol numbers, ring pointers, accumulators, the
tracker's state and gains, run tables). Each unit drives ``busy``, high while
it holds a tone, a word, a statistic or a run that is not yet finished. The
core is idle when the enable is clear and no unit is busy.

Because ``cfg`` is static while the core works, units register what they
derive from it. The ingress keeps the plan's first and last bins and, for each
range, the first bin of the next non-empty range. The drain keeps, for each
range, the index of the next non-empty range. Both tables take two register
stages and pass over empty ranges, so no unit takes ``START[r+1]`` or
``STOP[NR-1]`` directly.

``slot_phase`` is a one-bit register in ``pnt``, reset to 0 and inverted every
cycle. Writes to the SRAMs are issued in cycles with ``slot_phase = 0`` and
reads normally in cycles with ``slot_phase = 1``, so a write and a read never
meet at a macro. This is how a write gets priority at its macro without an
arbiter between the writer and the drain. A read that follows a stall can be
issued in a write slot, and it then keeps off the macro that ``wr_claim``
names.

Ingress
-------

=================== ======== ============ ===============================================
Signal              Dir.     Width        Meaning
=================== ======== ============ ===============================================
``tone[1:0]``       out      ``tone_t``   Framed tones, slot 0 first. Positions of one
                                          stream ascend across slots and cycles, with no
                                          gap; zero tones have weight 0.
``abort``           out      1            One cycle, after the last tone accepted before
                                          the enable was cleared: drop partial symbols
``wr_stall``        in       1            From the writer: emit no tone from the second
                                          cycle after it rises
``ev_flag``         out      5            Error flags raised this cycle (ERRORS bit order)
``ev_drop``         out      2            Tones dropped this cycle
``ev_fill``         out      2            Zero tones inserted this cycle
``det_ready_q``     out      1            The registered ready, gated by reset in ``pnt``
=================== ======== ============ ===============================================

``tone_t.par`` is the symbol parity, ``last`` marks position ``N-1``, and
``adj_prev`` is set when position ``pos-1`` is adjacent to ``pos`` in the plan.
``restart`` is set on every tone of the first symbol of a packet, and
``unrotated`` on every tone of that symbol and of the next one. The ingress
keeps two bits per stream for them, the mark of the symbol being framed and
that of the one before, and moves them on when it takes a tone at position 0.
For example, when stream 3 takes a marked tone at position 0 in symbol 6,
symbols 6 and 7 are sent ``unrotated`` and only symbol 6 carries ``restart``.
Zero tones carry ``restart`` too, because the last tone of a symbol may be one.

Front end and accumulators
--------------------------

The front end reads the rotation of each tone from ``rot_table`` (16 entries
of ``{sin16, cos16}`` as ``ROT`` gives them, indexed by ``2 stream + par``),
or takes ``ROT(0)`` for an ``unrotated`` tone, and passes ``abort`` along its
pipeline in order with the tones. The accumulators drive the hand-off:

=================== ======== ============ ===============================================
Signal              Dir.     Width        Meaning
=================== ======== ============ ===============================================
``ho_valid``        out      1            A statistics entry is offered
``ho_ready``        in       1            The tracker takes it this cycle (comb)
``ho``              out      ``stats_t``  The entry
=================== ======== ============ ===============================================

The front end takes six cycles and hands each slot's contributions to the
accumulators as ``meas_*`` signals (valid, stream, parity, last, restart, and
the products of the sums), with ``meas_abort`` in order behind them. The
hand-off entry takes the restart bit of the symbol's last tone into
``stats_t.restart``. The hand-off queue is split by slot, two entries for slot
0 and three for slot 1.

Tracker
-------

=================== ======== ============ ===============================================
Signal              Dir.     Width        Meaning
=================== ======== ============ ===============================================
``rot_table``       out      16 x 32      Rotation per stream and parity, for the front end
``coef_table``      out      16 x 96      ``{CP, CM, C0}`` per stream and parity, each
                                          ``{imag16, real16}``
``coef_valid``      out      1            A coefficient set was stored this cycle,
                                          14 cycles after its hand-off
``coef_stream``     out      3            Its stream
``coef_par``        out      1            Its parity
``rb_stream``       in       3            Readback select (comb path to ``rb_data``)
``rb_field``        in       3            ``RB_*`` of ``pnt_pkg``
``rb_data``         out      32           Readback value, comb from registers
=================== ======== ============ ===============================================

The rotation of a stream and parity is written up to 16 cycles after its
``coef_valid``, in a cycle when the shared rotation table is free; it is
needed only from symbol n+2 on, and the tracker asserts that it is up to date
at the stream's next hand-off. The gain unit serves the streams in turn, 101
cycles a step. The tracker reads the stream's half-weight energies ``HM`` and
``HP`` in the hand-off cycle itself, to form ``LM + HM`` and ``LP + HP`` in
stage 1, and takes 2^17 in their place for an entry with ``restart`` set.

An entry with ``restart`` set returns its stream to the initial state in
stage 1, a cycle after the hand-off. The tracker clears the stream's phase,
rate, taps, both applied angles and the update count, and the gain unit loads
the stream's gains, covariances, half-weight energies and noise with their
initial values in the same cycle. Nothing else writes that stream then, because its previous entry
has left the pipeline and its gain step has ended (both are asserted). The
update then reads zeros from stage 4 on, which gives the measurement with
``A[n mod 2] = 0``, and leaves ``A[(n+1) mod 2]`` at 0. The initial values come
from a copy of the first gain step after the enable. That step is the same for
every stream, since it depends only on the configuration, so one copy serves
all eight and a restart costs no gain-step time. The tap filters' initial
values (``QM``, ``QP`` 2^15, ``HM``, ``HP`` 2^17) do not depend on the
configuration and are constants. The rotation table is not
rewritten at a restart: the front end does not read it in the two unrotated
symbols, and the update of symbol n+1 refreshes the entry of its parity.

Writer and buffer
-----------------

=================== ======== ============ ===============================================
Signal              Dir.     Width        Meaning
=================== ======== ============ ===============================================
``wr_en[s]``        wr->buf  8            Write of stream s this cycle (``slot_phase = 0``)
``wr_word[s]``      wr->buf  8 x 9        Ring word address
``wr_data[s]``      wr->buf  8 x 256      Word, held in the cycle after ``wr_en[s]`` as
                                          well, when the macro takes it
``wr_claim[s]``     wr->dr   8 x 2        In a cycle with ``slot_phase = 1``: the macro
                                          (even or odd words) that stream s may write
                                          in the next cycle
``sym_valid``       wr->dr   1            A symbol's last word was written
``sym_stream``      wr->dr   3            Its stream
``sym_par``         wr->dr   1            Its parity
``sym_base``        wr->dr   10           Its first word (pointer modulo 1024)
``rd_ptr[s]``       dr->wr   8 x 10       Lowest word of stream s that the drain may
                                          still read; equals the write pointer when none
``sym_drained[s]``  dr->wr   8            One cycle: stream s finished draining a symbol
=================== ======== ============ ===============================================

The drain never reads a word before ``sym_valid`` has announced its symbol.
The writer writes word ``w`` of stream ``s`` only while ``w - rd_ptr[s] < 512``
and starts symbol ``m`` only after ``sym_drained`` has reported symbol ``m-2``.

Drain, buffer and lanes
-----------------------

=================== ======== ============ ===============================================
Signal              Dir.     Width        Meaning
=================== ======== ============ ===============================================
``rd_en[l]``        dr->buf  LANES        Read for lane l this cycle, decided in the
                                          cycle before with the scheduler's ready high;
                                          at most one read per group of two streams
                                          (2g and 2g+1) per cycle
``rd_stream[l]``    dr->buf  LANES x 3    Stream
``rd_word[l]``      dr->buf  LANES x 9    Ring word address
``rd_valid[l]``     buf->ln  LANES        Read data for lane l, exactly ``RD_LAT`` = 4
                                          cycles after ``rd_en[l]``
``rd_data[l]``      buf->ln  LANES x 256  The word
=================== ======== ============ ===============================================

The lanes, drain and egress share their own signals, which
``pnt_drain``, ``pnt_lane`` and ``pnt_egress`` describe.

A lane takes five cycles from a tone command to its output register, the four
of the lane's row in the latency budget and the lane output register:

===== ======================== ==================================================
Stage Registers                Work
===== ======================== ==================================================
1     ``x0``, ``xm``, ``xp``   Tone and neighbours picked from the landed words,
                               and the spare coefficient set moved to ``c`` at
                               a run's first tone
2     ``products``             24 products of a coefficient component and the
                               upper or lower seven bits of a tone component
3     ``partial_i/q``          Sums of the products of each tone half
4     ``z_i/q``                Exact sum, the upper half shifted by seven bits
5     ``out_*``                Rounding and saturation
===== ======================== ==================================================

We split the tone components because a whole 16 x 14 product did not fit the
cycle at the slow corner, and a 16 x 7 product has half the partial product
rows. Each stage is clocked through its own gate, enabled by the lane's copy of
the registered ready and the stage's valid bit, so a stall holds all five. The
valid bits are behind a gate that also opens in reset. The operand registers of
stage 1 hold for a tone of weight 0, so the multipliers do not switch.

Status
------

=================== ======== ============ ===============================================
Signal              Dir.     Width        Meaning
=================== ======== ============ ===============================================
``busy``            out      1            From every unit, see above
=================== ======== ============ ===============================================

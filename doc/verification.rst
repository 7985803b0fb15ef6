PNT verification plan
=====================

The block is checked by a self-checking testbench, ``tb/pnt_tb.sv``, which
drives the ports as the detector, the demapper and an APB master would, and
compares every corrected tone with the reference model. The model,
``model/pnt_model.py``, implements :doc:`specification` in plain Python
integers and writes the test cases into ``tests/cases/``. The testbench reads
them with ``$readmemh`` and never calls the model at run time.

Case files
----------

Each case is a folder ``tests/cases/NAME/`` with these files, one hexadecimal
word per line.

============== ======= ========================================================
File           Width   Content
============== ======= ========================================================
``info.hex``   32      [0] tones, [1] expected outputs, [2] set-up lines,
                       [3] symbols per stream, [4] N, [5] streams used,
                       [6] cycles per symbol time (0: as fast as allowed)
``setup.hex``  48      APB operations before the enable: [47:44] operation
                       (1 write, 2 read and compare), [43:32] address,
                       [31:0] data
``tones.hex``  48      Tones in arrival order: [46:44] stream, [43:32] bin,
                       [31:28] weight, [27:14] Q, [13:0] I
``expect.hex`` 48      Corrected tones, same packing, for each stream in
                       symbol order and ascending bin within a symbol
``readback.hex`` 32    The 48 readback registers (PHASE to SYMBOLS of streams
                       0 to 7, in address order) after the last update
============== ======= ========================================================

The testbench packs tones two to a transfer in file order, never putting a
tone in slot 1 without one in slot 0. It pairs each corrected tone with the
oldest symbol of its stream that has not yet delivered that bin, so the free
order between output slots is allowed for, while a lost, repeated or wrong tone
fails.

Runs
----

=============================== ====================================================
Run (plusargs)                  What it shows
=============================== ====================================================
``+test=workload``              EHT 320 MHz plan, eight streams in bin-major order
                                at the real symbol rate, no backpressure. Prints
                                ``FIGURE latency_cycles``, ``FIGURE drain_cycles``
                                and ``FIGURE lanes``; bit-exact outputs and readback
``+test=alone``                 One stream's symbol at a time, for each stream:
                                latency at most 36 cycles for every stream
``+test=backpressure``          Random ``dm_ready`` at about 40%, full plan, then a
                                2,048-tone plan that lets the writer interlock act
``+test=stream_major``          Whole symbols of one stream at a time, two tones of
                                the stream per transfer, long backpressure
``+test=errors``                Missing, repeated, out-of-order and outside bins,
                                tones before the first bin; flags and counters
``+test=enable``                Enable cleared mid-symbol, wait for idle, reprogram,
                                restart; refused writes while busy
``+test=core_reset``            ``rst_n`` asserted between edges in mid-traffic; no
                                transfer in reset; an access in the first cycle after
``+test=apb_reset``             ``apb_rst_n`` alone in mid-traffic and mid-access
=============================== ====================================================

Each run has a watchdog and ends with ``BENCH PASS`` or ``BENCH FAIL``. The
model's own tests (``make model-test``) include the ICI tap estimate with about
half of the data tones qualifying, which must converge to the tap that the
case applies.

Status
------

In the last whole sign-off run (``runs/r07_final.rst``) all eight runs passed
on the RTL and on the synthesized and final netlists from random and all-ones
starts, line and branch coverage passed the 90% bars, and the runs caught 24
of 30 drawn mutants, two short of the bar; the survivors and the tests that
would catch them are listed in ``signoff/pending``. The workload run measured
latency 32, drain 15,937 cycles at two lanes and no input stall. The unit
benches in ``tests/unit/`` were run by hand while the units were written and
are not part of CI. The model's tests run in CI (``make model-test``).

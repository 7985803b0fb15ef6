r02: first routed trial
=======================

The first run through routing (commit fbf9d31, with the tracker still being
reworked) reached a clean route and a final database, but far from timing:

::

   synthesis  124,168 cells; FLOW-042: the clock is out of reach
   placement  worst slack -231.49 ps, TNS -519,896 ps
   route      setup slack -208.281, total -720562.698, hold slack 1.067
   router     Number of violations = 0

Two causes. Synthesis timed ``rst_n`` through the test-mode bypass of the reset
synchronizers to every synchronous reset, and the gain unit's operand select
fed a 35-bit ripple adder; either left the clock out of reach, so synthesis
relaxed the whole design and mapped the multipliers for area. The layout then
added 13,556 setup buffers and 18,100 hold buffers, and the final database held
183,003 cells.

Fixes that followed: a synthesis-only false path on the resets
(``constraints/pnt_synthesis.sdc``), a pipelined gain unit, and later stage
splits in the tracker and the derotation (r04, r06). The hold buffers are
r05's subject.

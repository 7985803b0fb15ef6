r20: DRC on further windows of the released layout
==================================================

The sign-off's DRC check runs the flow's KLayout deck on a sample of the die:
the die is cut into 42 columns and 30 rows of about 9.8 x 9.9 um, and the
check draws 252 of those 1,260 windows, favouring those that hold more signal
wire. ``--seed`` draws another sample. On the layout that commit d9ec9c0
builds (r18, released in r19 on commit 1152350, byte for byte the same final
DEF), the check was run with four further seeds, each with its own ``--out``
and three to six jobs, beside the record and release runs:
``signoff run signoff/pnt.toml --only drc --seed N``. r16 did the same on the
layout of r17, which was not released; its windows do not count here.

``scripts/drc_windows.py`` finds each window from the layout files that the
check cuts for it and counts the windows that no earlier run judged.

====================== ======== =========== ============ ================= ==============
Run                    Windows  New         Judged       Markers in the    Time
                                windows     markers      stock rules
====================== ======== =========== ============ ================= ==============
Release run, no seed   252      252         0            198,794 (16)      2,280 s (r19)
Seed 1                 252      129         0            199,897 (14)      2,055 s
Seed 2                 252      86          0            195,067 (16)      1,759 s
Seed 3                 252      58          0            196,794 (16)      2,103 s
Seed 4                 252      40          0            196,090 (16)      2,744 s
====================== ======== =========== ============ ================= ==============

Every run passed::

   PASS  drc          3 of 3 items passed, 2055 s
           note: the deck ran on 252 of the die's 1260 windows; --seed draws others
           note: 199897 markers lie in 14 rules that stock blocks break too, and are not judged

The five runs judged 565 distinct windows of the die's 1,260 (45%), and no
judged marker was found, so nothing needed a fix. Each further seed added
fewer new windows than the one before (129, 86, 58, 40), because the draw
favours the windows with more signal wire, so more seeds would add little.
The other 695 windows stay unjudged; by the draw's weighting they hold less
signal wire than those judged. Where they lie on the die was not mapped.
The markers in the rules that stock blocks of the kit also break (16 rules, or
14 in the windows of seed 1) are counted by the check and not judged, as in
every earlier run.

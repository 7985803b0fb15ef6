r16: DRC on further windows of the release layout
=================================================

The sign-off's DRC check runs the flow's KLayout deck on a sample of the die:
the die is cut into 42 columns and 30 rows of about 9.8 x 9.9 um, and the
check draws 252 of those 1,260 windows, favouring those that hold more signal
wire. ``--seed`` draws another sample. On the layout that commit 5853e7f
builds (r14, released in r17), the check was run again with further seeds,
each with its own ``--out`` and two jobs, beside other work:
``signoff run signoff/pnt.toml --only drc --seed N``.

The report gives only the number of windows, so ``scripts/drc_windows.py``
finds each window from the layout files that the check cuts for it (the
extent of the M8 and M9 straps in each file) and counts the windows that no
earlier run judged.

====================== ======== =========== ============ ================= ==============
Run                    Windows  New         Judged       Markers in the    Time
                                windows     markers      16 stock rules
====================== ======== =========== ============ ================= ==============
Release run, no seed   252      252         0            193,251           3,280 s (r17)
Seed 1                 252      132         0            195,353           4,269 s
====================== ======== =========== ============ ================= ==============

The two runs judged 384 distinct windows of the die's 1,260 (30%). A run
without a seed always draws the same 252 windows on this layout, since the
draw is a hash of the design's name, the seed and the window, weighted by the
window's signal wire. Seed 2 was stopped after it had run the deck on 131 of
its 252 windows, beside the release run and short of time, and gave no
verdict, so none of its windows counts as judged. Seeds 3 and 4 were not run:
two more runs of about 4,000 s each did not fit beside the release run in
memory and time. So three of the four further seeds that were asked for are
missing, and 876 windows stay unjudged.

No judged marker was found, so nothing needed a fix. The markers in the 16
rules that stock blocks of the kit also break are counted by the check and not
judged, as in every earlier run. The windows that no run has drawn stay
unjudged. The draw favours windows with more signal wire, so those left hold
less of it.

r01: first synthesis and the number of lanes
============================================

The first synthesis of the whole RTL (commit 591d206, slow corner, 694 ps, no
inferred clock gates) gave these counts:

====== ========= =========
LANES  Cells     Registers
====== ========= =========
2      146,007   33,035
3      162,100   36,382
4      177,071   39,726
====== ========= =========

The plan chooses the lane count nearest to 80,000 cells, which is two, and
every count is above the 110,000 that sign-off holds on this machine. The
units had come out two to four times their estimates: the tracker at 60,700
cells against 13,000, the store at 41,000 against 18,000, the measurement
chain at 61,000 against 15,500. Two lanes were taken, and the units were cut
before the next run: sums in units of the decision level (128 accumulator bits
less per stream), one gain unit for all streams, no write-data or per-lane
capture registers in the SRAM channels, and clock gates inferred from register
enables, which alone took 12,000 cells.

The goal ``drain_cycles * lanes <= 32,350`` holds at two lanes (15,939 x 2 =
31,878 in the workload run), and a symbol time of 19,584 cycles leaves the
drain 3,645 cycles of margin.

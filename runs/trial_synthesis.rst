Trial synthesis and the remap depth
===================================

The first synthesis of the whole RTL at the planned `REMAP_DEPTH` of 128 gave 105,757 cells, a third
over the planned 80,000 placed cells. Most of the excess is the remap tables and the slave port's
outstanding tables, which grow with the depth. We synthesized the same RTL at three depths (SS
libraries, LVT, RVT and SLVT, every register kept):

============  =======  =========  ===============
REMAP_DEPTH   cells    registers  cell area (um2)
============  =======  =========  ===============
128           105,757  30,500     21,165.6
64            74,450   24,514     16,911.8
32            59,862   21,576     14,864.5
============  =======  =========  ===============

The slope is about 490 cells per entry. Placement adds repair buffers and the scan flops' larger cells,
so 64 entries come nearest 80,000 placed cells. We set the default to 64, which is also the
outstanding-request limit in each direction. At 64 the placed design has 83,891 cells (run placed-1),
4.9% over the estimate.

The synthesis estimate missed 667 ps by 10 ps at depth 128 and 2 ps at 64 (with ideal clocks and wire
estimates). Placement at depth 64 met both clocks (run placed-1).

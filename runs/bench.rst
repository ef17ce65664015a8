Bench runs
==========

The twelve runs of the testbench were first run on the integrated RTL of commit 14d2511 (bench-1) in
Verilator: seven passed. Three faults of the design showed up:

- An APB access that began while the APB side was still leaving reset never got PREADY (apb,
  reset_all, reset_sweep), because a transfer was only taken in its setup phase. It is now served in
  its first access cycle with one wait state.
- The first INIT after a credit-limit change carried the previous limits for one flit (credits, apb),
  because the credit fields were sampled in the cycle in which the new limits were latched. INIT now
  starts one cycle later.
- A flit on the TX port was cut short when the link went down under it on a fabric reset (reset_fab,
  reset_sweep). Every started flit now sends its four beats.

With these fixes (bench-2, commit 22e2e03) eleven runs passed and backpressure failed.

The backpressure run first failed on its own statistic: with dense far writes no W beat of a new
burst ever reached `m_axi_` before its AWREADY, because the W beats of the previous burst kept WVALID
high and the AW was taken during them. The run now sends sparse far writes of up to 4 beats. Then an
AW waited 257 cycles for WVALID. A probe on the master port showed why: the one W beat of that burst
had already been presented and taken by the slave model while the AW was still waiting, and the
model then waited for a WVALID that could never come. The design was right (it presented W without
waiting for AWREADY). The slave model broke AXI's rule that a slave must not wait on WVALID for a
burst whose beats it has all taken, so in that mode it now takes a burst's W beats only with or after
its AW.

With that (bench-3, commit d3676ab) every run passes:

==============  ======  ==============================================================
run             result  notes
==============  ======  ==============================================================
workload        pass    FIGURE out_beats_per_kcycle 1000, in_beats_per_kcycle 1000
read_burst      pass    read_out 1000, read_in 1000
link_errors     pass    NAK to first replayed beat at most 9 link cycles
credits         pass
remap           pass
backpressure    pass    82 W beats presented before their AWREADY (seed 6)
apb             pass
reset_link      pass
reset_fab       pass
reset_all       pass
reset_sweep     pass
init_stagger    pass
==============  ======  ==============================================================

The twelve runs took 26 s added together in Verilator (6 s of wall time six at a time).

Mutants (mutants-1, commit e7b1d3a, `signoff run --only lock,design,bench,mutants`, 6 minutes at 12
cores): 24 of 30 caught over all modules (bar 26), and the control-logic draw passed. Survivors:

- the exclusive tracker's far-ID compare, stuck at 1 in the write table (17) and inverted in the read
  table (26). The remap run now holds an exclusive read of far ID 0x805 and asks reads of 0x005 to pass
  it. With the compare inverted in all eight tracker entries (a copy of the RTL, by hand) it fails as
  it should, but the drawn mutants change a single entry, and the check fills only the first one.
  Filling the tracker with eight held exclusives is the next step.
- bit 0 of one remap entry's far ID (22), and deep slots of the slave port's write and read rings (23,
  27), which need more outstanding requests than the runs build up.
- bit 6 of the R reserved share (10): the register refuses every value that sets it, so no test can
  reach it.

Not yet run: coverage, random start state (`+verilator+rand+reset+2`), and the bench on netlists.

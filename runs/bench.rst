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

With these fixes (bench-2, commit 22e2e03) eleven runs pass:

==============  ======  ==============================================================
run             result  notes
==============  ======  ==============================================================
workload        pass    FIGURE out_beats_per_kcycle 1000, in_beats_per_kcycle 1000
read_burst      pass    read_out 1000, read_in 1000
link_errors     pass    NAK to first replayed beat at most 9 link cycles
credits         pass
remap           pass
backpressure    FAIL    AWVALID held 257 cycles on m_axi_ without WVALID for its burst
apb             pass
reset_link      pass
reset_fab       pass
reset_all       pass
reset_sweep     pass
init_stagger    pass
==============  ======  ==============================================================

The backpressure run first failed on its own statistic: with dense far writes no W beat of a new
burst ever reached `m_axi_` before its AWREADY, because the W beats of the previous burst kept WVALID
high and the AW was taken during them. The run now sends sparse far writes of up to 4 beats, which
makes the AW wait for W, and then the AW waited 257 cycles for data that did not come. Whether the
design or the far-die model holds the W data back is not yet known; the run stays in as a listed miss.

Not yet run: mutants and coverage (they need every run to pass), random start state
(`+verilator+rand+reset+2`), and the bench on netlists.

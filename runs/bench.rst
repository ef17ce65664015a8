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

Overflow, clean-link NAKs and a fast fabric clock
-------------------------------------------------

No run reached STATUS[2], and two control mutants survived the earlier draw
(signoff-3): the retire pick of the inbound crossing taking both channels at
once (90), and the RX error event taking the inverted CRC result (95).

A run may now name several tests, separated by commas, which follow each other
after one bring-up, because the bench may hold twelve runs at most. Two tests
and one check were added:

- ``credit_overflow`` (after ``credits``) holds ARREADY low on ``m_axi_`` until
  the inbound AR FIFO is full and the far die has no AR credit left, then sends
  two AR messages with no credit behind them at addresses that no request
  uses. It expects both to be lost, STATUS = 0x5, the flag to hold across a
  restart of the far die and to clear with ``rst_link_n``, and every credited
  read to complete.
- ``fast_fabric`` (after ``backpressure``) runs clk_fab at 0.5 ns, faster than
  clk_link, with far writes and local reads at once, so that the fabric side
  frees a W and an R entry within one link cycle. It ends with every inbound
  data credit in use while WREADY and RREADY are low, and expects STATUS[2]
  clear. A pool entry that is never returned then shows as an overflow.
- Every run now fails when the DUT sent a NAK although no flit toward it was
  corrupted or lost.

The overflow test was seen to fail on a bad input: with ARREADY raised again
before the uncredited requests are sent (a copy of the bench in the build
folder), the FIFO has room, the first of them reaches ``m_axi_``, and the run
fails with "read at 0xf00000000000 that the far die never issued".

The ``apb`` run also writes reserved shares of 64 and more to CREDIT_DATA,
which must be refused, and the largest R reserved share (63).

Both mutants were applied by hand to a copy of the RTL in the build folder and
run in Verilator with the bench of commit ab93e0f:

==============  ==================  ==================================================
mutant          run                 result
==============  ==================  ==================================================
95              workload            fails: 646 NAKs sent with no flit corrupted or lost
95              backpressure        fails: 949 NAKs
90              backpressure        fails: STATUS 0x5 with every inbound entry in use
90              credits             passes (two cycles with both channels waiting)
==============  ==================  ==================================================

A probe bound into the same copy counted 7 cycles with both channels waiting
to retire and the W channel preferred in the backpressure run, and none in
workload or read_burst, which is why the earlier runs could not see mutant 90.

Mutant 10 (bit 6 of the R reserved share stuck at 0) is still a survivor, and no
test can catch it. CREDIT_DATA refuses every value with a reserved share of 64
or more, and that refusal is now tested, so the latched share never has bit 6
set and the stuck bit never changes an output.

Run bench-4 (commit 6afd46b, ``signoff run --only lock,design,bench,coverage,
mutants --out build/signoff/bench -j 8``) passed design, bench, coverage and
mutants. It does not yet hold the full-pool phase of ``fast_fabric`` or the
``apb`` additions, which came with commit ab93e0f, so mutant 90 still survived
there.

Run bench-5 is the same command on commit 4ea594e (the bench of ab93e0f) with
``--out build/signoff/bench5``. It passed all four checks, and mutant 10 is
its only survivor.

====================  ==========  ==========  ==========  =====
figure                signoff-3   bench-4     bench-5     bar
====================  ==========  ==========  ==========  =====
lines                 99.86%      100.0%      100.0%      90%
branches              99.66%      99.83%      99.83%      90%
mutants, all          29 of 30    29 of 30    29 of 30    26
mutants, control      18 of 20    19 of 20    20 of 20    14
====================  ==========  ==========  ==========  =====

In bench-5 the bench check took 180 s, coverage 193 s and mutants 462 s of
wall time with ``-j 8``, builds included, while other simulations ran beside
them.

With commit ab93e0f the twelve runs pass in Verilator and took 26 s added
together, four at a time.

Random start state
------------------

The twelve runs of commit ab93e0f were run once more with registers and
memories at random values (``+verilator+rand+reset+2``, seeds 1 and 2). With
seed 2 every run passes. With seed 1 every run fails in the first link or
fabric cycle, before the synchronized resets have acted, on assertions of the
RTL: the Gray step check of the inbound queue write pointer (eleven runs) and
a ``disable iff (rst)`` check of the slave port (reset_sweep), which both
read the random start values as a fault. No output of the design is judged
there. With the RTL's assertions switched off (``+verilator+noassert``), all
twelve runs pass from random start states with seeds 1 and 3, with the bench's
own checks still on. The RTL's checks after reset are then off too, so these
runs show only that the bench sees no fault. A random start belongs in the
sign-off runs only once those assertions wait for their reset to act. The
reset sweeps over the flush handshake, the register handshake and a pointer
update from a random start are not written yet, and no run prints a hash of
the start state.

Random start in the sign-off runs
---------------------------------

Every run of the bench now starts with the DUT's registers and memories at
random values. Each plusargs entry adds ``+verilator+rand+reset+2`` and a
start seed of its own (the run's number, 1 to 12), which the sign-off's build
takes because it already builds with unique initial values. Each run prints
``start state hash`` of the DUT outputs 10 ps after time zero, before any clock
edge. In run bench-6 the twelve runs printed twelve different hashes, for
example 0dad53911b08127a with start seed 1 and a2c0f284d65e95f3 with seed 2.
The hashes are only printed. No run compares them, and the project has no
check of its own that two seeds differ.

The crossing pointers are set only by the flush handshake, and the
synchronized resets are unknown until each reset port has been low. The
bench therefore turns the DUT's assertions off at time zero with
``$assertoff`` and back on once every reset port has been asserted and
released and the link is up, which comes after the first flush of both
crossings. In the runs of bench-6 they came back on 167 to 186 ns in. The RTL's checks
are skipped before that point. The bench's own checks (protocol checkers and
scoreboard on every AXI port and both link directions) stay on from time
zero. We have not shown that ``$asserton`` re-arms the RTL's checks, for
example with a broken pointer in a copy of the RTL.

Run bench-6 (commit 29abf2f, ``signoff run --only lock,design,bench,coverage,
mutants --out build/signoff/bench6 -j 8``) passed all four checks:

====================  ==========  ==========  =====
figure                bench-5     bench-6     bar
====================  ==========  ==========  =====
lines                 100.0%      100.0%      90%
branches              99.83%      100.0%      90%
mutants, all          29 of 30    29 of 30    26
mutants, control      20 of 20    20 of 20    14
====================  ==========  ==========  =====

Mutant 10 is again the only survivor. Bench took 207 s, coverage 223 s and
mutants 528 s of wall time.

Reset sweep over the handshakes
-------------------------------

Commit 52bf6aa adds ``reset_handshakes`` after ``init_stagger`` in the
twelfth run. It asserts rst_link_n, rst_fab_n and all three at each of 12
pclk cycles of a REPLAY_TIMEOUT write. It then asserts rst_fab_n, presetn and
all three at each of the last 24 link cycles of a flush (the flush measured
139 link cycles from rst_link_n to the first INIT), and all three at each of
8 link cycles after an AW is taken on ``s_axi_``.

At first the run failed. At the first step of the flush part (rst_fab_n at
12928.8 ns, 115 link cycles after rst_link_n) the monitor reported::

    BENCH FAIL tx_: INIT flits stopped for more than 68 cycles before link-up

The monitor was at fault, not the DUT. The link side acts on a fabric restart
only once it is up, so a restart that arrives during INIT takes the link up
and straight down again before any DATA or CTRL flit is sent. The link side
then stays quiet for 128 link cycles and runs a new flush, as the interface
specifies in "Resets alone and together" and "Reset and drain", and INIT
resumes with heard = 0. The monitor knew only of rst_link_n and so allowed no
such gap. In a local copy of the bench with the INIT stop rule switched off,
the next rule (60 idle cycles between INIT flits) fired with a gap of 128. With
both rules switched off the DUT ran the new flush and INIT exchange and the
rest of the run passed::

    [12928.778 ns] down event 48: rst_fab_n
    [12984.056 ns] far die link up
    [13074.632 ns] far die goes down: peer sent INIT with heard clear
    [13109.264 ns] far die link up
    ...
    BENCH PASS

The monitor now takes rst_fab_n. After each rst_fab_n it allows one INIT gap
or stop of up to 200 link cycles (the quiet time plus a flush) instead of 60
and 68. The allowance is used up by that gap or by link-up. Every other check
is unchanged. With the fix, ``+test=init_stagger,reset_handshakes +seed=12
+verilator+rand+reset+2 +verilator+seed+12`` passes in a local Verilator build
of the bench. To check that the relaxed rule still fails, a local copy with the
allowance cut to 100 link cycles (less than the 128-cycle quiet time) was run
on the same plusargs and failed as expected::

    BENCH FAIL tx_: INIT flits stopped for more than 100 cycles before link-up (at 13048.658 ns)

The twelve plusargs entries of the bench, each run once in the same local
build, all end in BENCH PASS. The sign-off's partial run lead-val3 (commit
4f50580 with this fix, ``--only lock,design,bench,coverage,mutants,gatesim``)
then passed every check: bench 17 of 17 items, lines and branches 100.0%,
mutants 29 of 30 (96.7%) and 20 of 20 in control logic, and gate simulation
24 of 24 items on the synthesized and final netlists.

A second miss showed up while this test was being written. With both tests
joined as ``+test=reset_sweep,reset_handshakes +seed=11`` and start seed 11,
``reset_sweep`` itself hangs in its flush part. rst_fab_n and then rst_link_n
4.7 ns later, and the link comes back up, but ``s_axi_`` never takes the
waiting AW and AR within 20,000 fabric cycles. The same run without the random
start passes. The interface says that any overlap and order of the two
resets gives the same result, so this looks like a hang of the fabric side.
It has not been reduced or explained, and the twelve sign-off runs do not
reach it.

Not done: the random start under the project's simulator (Verilator only),
and every cycle of the whole flush (only its last 24 cycles are swept).

Link reset during the flush acknowledge
---------------------------------------

The hang of the combined run above is a fault of the design, and the random
start is not its cause. It comes at the second step of the last loop of
``reset_sweep`` (rst_fab_n, then rst_link_n one link cycle after rst_fab_n
rises). No register that the start state sets and a reset leaves alone takes
part. The start state changes only how long the first bring-up takes (the
far die first sees the link up at 126.8 ns instead of 113.5 ns), and with it
the phase of the two clocks at which each later step lands. The same hang
shows from an all-zero start, as below.

A probe in a local copy of the bench printed the two flush sequencers
(``link_ctrl`` and the fabric side of ``in_crossing``) around that step, with
both resets at their minimum length::

    6161.420  link    fab_restart seen while UP, goes to FLUSH_IDLE
    6162.086  link    FLUSH_REQUEST, link_req 1; rst_link_n falls
    6163.311  fabric  link_req 1 at the synchronizer output
    6163.418  link    rst_link 1, link_req 0 from the next edge
    6164.979  fabric  FLUSH_ACKED, fab_clear 1
    6165.813  fabric  fab_ack 1 for the request that rst_link_n withdrew
    6166.082  link    rst_link 0, FLUSH_IDLE with fab_ack 0 at the synchronizer output
    6166.748  link    FLUSH_REQUEST, and the old fab_ack arrives
    6167.414  link    FLUSH_CLEAR, link_clear 1
    6168.080  link    FLUSH_RELEASE, link_req was 1 for two cycles only
    6169.149  fabric  FLUSH_DRAIN on that pulse, then link_req 0 again
    6297.284  link    UP; the fabric side stays in FLUSH_DRAIN

``link_ctrl`` takes the fabric side's acknowledge of the withdrawn request as
the answer to its new one, clears and releases, and brings the link up. The
fabric side leaves FLUSH_DRAIN only on ``flush_done``, which needs link_req,
so ``fab_up`` never rises and AWREADY and ARREADY stay low. The interface
specification ("Reset and drain") says that any overlap and order of the two
resets gives the same result, and the specification ("Resets") says that the
flush handshake imposes nothing on the reset length. Neither holds for this
case.

The new test ``reset_overlap`` (commit 4a9ac0a) reproduces it with no traffic.
After each rst_fab_n it brings rst_link_n low for its minimum length, 0 to
1.95 ns after rst_fab_n rises in 0.05 ns steps, and expects the AW and AR
that the fabric reset queued to be taken once the link is up. In run
overlap-1 (commit 4a9ac0a, ``+test=reset_overlap +seed=N`` for N from 1 to 20,
all-zero start, one local build of the bench) every seed failed, at offsets
from 0.55 to 1.90 ns, for example::

    BENCH FAIL rst_link_n 1.00 ns after rst_fab_n: traffic did not complete within 2000 fabric cycles

The test is a listed miss. It is not one of the twelve sign-off runs, because
the mutant check needs every run to pass, and it should join them with the
design fix.

The fix we propose is in ``link_ctrl``. FLUSH_IDLE raises link_req only once
the quiet-time counter has reached 16 link cycles, besides fab_ack being low.
An acknowledge of a withdrawn request is set at the latest on the last
fabric edge that still sees link_req, so ``link_ctrl`` sees it at most 4 link
cycles and 3 fabric cycles after the synchronized reset rises, with one cycle
of metastability on each side. That is about 8 link cycles at a fabric clock
of 1.2 GHz (5 in the probe above). The counter starts when the reset ends, so
16 cycles cover fabric clocks down to about 300 MHz. The flush still ends at the
128-cycle quiet time, so its length does not change (139 link cycles from
rst_link_n to the first INIT in ``reset_handshakes``, before and after). The
RTL and the specification are not changed yet. Run overlap-2 is the same
local build with that change in a copy of ``link_ctrl``:

=================================================  =============  =============
run                                                overlap-1      overlap-2
=================================================  =============  =============
reset_overlap, seeds 1 to 20, all-zero start       20 fail        20 pass
reset_sweep,reset_handshakes, seed 11, start 11    fail           pass
twelve sign-off runs                               12 pass        12 pass
=================================================  =============  =============

With random starts (start seeds 3, 11, 21 and 22) ``reset_overlap`` also
fails on the committed RTL and passes with the change. A sweep of the other
orders in a local copy of the bench (rst_fab_n 0 to 1.95 ns after rst_link_n
rises, and rst_link_n 0 to 1.95 ns after rst_fab_n falls, 0.05 ns steps)
passed on both RTL versions for seeds 1 to 6. It is not in the bench.

The local build takes a behavioural model of the kit's clock-gate cell from
the build folder, where the sign-off takes its own.

The change is now in the RTL (``link_ctrl``, ``ACK_SETTLE_CYCLES`` = 16) and in
the interface and specification texts. Run overlap-3, a local Verilator build of
the changed RTL: ``reset_overlap`` passes with seeds 1 and 13 and the combined run
``+test=reset_sweep,reset_handshakes,reset_overlap +seed=11`` from start seed 11
passes, where a build of the previous ``link_ctrl`` fails all three (at 0.85,
1.00 and 0.90 ns). The eleventh sign-off run is now that combined run, so the
sign-off's bench, coverage and mutant checks include the sweep; all twelve
pass in the local build. Not done: the sign-off's
bench, coverage and mutant checks on either RTL, and any fabric clock other
than 1.2 GHz for the 16-cycle bound.

Run bench-10 is ``signoff run ... --only lock,design,bench,coverage,mutants`` on commit a9e49f3,
with the changed ``link_ctrl`` and the combined eleventh run. Every check passed: bench 17 of 17
items (the twelve runs among them), lines and branches 100% (1,443 and 590 points), mutants 29 of 30
(mutant 10 survives as before, mutant 8 proved equivalent) and 20 of 20 in control.

Every link cycle of the flush
-----------------------------

The new test ``reset_flush`` (commit a1baedd) asserts each reset alone
(``rst_link_n``, ``rst_fab_n``, ``presetn``) and all three together at every
link cycle of the flush that follows ``rst_link_n``, from the end of its pulse
to the first INIT on ``tx_``. The flush measured 139 link cycles, so the test
has 556 steps. Each step sends one request each way 20 link cycles before
``rst_link_n``, so the fabric side drains during the flush, and then checks
that the link comes up again and that traffic completes, as the flush part of
``reset_handshakes`` does. A step whose reset comes after the first INIT fails.

In a local Verilator build (run flush-1) ``+test=reset_flush +seed=N`` passes
for 22 of the seeds 1 to 24 and takes 143 us of simulated time, about 14 s of
wall time per run. Seeds 10 and 17, and the combined run
``+test=reset_fab,reset_flush +seed=9``, fail at one step::

    BENCH FAIL rst_fab_n 20 link cycles into the flush: traffic did not complete
    within 20000 fabric cycles; local master: 838 of 834 issued, 0 AW and 0 AR
    waiting, 1 W bursts, 0 writes and 0 reads outstanding; ...

The AW stays on ``s_axi_`` with AWREADY low while the link is up. This is a
fault of the design. A probe in a local copy of the bench printed the two
flush sequencers (``link_ctrl`` and the fabric side of ``in_crossing``) in
the combined run with seed 9::

    41590.024  link    rst_link_n rises after its 4-cycle pulse
    41602.678  link    FLUSH_REQUEST, link_req 1 (quiet-time count 17)
    41603.344  fabric  rst_fab_n falls
    41603.990  fabric  link_req 1 at the synchronizer output, FLUSH_DRAIN
    41604.824  fabric  FLUSH_ACKED
    41605.658  fabric  fab_ack 1, and the synchronized reset rises on the same edge
    41606.492  fabric  in reset: fab_ack 0, FLUSH_RESET, fab_restart 1
    41606.674  link    the one-cycle fab_ack arrives at the synchronizer output
    41607.340  link    FLUSH_CLEAR, link_clear 1
    41608.006  link    FLUSH_RELEASE, link_req 0
    41608.994  fabric  reset ends while link_req is still 1 at the synchronizer output
    41609.828  fabric  FLUSH_DRAIN on that stale request, fab_restart 0
    41677.270  link    INIT_UNHEARD after the 128-cycle quiet time
    41721.226  link    UP; the fabric side stays in FLUSH_DRAIN
    58450.790  fabric  still FLUSH_DRAIN, link_req 0, AWVALID 1, AWREADY 0

The fabric side acknowledges the request in the last cycle before its
synchronized reset acts, so ``link_ctrl`` completes the handshake. Leaving
reset, the fabric side takes the tail of the same request as a new one and
enters FLUSH_DRAIN, which drops ``fab_restart``. ``link_ctrl`` reads
``fab_restart`` only when it is up, and by then the level has gone, so no new
flush is requested and the fabric side waits in FLUSH_DRAIN for a
``link_req`` that never comes. The next ``rst_link_n`` clears the hang, so
with the error limit raised the rest of each failing sweep passes. This is
the ``rst_fab_n`` case of the withdrawn request in "Link reset during the
flush acknowledge". The interface specification ("Reset and drain") says
that any overlap and order of the two resets gives the same result, which
does not hold here.

A local copy of the bench with the sweep narrowed by plusargs runs one step
after bring-up, so each seed lands the step at another phase of the two
clocks (seeds 1 to 60):

=================================  ==========  ==========  ==========  ==========  ==========
step                               cycle 18    cycle 19    cycle 20    cycle 21    cycle 22
=================================  ==========  ==========  ==========  ==========  ==========
``rst_fab_n``, one request each    0 of 60     0 of 60     6 of 60     0 of 60     0 of 60
``rst_fab_n``, no traffic          0 of 60     0 of 60     6 of 60     4 of 60     0 of 60
``presetn``                        0 of 60     0 of 60     0 of 60     0 of 60     0 of 60
every reset                        0 of 60     0 of 60     0 of 60     0 of 60     0 of 60
=================================  ==========  ==========  ==========  ==========  ==========

The figures are failing steps. The reduced case is ``rst_fab_n`` alone, at
its minimum length, on an idle bridge, falling 20 or 21 link cycles after
``rst_link_n`` rises, which is one or two link cycles after ``link_ctrl``
raises its flush request. The RTL is not changed. A fix could let
``link_ctrl`` take ``fab_restart`` in FLUSH_CLEAR and FLUSH_RELEASE as well
and start the flush again, but that has not been tried.

``reset_flush`` is a listed miss and is not one of the twelve sign-off runs,
because the mutant check needs every run to pass. ``reset_handshakes`` keeps
its sweep of the last 24 link cycles of the flush until the test can join
them. With commit a1baedd the twelve plusargs entries all pass in the local
build, unchanged at 15 s added together (7.5 s of wall time four at a time).
Not done: the sign-off's bench, coverage and mutant checks on this commit,
and a watchdog figure tested on netlists (``reset_flush`` allows 250 us).

The change is now in the RTL (commit 400d6b1): ``link_ctrl`` goes back to
FLUSH_IDLE from FLUSH_CLEAR or FLUSH_RELEASE when it sees the synchronized
``fab_restart``, which a fabric reset holds until the fabric side sees a
request. In normal operation ``fab_restart`` falls two fabric cycles before
``fab_ack`` rises, through the same synchronizer, so it is never seen there
without a fabric reset. Run overlap-4, a local Verilator build of that RTL:
``reset_flush`` passes seeds 1 to 24, the run ``reset_fab,reset_flush`` of
seed 9 passes, ``reset_overlap`` passes seeds 1, 13 and 21, and the twelve
entries pass. A build of the previous ``link_ctrl`` with the same bench fails
``reset_flush`` seed 10 and the seed-9 run at 20 link cycles. The ninth
sign-off run is now ``+test=reset_fab,reset_flush +seed=9``, so the sign-off
sweeps every reset over every link cycle of the flush. The miss above is
closed by this change, and the sign-off's bench, coverage and mutant figures
for it are in the record of run signoff-7.

Random start in the project's simulator
---------------------------------------

The random start had run only in the sign-off's simulator. ``make bench_random`` now runs the
twelve bench runs of design.json on the RTL in the project's simulator as well, each from two
start states: the bridge runs in two states, with every register and memory drawn under a start
seed of 1000 times the start plus the run's number, and the bench around it in four states.
``scripts/check_bench_random.py`` passes only if every run ends in BENCH PASS with exit status 0,
and if the two starts of each run print different start state hashes.

The first runs (random-1, the bench of commit 5c63b6e, start seeds 1 to 12 and 101 to 112, scratch
scripts) passed 22 of 24. ``backpressure,fast_fabric`` failed from both starts, and also from an
all-zero and an all-one two-state start, while the same run in four states from X passed::

    BENCH FAIL m_axi_: W beat 0 of write id 1 (far 7) addr 0x500000680000 has wrong data or strobes (at 1646.958 ns)
    BENCH FAIL m_axi_: WLAST 1 on beat 0 of a 2-beat write (at 1646.958 ns)

The fault was the bench's. In the slave mode that raises AWREADY only with WVALID, ``wready`` is a
continuous assignment that reads ``w_head_aw_taken``, and the slave updated that flag with a
blocking assignment in its clock process. The DUT samples ``m_axi_wready`` on the same edge for
its W output register's load enable, so the result depended on which process ran first. With the
two-state part scheduled after the bench, the DUT took the flag's new value, advanced a beat that
the bench did not count, and every later beat was one off. The flag is now updated nonblocking,
like the ready registers beside it (commit 04cd7bc). The four-state run is unchanged by the fix
(92 W beats before AWREADY, at the same time, before and after).

Run random-2 is ``make bench_random`` on commit 00e1947 (the same bench as 04cd7bc), four runs at a
time on one thread each: 24 of 24 runs passed, with 24 different start hashes, in 3 min 53 s. The
longest runs are ``reset_fab,reset_flush`` (182 and 191 s) and
``reset_sweep,reset_handshakes,reset_overlap`` (about 65 s). Fed two copies of each random-1 log
as the two starts, the check failed as it should, on the twelve repeated hashes and the two
failing runs ("FAIL, 24 runs of 24, 14 faults").

The two-state mode of the simulator is marked there as a trial. The bench's own checks, the RTL's
assertions and the scoreboard are on as in every other run.

DATA flits ahead of the expected number
---------------------------------------

Mutant 31 (bit 6 of ``seq_distance`` stuck at 0 in the in-sequence compare of ``rx_checker``)
survived signoff-7, because no run sent a CRC-good DATA flit 64 or more sequence numbers ahead of
the expected one. The 32-flit replay window never produces such a flit, so only a faulty far die
can send one.

The new test ``seq_ahead`` (commit e770c60) joins ``link_errors`` in the third run. With traffic
running both ways, the far die sends a CRC-good DATA flit whose sequence number is ahead of the
expected one by 1, 2, 4, 8, 16, 31, 32, 33, 63, 64, 65, 96, 112, 126 and 127, one distance per
step. The flit goes out in place of the far die's next new DATA flit, which stays in its replay
buffer, and its four slots carry AR messages at addresses that no lane issues. The DUT must drop
it and every DATA flit that follows until the replay of the replaced flit arrives. Each step
checks that:

- the flit reached ``rx_`` exactly the given distance ahead (bench monitor),
- the DUT's NAK count on ``tx_`` rose by exactly one, with one rewind of the far die,
- no slot of the flit reached ``m_axi_``, and the scoreboard and data checks of all four AXI ports
  stay on,
- SEQ_ERRORS over APB equals the monitor's count of CRC-good DATA flits dropped out of sequence,
- traffic completes.

At the end the test also expects CRC_ERRORS and NAK_REPLAYS unchanged, and at least one step in
which DATA flits followed the bad one before the replay. The end-of-run check that fails a run
with NAKs on a clean link counts these flits as faults on the link.

In a local Verilator build (run ahead-1) ``+test=seq_ahead`` passes for seeds 1 to 12 in 5 us of
simulated time, about 0.6 s each. Of the 180 steps, 175 dropped between 2 and 8 DATA flits and 5
dropped the bad flit only. For example, with seed 3::

    [3155.948 ns] seq_ahead: DATA flit 64 ahead: 4 DATA flits dropped as out of sequence
    [3320.805 ns] SEQ_ERRORS after a flit 64 ahead = 43

For the mutant probe, a copy of ``rx_checker.sv`` in the build folder had the compare replaced by
``{seq_distance[7], 1'b0, seq_distance[5:0]} == 8'd0``, and the bench was built with it in place of
the RTL file (run ahead-2). The third run fails at the step of distance 64, and the other eleven
runs pass::

    BENCH FAIL m_axi_: read at 0xe00000240000 that the far die never issued (at 8194.259 ns)

The mutant takes the flit as the expected one, delivers its four AR messages and acknowledges it,
so the replaced flit is never replayed. With the error limit raised, ``seq_ahead`` alone goes on to
report W beats that no longer match their writes, AR credits returned for messages that were
never credited, and ``the DUT sent no new NAK count within 200 link cycles``. The same runs on the committed RTL pass.

The other reset orders
----------------------

The test ``reset_overlap_orders`` (commit b433746) joins the eleventh run. It sweeps the three
orders that ``reset_overlap`` leaves out, each in 0.05 ns steps from 0 to 1.95 ns, with both
resets at their minimum length:

- ``rst_fab_n`` falling after ``rst_link_n`` rises,
- ``rst_link_n`` falling after ``rst_fab_n`` falls,
- ``rst_fab_n`` falling after ``rst_link_n`` falls.

The reset that starts a step is taken at an edge of its own clock, and the other one at any time.
Each step expects the AW and AR that the resets queued to be taken once the link is up, and traffic
to complete, as ``reset_overlap`` does. The local master and slave leave their hold as ``rst_fab_n``
rises, so the queued AW and AR are on ``s_axi_`` at the first fabric edge after the reset.

In the local build (run ahead-1) the test passes for seeds 1 to 12, 120 steps in 23 us of simulated
time, about 2.6 s each. The sweep has not been seen to fail on a bad design. It still passes with
``ACK_SETTLE_CYCLES`` set to 0, 4 or 8 in a copy of ``link_ctrl`` (seeds 1 to 3) and with the
``link_ctrl`` of commit 400d6b1's parent (seeds 1 to 6), where ``reset_overlap`` fails with a
settle time of 0 (at 0.85, 0.70 and 0.65 ns for seeds 1 to 3). A probe bound into ``link_ctrl``
of a local build counted no flush request withdrawn by ``rst_link_n`` in any of these orders, nor
in ``reset_overlap`` on the committed RTL, because the 16-cycle settle time keeps the request back
until both resets are over. The sweep therefore shows that the other orders end as the interface
specifies, and does not reach the withdrawn request.

The withdrawn flush request at a slow fabric clock
--------------------------------------------------

Neither the requirements nor the interface give a range of fabric clocks: both name 1.2 GHz
(833.3 ps) only. The 16-cycle settle time was derived above for fabric clocks down to about
300 MHz. Two tests in the eighth run (commit 9e127c5) now run at a 300 MHz fabric clock, set by
``fab_period`` as in ``fast_fabric``. A plusarg ``+slow_fab_ns=`` gives another period for local
runs.

- ``reset_overlap_slow`` is the ``reset_overlap`` sweep at a 3.333 ns fabric period, with offsets
  from 0 to 3.30 ns in 0.05 ns steps (67 steps), one whole fabric period.
- ``reset_withdraw_slow`` brings ``rst_link_n`` low twice on an idle bridge, the second time 24 to
  119 link cycles after the first. Some of these steps withdraw a flush request that the fabric
  side has already taken, and its acknowledge then reaches the link side after the reset ends,
  which is the case the settle time is for. A step whose second reset would come after the first
  INIT ends the sweep.

The probe in ``link_ctrl`` showed that ``reset_overlap_slow`` withdraws no request at 300 MHz
either, so only ``reset_withdraw_slow`` reaches the acknowledge of a withdrawn request. In a sweep
of the second reset over link cycles 0 to 140 after the first (seeds 1 to 4), the old acknowledge
was seen by the link side after the reset in 18 to 24 steps per seed, with the second reset 40 to
100 link cycles after the first, which fixed the test's range. Counted in link cycles after the
reset ends (the settle count):

==========  =======================  ==============================
fabric      latest rise of the old   latest cycle it is still high
clock       acknowledge              (the link side waits for it)
==========  =======================  ==============================
300 MHz     7 to 8                   12
250 MHz     8 to 10                  15
200 MHz     12 to 13                 20
==========  =======================  ==============================

An acknowledge that is high when the count reaches 16 is waited out, since the link side requests
only with the acknowledge low. The hazard is an old acknowledge that rises after the new request,
so the margin is 8 cycles at 300 MHz and 3 at 200 MHz. The test was seen to fail on copies of
``link_ctrl`` with a shorter settle time (seeds 1 to 3, the committed value is 16):

=====================  ==============  ==============  ==============  =================
test                   settle 16       settle 8        settle 4        settle 0
=====================  ==============  ==============  ==============  =================
reset_withdraw_slow    3 pass          3 pass          3 fail          3 fail
reset_overlap          3 pass          3 pass          3 pass          3 fail
reset_flush            3 pass          3 pass          3 pass          1 fail, 2 pass
=====================  ==============  ==============  ==============  =================

A settle time of 4 cycles passes every run at 1.2 GHz and fails ``reset_withdraw_slow`` at
300 MHz, for example::

    BENCH FAIL second rst_link_n 39 link cycles after the first at 3.333 ns: traffic did not
    complete within 2000 fabric cycles

In the local build (run ahead-1), with the committed RTL, ``reset_overlap_slow`` passes for seeds 1
to 12 in 17 us and ``reset_withdraw_slow`` in 27 us of simulated time. Outside the sign-off runs,
both were run over the whole flush (``+withdraw_first=0 +withdraw_last=250``) at lower fabric
clocks, seeds 1 to 6 each (run withdraw-1):

==========  ====================  ====================  ====================================
fabric      reset_overlap_slow    reset_withdraw_slow   note
clock
==========  ====================  ====================  ====================================
300 MHz     6 pass                6 pass                flush ends at link cycle 139
250 MHz     6 pass                6 pass                flush ends at 139
200 MHz     6 pass                6 pass                flush ends at 139
150 MHz     6 pass                6 pass                flush ends at 149 to 159
125 MHz     6 pass                6 fail                first failing steps 113 to 197
100 MHz     6 pass                6 fail                first failing steps 129 to 162
==========  ====================  ====================  ====================================

At 125 MHz and below the withdrawn request hangs the fabric side as before the settle time was
added. The flush sequencers of seed 1 at 125 MHz, from the probe::

    41283.361  link    FLUSH_REQUEST at settle count 17 after the first rst_link_n
    41299.896  fabric  FLUSH_DRAIN on that request
    41348.629  link    the second rst_link_n acts, FLUSH_IDLE, request withdrawn
    41361.949  link    FLUSH_REQUEST again at count 17
    41363.896  fabric  FLUSH_ACKED on the old request, whose gap it never saw
    41365.945  link    takes that acknowledge at count 23, FLUSH_CLEAR
    41387.896  fabric  FLUSH_DRAIN again, waiting for a request that never comes
    41481.163  far die link up, while AWREADY and ARREADY stay low

The request is low for about 14 ns, less than two fabric cycles, and the acknowledge of the
withdrawn one arrives after the new request, at count 23. The interface bound of 4 link and 3
fabric cycles gives 40 link cycles at 125 MHz, so this agrees with the derivation, which is
conservative by about a factor of two. The failures are outside the clock of the specification and
are not in the sign-off runs.

The local build takes the scratch clock-gate model of the build folder, and every probe, mutant and
settle-time copy stayed in the build folder.

==========  ======================================  ==========  ===========  =================
run entry   tests                                   before      after        simulated time
==========  ======================================  ==========  ===========  =================
3           link_errors, seq_ahead                  0.6 s       1.1 s        5 us to 10 us
8           reset_link, reset_overlap_slow,         0.5 s       3.8 s        4 us to 49 us
            reset_withdraw_slow
11          reset_sweep, reset_handshakes,          4.8 s       7.7 s        47 us to 69 us
            reset_overlap, reset_overlap_orders
all twelve  (added together)                        25.9 s      32.7 s
==========  ======================================  ==========  ===========  =================

The times are wall times of one local build, four runs at a time, both columns measured
one after the other on the same machine. All twelve entries pass on the committed RTL. The total
is now closer to the 40 s that the sign-off allows for all runs together.

Run bench-11
------------

Run bench-11 is ``signoff run signoff/d2d_bridge.toml -j 4 --only
lock,design,bench,coverage,mutants --out build/signoff/bench11`` on commit 9e127c5, from the
worktree of that commit (757 s). It ended SIGNOFF PARTIAL with four checks passed::

    N/A   lock         there is no ../shared/lock, so nothing was compared
    PASS  design       14 of 14 items passed, 10 s
    PASS  bench        17 of 17 items passed, 399 s
    PASS  coverage     8 of 8 items passed, 413 s
    PASS  mutants      2 of 2 items passed, 755 s

====================  ==========  ======================  =====
figure                signoff-7   bench-11                bar
====================  ==========  ======================  =====
lines                 100%        100% (1,448 of 1,448)   90%
branches              100%        100% (593 of 593)       90%
mutants, all          29 of 30    30 of 30                26
mutants, control      20 of 20    20 of 20                14
====================  ==========  ======================  =====

Mutant 31 is now caught by ``test=link_errors,seq_ahead,seed=3``, and no mutant survives. Mutant 8
is proved equivalent and mutant 10 is set aside by the sign-off's rule, as in signoff-7. The
sign-off measured 33.3 s of RTL simulation for the twelve runs (figure ``rtl_simulation_s``). The
lock check did not compare anything, because the worktree has no ``../shared/lock``, and gate
simulation of the new runs on the netlists was not run.

Same-ID reads through the read table
------------------------------------

The sign-off's mutant check drew a mutant on the present RTL that no run caught::

    survivor 27 (all): rtl/axi_slave_port.sv:800: u_axi_slave_port.read_retired[30] stuck at 0

The slave port retires a read slot when its RLAST beat passes stage B of the R lookup, and frees it
when that beat is delivered on ``s_axi_``. Between the two, the next read of the same ID must take
the R beats. With the retired bit of slot 30 stuck, those beats still match slot 30, which is the
oldest match. The data, ID and RLAST on ``s_axi_`` come from the beat itself, so the port shows
nothing at first and the scoreboard sees every beat right. Only the slot tag is wrong, and it is
wrong for at most two beats (one in the skid register, one in stage B), because slot 30 is freed
two cycles after its last beat is delivered. When those two beats include the next read's RLAST,
that read's slot is never freed. The read table then holds one live slot for good, the head of the
ring stops there, and the port takes only 63 more reads. When the next read is longer, its delivered
count is two short, which shows only if a link-down drains that read.

No run made all of this happen and then looked. The backpressure run uses 8 IDs, bursts of 1 to 32
beats and ``rready`` at 60%, so a same-ID pair with a short second read meeting the finished one is
rare, and nothing afterwards fills the ring. A probe copy of the mutated RTL in the build folder
counted one beat tagged to the finished slot 30 in that run, and it was not an RLAST.

The new test ``read_ring`` runs after ``fast_fabric`` in the sixth run. It sends 80 reads of one
ID, one or two beats each, with up to 16 outstanding and ``rready`` high in 25% of cycles, so that
the ring goes round more than once and every slot finishes a read while the next read's first beats
wait behind it. It then sends ``REMAP_DEPTH`` (64) single-beat reads of another ID with ``rready``
high, which must all be accepted and completed within 5,000 fabric cycles. The existing scoreboard
checks the data, response and order of every R beat in both parts.

Run mutant27-1 is a local Verilator build of the bench of commit 041380e, with the scratch
clock-gate model of the build folder. A second build takes a copy of ``axi_slave_port`` in the
build folder with ``read_retired[30]`` held at 0 (a plusarg moves the held bit to another slot or
to none). Neither copy is committed.

==========================================================  ===========================
build and plusargs of the sixth run                         result
==========================================================  ===========================
committed RTL, seeds 1 to 8                                 8 of 8 pass
committed RTL, ``+test=read_ring`` alone, seeds 1 to 4      4 of 4 pass
slot 30 held at 0, seeds 1 to 8                             8 of 8 fail
slot 30 held at 0, ``+test=read_ring`` alone, seeds 1 to 4  4 of 4 fail
each slot 0 to 63 held at 0 in turn, seed 6                 64 of 64 fail
no slot held (same copy), seed 6                            pass
==========================================================  ===========================

Each failure is the second part of the test, for example::

    BENCH FAIL read_ring: a full ring of reads of another ID: traffic did not complete within 5000
    fabric cycles; local master: 412 of 412 issued, 0 AW and 1 AR waiting, ...

The probe counted 4 beats tagged to the finished slot 30 in the new run, 2 of them RLAST. In the
same local build the mutated copy also fails the unchanged eighth run (``reset_link`` and the
slow-clock overlap tests), where a link-down drains a read whose delivered count is short::

    BENCH FAIL s_axi_: RLAST 0 on beat 51 of a 52-beat read for id 0 (at 1130.577 ns)

The sign-off's own mutant runs did not fail there when they drew the survivor. Its committed-RTL
run of the eighth entry starts from the same state (start state hash ea59c2d6d6c786fb) as ours. We
have not found out why the mutated runs differ, so that catch is by chance and is not counted on.

The sixth run takes longer, and the other eleven are unchanged:

==================================  =====================  =====================
sixth run, local build              before                 after
==================================  =====================  =====================
tests                               backpressure,          backpressure,
                                    fast_fabric            fast_fabric, read_ring
simulated time                      5.18 us                5.99 us
wall time, one run at a time        0.45 to 0.75 s (4)     0.53 to 0.85 s (5)
all twelve runs added together      30.2 s                 30.8 s
==================================  =====================  =====================

Run mutant27-2 is ``signoff run signoff/d2d_bridge.toml -j 4 --only
design,bench,coverage,mutants`` on commit 041380e, with its own output folder in the build area. It
ended SIGNOFF PARTIAL with all four checks passed::

    PASS  design       14 of 14 items passed, 10 s
    PASS  bench        17 of 17 items passed, 221 s
    PASS  coverage     8 of 8 items passed, 229 s
    PASS  mutants      2 of 2 items passed, 574 s
            note: survivor 10 (all): rtl/tx_arbiter.sv:77: u_link_ctrl.size_rres[6] stuck at 0 ...

Mutant 27 is caught by ``test=backpressure,fast_fabric,read_ring,seed=6``. The draw gives 29 of 30
caught over all modules (mutant 8 proved equivalent, mutant 10 survives as the bench-5 notes
explain) and 20 of 20 in control logic. Lines read 99.86% and branches 99.83% (bar 90%). The one
place listed as not reached is in ``link_ctrl``, the branch that takes a fabric restart in
INIT_HEARD without a good flit, which this test does not touch. The sign-off measured 24.3 s of
RTL simulation for the twelve runs.

Not checked: the new test in the project's simulator (``make bench_random``) and in the gate
simulations, the lock check, and a link-down that drains a longer read after a wrong tag, which
``read_ring`` does not produce. Whether that ``link_ctrl`` branch was already missed before this
commit was not checked.

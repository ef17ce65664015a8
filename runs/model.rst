Protocol models
===============

Three Murphi models sit beside the RTL: the link protocol's messages, the flush handshake between
``link_ctrl`` and the fabric side of ``in_crossing`` on both clocks, and the ``id_remap`` pipeline.
``make model`` runs each in the design's configuration and once with each of the design's rules
switched off, and passes only if every design run finds no error and every switched-off run fails
with its expected message. The specification's verification plan says what each model abstracts.

The flush handshake model
-------------------------

The flush model was written after RTL freeze, with switches for the two rules already added to
``link_ctrl`` then (the 16-cycle settle wait and the restart seen between acknowledge and INIT).
Its first runs (murphi-1, commits fafd8d4 and 663377f) on the RTL's rules of commit 400d6b1 failed
in two ways, and both are reached from a plain reset sequence:

- With ``rst_fab_n`` at its minimum of 2 synchronized fabric cycles, asserted just after the fabric
  side raises its acknowledge, the link side takes the acknowledge, sees the restart in FLUSH_CLEAR
  and returns to FLUSH_IDLE. Its settle count is already past 16, so it requests again at once.
  The fabric side, out of reset, takes the tail of the old request for a new one, drains and
  acknowledges it, and the link side takes that acknowledge for its new request. The model stops
  with "link side clears for a request that the fabric side has not drained for", and the fabric
  side then waits in FLUSH_DRAIN with the link up. This needs no synchronizer skew.
- With a longer fabric reset, ``fab_ack`` falls and ``fab_restart`` rises on one fabric edge, but the
  two bits of the link side's synchronizer can resolve a link cycle apart. FLUSH_RELEASE then sees
  the acknowledge low without the restart and starts INIT, which ignored the restart. The fabric
  side takes the tail of the old request, drains and waits there, while the link comes up. The
  liveness property "both sides come up" fails.

The trace of the second, as the link side and the fabric side see it (ticks of 1/6 ns, run
flush_old_rules_reset3)::

    tick 16  fabric  rst_fab_n asserted: FLUSH_RESET, fab_ack 0, fab_restart 1
    tick 17  link    FLUSH_CLEAR; the restart's first synchronizer flop keeps its old value
    tick  1  link    FLUSH_RELEASE, ack_sync 0, restart_sync still 0
    tick  5  link    INIT starts, restart_sync 1 (no longer looked at)
    tick 11  fabric  out of reset, request tail still seen: FLUSH_DRAIN, fab_restart 0
    tick 17  link    UP, fabric in FLUSH_DRAIN for ever

``link_ctrl`` now has both rules that the model needed (commit c65cc39). A restart seen in
INIT_UNHEARD, or in INIT_HEARD on a cycle without a good flit, returns to FLUSH_IDLE, and every
return to FLUSH_IDLE from another state starts the settle count again, so that a new request waits
16 link cycles and INIT again waits out the 128-cycle quiet time. In INIT_HEARD the restart waits
for a cycle without a good flit because a good DATA or CTRL flit is taken there as the link comes
up, as in UP. The model's design configuration now holds these rules (commit 4962465).

Run model-1
-----------

Run model-1 is ``make model`` on commit 4962465 with three threads a run (7 min 35 s). Every
design run found no error, and every switched-off run failed with its expected message:

=================================  =====================================================  ==========
run                                result                                                 states
=================================  =====================================================  ==========
link_oneway, twoway, resets        no error                                               1.5 to 2.2 M
remap_depth3, remap_depth2         no error                                               9,058, 931
flush_design                       no error (1.2 GHz fabric clock, skew on)               78,472
flush_design_no_skew               no error                                               76,174
flush_design_resets3               no error (three resets)                                207,882
flush_design_300mhz, 200mhz        no error                                               268,218, 449,053
flush_old_rules                    link side clears for a request not drained for         22,167
flush_old_rules_no_skew            link side clears for a request not drained for         16,944
flush_old_rules_reset3             liveness "both sides come up" violated                 72,375
flush_old_rules_no_skew_reset3     no error (needs both the skew and the longer reset)    69,908
flush_no_settle_wait               link side clears for a request not drained for         6,913
flush_no_restart_in_flush          liveness "both sides come up" violated                 82,402
flush_no_restart_in_init           liveness "both sides come up" violated                 79,682
flush_no_settle_on_restart         link side clears for a request not drained for         32,024
flush_design_150mhz                request after the settle wait with an old acknowledge  77,763
                                   possible (below the settle wait's clock range)
link and remap rule switches       each with its expected message                         273 to 247,818
=================================  =====================================================  ==========

The state counts of the failing runs vary between runs, since the verifier's threads search in
parallel and stop at the first error found. The model covers fabric clocks of 1.2 GHz, 300 MHz and
200 MHz only (extended in run model-2). The skew hang needs a synchronizer flop to resolve late, which an RTL simulation does
not produce, so it has no bench run. The bench runs of the new rules are in the bench record.

Run model-2: the withdrawn request below 200 MHz, and the echo wait
--------------------------------------------------------------------

The bench's sweep of the withdrawn request (run withdraw-1 in the bench record) hangs the fabric
side at 125 and 100 MHz. The flush model now runs at 150, 125 and 100 MHz as well, and has the
proposed echo wait as a switch (ECHO_WAIT, off in the released configuration). Two changes made
these runs fit. The model now steps from one clock edge to the next, since nothing changes in
between, and its state counts equal those of the tick-by-tick model at its edge ticks in eight
configurations (30,391 of 78,472 at 1.2 GHz). The single-threaded liveness check, which was
most of the run time, became five to ten times faster, and the echo wait at 150 MHz went from
more than 300 s to 95 s. ``make model`` also runs four runs at a time, one thread each.

A cover property makes every passing run reach a ``rst_link_n`` that withdraws a request that
the fabric side has already seen (1,281 such states at 1.2 GHz), so the echo wait's passes are
not vacuous. The run flush_design_no_resets, added after model-2 (commit c314418), has no
reset after power-up and fails with the cover not hit (675 states), as it must. Run model-2 is ``make model`` on commit 5d7cebc, four runs at a time
(6 min 16 s in all). Every run gave its expected result. The new flush runs:

==============================  =======================================================  =========  =======
run                             result                                                   states     time
==============================  =======================================================  =========  =======
flush_design_150mhz_clear       clear for a request not drained for                      55,266     0.9 s
flush_design_125mhz             clear for a request not drained for                      72,819     1.1 s
flush_design_100mhz             clear for a request not drained for                      97,110     1.6 s
flush_design_125mhz_hang        liveness "both sides come up" violated                   243,424    133 s
flush_design_100mhz_hang        fabric side waits in FLUSH_DRAIN with the link up        153,847    2.8 s
flush_echo_1200mhz              no error                                                 43,619     10 s
flush_echo_300mhz               no error                                                 87,721     30 s
flush_echo_200mhz               no error                                                 137,056    58 s
flush_echo_150mhz               no error                                                 191,403    99 s
flush_echo_125mhz               no error                                                 234,483    140 s   
flush_echo_100mhz               no error                                                 300,777    204 s   
flush_echo_one_cycle_1200mhz    no error                                                 43,619     11 s
flush_echo_one_cycle_150mhz     clear for a request not drained for                      62,584     1.1 s
flush_echo_one_cycle_125mhz     clear for a request not drained for                      80,709     1.5 s
flush_echo_one_cycle_100mhz     clear for a request not drained for                      103,198    2.0 s
==============================  =======================================================  =========  =======

The released runs below 200 MHz have the settle-wait check off (it fails first, as in
flush_design_150mhz), and the hang runs have the clear check off too. The 100 MHz hang run stops
at the first state of the hang (HANG_CHECK), because a liveness failure shows only the way into
a state without a way out. The echo runs keep every check on.

``make model-cases`` writes five of these counterexamples to ``tests/cases`` on one thread, so
that they come out the same every time. In each, the fabric clock's edges fall on link edges
(phase 0), and a synchronizer flop that samples on the edge where its input changes may take the
new value, as if the input had changed just before the edge. The hang at 100 MHz
(``model_flush_withdrawn_100mhz_hang.txt``), in link-clock ticks of 1/6 ns from power-up:

======  ========================================================================================
ns      event
======  ========================================================================================
9.3     ``rst_link_n`` ends, ``rst_fab_n`` is still asserted
20.0    16 link cycles later ``link_ctrl`` raises request 1, and the fabric edge takes it
30.0    ``fab_link_req`` high, the fabric side is still in reset
40.0    ``rst_link_n`` is asserted again and ``rst_fab_n`` ends on the same edges: the fabric side
        enters FLUSH_DRAIN on request 1 as ``link_ctrl`` withdraws it
49.3    ``rst_link_n`` ends (14 synchronized cycles), the settle count starts
50.0    ports idle, the fabric side enters FLUSH_ACKED (``fab_link_req`` still holds request 1)
60.0    settle count at 16, ``link_ctrl`` raises request 2, and on the same edge the fabric side
        raises ``fab_ack`` for request 1 while ``fab_link_req`` falls
62.0    ``link_ctrl`` takes that acknowledge, FLUSH_CLEAR, and at 62.7 ns FLUSH_RELEASE drops
        request 2 after four link cycles
70.0    the fabric side sees the gap, FLUSH_WAIT_UP, ``fab_ack`` falls, and its synchronizer now
        holds the pulse of request 2
76.7    quiet time over, INIT (the model lets it end at any point after the settle count)
80.0    the far die answers and the link is up, while the fabric side sees request 2 and enters
        FLUSH_DRAIN, where it waits for good with AWREADY and ARREADY low
======  ========================================================================================

``model_flush_withdrawn_100mhz.txt``, ``_125mhz`` and ``_150mhz`` are the same sequence, stopped
at the clear: the second ``rst_link_n`` at 40.0, 32.0 and 26.7 ns, the fabric side's FLUSH_ACKED
one fabric cycle later and its acknowledge two cycles later, at the link cycle where the settle
count reaches 16. In these three request 2 is high for two link cycles only, the fabric edges
miss it, and only the clear check stops them. The 125 MHz liveness run
and the 100 MHz hang run show that the edges can meet the pulse. The bench's own 125 MHz hang
(seed 1 of withdraw-1) is a variant in which the fabric side never sees the gap.

``model_flush_withdrawn_one_cycle_100mhz.txt`` is the echo wait without its two-cycle qualifier,
with the second ``rst_link_n`` at 40.0 ns as well. On the fabric edge at 60.0 ns ``fab_ack`` rises and ``fab_link_req`` falls.
The link side's echo bit takes the new value on that edge and its acknowledge bit the old one,
so at 61.3 ns both read low for one link cycle and ``link_ctrl`` requests on the old acknowledge.
It needs that skew between two bits of one synchronizer, which an RTL simulation does not
produce, so it has no bench replay. Two further runs were made outside ``make model`` on the
committed model, with overrides on the command line: the one-cycle check at 100 MHz without skew
passes (297,985 states, 218 s), and with both checks off it passes the liveness check (309,552
states, 193 s). Without the qualifier the link side therefore breaks its clear rule, though both
sides still come up in the model at 100 MHz. With both checks off the released rules at 150 MHz
also fail the liveness check (194,896 states, 82 s), which is not a ``make model`` run.

The model still has no data path, so a clear that breaks the rule but ends with both sides up is
not shown to lose or duplicate a transfer. The echo wait is not in the RTL, and the interface's
text on the settle wait is unchanged.

Run model-3: the 1.6 GHz grade's clock ratios
----------------------------------------------

The 1.6 GHz grade runs the link clock at 625 ps against the same fabric clocks, so the flush model
now also runs in ticks of 1/4.8 ns (208.3 ps), with the link clock every 3 ticks and the fabric
clock every 4, 16, 24, 32 or 48 ticks (1.2 GHz, 300, 200, 150 and 100 MHz). 125 MHz is 38.4 ticks
and has no run at the grade. ``model/murphi_runs.py`` now derives HYPER as the least common multiple
of the two periods and PHASES as their greatest common divisor, which gives the hand-counted values
of the 1.5 GHz runs, and those 41 models are unchanged apart from the header comment (commit
69a6c89). Each new run has the suffix ``_link1600`` (commit c95fb13).

Run model-3 is ``make model MODEL_JOBS=4`` on commit c95fb13 (7 min 4 s, four runs at a time, one
thread each), with ``python3 -m pytest -q model/tests`` before it (61 passed). Of the 58 runs, 57
gave their expected result and one did not, so ``make model`` exits 1. Every run of the 1.5 GHz
set gave its expected result. The new runs:

======================================  =====================================================  =========  =======
run                                     result                                                 states     time
======================================  =====================================================  =========  =======
flush_echo_1200mhz_link1600             no error                                               35,431     8.1 s
flush_echo_300mhz_link1600              no error                                               72,561     22 s
flush_echo_200mhz_link1600              no error                                               113,429    42 s
flush_echo_150mhz_link1600              no error                                               156,995    75 s
flush_echo_100mhz_link1600              **miss**: request after the settle wait with an        29,572     0.5 s
                                        acknowledge of an earlier request possible
flush_echo_100mhz_clear_link1600        no error (settle-wait check off)                       248,391    174 s
flush_design_link1600                   no error                                               24,006     5.0 s
flush_design_300mhz_link1600            no error                                               61,834     18 s
flush_design_200mhz_link1600            request after the settle wait with an old acknowledge  29,229     0.5 s
                                        possible
flush_design_200mhz_clear_link1600      clear for a request not drained for                    30,136     0.5 s
flush_design_150mhz_link1600            request after the settle wait with an old acknowledge  15,192     0.2 s
                                        possible
flush_design_150mhz_clear_link1600      clear for a request not drained for                    40,659     0.7 s
flush_design_100mhz_link1600            clear for a request not drained for                    79,194     1.4 s
flush_design_100mhz_hang_link1600       fabric side waits in FLUSH_DRAIN with the link up      128,186    2.0 s
flush_echo_one_cycle_1200mhz_link1600   no error                                               35,431     7.9 s
flush_echo_one_cycle_150mhz_link1600    clear for a request not drained for                    46,670     0.8 s
flush_echo_one_cycle_100mhz_link1600    clear for a request not drained for                    85,578     1.4 s
======================================  =====================================================  =========  =======

Every run stays under five minutes. The longest of the whole set is still flush_echo_100mhz
(197 s).

Release 1.2's rules (the echo wait) find no error at 1.2 GHz, 300, 200 and 150 MHz. At 100 MHz the
settle wait's own check fails, and this run stays in as a miss with its expected result of no
error. The 16-cycle count is 10.0 ns at 625 ps, exactly one 100 MHz period, against 10.7 ns at
1.5 GHz. The withdrawn request can then still sit in the fabric side's first synchronizer flop
when the echo has read low on two link cycles. The trace, with ``rst_fab_n`` held throughout:

=========  ================================================================================
ns         event
=========  ================================================================================
10.000     the settle count has reached 16, and ``link_ctrl`` raises request 1
10.417     a fabric edge takes it into the first flop of the fabric side's synchronizer
10.625     ``rst_link_n`` asserted, request 1 withdrawn on that link edge
11.250     ``rst_link_n`` ends after its minimum of 2 cycles, and the settle count starts again
           at 11.875
20.417     the next fabric edge moves request 1 into ``fab_link_req`` (``fab_req_seen``)
20.625     the echo bit samples within a tick of that change and keeps its low value
21.875     with the count at 16 and the echo and the acknowledge low on two cycles, request 2
           is raised while ``fab_link_req`` is still high
=========  ================================================================================

In the model this early request does no harm. With the settle-wait check off
(flush_echo_100mhz_clear_link1600), the clear check and the liveness property hold, so
``link_ctrl`` still clears only for a request that was drained for, and both sides come up. In
the trace above ``fab_link_req`` holds the withdrawn request for one fabric cycle, and the fabric
side acknowledges only a request that it sees on two fabric edges in a row. The failure needs the
echo bit to resolve late but no skew between bits. The same run with SKEW off fails the same way
(29,572 states, 0.6 s), and with both checks off the liveness property holds (248,391 states,
177 s). These two runs were made outside ``make model``, with overrides given to the run function
of ``model/murphi_runs.py`` by a scratch script. At 1.5 GHz the count (10.7 ns) is longer than
the fabric period, and flush_echo_100mhz finds no error. At the grade and 100 MHz, the echo wait
therefore loses the property that the specification states for it at all six clocks, that the
settle wait's own check holds as well. The specification is not changed by this run.

The released rules fail at the grade down to 200 MHz, where at 1.5 GHz they pass. Two 200 MHz
periods (10.0 ns) equal the 16-cycle count at 625 ps, so the acknowledge of a withdrawn request can
arrive after the count ends, and the link side then clears for a request that was not drained for.
With both checks off the liveness property holds at 200 MHz (106,350 states, 40 s, outside
``make model``). At 150 and 100 MHz the released rules and the one-cycle echo wait fail as they do
at 1.5 GHz.

Not run: 125 MHz at the grade, and the link protocol and ``id_remap`` models, which have no clock
ratio. The counterexamples of the new runs are not written to ``tests/cases`` and have no bench
replay.

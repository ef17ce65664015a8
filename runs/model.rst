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
200 MHz only. The skew hang needs a synchronizer flop to resolve late, which an RTL simulation does
not produce, so it has no bench run. The bench runs of the new rules are in the bench record.

Functional ECO: the flush request waits for the fabric side's view
=================================================================

The released block is already placed in the chip, so the flush-wait fix of ``link_ctrl`` goes in
as an ECO on the release's last routed database (``build/d2d_bridge/eco_shift``). The RTL change is
the patch ``eco/flush_wait.patch``. It adds the wire ``fab_req_seen`` from ``in_crossing`` (the last
stage of ``u_link_status_sync``, bit 1) to ``link_ctrl``, widens ``u_fab_sync`` from 2 to 3 bits, adds
the flop ``fab_idle_q`` and changes the FLUSH_IDLE to FLUSH_REQUEST condition. ``make feco``
applies every patch in ``eco/`` to a copy of the released sources in ``build/feco/src``,
synthesizes the copy as the release is synthesized, and runs ``flow/functional_eco.tcl``, then the
release's shift repair, final views, GDS merge and picture into ``build/feco``. The sign-off
configuration of the ECO'd block is ``signoff/d2d_bridge_feco.toml``.

The patch is written again, once the bench change is on its branch, with
``git diff main BRANCH -- rtl tb tests/cases > eco/flush_wait.patch``.

Ceilings
--------

These goals were written into the configuration before its first sign-off run. They count
against the release's final DEF, so they cover the ECO stage and the shift repair after it.

.. list-table::
   :header-rows: 1

   * - figure
     - ceiling
     - reasoning
   * - cells_added
     - 60
     - 3 flops, the 23 gates of the five changed cones that the database has no equal net for, up
       to 8 setup buffers on those cones, and up to 5 hold cells on each of the four scan hops that
       the new flops change in shift
   * - cells_removed
     - 10
     - the old next-state gates of ``state_q[0]`` and ``link_req`` (2 in the ECO stage), and hold
       cells left dead behind them
   * - cells_resized
     - 10
     - the ECO stage sizes new cells only, and the shift and limit repairs may size a few old
       cells on the changed nets
   * - cells_moved
     - 20
     - none in the ECO stage, where every old cell is locked, and a few neighbours of cells that
       the shift repair adds, since its placement is not locked
   * - nets_rerouted
     - 200
     - 58 touched nets in the ECO stage's first routing, the nets of its repair round and of the
       shift repair, with about three times that as margin

What the ECO stage does
-----------------------

The stage reads the release's routed database and the resynthesized netlist. It gives every
port, register output, clock gate output and macro output the same 512-bit random word in both
netlists and evaluates every net from the cells' Liberty functions, so that each net carries a
signature of its function. It then compares the signature at every endpoint (register D, clock
gate enables, macro inputs and output ports) and takes an endpoint whose signatures differ, or
that belongs to a new register, as changed. For each changed endpoint it copies the fan-in cone
of the new netlist into the database. A copied cone stops at a leaf, or at a database net whose
signature equals the cone net's and has at least 16 ones and 16 zeros, so that an almost
constant net (a wide compare) is never taken for another. Of equal nets the one with the fewest
loads is taken, and never one behind a hold cell. A signature match is not a proof: the sign-off's
equiv check and the project's equivalence check prove the result afterwards.

New flops take the release's choice for their kind, the SDFH scan twin of the synthesized DFFHQN.
The release stitches every flop into a chain, synchronizer stages included (it only keeps a
chain from ending on a first stage), so the three new flops go into the clk_link chain of their
nearest flop, right after it, and the stage writes the new chain order to
``build/feco/patch/scan_chains.tsv``. Each new flop's clock pin joins the leaf net of the nearest
flop whose clock reaches ``clk_link`` through buffers alone, not through a clock gate or a skew
schedule buffer, and its scan enable joins that flop's scan enable net. Gates left without loads
are removed back to the registers. New cells start at the mean of their placed neighbours and are
legalized with every old cell locked. The wires of the touched nets are destroyed, and global and
detailed routing run incrementally.

The first routing missed setup at SS by 10.6 ps on the new ``link_req`` cone
(``u_link_ctrl.state_q[1]`` to ``u_link_ctrl.link_req``, through five new gates). A repair round
then runs with every old cell untouchable and locked, so only new cells are sized and buffered.
Hold is repaired only where it misses, because the resizer pads every endpoint that meets hold
narrowly once asked, which put 786 hold cells across the block in an earlier try of this stage.

Results (run feco-1)
--------------------

The ECO stage found exactly the five endpoints of the change:

.. code-block:: text

   functional_eco: 24525 registers resynthesized, 24522 in the database, 3 new, 0 gone
   functional_eco: 29726 endpoints compared on 512 patterns, 5 changed
   functional_eco: changed u_link_ctrl.u_fab_sync.stage1_q\[2\]$_DFF_P_/D
   functional_eco: changed u_link_ctrl.u_fab_sync.stage2_q\[2\]$_DFF_P_/D
   functional_eco: changed u_link_ctrl.state_q\[0\]$_SDFF_PP0_/D
   functional_eco: changed u_link_ctrl.link_req$_SDFF_PP0_/D
   functional_eco: changed u_link_ctrl.fab_idle_q$_SDFF_PP0_/D
   functional_eco: 34 cells added (3 flops), 2 removed, 0 resized, 0 moved, 58 nets rerouted,
     16 nets of the database reused, 1 repair rounds

The 34 cells are the 3 flops, 23 copied gates and 8 setup buffers of the repair round. The shift
repair after it found shift hold met (7.99 ps against the 3 ps margin) and added nothing. The
sign-off's frozen check, against the release's final DEF, counts the same cells and 90 rerouted
nets, all within the ceilings:

.. list-table::
   :header-rows: 1

   * - figure
     - ceiling
     - feco-1
   * - cells_added
     - 60
     - 34
   * - cells_removed
     - 10
     - 2
   * - cells_resized
     - 10
     - 0
   * - cells_moved
     - 20
     - 0
   * - nets_rerouted
     - 200
     - 90

Timing on extracted wires, worst over all clocks in ``func``, from the ECO stage and the final
stage:

.. list-table::
   :header-rows: 1

   * - slack (ps)
     - release
     - after the first routing
     - after the repair round
     - final (after shift repair)
   * - setup, SS
     - +9.9
     - -10.6
     - +9.9
     - +9.9
   * - setup, FF
     - +179.8
     - +179.8
     - +179.8
     - n/a
   * - hold, SS
     - +21.9
     - +21.9
     - +21.9
     - n/a
   * - hold, FF
     - +8.0
     - +8.0
     - +8.0
     - +8.0 (worst of both corners)

The first pass copied whole cones down to the registers. It added 99 cells, among them the
received flit's CRC compare, and missed setup by 153.8 ps at SS. Reusing nets by signature
brought that to 26 cells and -55.6 ps, with the reset tree's busiest net taken as a reused
input. Taking the equal net with the fewest loads brought it to -10.6 ps, which the repair
round mended.

Sign-off of the ECO'd block
---------------------------

Run feco-1 (``--only lock,design,size,structure,equiv,frozen,routing,placement,crossings,goals``)
and run feco-2 (``--only frozen,slack``, after the frozen table's except list was filled in from
feco-1) on ``signoff/d2d_bridge_feco.toml``:

.. code-block:: text

   N/A   lock         there is no ../shared/lock, so nothing was compared
   PASS  size         2 of 2 items passed, 60 s
   PASS  placement    4 of 4 items passed, 62 s
   PASS  structure    7 of 7 items passed, 67 s
   PASS  equiv        6 of 6 items passed, 174 s
           note: compared only with scan_en = 0, test_mode = 0
   PASS  crossings    8 of 8 items passed, 180 s
   PASS  design       14 of 14 items passed, 183 s
   FAIL  frozen       4 of 6 items passed, 220 s
           fail placement: 2 changes: _120807_ (removed), _124339_ (removed)
           fail clock_tree: 3 changes: u_link_ctrl.fab_idle_q$_SDFF_PP0_ (added), ...
   PASS  routing      6 of 6 items passed, 539 s
   ERROR goals        6 of 8 items passed, 0 s
           error bench_out_beats_per_kcycle: this run measured no figure bench_out_beats_per_kcycle
   (feco-2)
   PASS  frozen       7 of 7 items passed, 213 s
           note: placement: frozen.except allows 2 changes
           note: clock_tree: frozen.except allows 3 changes
   PASS  slack        36 of 36 items passed, 455 s
   figures: period_ns=0.6666 setup_slack_ns=0.022645 hold_slack_ns=0.007878

The frozen table keeps ports, pins, pin order, outline, placement and the clock tree. Its except
list holds the two removed next-state gates and the three new flops, each of which the failure of
feco-1 named. The five ECO goals passed in feco-1 (34, 2, 0, 0 and 90 against their ceilings).
The goals check still errs under ``--only``, because the throughput goals of the locked limits
need the bench, which these runs left out. The sign-off's slack on the ECO'd block equals the
release's whole run signoff-8 (+22.6 ps setup, +7.9 ps hold).

The crossings check passed with one new entry, the fabric synchronizer's last stage
(``u_in_crossing.u_link_status_sync.stage2_q[1]``) into the new third bit of
``u_link_ctrl.u_fab_sync``. It was not run without that entry, so its failure on a missing entry
was not seen here.

What failed or was not run
--------------------------

``make feco_equivalence`` (the project's equivalence check of ``build/feco/final/d2d_bridge.v``
against the patched RTL) ended NOT-EQUIVALENT after 247 s, with 5,900 points compared:

.. code-block:: text

   Found difference for PO: u_out_crossing.g_ram[0].u_ram.g_64.u_macro.waddr_in[3] (index 0)
   diagnosis: points that differ, with registers paired by name or behaviour (463):
     u_out_crossing.g_ram[0].u_ram.g_64.u_macro.wen_in, ...waddr_in[5], ...waddr_in[4], ...
   Verdict: NOT-EQUIVALENT (exit 1)

The same job with the release's synthesis stages as hints gave the same difference, so the hints
are not its cause. The differing points are the outbound crossing's register-file inputs, which the
ECO does not touch, while the sign-off's equiv check proved the same netlist equal to the patched
RTL's synthesis (6 of 6 items). It is open whether the release's own final netlist shows the same
difference in this check on this build: ``make equivalence`` on the release was not run here.
Until that is settled the ECO'd netlist has no passing proof against its RTL by this check.

Not run: the bench, coverage, mutants and gate simulation on the patched RTL (the bench change
comes on its own branch), the ``rtl``, ``electrical``, ``clocks``, ``antenna``, ``grid``, ``drc``,
``lvs``, ``power`` and ``ir`` checks, the project's scan shift on the new chain order
(``make feco_scan_shift``) and the other project checks. The lock check reads N/A in a worktree
without the locked folder beside it. The shared limits now hold 3 mW a register file where the
project's committed copy holds 0, which this branch leaves as it is.

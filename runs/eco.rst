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

The patch now holds the bench change too (the 100 MHz default of the slow-clock tests, the
withdrawn-request sweep to the first INIT, the shorter overlap sweep, the clock-gate cell model and
the run list of ``design.json``). It is written again from its branch with
``git diff main BRANCH -- rtl tb tests/cases design.json > eco/flush_wait.patch``.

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
signature of its function. Half the patterns are uniform, a quarter hold every leaf mostly at 1
and a quarter mostly at 0, and only ``scan_en`` is held at 0, as in the equivalence checks. It then
compares the signature at every endpoint (register D, clock gate enables, macro inputs and
output ports) and takes an endpoint whose signatures differ, or that belongs to a new register,
as changed. Every other endpoint is proved as well, since equal signatures can hide a change that
needs many leaves at once, and counts as changed unless the proof holds.

A changed endpoint is first mended where the release's logic can stay: by one gate in front of its
pin, where its new function is its old one ANDed or ORed with one net of the netlist, or by
replacing one net of the database with one net of the netlist, where every endpoint behind that
net then takes its new function. Both are proposed by signatures and proved before they are
applied. The remaining changed endpoints get the fan-in cone of the new netlist copied into the
database. A copied cone stops at a leaf, or at a database net that is proved equal to the cone
net. A database net is proposed when its signature equals the cone net's and has at least 16 ones
and 16 zeros, and the four proposals with the fewest loads (never one behind a hold cell, nor one
behind a replaced net) are tried in that order. New loads of an input port whose only load is not
a buffer get a buffer of their own beside the pin.

Each proof writes both fan-in cones as Verilog over the same leaves (``build/feco/patch/proofs``),
Yosys builds their miter and ABC proves it unsatisfiable, eight pairs at a time. A refuted pair, a
cone of more than 4,000 cells, an open input or a solver time-out (120 s) means the net is not
reused, and the gate is copied instead. Once every changed endpoint is rewired, its new cone in the
database, and every other endpoint behind a replaced net, is proved equal to the netlist's in the
same way, and the stage stops on any endpoint that is not proved.

New flops take the release's choice for their kind, the SDFH scan twin of the synthesized DFFHQN.
The release stitches every flop into a chain, synchronizer stages included (it only keeps a
chain from ending on a first stage), so each new flop goes into the chain of its clock after its
nearest flop, and the stage writes the new chain order to ``build/feco/patch/scan_chains.tsv``.
Each new flop's clock pin joins the leaf net of the nearest flop whose clock reaches its root
through buffers alone, not through a clock gate or a skew schedule buffer, and its scan enable
joins that flop's scan enable net. Gates left without loads are removed back to the registers.
New cells start at the mean of their placed neighbours and are legalized with every old cell
locked. The wires of the touched nets are destroyed, and global and detailed routing run
incrementally.

A repair round follows only where timing misses the ECO margins. It runs with every old cell
untouchable and locked, so only new cells are sized and buffered. Hold is repaired only where it
misses, because the resizer pads every endpoint that meets hold narrowly once asked, which put
786 hold cells across the block in an early try of this stage.

The paired equivalence check (``make feco_paired_equivalence``) then compares the final netlist
with the patched synthesized netlist, register by register with registers paired by name, and
``make feco`` runs it after the final stage. ``make feco_equivalence`` compares the same netlist
with the patched RTL. Both hold ``scan_en`` at 0 and leave ``test_mode`` free. tools/ names the
tool and keeps its verdicts. The runs below are those of the flush ECO, made with the stage as it
then was (uniform patterns, Yosys's SAT and copied cones only); the drain ECO's runs, which changed
it, are in "The drain race and the open-burst limit".

The fault of run feco-1
-----------------------

In feco-1 the stage reused a database net whenever its signature matched, and both equivalence
checks of the final netlist failed. The paired check named ``u_link_ctrl.link_req`` as the only
register whose next state differs, with the reused net ``_037695_`` (the inverted output of
``u_rst_link_sync.stage2_q``) in place of the synthesized netlist's ``_044564_``. That net is the
link reset after the reset synchronizer's test bypass, ``test_mode ? rst_link_n : synchronized
reset``, while ``_037695_`` is the synchronized reset alone. The two are equal whenever
``test_mode`` is low, and the signatures held ``test_mode`` at 0, so they matched on every
pattern. With ``test_mode`` high the new ``link_req`` cone no longer followed the reset port.
The check against the RTL reported its first difference elsewhere, at the outbound register
file's write enable and address. That trace was not followed back to ``link_req`` here, and the
difference went away with the fix.

Two more of feco-1's reuses were wrong, which the proofs found once they were added. The
synthesized netlist's ``_063332_`` and ``_063349_`` are terms of the link state's next state that
combine ``fab_restart_sync`` with the received flit's CRC compare (``crc_field_q`` against
``crc_q``). That wide compare takes one value on almost every random pattern, so the nets that
feco-1 reused for them, ``_036077_`` and ``_070737_``, had the same signatures while differing
where the compare takes the other value. The sign-off's equiv passed feco-1 with ``test_mode`` held at 0, so these two changed no
register's next state in its comparison, but a signature match had been taken for a proof in
three places.

The fix is in three parts. The signatures no longer hold ``test_mode``, every reused net is
proved as described above, and every changed endpoint is proved before placement. The proofs
were seen to refuse a wrong net. With ``test_mode`` held at 0 again in a scratch run of the
stage (``build/feco/probe_test_mode``, not committed), ``_037695_`` was proposed for
``_044574_`` (a buffered copy of ``_044564_``) and refuted, and the next candidate (``net8212``)
was proved:

.. code-block:: text

   functional_eco: reuse of _037695_ for _044574_ refuted
   functional_eco: reuse of net8212 for _044574_ proved
   functional_eco: reuse of _070737_ for _063349_ refuted
   functional_eco: reuse of _036077_ for _063332_ refuted
   functional_eco: 21 pairs proved, 3 refuted, 0 undecided

The paired check was seen to fail on the feco-1 netlist (not equivalent at ``link_req`` in
4.1 s) before the stage was changed.

Why the sign-off's equiv passed feco-1
--------------------------------------

The sign-off's equiv compares the final netlist with ``files.synth`` in functional mode, with
the inputs of the ``[[inserted]]`` table held. That table held ``test_mode`` at 0 as well as
``scan_en``, and its note in feco-1 said so ("compared only with scan_en = 0, test_mode = 0").
``test_mode`` is an RTL input, not an inserted one, and the fault shows only with it high, so
the check could not see it. It did not miss the fault for want of reachable states. Run feco-3
ran the same equiv check on the feco-1 netlist with ``scan_en`` alone held, and it failed:

.. code-block:: text

   FAIL  equiv        5 of 6 items passed, 118 s
           fail registers: 1 of 24525 registers' next states differ from the synthesised netlist: u_link_ctrl.link_req
           note: compared only with scan_en = 0

The ECO's configuration now holds ``scan_en`` alone, with its reason. The release's configuration
still holds ``test_mode`` at 0 and was left as it is.

Results (run feco-4)
--------------------

The stage found the same five endpoints. It refuted the two CRC-term candidates above, proved
16 reused nets in all, and proved every changed endpoint. The new ``link_req`` cone takes the reset from the
reset tree's own net (``net8212``) and met timing without a repair round:

.. code-block:: text

   functional_eco: 24525 registers resynthesized, 24522 in the database, 3 new, 0 gone
   functional_eco: 29726 endpoints compared on 512 patterns, 5 changed
   functional_eco: reuse of _070737_ for _063349_ refuted
   functional_eco: reuse of _073713_ for _063349_ proved
   functional_eco: reuse of _036077_ for _063332_ refuted
   functional_eco: reuse of _070736_ for _063332_ proved
   functional_eco: endpoint u_link_ctrl.link_req$_SDFF_PP0_/D proved
   functional_eco: 21 pairs proved, 2 refuted, 0 undecided
   functional_eco: 25 cells added (3 flops), 2 removed, 0 resized, 0 moved, 57 nets rerouted,
     16 nets of the database reused, 0 repair rounds

The 25 cells are the 3 flops and 22 copied gates. The 23 proofs took about 1 s of the stage's
23 s. The shift repair found shift hold met (7.99 ps against the 3 ps margin) and added nothing.
Both equivalence checks of the final netlist ended equivalent: the paired check in 5.3 s, and
the check against the patched RTL in 22.5 s with 5,900 points compared. The sign-off's frozen
check, against the release's final DEF, counts:

.. list-table::
   :header-rows: 1

   * - figure
     - ceiling
     - feco-1
     - feco-4
   * - cells_added
     - 60
     - 34
     - 25
   * - cells_removed
     - 10
     - 2
     - 2
   * - cells_resized
     - 10
     - 0
     - 0
   * - cells_moved
     - 20
     - 0
     - 0
   * - nets_rerouted
     - 200
     - 90
     - 78

Timing on extracted wires, worst over all clocks in ``func``, from the ECO stage and the final
stage of feco-4:

.. list-table::
   :header-rows: 1

   * - slack (ps)
     - release
     - after routing
     - final (after shift repair)
   * - setup, SS
     - +9.9
     - +9.9
     - +9.9
   * - setup, FF
     - +179.8
     - +179.8
     - n/a
   * - hold, SS
     - +21.9
     - +21.9
     - n/a
   * - hold, FF
     - +8.0
     - +8.0
     - +8.0 (worst of both corners)

In feco-1 the first routing missed setup at SS by 10.6 ps on the ``link_req`` cone, and a repair
round added 8 buffers. Its reused reset net ``_037695_`` is driven from about 100 um away
(80.7, 37.0 um), where the cone lies near (125, 84) um. The first pass of the stage,
before any reuse, copied whole cones down to the registers. It added 99 cells, among them the
received flit's CRC compare, and missed setup by 153.8 ps at SS.

Flush handshake bits at SS
--------------------------

The flush fix's argument takes the three bits of ``u_link_ctrl.u_fab_sync`` (``fab_ack``,
``fab_restart`` and ``fab_req_seen``) to arrive within about 600 ps of each other, where a hang
needs about 3 ns of skew. ``make feco_flush_skew`` measured each bit on the feco-4 block at SS
with extracted wires. The
data path runs from the launching flop's clock pin to the D pin of the first synchronizer stage,
clock to output included. The crossing's ``set_max_delay 666.6 -ignore_clock_latency`` starts
the path at 0 on that clock pin, and the clock arrivals are given beside it.

.. list-table::
   :header-rows: 1

   * - bit
     - launching flop
     - data path (ps)
     - launch clock (ps)
     - capture clock (ps)
     - from the clk_fab edge (ps)
     - max-delay slack (ps)
   * - fab_ack
     - ``u_in_crossing.fab_ack_q``
     - 114.2
     - 323.6
     - 275.1
     - 437.8
     - 518.0
   * - fab_restart
     - ``u_in_crossing.fab_restart_q``
     - 158.5
     - 321.3
     - 274.7
     - 479.7
     - 471.3
   * - fab_req_seen
     - ``u_in_crossing.u_link_status_sync.stage2_q[1]``
     - 196.9
     - 323.6
     - 276.4
     - 520.5
     - 424.6

The data paths spread over 82.7 ps, and 82.8 ps counted from the clk_fab edge. The three
capture flops share the clock leaf ``clknet_leaf_122_clk_link`` and see their clock within
1.7 ps of each other. The constraint bounds each data path from above only, to 666.6 ps less the
setup time (about 632 ps), so by the constraints alone the spread could reach about 632 ps plus
the launch clock skew. That is above the 600 ps of the argument, though far below 3 ns. A
bound on the spread itself, rather than on each path, is not in the constraints.

Sign-off of the ECO'd block
---------------------------

Run feco-1 (``--only lock,design,size,structure,equiv,frozen,routing,placement,crossings,goals``)
and run feco-2 (``--only frozen,slack``, after the frozen table's except list was filled in from
feco-1) were on the feco-1 netlist. Their equiv check passed with ``test_mode`` held, as above.
Run feco-3 (``--only equiv``) failed that netlist with ``test_mode`` free. Run feco-4
(``--only lock,design,size,structure,equiv,frozen,routing,placement,crossings,slack,electrical,clocks,goals``,
``-j 4``) is on the netlist of the proved stage:

.. code-block:: text

   PASS  placement    4 of 4 items passed, 63 s
   PASS  size         2 of 2 items passed, 67 s
   PASS  structure    7 of 7 items passed, 75 s
   PASS  crossings    8 of 8 items passed, 208 s
   PASS  design       14 of 14 items passed, 218 s
   PASS  frozen       7 of 7 items passed, 248 s
           note: placement: frozen.except allows 2 changes
           note: clock_tree: frozen.except allows 3 changes
   PASS  equiv        6 of 6 items passed, 509 s
           note: compared only with scan_en = 0
   PASS  electrical   13 of 13 items passed, 625 s
   PASS  slack        36 of 36 items passed, 627 s
   PASS  routing      6 of 6 items passed, 662 s
   PASS  clocks       22 of 22 items passed, 3104 s
   ERROR goals        6 of 8 items passed, 0 s
           error bench_out_beats_per_kcycle: this run measured no figure bench_out_beats_per_kcycle
           error bench_in_beats_per_kcycle: this run measured no figure bench_in_beats_per_kcycle
   figures: synth_cells=74917 die_area_um2=42608 core_area_um2=41667 cell_area_um2=16157 wire_length_um=9.5555e+05
     period_ns=0.6666 setup_slack_ns=0.022645 hold_slack_ns=0.007879
   SIGNOFF FAIL d2d_bridge_feco (not signed off): 11 passed; failed: goals; not applicable: lock

The sign-off's slack on the ECO'd block is the same as in feco-2 and in the release's whole run
signoff-8 (+22.6 ps setup, +7.9 ps hold), and the router reports no violation. The frozen table
keeps ports, pins, pin order, outline, placement and the clock tree. Its except list holds the
two removed next-state gates and the three new flops, with a reason for each.
The sign-off has no check named after the netlist alone, so ``size`` and ``structure`` judge
it, as in feco-1.

What failed or was not run
--------------------------

The goals check erred in feco-4, as in feco-1, because the throughput goals of the locked
limits need the bench, which these runs left out. Its other six items passed, among them the
five ECO goals (25, 2, 0, 0 and 78 against 60, 10, 10, 20 and 200). The run's verdict is
therefore SIGNOFF FAIL on the goals check alone. The run took 52 minutes, and the clocks
check finished last.

Not run: the bench, coverage, mutants and gate simulation on the patched RTL (the bench change
comes on its own branch), the ``rtl``, ``antenna``, ``grid``, ``drc``, ``lvs``, ``power`` and
``ir`` checks, the project's scan shift on the new chain order (``make feco_scan_shift``) and the
other project checks. The lock check reads N/A in a worktree without the locked folder beside
it. The crossings check was not run without the ``fab_req_seen`` entry, so its failure on a
missing entry has not been seen. The locked limits hold 3 mW a register file where the
project's committed copy holds 0, which this branch leaves as it is.

The signatures still decide which endpoints changed. An endpoint whose function changed but whose
signature did not would be missed by the stage, and it is the paired check that would find it.
The flush-skew figures are from one corner (SS) and are not a check with a limit.


Run feco-5
----------

The patch with the bench change, the ECO stage of feco-4 (the netlist did not change, since the
patched RTL is the same) and the whole sign-off on the ECO's configuration,
``signoff run signoff/d2d_bridge_feco.toml -j 8 --out build/signoff/feco-5 --record``, in a work tree
of commit bf710a2 (47 minutes). The lock item is N/A there, since that tree has no lock beside it.
Both equivalence checks stayed EQUIVALENT (against the patched RTL, 5,900 points in 25 s; paired
against the patched synthesis). The sign-off ended::

    PASS  frozen       7 of 7 items passed, 357 s
    PASS  slack        36 of 36 items passed, 470 s
    PASS  equiv        6 of 6 items passed, 562 s
    PASS  crossings    8 of 8 items passed, 624 s
    PASS  coverage     8 of 8 items passed, 816 s
    PASS  bench        17 of 17 items passed, 892 s
    PASS  rtl          7 of 7 items passed, 1171 s
    PASS  ir           2 of 2 items passed, 1684 s
    PASS  mutants      2 of 2 items passed, 1984 s
    PASS  goals        8 of 8 items passed, 0 s
    SIGNOFF PASS d2d_bridge_feco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - ceiling
     - release 1.1 (signoff-9)
     - ECO'd block (feco-5)
   * - cells added / removed / resized / moved
     - 60 / 10 / 10 / 20
     - n/a
     - 25 / 2 / 0 / 0
   * - nets rerouted
     - 200
     - n/a
     - 78
   * - setup / hold
     - met
     - +22.6 / +7.9 ps
     - +22.6 / +7.9 ps
   * - port skew
     - within the budgets
     - 16.1 ps
     - 16.1 ps
   * - static drop VDD / VSS
     - 3%
     - 2.52% / 2.61%
     - 2.52% / 2.61% (236.29 mW)
   * - coverage, lines / branches
     - 90%
     - 100% / 100%
     - 100% / 100%
   * - mutants, all / control
     - 26 of 30 / 14 of 20
     - 29 of 30 / 20 of 20
     - 29 of 30 / 20 of 20
   * - RTL simulation of the twelve runs
     - 40 s
     - 31.7 s
     - 27.3 s
   * - placed cells
     - n/a
     - 96,815
     - 96,838

The frozen check's items: ports, pins, pin_order, outline, placement and clock_tree all "0 changes"
with the except list of the two removed gates and the three new flops, and "0 frozen.except names
that match no change". The bench of this run holds ``reset_withdraw_slow`` and
``reset_overlap_slow`` at 100 MHz, which fail on release 1.1's RTL (run bench-13 and withdraw-2).

Not run yet: ``make signoff`` on a clean checkout, which now rebuilds release 1.1 and the ECO and
signs off both; the project's own checks on the ECO'd netlist (scan shift through the changed chain
with ``make feco_scan_shift``, reset X, the NAK loop, the hand-off views); the sweep of run
withdraw-2 in the ECO's patched copy (``make feco_withdraw_sweep``); and a bench case for the
edge-aligned 150 and 165 MHz timing of review row T1.


Project checks on the ECO'd block, run feco-checks-1
----------------------------------------------------

``make feco_project_checks`` runs the project's own checks on the ECO'd block as ``project-checks``
runs them on the release: the bench from random start states and the reset run on the patched RTL
and bench, the flow's routed timing and checks, the layout figures at SS and FF, scan shift with the
ECO's chain order, the NAK loop on the ECO'd netlist, both equivalence checks, the hand-off views
written from the ECO'd database and checked against it, and the drop and register-file power with
the workload of the ECO's sign-off. ``make signoff`` runs it after the ECO's sign-off. Each of
these checks was seen to fail on a bad input when it was written for the release; here they read
the ECO's files in place of the release's. The simulation and hand-off makefiles now take the
design description, the package and the final stage as variables for that.

Run feco-checks-1 is ``make feco_project_checks FECO_SIGNOFF_DIR=build/signoff/feco-5`` on commit
34c0619, on the build of feco-5 (7 min 4 s, exit 0):

.. code-block:: text

   check_bench_random: PASS, 24 runs of 24, 0 faults
   check_timing: 8 groups and checks, no unlisted negative slack
   check_routed: 8 items, 0 unlisted faults
   PASS ss clk_link insertion: 232.2 to 323.9 ps over 9301 sinks ..., limit 380 ps
   PASS ss clk_link skew beyond offsets: 36.4 ps early to late ..., limit 60 ps
   PASS ss hold-buffer area: 9869 buffers ..., 647.8 um2 = 4.01% of 16157.2 um2 standard cells, limit under 7%
   PASS ss SLVT share: 7041 of 96838 cells = 7.27% (LVT 13.3%, RVT 79.4%), limit 35%
   PASS layout checks, 0 failed
   SCAN SHIFT PASS: 16 chains, 24525 flops, lengths 223 to 1670 as in the chain file, 4096 shift edges
   RESET X PASS: 5 resets, 194121 output checks, 0 unknown
   NAK LOOP PASS: worst 9 link cycles (limit 10) over 152 NAK loops in 5 runs
   Verdict: EQUIVALENT (exit 0) ... with registers free ... assuming inputs held at constants: scan_en=0
   check_abstract: PASS
   check_handoff_ports: func ss PASS, tolerance 12.0 ps, 12 of 12 figures   (and func ff, shift ss, shift ff)
   check_handoff_timing: PASS, 6 of 6 figures
   PASS register-file power, 0 failed
   PASS static drop VDD: 2.83% (19.8 mV) at 236.0 mW, limit 3%
   PASS static drop VSS: 2.83% (19.8 mV) at 236.0 mW, limit 3%

The paired equivalence check's verdict (EQUIVALENT, register by register) was already built by
``make feco`` and was not run again. The layout figures equal release 1.1's (route-14): the offsets
+58.8/+29.1 and +34.2/+19.1 ps, insertion and skew at FF 130.5 to 179.9 ps and 27.0 ps. The three
new flops add 3 sinks to ``clk_link`` (9,301), and scan chain 2 holds them.

The ECO'd abstract (``build/feco/handoff/d2d_bridge.lef``) equals release 1.1's outside its
obstructions: the size, the 2,683 pins, their shapes and their order are the same, line for line.
The obstructions differ where cells were added and nets rerouted: on M2, M3 and M5 to M7, 5 to 30
rectangles of 736 to 3,414 a layer come and go, and on the threshold-voltage layers 2 to 9 of 5,108
to 13,004.



Release 1.2
-----------

Run signoff-11 (sign-off record) is ``make signoff`` on a clean checkout of commit 21cba9c: it
rebuilt release 1.1 and the ECO from the committed files, and both configurations ended SIGNOFF
PASS with every project check passing on both. The ECO's final DEF is the one of feco-5, and its
figures are feco-5's (the clk_fab setup slack of feco-5's row in the run table is corrected there to
+30.0 ps). Run release-12 applies the release bars to the ECO's configuration on that build. The
edge-aligned withdraw runs and the sweep in the patched copy are run withdraw-3 (bench record).

``make feco_compare_views`` compares the ECO's four timing models with release 1.1's
(``scripts/compare_views.py``): the same 2,681 pins and 5,325 arcs (5,338 in shift), clock-to-output
and clock tree arcs within 0.22 ps, and input requirements that move at some receive ports, by up
to 12.8 ps at ``rx_data[2]``. The integration notes list them. The script was seen to exit 1 on a
copy of the ECO's SS model with one arc's related pin renamed, and 2 on a table with one value too
many and on a missing file.

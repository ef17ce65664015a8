The 1.6 GHz grade
=================

The grade ``d2d_bridge_1600`` is release 1.2's function (the released RTL with
``eco/flush_wait.patch``) synthesized and laid out again with ``clk_link`` at 625 ps, in the place
of release 1.1 on the chip. ``make grade`` builds it in ``build/d2d_bridge_1600``, and
``signoff/d2d_bridge_1600.toml`` judges it. Every run below used 8 threads for the layout. Since
release 1.5 the grade's layout is built from the flush patch's sources alone and the later patch
goes in as a functional ECO on it ("The drain race and the open-burst limit"); the runs below are
those of release 1.3.

Clock periods written once, run rebuild-1 and rebuild-2
-------------------------------------------------------

The periods of both grades now stand in one table, ``constraints/clock_periods.tcl``. The
functional and shift constraints, the crossings' bound, the hand-off port check and the grade's
design description (``scripts/grade_design.py``, which also checks release 1.1's ``design.json``
against the table and was seen to fail on a 1.6 GHz check of it) take their periods from there. The
grade's constraints set the grade and then read the common files. After the change, ``make gds
feco`` rebuilt both releases from synthesis:

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - release 1.1 final DEF (SHA-256)
     - release 1.2 final DEF
   * - rebuild-1
     - 544fe66 (the period table)
     - a8de01fe, as released
     - f78deaef, as released
   * - rebuild-2
     - 9a46807 (grade settings, skew offsets, ECO extraction switch)
     - a8de01fe
     - f78deaef

The grade's own settings (its M5 straps, skew offsets and the ECO's extraction) apply only where
``CLOCK_GRADE`` is 1600, so release 1.1 and release 1.2 stay byte for byte.

Power grid before layout, run ir-estimate-1
-------------------------------------------

We took the sign-off's instance power of release 1.1 (signoff-11), scaled the internal and switching
power of every instance by 16/15 (the fabric and APB logic too, which overstates it) and solved the
drop of release 1.1's routed grid with the project's solve and the grade's 3.2 mW per register
file (``make check_ir`` with the grade's configuration)::

    FAIL static drop VDD: 3.01% (21.1 mV) at 252.0 mW, limit 3%
    FAIL static drop VSS: 3.01% (21.1 mV) at 252.0 mW, limit 3%

The worst VDD points lie in the TX arm beside the replay bank (32.2, 37.5 um) and the worst VSS
points under the RX arm's crossing macros (189.5, 105.8 um). Earlier splits by layer (run records,
"Power grid") put most of the drop there in the cells' rails and the M5 straps. The grade therefore
adds one M5 strap pair midway between the core's pairs over two bands, from x = 32 to 108 um
(15 pairs) and from 135 to 238 um (20 pairs), so that each rail has a strap every 2.7 um there. The
bumps and the M6 to M9 straps stay as released.

Placed timing, runs grade-1 and grade-2
---------------------------------------

Both runs time the placed block at SS with ideal clocks, the skew schedule as latency, scan flops
and clock gates in place, 5% OCV and the specification's uncertainties (``make grade_stage
STAGE=timing``).

.. list-table::
   :header-rows: 1

   * - run
     - grid and schedule
     - clk_link setup
     - clk_fab setup
     - SLVT
   * - grade-1
     - released grid, replay read +60 ps
     - +20.1 ps
     - +69.2 ps
     - 4.4%
   * - grade-2
     - grade grid, replay read +40 ps
     - +16.2 ps
     - +55.3 ps
     - 5.0%

The worst link paths of grade-2 are the TX packer's CRC terms, ten levels of XOR from the slot
register::

    Startpoint: u_tx_packer.slot_q[139]$_SDFF_PP0_
    Endpoint: u_tx_packer.beat_term_q[9]$_SDFF_PP0_
      605.0 ^ u_tx_packer.beat_term_q[9]$_SDFF_PP0_/CLK (SDFHx2_ASAP7_75t_R)
      -38.9  566.1   library setup time
                      16.2   slack (MET)

    u_tx_packer.slot_seq_q[3] -> u_tx_packer.beat_term_q[1]   18.2 ps
    u_tx_packer.slot_q[178]   -> u_tx_packer.beat_term_q[...]  21.2 ps
    u_rx_checker.port_data_q[428] -> u_rx_checker.crc_q[...]  21.3 ps

The fabric side's worst paths start at ``s_axi_awvalid`` (+55.3 ps) and in the master port's remap
tables. Grade-1 was stopped at detailed routing, because the skew schedule changed under it.

The skew schedule was derived from grade-1's placement with ``make schedule_slack``, which reports
the worst setup slack of the paths that each group captures and of those that it launches, and
checked on grade-2's placement:

.. list-table::
   :header-rows: 1

   * - group, offset at SS, placement
     - captured
     - launched
     - balance point
   * - replay read, +60 ps, grade-1
     - 157.1 ps
     - 122.1 ps
     - 42.5 ps
   * - remap compare, +40 ps, grade-1
     - 106.4 ps
     - 122.3 ps
     - 48.0 ps
   * - replay read, +40 ps, grade-2
     - 128.2 ps
     - 139.1 ps
     - 45.4 ps
   * - remap compare, +40 ps, grade-2
     - 114.2 ps
     - 126.4 ps
     - 46.1 ps

The grade takes +40/+21 ps for the replay read clocks and keeps +40/+21 ps for the remap compare.
The specification gives the reasons.

Routed grade, run grade-2, and its whole sign-off, run grade-3
--------------------------------------------------------------

Grade-2 (commit 3b31e72's scripts) routed with 0 router violations. The flow read, at each stage:

.. list-table::
   :header-rows: 1

   * - stage
     - flow's worst setup
     - note
   * - placement
     - +16.2 ps (clk_link)
     - ideal clocks
   * - clock tree
     - +3.8 ps
     - replay read offset measured at 49.2 ps (planned 40), remap 39.8 ps
   * - global route
     - -74.5 ps before repair, +9.4 ps after
     - the global route's estimate
   * - ECO, before
     - +22.8 ps
     - the router's extraction
   * - final
     - +23.6 ps clk_link, +22.3 ps clk_fab, hold +6.5 ps
     - the router's extraction, SLVT 10.5%

Its final DEF (SHA-256 79500a37) went through the whole sign-off, run grade-3 (``signoff run
signoff/d2d_bridge_1600.toml -j 8``, 2,588 s)::

    SIGNOFF FAIL d2d_bridge_1600 (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults
    error run: runs/signoff.csv has no row for d2d_bridge_1600: run once with --record, and commit it

Every check but the record passed, and the record failed only because the run did not write one.
The main figures were setup +30.0 ps (``rx_data[147]`` to its port register, and
``s_axi_rdata[24]`` on ``clk_fab``), hold +6.4 ps at FF, drop 2.43% on VDD and 2.58% on VSS at
251.1 mW, throughput 1000 beats per 1000 fabric cycles each way, RTL simulation 26.2 s, 96,719
placed cells and 16,212 um2 of cell area. The bench ran ``clk_link`` at 0.626 ns (the simulator
rounds the half period of 312.5 ps up). The sign-off exported the layout at the start of the run.
Its report lists the input files' hashes at the end of the run, after the build folder had been
rebuilt for another experiment, so the DEF hash in ``report.json`` (7bdf9ba9) is not the DEF that
the run checked.

Flow against sign-off on the grade, runs corr-2 and corr-3
----------------------------------------------------------

Run corr-1 (release 1.1, "Flow timing against the sign-off") traced the flow's pessimism to the
router's extraction. On the grade we tried two changes in scratch builds, each judged by ``make
correlation``, which times the routed block by group on the router's extraction and on OpenROAD's
(the sign-off's, which read within 0.2 ps of the sign-off on release 1.1).

.. list-table:: Worst setup at SS, ps
   :header-rows: 1

   * - run
     - change
     - clk_link, router / OpenROAD
     - clk_fab, router / OpenROAD
     - SLVT
   * - grade-2
     - none (sign-off, grade-3: +30.0 / +30.0)
     - +23.6 / not timed
     - +22.3 / not timed
     - 10.5%
   * - corr-2
     - the ECO stage repairs on OpenROAD's extraction of the routed block
     - +23.7 / +32.0
     - +24.3 / +29.8
     - 10.5%
   * - corr-3
     - corr-2, and the global route's layer values scaled to the sign-off's extraction as corr-1
       proposed (capacitance / 1.085, resistance / 1.066 on M2 to M7)
     - +8.9 / +14.7
     - -11.2 / +3.1
     - 9.6%

In corr-3 the global route read -60.8 ps before repair against -74.5 ps in grade-2 and repaired to
+4.4 ps, and the routed block then ended at -11.2 ps on ``clk_fab`` (router), where grade-2 went
from +9.4 ps after the global route's repair to +22.3 ps. With the stock values the global route
repairs paths that detailed routing later lengthens beyond the global route's wires, so the scaled
values were dropped. The placement estimate was left as it is, since corr-1 found it
scattered rather than biased. Corr-2's change stays: its ECO read +28.5 ps before repair instead of
+22.8 ps on the same kind of layout and repaired only hold, and its result on OpenROAD's extraction
equals grade-3's sign-off within 2 ps.

NAK loop at 10 cycles, run nak-grade-1
--------------------------------------

``make nak_netlist`` on the grade's routed netlist (five seeds of the bench's ``link_errors`` run,
``+period_ns=0.625``) passed at the limit::

    link_errors_3003.log: 33 NAK loops, worst 10 link cycles
    NAK LOOP PASS: worst 10 link cycles (limit 10) over 163 NAK loops in 5 runs

The specification counted 9 as the worst that the testbench can read. The same seed in RTL reads
10 at 625 ps and 9 at 666.6 ps, so the netlist is not the cause. To see the loop we ran seed 3003
in RTL with a scratch copy of the bench that prints the monitor's cycle and a few signals of
``replay_ctrl`` and ``tx_arbiter`` on each link edge (the copy is not part of the project). For the
NAK of flit 77, whose carrying flit's last beat was registered at cycle 1271:

.. list-table::
   :header-rows: 1

   * - cycle
     - event
   * - 1271
     - last beat of the NAK-carrying flit in the RX port register (edge 0)
   * - 1273
     - far NAK count registered, ``nak_new`` high, and the issue stage at a flit boundary starts a
       new flit (slot 21), since the pointer is not yet rewound
   * - 1274
     - ``nak_pending_q`` high, pointer rewound to slot 13
   * - 1277
     - next boundary: the issue stage takes slot 13
   * - 1280 to 1281
     - replayed beat 0 in the TX port register and on ``tx_``, 10 cycles after the NAK

The loop has one register more than "Link loops" counted (``nak_pending_q``), so when the issue
stage meets a flit boundary in the cycle before the rewound pointer shows, the replay waits for a
whole new flit. Nine of that run's 33 loops fell in this phase, which stays fixed for a run because
both ports send flits back to back. The RTL meets the requirement of 10 cycles exactly, and is not
changed. "Link loops", the specification and review row G12 now give 9 cycles of logic, 10 as the
testbench reads it. The 1.5 GHz releases have the same loop, and none of their recorded runs met
this phase.

Hand-off timing of the grade, run handoff-grade-1
-------------------------------------------------

The hand-off check times the hand-off netlist, SPEF and SDC and compares the worst slacks with the
sign-off's. On grade-4's block it failed one figure of six::

    func    ss   setup   30.61   -9.07   -39.68   10.0   FAIL
    check_handoff_timing: FAIL, 5 of 6 figures

The path was ``u_axi_slave_port.r_main[24]`` to ``s_axi_rdata[24]``. The port budgets count from a
reference register near the mean clock arrival, which the sign-off's constraint helper chooses when
the SDC is read. In the layout tool's session that wrote the hand-off SDC it chose
``u_out_crossing.g_cmd[1].g_entry[1].value_q[54]``, whose ``clk_fab`` arrives at 280.4 ps against a
mean of about 306 ps, so the written budget was 26 ps tighter than the sign-off's. Written in
OpenROAD from the final DEF, the SDC takes the sign-off's own branch of the helper, and its session
reads +30.61 ps. Timed in the layout tool, that SDC still read -4.00 ps, because the layout tool
reads the reference register's latency differently, while OpenSTA (the sign-off's timer) reads
+30.61 ps. In shift mode it is the other way round: OpenSTA alone drops the scan flops' data checks
under ``scan_en`` = 1 (setup 399.4 ps against the sign-off's 123.7 ps), and the layout tool reads
123.7 ps as the sign-off does. The check now writes both SDCs in OpenROAD, times functional mode in
OpenSTA and shift mode in the layout tool::

    func    ff   hold    6.39    6.39   -0.00   2.0   pass
    func    ss   hold   12.97   12.97   +0.00   2.0   pass
    func    ss   setup  30.61   30.61   +0.00  10.0   pass
    shift   ff   hold    6.39    6.39   -0.00   2.0   pass
    shift   ss   hold   12.97   12.91   -0.06   2.0   pass
    shift   ss   setup  123.66  123.68  +0.02  10.0   pass
    check_handoff_timing: PASS, 6 of 6 figures

Release 1.1's hand-off checks pass the same way on its block (func setup 22.64 ps on both sides,
shift setup 210.14 against 207.63 ps), with signoff-11's report. The same session showed that the
flat port runs of the hand-off check read the speed grade from the environment, which only the
grade's build set, so release 1.1's check stopped on it; both runs now get it from the Makefile.

The grade signed off, run grade-4
---------------------------------

Grade-4 is the grade as committed in 5e4d44a: grade-2's synthesis, placement, clock trees and
global route, with the ECO stage repairing on OpenROAD's extraction (corr-2), final DEF SHA-256
a5be0d7b. ``make grade_signoff_run`` (the whole sign-off with ``--record``, 3,950 s on a loaded
machine) ended::

    SIGNOFF PASS d2d_bridge_1600: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

and wrote the grade's first rows into ``runs/signoff.csv``. Every bench run of the sign-off got
the grade's link period from its design description (review row G1), as its command and log show
for the workload that also drives the power check::

    .../bench/obj/bench +verilator+seed+1 +test=workload +seed=1 +verilator+rand+reset+2 +verilator+seed+1 +period_ns=0.625
    [0.000 ns] clk_link period 0.6250 ns
    FIGURE out_beats_per_kcycle 1000
    FIGURE in_beats_per_kcycle 1000
    BENCH PASS

The power check read the workload's ``clk_link`` at 0.626 ns against the mode's 0.625 ns, since the
simulator rounds the half period up to a whole picosecond. The project checks on the same block:
routed checks and layout figures pass (``clk_link`` insertion 253.7 to 325.5 ps at SS, skew 38.2
ps beyond the offsets, replay read +43.1/+23.4 ps and remap +34.3/+17.3 ps against +40/+21, hold
buffers 3.67% of standard-cell area, SLVT 10.46% of cells), scan shift through 16 chains and
24,525 flops, no unknown control output after reset, the final netlist EQUIVALENT to the patched
RTL, the bench from random start states 24 of 24, register-file power at least 3.2 mW each, the
project's drop solve 2.47% on VDD and 2.84% on VSS, the abstract and the hand-off port and timing
checks (after handoff-grade-1), and the NAK loop at 10 of 10 cycles (nak-grade-1).

Worst slack by group and corner, release 1.2 (signoff-11) against the grade (grade-4), in ps:

.. list-table::
   :header-rows: 1

   * - mode, corner, check
     - group
     - release 1.2
     - grade
   * - func, SS, setup
     - clk_link
     - +22.6
     - +31.0
   * - func, SS, setup
     - clk_fab
     - +30.0
     - +30.6
   * - func, SS, setup
     - crossings and resets (max delay)
     - +148.0
     - +123.7
   * - func, SS, setup
     - pclk
     - +1304.2
     - +1314.3
   * - func, FF, hold
     - clk_link / clk_fab / pclk
     - +7.9 / +8.6 / +12.2
     - +6.4 / +7.2 / +13.0
   * - func, SS, hold
     - clk_link / clk_fab / pclk
     - +22.2 / +24.2 / +43.0
     - +13.0 / +17.0 / +44.6
   * - shift, SS, setup
     - crossings and resets
     - +210.1
     - +123.7
   * - shift, FF, hold
     - clk_link / clk_fab / pclk
     - +7.9 / +8.6 / +12.2
     - +6.4 / +7.2 / +13.0

.. list-table:: Area and threshold voltage
   :header-rows: 1

   * - figure
     - release 1.2
     - grade
   * - placed cells
     - 96,838
     - 96,716
   * - standard-cell area (sign-off)
     - 16,157 um2
     - 16,211 um2
   * - SLVT share of cells
     - 7.3%
     - 10.5%
   * - hold buffers over standard-cell area
     - 4.01%
     - 3.67%
   * - workload power
     - 236.3 mW
     - 251.1 mW

The link clock's worst setup path moved from the RX CRC to the ``rx_data`` port registers, and
the grade meets 625 ps with more setup slack than release 1.2 had at 666.6 ps, for 3.2 points more
SLVT cells. The flow against the sign-off on the grade, worst setup in ps:

.. list-table::
   :header-rows: 1

   * - stage (estimate)
     - clk_link
     - clk_fab
   * - placement (ideal clocks, placement estimate)
     - +16.2
     - +55.3
   * - clock tree (placement estimate), all groups
     - +3.8
     - +3.8
   * - global route after repair, all groups
     - +9.4
     - +9.4
   * - ECO stage before repair (OpenROAD's extraction), all groups
     - +28.5
     - +28.5
   * - final, router's extraction
     - +23.7
     - +24.3
   * - final, OpenROAD's extraction (``make correlation``)
     - +32.0
     - +29.8
   * - sign-off
     - +31.0
     - +30.6

On OpenROAD's extraction the flow reads the routed block within 1 ps of the sign-off. The router's
extraction stays 7 ps pessimistic at the final stage, which only reports. Placement and the global
route read less than the sign-off on a netlist that later repair changes, and the scaled estimates
of corr-3 made the routed result worse, so the stock estimates stay there.

The picture ``runs/d2d_bridge_1600_glance.png`` is drawn by ``make grade`` (``flow/picture_glance.tcl``)
from grade-4's final DEF.

Release 1.3: make signoff, run signoff-13, and CI, run ci-13
------------------------------------------------------------

``make signoff`` ran on a clean checkout beside the lock, from an empty build folder, at 10:44 on
commit c84f3da. During release 1.1's sign-off, before any project check had started, the checkout
was moved to 94c7654, which changes only the hand-off SDC writer and the hand-off checks
(handoff-grade-1); every build and sign-off input is the same in both commits. The run took
10,974 s and ended with exit status 0::

    SIGNOFF PASS d2d_bridge: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS d2d_bridge_feco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS d2d_bridge_1600: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The final DEFs were a8de01fe (release 1.1), f78deaef (release 1.2) and a5be0d7b (the grade, as
grade-4), and every project check of the three configurations passed (``project-checks``,
``feco_project_checks`` and ``grade_project_checks``; no ``project check failed`` line). The
grade's figures equal grade-4's. Release 1.1's and release 1.2's equal signoff-11's but for the RTL
simulation time, 39.6 s and 33.9 s of the 40 s allowed, since their benches ran beside the other
configuration's project checks. The record rows that the run wrote equal those committed from
grade-4 and signoff-11.

CI ran on a fresh clone of commit 89ebde0 with an empty HOME and environment (``.ci/run``), beside
the grade's sign-off of signoff-13, and passed all eight steps in 1,475 s::

    passed ci-bench
    passed ci-random
    passed ci-flow
    passed ci-early
    passed ci-sim
    passed ci-equivalence
    passed ci-grade
    passed ci-model
    8 passed, 0 failed

The release bars on the grade's configuration ran on signoff-13's build (``make grade_release_run``,
run release-13, 2,687 s), with nothing open in ``signoff/pending`` for the sign-off's keys::

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS d2d_bridge_1600: 30 passed; not applicable: antenna, rebuilt, levels, faults


Sign-off, runs signoff-1 to signoff-7
=====================================

Each run is ``signoff run signoff/d2d_bridge.toml -j 8 --record`` on the routed block, both modes
(``func`` and ``shift``) at SS, TT and FF, with the bump points of the integration notes as power
sources and 3 mW per macro. A whole run takes about 80 minutes here, most of it the one-thread audit
of the timing exceptions (68 minutes on its own in the timing-only run timing-1).

signoff-1 (commit 85748dd) was stopped once the IR, DRC and logic checks had reported, and
signoff-2 (commit 50acd74) once the kit's DRC had passed, to take a fix each; runs/routing.rst has
their findings. signoff-3 ran whole on commit 45ab452 and wrote its figures to ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - check
     - signoff-1
     - signoff-2
     - signoff-3
   * - structure
     - fail: 10 unread APB inputs
     - pass, inputs listed
     - pass
   * - crossings
     - fail: 6,607 unlisted, raw presetn past the reset bypass
     - pass (7 of 7)
     - pass
   * - electrical
     - fail: 22 pins over the slew limit (scan enable tree)
     - pass
     - pass
   * - slack
     - pass (timing-1)
     - fail: shift hold -10.2 ps at FF, one path
     - pass, 36 of 36
   * - ir
     - fail: 22.8% / 24.8%
     - fail: 4.10% / 4.39%
     - fail: 4.10% / 4.39%, listed
   * - drc (kit deck, 92 of 459 windows)
     - fail: M6.W.2 42, V1.S.3 75, V6.S 2,904
     - pass
     - pass
   * - rtl
     - fail: the AND-OR cell had no model in that run
     - not reached
     - fail: bit 0 of rx_ctrl_type, which nothing reads, dropped by synthesis; 11 macro inputs undecided; listed
   * - coverage, mutants, bench, gatesim, equiv, lvs, routing, power, placement, grid, macros
     - pass
     - pass where reached
     - pass

Excerpt of signoff-3::

    PASS  slack        36 of 36 items passed, 943 s
    PASS  drc          3 of 3 items passed, 2339 s
    FAIL  ir           0 of 2 items passed, 2154 s
            fail drop/VDD: 4.0984 % (at most 3), 28.7 mV at clkbuf_leaf_197_clk_fab (206.28, 123.39)
            fail drop/VSS: 4.3937 % (at most 3), 30.8 mV at _110750_ (59.562, 37.26)
    FAIL  rtl          4 of 6 items passed, 2752 s
            fail registers: 1 of 24522 registers' next states differ from the RTL: rx_ctrl_type
            error macros: 11 of 2608 macro inputs are undecided, with differences elsewhere
    PASS  sdc          24 of 24 items passed, 5754 s
    figures: ... power_mw=235.04 period_ns=0.6666 setup_slack_ns=0.014832 hold_slack_ns=0.007103
    SIGNOFF FAIL d2d_bridge (not signed off): 26 passed; failed: rtl, ir

Notes of the run that bound what it proves: the register files are black boxes taken as their LEF
pins in DRC and LVS, and ASAP7 has no LVS deck, so the GDS's metal and vias were traced to the cells'
pins with no device extracted; the DRC deck ran on 92 of the die's 459 windows, and 65,152 markers in
16 rules that the kit's stock blocks also break were not judged; power and IR drop count the register
files only as Liberty and the 3 mW per macro state; paths through the register files are timed on
their typical views with a 10% derate.

What stays open is listed in ``signoff/pending`` with its figures: the static drop, 4.10% on VDD
and 4.39% on VSS against 3%, and the register-by-register comparison with the RTL, which finds bit 0
of ``rx_ctrl_type`` (read by nothing) dropped by synthesis and leaves 11 macro inputs undecided. The
``rtl`` rows were written while the run was going, after it had read the list, so its verdict is
FAIL, not OPEN. The run took 96 minutes.

Run signoff-4
-------------

``make signoff`` on a clean checkout of commit cbcf12b (rebuild from empty, then
``signoff run signoff/d2d_bridge.toml -j 8 --record``, 94 minutes). The layout came out identical to
run route-8 (same DEF). The run ended::

    FAIL  electrical   11 of 13 items passed, 806 s
            fail slew/func/SS: 1 pins over; worst u_axi_slave_port.r_main[220]$_DFF_P_/D 0.327 ns (at most 0.32)
    OPEN  power        0 of 1 items passed, 2232 s
            error run: power.macro_mw: fakeregfile_128x64 must be a macro of the layout, with a power above zero
    OPEN  ir           0 of 1 items passed, 2232 s
    PASS  mutants      2 of 2 items passed, 2848 s
    PASS  exceptions   3 of 3 items passed, 4891 s
    SIGNOFF FAIL d2d_bridge (not signed off): 24 passed; failed: electrical; open: power, ir

Slack passed in both modes at SS, TT and FF: setup +13.7 ps (clk_link, func, SS), hold +4.0 ps
(clk_link, FF). Coverage 100.0% of lines and branches, mutants 29 of 30 and 20 of 20, gate simulation
24 of 24, rtl 7 of 7 (the rx_ctrl_type rows of signoff-3 are gone), DRC, LVS and routing pass.
Before and after, against signoff-3:

.. list-table::
   :header-rows: 1

   * - check
     - signoff-3
     - signoff-4
   * - rtl
     - fail: rx_ctrl_type bit 0, 11 macro inputs undecided
     - pass
   * - ir
     - fail: 4.10% / 4.39% with 3 mW per macro
     - cannot run (tool item); own solve 2.73% / 2.33%
   * - electrical
     - pass
     - fail: one pin 0.327 ns against 0.32 ns
   * - setup / hold
     - +14.8 / +7.1 ps
     - +13.7 / +4.0 ps

Worst path of each clock at sign-off (``scripts/worst_paths.py`` on the run's timing reports):

.. list-table::
   :header-rows: 1

   * - check
     - clock
     - slack (ps)
     - startpoint
     - endpoint
   * - setup, func, SS
     - clk_link
     - 13.7
     - u_replay_ctrl.ack_next_q[4]
     - u_tx_arbiter.u_sample_gate.u_icg
   * - setup, func, SS
     - clk_fab
     - 19.9
     - s_axi_rready
     - u_axi_slave_port.u_r_skid_gate.u_icg
   * - setup, func, SS
     - pclk
     - 1192.3
     - apb_paddr[10]
     - u_apb_regs.u_data_gate.u_icg
   * - hold, func, FF
     - clk_link
     - 4.0
     - u_rx_checker.crc_field_q[27]
     - u_rx_checker.port_data_q[157]
   * - hold, func, FF
     - clk_fab
     - 7.1
     - s_axi_araddr[22]
     - u_axi_slave_port.g_ar_entry[0].entry_q[34]
   * - hold, func, FF
     - pclk
     - 12.8
     - u_apb_regs.cfg_bus_q[1]
     - u_apb_regs.stat_copy_q[37]

The project checks of ``make signoff`` did not run after this run, because the FAIL stopped make.
On the identical route-8 database they pass (check_routed, check_layout, scan shift, reset X, NAK
loop, equivalence, check_abstract, hand-off port slacks, check_macro_power and check_ir with this
run's instance power), except check_handoff_timing: shift setup at SS reads 191.7 ps in the hand-off
session against 203.6 ps here, outside its 10 ps tolerance.

Power and IR once more, runs power-9 and power-9p
-------------------------------------------------

Run power-9 is ``signoff run signoff/d2d_bridge.toml --only power,ir`` on route-9 with the
committed limits. Both checks stopped as in signoff-4::

    OPEN  power        0 of 1 items passed, 524 s
            error run: power.macro_mw: fakeregfile_128x64 must be a macro of the layout, with a power above zero

Its instance report gives each register file 7.40 to 8.31 mW (``make check_macro_power``) and the
own solve reads 2.73% on VDD and 2.33% on VSS (``make check_ir``). To see whether the zero is what
stops the check, run power-9p took a scratch copy of the configuration, outside the repository, whose
limits differ only in 0.001 mW per register file (0.018 mW in all). There both checks ran::

    PASS  power        5 of 5 items passed, 504 s
    PASS  ir           2 of 2 items passed, 685 s
            drop/VDD: 2.3534 % (at most 3), 16.5 mV at clkbuf_leaf_182_clk_link (59.724, 38.07)
            drop/VSS: 2.2083 % (at most 3), 15.5 mV at rebuffer7099 (189.81, 107.46)
    figures: power_mw=182.76

So the sign-off's own solve is under 3% on both rails, and the own solve reads 0.38 and 0.12 points
above it. power-9p is a diagnosis, not a sign-off of the committed configuration. Both rows stay
open as tool items.

Run signoff-5
-------------

``make signoff`` on a clean checkout of commit fd52be7 (route-10, the changed ``link_ctrl``; the
rebuilt DEF is identical to route-10's). The sign-off took 52 minutes and ended::

    PASS  electrical   13 of 13 items passed, 491 s
    PASS  slack        36 of 36 items passed, 497 s
    OPEN  power        0 of 1 items passed, 1343 s
    OPEN  ir           0 of 1 items passed, 1343 s
    FAIL  goals        2 of 3 items passed, 0 s
            fail die_area_um2: 42641 (at most 42609)
    SIGNOFF FAIL d2d_bridge (not signed off): 25 passed; failed: goals; open: power, ir

Every other check passed: setup +12.9 ps, hold +7.9 ps, bench 17 of 17 items, coverage 100% and
100%, mutants 29 of 30 and 20 of 20, rtl 7 of 7, gatesim 24 of 24, DRC, LVS and routing. The
project checks ran after the sign-off, as ``make signoff`` now does, and all passed: check_routed,
check_layout, scan shift, reset X (194,248 output checks, none unknown), the NAK loop (9 link cycles
worst over 152 loops), equivalence (5,900 points), the hand-off checks (6 of 6 timing figures, 12 of
12 port figures at each corner), register-file power (7.40 to 8.31 mW) and the own drop solve
(2.51% on VDD and 2.31% on VSS at 181.0 mW).

The die area goal failed because the floorplan sized the box from the netlist ("fit" at 63% of
the L), and the new netlist gave 261.2 um in place of 261.1 um, 42,641 um2 against the 42,609 um2
of the outline at RTL freeze. The box width is now fixed at 261.1 um, the width that the fit gave
at freeze, and the floorplan check holds the die to it.

Run signoff-6
-------------

``make signoff`` on a clean checkout of commit 8c9b397 (rebuild from empty, then
``signoff run signoff/d2d_bridge.toml -j 8 --record``, 58 minutes, then the project checks). The
layout came out identical to run route-12 (DEF SHA-256 6f500f65). The run ended::

    PASS  electrical   13 of 13 items passed, 645 s
    PASS  slack        36 of 36 items passed, 652 s
    OPEN  power        0 of 1 items passed, 1469 s
    OPEN  ir           0 of 1 items passed, 1469 s
    PASS  goals        3 of 3 items passed, 0 s
    figures: ... die_area_um2=42608 ... setup_slack_ns=0.027989 hold_slack_ns=0.00693
    SIGNOFF OPEN d2d_bridge (not signed off): 26 passed; open: power, ir; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every check but the two tool items passed: lock, design, bench (17 of 17 items, the twelve runs
with the flush sweep among them), coverage (100% of 1,443 lines and 590 branches), mutants (29 of
30 and 20 of 20), gatesim 24 of 24, equiv, rtl 7 of 7, structure, crossings 7 of 7, placement,
macros, grid, routing, DRC, LVS, parasitics, electrical, slack 36 of 36, corners, clocks (port skew
12.8 ps at most), SDC, constraints, exceptions and the goals (die 42,608 um2, 1000 beats per 1000
fabric cycles each way). ``runs/signoff.csv`` holds the figures that the run recorded.

The project checks that ``make signoff`` runs after the sign-off all passed: check_routed,
check_layout, scan shift (16 chains, 24,522 flops), reset X (194,248 output checks, none unknown),
the NAK loop (9 link cycles worst over 152 loops), equivalence of the final netlist (EQUIVALENT,
5,900 points), the hand-off checks (check_abstract, 12 of 12 port figures at SS and at FF, 6 of 6
timing figures within 1.3 ps), register-file power (7.40 to 8.31 mW) and the own drop solve (2.52%
on VDD and on VSS at 183.0 mW).

.. list-table::
   :header-rows: 1

   * - check
     - signoff-4 (route-8)
     - signoff-6 (route-12)
   * - verdict
     - FAIL: electrical; open: power, ir
     - OPEN: power, ir
   * - slew violators
     - 1 (0.327 ns)
     - 0
   * - setup / hold
     - +13.7 / +4.0 ps
     - +28.0 / +6.9 ps
   * - die area
     - 42,608 um2
     - 42,608 um2
   * - hand-off shift setup against the sign-off
     - -11.9 ps (FAIL)
     - -0.02 ps
   * - flush request after a link reset
     - stale acknowledge hangs the fabric side (not in the sign-off's runs)
     - swept in the eleventh bench run, passes

Worst path of each clock at sign-off (``scripts/worst_paths.py`` on the run's timing reports):

.. list-table::
   :header-rows: 1

   * - check
     - clock
     - slack (ps)
     - startpoint
     - endpoint
   * - setup, func, SS
     - clk_link
     - 28.0
     - u_tx_packer.slot_q[169]
     - u_tx_packer.beat_term_q[26]
   * - setup, func, SS
     - clk_fab
     - 32.1
     - s_axi_awvalid
     - u_axi_slave_port.s_axi_awready
   * - setup, func, SS
     - pclk
     - 1309.4
     - apb_paddr[9]
     - u_apb_regs.u_data_gate.u_icg
   * - setup, shift, SS
     - crossing bound (max delay)
     - 199.1
     - u_in_crossing.g_queue[0].g_entry[38].value_q[3]
     - u_in_crossing.g_queue[0].head_next_q[3]
   * - hold, func and shift, FF
     - clk_fab
     - 6.9
     - u_in_crossing.g_queue[1].rd_bin_q[4]
     - u_in_crossing.g_queue[1].u_wr_sync.stage2_q[5]
   * - hold, func and shift, FF
     - clk_link
     - 7.6
     - u_rx_checker.port_data_q[25]
     - u_rx_checker.port_data_q[2]
   * - hold, func and shift, FF
     - pclk
     - 13.0
     - u_apb_regs.stat_copy_q[58]
     - u_apb_regs.cfg_bus_q[1]

The power and IR checks stop on the specification's macro power of 0, as in power-9, so the block
is not signed off. ``signoff run --release`` was not run, since the verdict is not PASS.

Run signoff-7
-------------

``make signoff`` on a clean checkout of commit 400d6b1, the second ``link_ctrl`` change (run
overlap-4), whose layout came out identical to route-13 (DEF SHA-256 0b4ed237). The sign-off took
58 minutes and ended::

    PASS  bench        17 of 17 items passed, 833 s
    PASS  slack        36 of 36 items passed, 557 s
    OPEN  power        0 of 1 items passed, 1351 s
    OPEN  ir           0 of 1 items passed, 1351 s
    PASS  mutants      2 of 2 items passed, 2110 s
    figures: ... die_area_um2=42608 ... setup_slack_ns=0.020534 hold_slack_ns=0.007745
    SIGNOFF OPEN d2d_bridge (not signed off): 26 passed; open: power, ir; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every check but the two tool items passed, with the ninth bench run now sweeping every reset over
every link cycle of the flush. Coverage is 100% of 1,448 lines and 593 branches. Mutants: 29 of 30
and 20 of 20, with a new draw after the RTL change. Mutant 31 (bit 6 of
``u_rx_checker.seq_distance`` stuck at 0 in ``seq_distance == 8'd0``) survives: it takes a flit 64
sequence numbers ahead for the expected one, and no run sends one, since the far die never has more
than 32 flits outstanding. It is listed, and has no better test yet. Mutant 10 was set aside by the
sign-off in this draw, and mutant 8 is proved equivalent as before. Port skew is 17.0 ps at most
(clk_fab, SS).

The project checks of the same ``make signoff`` all passed: check_routed, check_layout, scan shift,
reset X (194,248 checks, none unknown), the NAK loop (9 link cycles worst over 152 loops),
equivalence (EQUIVALENT, 5,900 points), check_abstract, hand-off ports (12 of 12 at SS and FF),
hand-off timing (6 of 6, within 0.15 ps), register-file power (7.40 to 8.31 mW) and the own drop
(2.82% on VDD, 2.18% on VSS at 181.0 mW).

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-6 (route-12)
     - signoff-7 (route-13)
   * - verdict
     - OPEN: power, ir
     - OPEN: power, ir
   * - setup / hold
     - +28.0 / +6.9 ps
     - +20.5 / +7.7 ps
   * - own drop VDD / VSS
     - 2.52% / 2.52%
     - 2.82% / 2.18%
   * - flush swept
     - last 24 link cycles
     - every link cycle, each reset

Worst paths at sign-off (``scripts/worst_paths.py``):

.. list-table::
   :header-rows: 1

   * - check
     - clock
     - slack (ps)
     - startpoint
     - endpoint
   * - setup, func, SS
     - clk_link
     - 20.5
     - u_tx_packer.slot_beat_q[0]
     - u_tx_packer.beat_term_q[12]
   * - setup, func, SS
     - clk_fab
     - 29.9
     - u_axi_master_port.u_read_remap.s1_far[10]
     - u_axi_master_port.u_read_remap.u_s2_gate.u_icg
   * - setup, func, SS
     - pclk
     - 1317.9
     - apb_paddr[9]
     - u_apb_regs.u_data_gate.u_icg
   * - setup, shift, SS
     - crossing bound (max delay)
     - 199.5
     - u_in_crossing.g_cmd[1].g_entry[1].value_q[5]
     - u_axi_master_port.u_read_remap.s1_far[5]
   * - hold, func and shift, FF
     - clk_link
     - 7.7
     - u_tx_packer.slot_q[200]
     - u_tx_packer.slot_q[236]
   * - hold, func and shift, FF
     - clk_fab
     - 9.8
     - u_axi_slave_port.write_retired[5]
     - u_axi_slave_port.g_write_slot[18].id_q[10]
   * - hold, func and shift, FF
     - pclk
     - 11.3
     - u_apb_regs.credit_shared_q[6]
     - u_apb_regs.hs_state_q[1]

``signoff run --release`` was not run, since the verdict is not PASS.

Power and IR tried again, run power-10
--------------------------------------

Run power-10 is ``signoff run signoff/d2d_bridge.toml --only power,ir --out
build/signoff/power10`` on route-13 (commit 5c63b6e, the same signoff 1.6d). Both checks stopped
as before, after 626 s::

    OPEN  power        0 of 1 items passed, 626 s
            error run: power.macro_mw: fakeregfile_128x64 must be a macro of the layout, with a power above zero

Both rows stay open as tool items in ``signoff/pending``.

Run pre14
---------

Run pre14 is ``signoff run signoff/d2d_bridge.toml -j 8 --out build/signoff/pre14`` on route-14,
in the working copy at commit 4962465 (the restart in INIT, runs/model.rst), without ``--record``.
It took 54 minutes, with other bench work running beside it, and ended::

    OPEN  power        0 of 1 items passed, 965 s
            error run: power.macro_mw: fakeregfile_128x64 must be a macro of the layout, with a power above zero
    PASS  slack        36 of 36 items passed, 857 s
    PASS  mutants      2 of 2 items passed, 1866 s
    SIGNOFF OPEN d2d_bridge (not signed off): 27 passed; open: power, ir; not applicable: frozen, antenna, rebuilt, levels, faults

Setup is +22.6 ps (clk_link, SS) and hold +7.9 ps (clk_link, FF). The power check stops as in
power-10, so both rows stay open as tool items. Mutants were 28 of 30 with survivors 10 and 27, on
the bench before ``read_ring`` (bench record). The release run follows on a clean checkout.

Run signoff-8
-------------

``make signoff`` on a clean checkout of commit ca7df52, with the restart in INIT and the bench's
``reset_fab_ack``, ``read_ring`` and ``reset_fab_init`` tests, whose layout came out identical to
route-14 (DEF SHA-256 a8de01fe). Flow, sign-off and project checks took 75 minutes, and the
sign-off ended::

    PASS  bench        17 of 17 items passed, 793 s
    PASS  coverage     8 of 8 items passed, 990 s
    OPEN  power        0 of 1 items passed, 1006 s
    OPEN  ir           0 of 1 items passed, 1006 s
    PASS  slack        36 of 36 items passed, 1194 s
    PASS  mutants      2 of 2 items passed, 1818 s
            note: survivor 10 (all): rtl/tx_arbiter.sv:77: u_link_ctrl.size_rres[6] stuck at 0 ...
    SIGNOFF OPEN d2d_bridge (not signed off): 26 passed; open: power, ir; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every check but the two tool items passed. The power check stops on the zero macro power as in
every run since power-9, so both rows stay open in ``signoff/pending``. Coverage is 100% of 1,452
lines and 595 branches. Mutants: 29 of 30 and 20 of 20. Mutant 27 is caught by ``read_ring`` and
mutant 8 is proved equivalent. Mutant 10 (bit 6 of the R reserved share) survives, because the
register refuses every value that would set it (interface, "Registers"). The twelve bench runs took
37.4 s of RTL simulation against the 40 s that the sign-off allows, so the margin is small. Port
skew is 16.1 ps at most (``clk_fab``, SS). The figures went into ``runs/signoff.csv``.

The project checks of the same ``make signoff`` all passed: the random-start runs (24 of 24),
check_routed, check_layout, scan shift (16 chains, 24,522 flops, 4,096 shift edges), reset X
(194,121 checks, none unknown), the NAK loop (9 link cycles worst over 152 loops), equivalence
(EQUIVALENT, 5,900 points), check_abstract, hand-off ports (12 of 12 func and 14 of 14 shift figures
at SS and FF), hand-off timing (6 of 6, within 2.5 ps), register-file power (7.40 to 8.31 mW) and
the own drop (2.55% on VDD, 2.53% on VSS at 182.0 mW).

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-7 (route-13)
     - signoff-8 (route-14)
   * - verdict
     - OPEN: power, ir
     - OPEN: power, ir
   * - setup / hold
     - +20.5 / +7.7 ps
     - +22.6 / +7.9 ps
   * - own drop VDD / VSS
     - 2.82% / 2.18%
     - 2.55% / 2.53%
   * - mutants, all / control
     - 29 of 30 / 20 of 20
     - 29 of 30 / 20 of 20
   * - lines / branches
     - 100% / 100%
     - 100% / 100%

Worst paths at sign-off (``scripts/worst_paths.py``):

.. list-table::
   :header-rows: 1

   * - check
     - clock
     - slack (ps)
     - startpoint
     - endpoint
   * - setup, func, SS
     - clk_link
     - 22.6
     - u_rx_checker.port_data_q[267]
     - u_rx_checker.crc_q[26]
   * - setup, func, SS
     - clk_fab
     - 27.6
     - m_axi_arready
     - u_axi_master_port.u_ar_skid_gate.u_icg
   * - setup, func, SS
     - pclk
     - 1304.2
     - apb_paddr[9]
     - u_apb_regs.u_data_gate.u_icg
   * - setup, shift, SS
     - crossing bound (max delay)
     - 210.1
     - u_in_crossing.g_queue[1].g_entry[6].value_q[2]
     - u_in_crossing.g_queue[1].head_current_q[2]
   * - hold, func and shift, FF
     - clk_link
     - 7.9
     - u_rx_checker.port_data_q[88]
     - u_rx_checker.port_data_q[280]
   * - hold, func and shift, FF
     - clk_fab
     - 8.6
     - u_axi_master_port.g_b_entry[0].entry_q[12]
     - u_axi_master_port.g_b_entry[1].entry_q[12]
   * - hold, func and shift, FF
     - pclk
     - 12.2
     - u_apb_regs.cfg_bus_q[4]
     - u_apb_regs.replay_timeout_q[4]

``signoff run --release`` was not run, since the verdict is not PASS.

Clean-clone CI, run ci-8
------------------------

Run ci-8 is ``.ci/run`` with an empty HOME and an empty environment on a fresh clone of commit
5bd6b84, the record of signoff-8. It passed all seven steps in 1,589 s (26 min 29 s)::

    passed ci-bench
    passed ci-random
    passed ci-flow
    passed ci-early
    passed ci-sim
    passed ci-equivalence
    passed ci-model
    7 passed, 0 failed

The model step now runs the three Murphi models after the reference model's tests (25 runs, every
one as expected, the longest ``flush_design_200mhz`` at 93 s).


Run signoff-9
-------------

``make signoff`` on a clean checkout of commit 2ea5c69, which takes the specification's 3 mW per
register file into the limits and drops the two tool rows of ``power`` and ``ir``. The layout came
out identical to route-14 (DEF SHA-256 a8de01fe). Flow, sign-off and project checks took 76 minutes,
and the sign-off ended::

    PASS  slack        36 of 36 items passed, 945 s
    PASS  bench        17 of 17 items passed, 1182 s
    PASS  rtl          7 of 7 items passed, 1283 s
            note: not a full proof: 101 of 77486 compare points rest on 20000 random cycles ...
    PASS  power        5 of 5 items passed, 1748 s
    PASS  ir           2 of 2 items passed, 2269 s
    PASS  drc          3 of 3 items passed, 2460 s
    PASS  mutants      2 of 2 items passed, 2588 s
    SIGNOFF PASS d2d_bridge: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The power and IR items of the run::

    total: 236.3 mW on the run test=workload,seed=1, mode func, corner TT
    annotated: 100 % (at least 95), of 379764 pins
    drop/VDD: 2.5177 % (at most 3), 17.6 mV at clkbuf_7_41__f_clk_link (31.941, 37.53)
    drop/VSS: 2.6136 % (at most 3), 18.3 mV at clkbuf_leaf_4__025688_ (189.54, 105.84)

Every project check of the same ``make signoff`` passed: the random-start runs (24 of 24),
check_routed, check_layout (clk_link insertion 232 to 324 ps at SS, skew 36.4 ps beyond the
offsets, offsets +58.8/+29.1 and +34.2/+19.1 ps, hold buffers 4.01%, SLVT 7.27%), scan shift, reset
X, the NAK loop (9 link cycles worst over 152 loops), equivalence (EQUIVALENT, 5,900 points),
hand-off ports and timing, register-file power (7.40 to 8.31 mW at Liberty power) and the own
drop, now with 3 mW added per register file (2.83% on each rail at 236.0 mW).

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-8 (fd010a2 limits)
     - signoff-9 (2ea5c69)
   * - verdict
     - OPEN: power, ir (tool items)
     - PASS, 28 checks
   * - power (workload, TT)
     - not run
     - 236.28 mW (195.11 mW in the macros)
   * - sign-off drop VDD / VSS
     - not run
     - 2.52% / 2.61%
   * - own drop VDD / VSS
     - 2.55% / 2.53% at 182.0 mW
     - 2.83% / 2.83% at 236.0 mW
   * - setup / hold
     - +22.6 / +7.9 ps
     - +22.6 / +7.9 ps
   * - port skew
     - 16.1 ps
     - 16.1 ps
   * - mutants, all / control
     - 29 of 30 / 20 of 20
     - 29 of 30 / 20 of 20
   * - lines / branches
     - 100% / 100%
     - 100% / 100%
   * - RTL simulation of the twelve runs
     - 37.4 s
     - 31.7 s
   * - register comparison with the RTL
     - 7 of 7, 101 points on random cycles
     - 7 of 7, 101 points on random cycles

The worst paths are those of signoff-8, to the picosecond, since the layout is the same. The run
time of the twelve bench runs moves with the machine's load (31.7 s here against 37.4 s before on
the same bench).

The register comparison with the RTL (``rtl``) proves 77,385 of 77,486 points and leaves 101 to 64
random runs of 20,000 cycles, with no difference. ``points.txt`` of the check lists them: the 32
bits of ``u_rx_checker.crc_q``, 32 of ``u_tx_packer.beat_term_q``, 8 of ``u_tx_packer.state_q``, 18
of ``u_tx_arbiter.crc_fix_q`` and 11 write-data bits (34 to 63) of replay macro 2, which hold the
flit's CRC field (beat bits 160 to 191). Every one is the output of a CRC-32 XOR network of
``crc32_beat`` over a 512-bit beat. Synthesis kept every register under its own name (24,522 kept,
none merged, in its register record) and wrote each XOR network anew, sharing XOR gates between the
32 output bits of one matrix, which is ordinary logic optimisation and not a setting of the script.
The RTL's form gives each bit its own XOR tree, so the two networks have few equal inner points,
and a SAT proof of two differently grouped parity trees over some 270 inputs is hard without XOR
reasoning. The miter that the check wrote (``abc.rest.aig``) still left 64 of the 101 undecided
after 200,000 conflicts each (ABC's ``&sat -C 200000`` on that file, 347 s). The cause therefore lies
in the comparison, not in the synthesis script or in register naming, and the script is unchanged.
The project's equivalence check, guided by the synthesis stages, proves the same netlist equal to
the RTL at its 5,900 compare points, the outputs and macro pins (these write-data bits among them),
with the registers free (EQUIVALENT).


Run release-11
--------------

``signoff run signoff/d2d_bridge.toml -j 8 --release --out build/signoff/release11`` on the build of
signoff-9 (the clean checkout of 2ea5c69), 53 minutes. With the release bars nothing may be open, and
the record check compares the main figures with ``runs/signoff.csv`` as renewed by signoff-9::

    PASS  rtl          7 of 7 items passed, 534 s
    PASS  slack        36 of 36 items passed, 722 s
    PASS  power        5 of 5 items passed, 1013 s
    PASS  ir           2 of 2 items passed, 1380 s
    PASS  mutants      2 of 2 items passed, 2026 s
    PASS  sdc          24 of 24 items passed, 3162 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS d2d_bridge: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The figures equal those of signoff-9. Release 1.1 is tagged on the commit that records these two
runs; the commits between 2ea5c69 and it change only documents and run records.


Clean-clone CI, runs ci-9 and ci-10
-----------------------------------

Run ci-9 is ``.ci/run`` with an empty HOME and an empty environment but for PATH, on a fresh clone
of commit 4dce593, the record of signoff-9 and release-11. It passed all seven steps but took
1,814 s (30 min 14 s), over the 30 minutes that CI aims at; the steps ran one after the other, the
Murphi models last (about 7 minutes). The ``ci`` target now starts the model step first, beside
the others, since it reads no build and uses few cores, and prints its output at the end. Run
ci-10, the same on a fresh clone of commit 50e2906 (tag v1.1), passed all seven steps in 1,366 s
(22 min 46 s)::

    passed ci-bench
    passed ci-random
    passed ci-flow
    passed ci-early
    passed ci-sim
    passed ci-equivalence
    passed ci-model
    7 passed, 0 failed

Run ci-11, the same on a fresh clone of commit 56e6afd (main with the release 1.2 work merged: the
models with the 100 MHz runs, the ECO patch, stage and configuration), passed all seven steps in
1,229 s (20 min 30 s).


Release 1.2: runs signoff-10, signoff-11 and release-12
-------------------------------------------------------

``make signoff`` now rebuilds release 1.1 and its functional ECO from the committed files, runs
the whole sign-off of both configurations with ``--record`` (``signoff/d2d_bridge.toml`` and
``signoff/d2d_bridge_feco.toml``), then the project's checks on both (``project-checks`` and
``feco_project_checks``). The release bars on the ECO's configuration run after it, on its build
(``make feco_release_run``).

Run signoff-10 was ``make signoff`` on a clean checkout of commit 2e98c17, which ran the ECO's
sign-off with ``--release --record``. The release's sign-off passed (SIGNOFF PASS d2d_bridge: 28
passed), and the ECO's ended at once::

    signoff run signoff/d2d_bridge_feco.toml -j 8 --release --out build/signoff/d2d_bridge_feco --record
    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

The run was stopped during the release's project checks, since the ECO's project checks read the
ECO's sign-off folder. Commit 6939307 makes the ECO's sign-off a plain run with ``--record`` and
puts the release bars in ``make feco_release_run``.

Run signoff-11 is ``make signoff`` on a clean checkout of commit 21cba9c beside the locked folder,
from an empty build folder (111 min, exit 0). Release 1.1's final DEF is again a8de01fe, and the
ECO's final DEF (f78deaef) equals that of run feco-5. The ECO stage reported::

    functional_eco: 29726 endpoints compared on 512 patterns, 5 changed
    functional_eco: 21 pairs proved, 2 refuted, 0 undecided
    functional_eco: 25 cells added (3 flops), 2 removed, 0 resized, 0 moved, 57 nets rerouted, 16 nets of the database reused, 0 repair rounds
    functional_eco: setup at SS, 9.9 ps before, 9.9 ps after
    functional_eco: hold at FF, 8.0 ps before, 8.0 ps after

(the flow's own timing, on the router's extraction). Both sign-offs passed::

    SIGNOFF PASS d2d_bridge: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

    PASS  lock         1 of 1 items passed, 0 s
    PASS  equiv        6 of 6 items passed, 318 s
    PASS  frozen       7 of 7 items passed, 329 s
            note: placement: frozen.except allows 2 changes
            note: clock_tree: frozen.except allows 3 changes
    PASS  crossings    8 of 8 items passed, 407 s
    PASS  slack        36 of 36 items passed, 571 s
    PASS  bench        17 of 17 items passed, 915 s
    PASS  ir           2 of 2 items passed, 1913 s
    PASS  mutants      2 of 2 items passed, 2035 s
    PASS  sdc          24 of 24 items passed, 2784 s
    PASS  goals        8 of 8 items passed, 0 s
    SIGNOFF PASS d2d_bridge_feco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The ECO's frozen items are ports, pins, pin_order, outline, placement and clock_tree, each "0
changes", and "0 frozen.except names that match no change". Its goals: cells_added 25 (at most
60), cells_removed 2 (10), cells_resized 0 (10), cells_moved 0 (20), nets_rerouted 78 (200), the
die area 42,608 um2 (42,609) and the throughput goals 1000 and 1000. The sign-off counts 78
rerouted nets against the release's final DEF, the ECO stage 57 of its own; the shift repair and
the final limit round add the rest. Every project check of both passed; ``runs/signoff.csv``
did not change (the figures equal those of signoff-9 and feco-5).

Timing before and after the ECO, worst slack by group (``scripts/worst_paths.py``; slack in ps):

==========================  ================  ==================
mode, corner, check, group  release 1.1       ECO'd block
==========================  ================  ==================
func SS setup clk_link      +22.6             +22.6
func SS setup clk_fab       +27.6             +30.0
func SS setup pclk          +1,304.2          +1,304.2
func SS setup path delay    +148.0            +148.0
func FF hold clk_link       +7.9              +7.9
func FF hold clk_fab        +8.6              +8.6
func FF hold pclk           +12.2             +12.2
func SS hold clk_link       +22.2             +22.2
func SS hold clk_fab        +24.2             +24.2
shift SS setup path delay   +210.1            +210.1
shift SS setup clk_fab      +5,531.6          +5,529.2
shift FF hold clk_link      +7.9              +7.9
==========================  ================  ==================

The worst ``clk_fab`` setup path is the same in both, ``m_axi_arready`` to the clock gate of the
AR skid buffer, and reads 2.4 ps better on the ECO'd block; the cause was not traced. Run feco-5's row in the
run table gave ``clk_fab`` as +27.6 ps, release 1.1's figure; on the same DEF its report reads
+30.0 ps, and the row is corrected.

=========================================  =====================  =====================
figure (signoff-11)                        release 1.1            ECO'd block
=========================================  =====================  =====================
port skew                                  16.1 ps                16.1 ps
power / drop VDD / drop VSS                236.28 mW, 2.5177%,    236.29 mW, 2.5177%,
                                           2.6136%                2.6133%
placed cells, cell area                    96,815, 16,154.3 um2   96,838, 16,157.2 um2
registers, timed endpoints                 24,522, 104,420        24,525, 104,432
wire length, vias                          955,259 um, 1,104,723  955,553 um, 1,105,098
coverage lines / branches                  100% / 100%            100% / 100%
mutants, all / control                     29 of 30 / 20 of 20    29 of 30 / 20 of 20
RTL simulation of the twelve runs          26.8 s                 30.5 s
=========================================  =====================  =====================

The project checks of the ECO'd block (``feco_project_checks``) read as in run feco-checks-1:
bench from random starts 24 of 24, routed checks 8 of 8, layout checks 0 failed (clk_link
insertion 232.2 to 323.9 ps at SS, skew 36.4 ps, offsets +58.8/+29.1 and +34.2/+19.1 ps, hold
buffers 4.01%, SLVT 7.27%), scan shift through 16 chains and 24,525 flops, reset X 0 unknown in
194,121 checks, NAK loop 9 link cycles worst over 152 loops, both equivalence checks EQUIVALENT,
hand-off ports 12 of 12 and 14 of 14 at SS and FF, hand-off timing 6 of 6, register-file power and
the project's drop 2.83% on each rail. ``feco_compare_views`` found the same pins and arcs in all
four timing models, with the moved input requirements that the integration notes list.

Run release-12 is ``make feco_release_run`` (``signoff run signoff/d2d_bridge_feco.toml -j 8
--release --out build/signoff/d2d_bridge_feco_release``) on the build of signoff-11, 49 minutes.
With the release bars nothing may be open, and the record check compares the main figures with
``runs/signoff.csv`` as signoff-11 wrote it::

    PASS  frozen       7 of 7 items passed, 271 s
    PASS  bench        17 of 17 items passed, 854 s
    PASS  mutants      2 of 2 items passed, 1656 s
    PASS  sdc          24 of 24 items passed, 2932 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS d2d_bridge_feco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Its figures equal those of the ECO's sign-off in signoff-11 but for the RTL simulation time of the
twelve runs (24.5 s against 30.5 s, the machine's load). Release 1.2 is tagged v1.2 on the commit
that records these runs; the commits between 21cba9c and it change only documents, run records,
the listing option of the view comparison and the committed picture.

Clean-clone CI, run ci-12
-------------------------

Run ci-12 is ``.ci/run`` with an empty HOME and an empty environment but for PATH, on a fresh
clone of commit 88b8197 (tag v1.2). It passed all seven steps in 1,028 s (17 min 8 s)::

    passed ci-bench
    passed ci-random
    passed ci-flow
    passed ci-early
    passed ci-sim
    passed ci-equivalence
    passed ci-model
    7 passed, 0 failed

The power-recovered block
=========================

The block ``d2d_bridge_lp`` is release 1.2's function with an integrated clock gate (ICGx4) on each
of the 36 register-file clock pins, synthesized and laid out again at 1.5 GHz in release 1.1's
place. ``make lp`` builds it in ``build/d2d_bridge_lp`` from a copy of the released sources with
the patches of ``eco/`` and ``lp/register_file_gates.patch`` applied, and
``signoff/d2d_bridge_lp.toml`` judges it. Every layout run below used 8 threads. The runs below are
those of release 1.4, before ``eco/port_drain_bursts.patch``; release 1.5's layout of the block is in
"The drain race and the open-burst limit".

Where release 1.2's power goes, run power-lp-0
----------------------------------------------

``signoff run signoff/d2d_bridge_feco.toml --only power`` on release 1.2's build (final DEF
f78deaef)::

    figures: power_mw=236.29
    internal_power_mw 161.08  switching_power_mw 18.76  leakage_power_mw 2.45
    clock_power_mw 11.35  sequential_power_mw 16.28  combinational_power_mw 13.56  macro_power_mw 195.11

From ``power/instances.tsv``, the register files' Liberty power is 141.11 mW: the replay bank
65.98 mW (8.21 to 8.31 mW a macro), the inbound crossing 37.80 mW and the outbound crossing
37.33 mW (7.40 to 7.61 mW a macro). Internal power is 8.085 mW in every replay macro and 7.270 mW in
every crossing macro, which is 1.345 pJ on each edge of each clock pin: 4.035 mW for a ``clk_link``
pin and 3.228 mW for a ``clk_fab`` pin. The limits' 3 mW per register file adds 54.00 mW, and the
standard cells draw the remaining 41.19 mW. The plan's figures (about 137 mW of clock-pin power,
54 mW, 43 mW of cells) agree.

Enable duty, run duty-1
-----------------------

``make enable_duty`` runs the bench's workload test (seed 1) on release 1.2's RTL with a wrapper
that counts each register-file enable from link-up to the end::

    DUTY link_cycles 3368 fab_cycles 2691 wr 0.7886 rd 0.7886 in_w 0.7601 out_r 0.7601 in_r 0.9513 out_w 0.9513

The replay bank's write and read enables are high on the same 78.9% of link cycles, so control
flits are neither written nor read there (review row P7), and the replay pins are busy less than
the 86% at which gating alone would miss the goal (row P6). The estimate from these duties is
about 25 mW saved, 211 mW in all; the plan's 81% gives 216 mW. The wrapper was seen to fail on a
bad link period (the simulator stops at time 0 and the target exits 1).

First layout, run lp-1
----------------------

Synthesis of the patched copy: 74,829 cells, 24,526 registers (``rd_gate_q`` is the one register
more than release 1.2's 24,525), 36 ICGx4. Placed timing at SS with scan flops, clock gates, OCV,
uncertainty and the skew schedule as ideal latency (``make lp_stage STAGE=timing``)::

    timing: clk_link setup WNS 28.2 ps TNS 0.0 ps, 0 failing endpoints
    timing: clk_fab setup WNS 42.2 ps TNS 0.0 ps, 0 failing endpoints
    timing: clk_link hold WNS -45.5 ps (replay read address at the +60 ps read clock, repaired after the tree)

The worst setup paths are the RX checker's CRC (``u_rx_checker.port_data_q[306]`` to ``crc_q[25]``,
+28.2 ps) and the TX packer's CRC terms (+29.3 ps), as in release 1.2. The gates' enables, timed at
each gate's clock input with the lead that the tree will build (``make lp_stage
STAGE=macro_gate_slack``)::

    gates: 36 register-file clock gates, worst enable setup 110.4 ps at SS, hold 47.0 ps at FF

.. list-table:: Enable slack of the gates, placed (ps)
   :header-rows: 1

   * - gates
     - enable
     - setup at SS
     - hold at FF
     - the macro pin's own enable, setup at SS
   * - replay read (8)
     - ``rd_gate_q``
     - 411.0 to 421.8
     - 47.0 to 56.5
     - 296.7 to 314.5
   * - replay write (8)
     - ``wr_valid``
     - 188.7 to 328.8
     - 119.5 to 182.4
     - 266.7 to 405.1
   * - outbound crossing read, link (5)
     - ``ram_ren``
     - 110.4 to 186.3
     - 133.2 to 172.8
     - 184.0 to 262.3
   * - outbound crossing write, fabric (5)
     - ``ram_wen``
     - 259.1 to 399.3
     - 133.5 to 191.6
     - 340.1 to 463.6
   * - inbound crossing write, link (5)
     - ``ram_wen``
     - 361.7 to 376.8
     - 103.2 to 117.2
     - 439.7 to 453.0
   * - inbound crossing read, fabric (5)
     - ``ram_ren``
     - 332.3 to 385.1
     - 147.0 to 178.1
     - 385.0 to 441.5

Every gate meets with its pin's own enable or with ``rd_gate_q``, so no other gate needs a
registered copy. The copy's own input path, from the arbiter's issue logic, is not among the worst.

The clock tree through the gates
--------------------------------

The tree builder gave each gate's output a BUFx12f of its own and balanced the gate's clock input
as a sink, so the macro pins came 28 to 42 ps early and were driven by a buffer, not by the gate.
The tree step (``flow/cts.tcl``) now takes those 36 buffers out, measures each macro pin against
its target (the mean arrival of the clock's registers plus the pin's offset), moves the gate's
input up the tree one level where the pin is late, and adds delay buffers ahead of the gate where it
is early. The schedule's group loop leaves gated pins alone. In the final run (lp-5)::

    cts: 36 buffers after register-file clock gates taken out
    cts: 36 macro gates balanced, worst pin 7.0 ps from its target at SS
    cts: skew group replay_read, 0 leaf nets, 0 buffers, planned 60.0 ps, measured 58.3 ps at SS

21 gates moved up one level and 15 stayed. 29 gates have one or two delay buffers ahead of them and
7 none, and every pin stands within -2.0 to +7.0 ps of its target. The first attempt, before the
buffers after the gates were found, left the replay read pins at +5 to +17 ps instead of +60, since
the pins behind the buffers were not found by name (review row P12's risk, seen and mended before
routing).

Routed, lp-1's layout measured 239.7 to 325.5 ps of ``clk_link`` insertion at SS (release 1.2: 232
to 324), skew beyond the offsets 42.0 / 31.1 ps at SS / FF (36.4 / 27.0), replay read offset +52.3 /
+23.1 ps of +60 / +31, remap +41.2 / +22.0 of +40 / +21, hold buffers 4.10% of cell area and SLVT
7.68% of cells (``make check_layout``).

The sign-off's power, slack, electrical and clocks checks on lp-1 (``--only`` with its own
``--out``)::

    PASS  power        5 of 5 items passed
    PASS  clocks       22 of 22 items passed
    PASS  electrical   13 of 13 items passed
    FAIL  slack        34 of 36 items passed
            fail hold/func/FF: -0.00092 ns (at least 0), rx_data[57] to u_rx_checker.port_data_q[57]$_DFF_P_/D
    figures: power_mw=203.93 setup_slack_ns=0.017061 hold_slack_ns=-0.00092

The gating alone took the block from 236.29 to 203.93 mW, 16 mW under the goal. The one hold miss is
a PHY input whose budget counts from a reference register that the sign-off picks in its FF session
(``u_in_crossing.g_queue[0].g_entry[56].value_q[5]``, behind a clock gate, at 142.0 ps), while the
layout's session picks another and read the same path with 8 ps or more to spare.

Closure and power recovery, runs lp-2 to lp-5
---------------------------------------------

The ECO stage on the routed database takes two options of the configuration (``LP_LAYOUT_OPTIONS``
in ``flow/lp.mk``): a hold margin on the PHY inputs while it repairs hold, and power recovery after
the repairs.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - ECO session, worst setup (ps)
     - routed, router's extraction, setup / hold (ps)
     - result
   * - lp-2
     - PHY and AXI input hold margin 5 ps; the repair's own power recovery
     - 16.6
     - +12.4 / +7.3
     - the repair's recovery changed no cell; the margin repaired no port, so the ports read 8 ps or more here
   * - lp-3
     - SLVT to LVT by slack
     - n/a
     - n/a
     - stopped: a dont_touch cell of the reset bypass; such cells are now skipped
   * - lp-4
     - PHY input margin 12 ps; SLVT to LVT where the path keeps 10 ps, then setup repair by Vt swaps and sizing
     - 10.0
     - -4.9 / +7.7
     - 6,615 cells to LVT; too thin for the router's extraction, which reads 9 to 15 ps worse
   * - lp-5
     - as lp-4, keeping 20 ps
     - 18.6
     - +4.5 / +9.4
     - 6,298 of 7,421 SLVT cells to LVT (SLVT 1.2% of cells)

The ECO session times the sign-off's extraction of the routed block. The router's own extraction,
which the flow's final timing reads, stays 9 to 15 ps below it after the ECO's routing, so lp-5 keeps
20 ps in the ECO session.

Whole sign-off on release 1.1's grid, run signoff-lp-1
------------------------------------------------------

``make lp_signoff_run`` (``signoff run signoff/d2d_bridge_lp.toml -j 8 --record``) on lp-5's build
(commit 83a9ea7, final DEF e3472328), with nothing else running until its bench, coverage and
mutant checks had ended, 47 minutes::

    SIGNOFF PASS d2d_bridge_lp: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    figures: ... synth_cells=74920 die_area_um2=42608 cell_area_um2=16156 power_mw=203.42
             period_ns=0.6666 setup_slack_ns=0.017945 hold_slack_ns=0.007217

.. list-table:: Timing against release 1.2 (sign-off, worst by group)
   :header-rows: 1

   * - figure
     - release 1.2 (signoff-13)
     - power-recovered block (signoff-lp-1)
   * - setup at SS, ``clk_link``
     - +22.6 ps
     - +17.9 ps (RX checker CRC)
   * - setup at SS, ``clk_fab``
     - +30.0 ps
     - +19.5 ps (outbound crossing read pointer to its register file)
   * - hold at FF
     - +7.9 ps
     - +7.2 ps (``m_axi_rdata[68]``)
   * - shift setup at SS (path delay)
     - met
     - +191.1 ps
   * - port skew at the port registers
     - 16.1 ps
     - 16.8 ps (``clk_fab``, FF)
   * - static drop, VDD / VSS
     - 2.52% / 2.61%
     - 2.98% / 2.51%
   * - RTL simulation of the twelve bench runs
     - 33.9 s
     - 29.3 s
   * - coverage, lines and branches
     - 100% / 100%
     - 100% / 100%
   * - mutants caught, all / control
     - 29 of 30 / 20 of 20
     - 27 of 30 (1 more proved equivalent) / 19 of 20

The sign-off times every gate's clock-gating check in both modes (clocks, 22 of 22) and the gates'
enables with the rest (slack, 36 of 36). The frozen check reads 0 changes of ports, pins, pin order
and outline against release 1.1's final DEF, and the macros and the power grid's special wires are
those of release 1.1's DEF (18 of 18 macros at the same place and orientation, and the same
SPECIALNETS section).

The VDD drop rose from 2.52% to 2.98% of the 3% limit although the block draws less. Its worst point
(32.6, 44.6 um) lies in the TX arm beside the replay bank, the spot where the 1.6 GHz grade's
estimate also peaked (run ir-estimate-1); the new placement puts more of the TX logic and the ECO's
hold buffers over that stretch of rail. The project's own solve on the same build and workload
(``make lp_project_checks``) failed::

    FAIL static drop VDD: 3.19% (22.3 mV) at 203.0 mW, limit 3%
    PASS static drop VSS: 2.74% (19.2 mV) at 203.0 mW, limit 3%

Every other project check passed on signoff-lp-1's build: bench from random starts 24 of 24, layout
checks, scan shift of 16 chains and 24,526 flops, reset X with 0 unknown outputs, NAK loop 9 link
cycles over 152 loops, the equivalence check EQUIVALENT with the patched RTL, the hand-off abstract, ports and
timing, and the register files' power (6.16 to 6.19 mW for each replay macro, at least 3 mW). This
report is the reason to leave release 1.1's grid: the block takes the 1.6 GHz grade's M5 strap pairs
over the TX arm and under the RX arm's crossing macros (``GRID_BAND_STRAPS`` in the layout options;
run lp-6), with the macros, bumps and M6 to M9 straps unchanged.

Three mutants survive where release 1.2's draw left one. Mutant 11 (bit 6 of the RRES credit size
stuck at 0) is the survivor of every configuration, since the register refuses every value that
would set that bit. Mutants 9 (``rd_gate_q`` stuck at 1) and 91 (``start_data`` stuck at 1 in the
copy's input) open the replay read gates on more edges, and mutant 16 (the scan enable inverted at
one replay write gate) opens that gate on every edge. The macros' own enables still select every
access, so all three change power only and no functional test can catch them (review row P16). The
replay controller's assertion that ``rd_gate_q`` equals ``rd_en`` catches the first two in RTL
simulation (a copy loaded with 1 fails the first bench run), but the sign-off draws its mutants in a
synthesized netlist, where assertions do not exist. The sign-off proved one other gate mutant
equivalent (mutant 8, a clock gate's enable stuck at 1) and did not settle these three. They stay
listed.

Power by group
--------------

.. list-table:: Sign-off power in the full-rate workload (mW, TT)
   :header-rows: 1

   * - group
     - release 1.2 (power-lp-0)
     - gated, lp-1
     - recovered, signoff-lp-1
     - with the M5 straps, signoff-lp-2
   * - register files, Liberty
     - 141.11
     - 110.10
     - 110.13
     - 110.13
   * - register files, the limits' 3 mW each
     - 54.00
     - 54.00
     - 54.00
     - 54.00
   * - clock tree cells (``clock_power_mw``), the 36 gates included
     - 11.35
     - 9.96
     - 9.96
     - 10.70
   * - registers (``sequential_power_mw``)
     - 16.28
     - 16.51
     - 16.33
     - 16.50
   * - logic (``combinational_power_mw``)
     - 13.56
     - 13.36
     - 13.00
     - 13.10
   * - leakage, all cells (part of the above)
     - 2.45
     - 2.47
     - 2.39
     - 2.40
   * - total (goal at most 220.0)
     - 236.29
     - 203.93
     - 203.42
     - 204.44

.. list-table:: Register files by bank (mW, Liberty)
   :header-rows: 1

   * - bank
     - release 1.2
     - signoff-lp-1
     - saved
   * - replay (8, both pins on ``clk_link``)
     - 65.98
     - 49.33
     - 16.65
   * - inbound crossing (5, write on ``clk_link``, read on ``clk_fab``)
     - 37.80
     - 30.56
     - 7.24
   * - outbound crossing (5, write on ``clk_fab``, read on ``clk_link``)
     - 37.33
     - 30.23
     - 7.10

The gating saved 31.0 mW of register-file power, more than the estimate of 25 mW, because the
sign-off's window is the steady part of the workload while the duty count of run duty-1 starts at
link-up. The crossings' savings are almost all on their link-side pins, whose enables are high on
76% of cycles, against 95% on the fabric side. The 36 gates draw 0.57 mW. The clock tree draws
1.4 mW less, since each gate stands where a leaf buffer's load was and the tree builder's buffer
after each gate was taken out.

Recovery (lp-5 against lp-1) gained 0.51 mW: 6,298 SLVT cells back to LVT (SLVT from 7.7% to 1.2%
of cells) took 0.36 mW from the logic, 0.18 mW from the registers and 0.08 mW of leakage. The
repair's own power recovery changed no cell (lp-2), and downsizing beyond that was not tried. Hold
buffers draw 1.72 mW (1.85 mW in release 1.2); none can go, since each mends a hold check.

With the M5 straps (lp-6) the tree and the ECO differ: the clock cells draw 0.74 mW more and 4,530
SLVT cells went back to LVT against 6,298, so the block draws 1.0 mW more than signoff-lp-1, still
15.6 mW under the goal.

Idle power, runs idle-1 and idle-2
----------------------------------

``make idle_power`` (release 1.2's final netlist, run idle-1) and ``make lp_idle_power`` (signoff-lp-1's
netlist, run idle-2; signoff-lp-2's, run idle-3) simulate the routed netlist with the link up and no AXI traffic, over 2 us from
1 us after reset (3,001 link cycles, 82 or 83 control flits sent, no DATA flit), and time the
activity at TT over OpenROAD's extraction. Every pin was annotated from the simulation. The script
was seen to fail on a missing activity file, an empty one, a low annotated share and a window that
starts before link-up.

.. list-table:: Idle power (mW, TT); the limits' 3 mW per register file is not added
   :header-rows: 1

   * - group
     - release 1.2, fabric 1.2 GHz
     - release 1.2, fabric 100 MHz
     - power-recovered, fabric 1.2 GHz
     - power-recovered, fabric 100 MHz
   * - register files
     - 139.52
     - 109.93
     - 2.32
     - 2.32
   * - clock tree cells
     - 8.16
     - 4.77
     - 6.21
     - 3.44
   * - registers
     - 4.29
     - 3.02
     - 4.28
     - 3.03
   * - logic
     - 1.34
     - 1.34
     - 1.25
     - 1.25
   * - total
     - 153.30
     - 119.06
     - 14.06
     - 10.04

On lp-6's netlist (run idle-3, the released block's grid with the M5 straps) the block draws 14.88 mW
at 1.2 GHz and 10.31 mW at 100 MHz: register files 2.32 mW, clock tree cells 6.95 / 3.65 mW,
registers 4.36 / 3.09 mW, logic 1.25 mW.

In idle every register-file clock pin stays still, so each macro keeps only its leakage (0.129 mW).
The gating saves 139 mW with the fabric at 1.2 GHz and 109 mW in the chip's low-power state at
100 MHz, against the plan's "about 100 mW" for the link-side pins alone. These are records of the
runs, not limits. The activity has no glitches (zero-delay simulation), the far die is the bench's
model, and fillers and tap cells have no Liberty power.

The grid, runs lp-6 and signoff-lp-2
------------------------------------

lp-6 (commit fbf7740) builds the block again from the power grid on with the 1.6 GHz grade's M5 strap
pairs (27.0 um and 15 pairs, 129.6 um and 20 pairs), the same grid shapes as the grade's. The
straps take M5 tracks over the TX arm, so the ECO session read 1.0 ps of setup before its repair
(16.6 ps in lp-5); recovery then took 4,530 SLVT cells back to LVT and the setup repair left 19.7 ps.
The tree step placed every gated macro pin within -5.3 to +8.7 ps of its target (26 gates moved up
one level and one two levels; 31 with one or two delay buffers ahead), and the replay read group
measured +60.2 ps at CTS. The flow's routed timing, on the router's extraction, read +2.9 ps
(``clk_link``) and +4.7 ps (``clk_fab``) of setup and +6.2 ps of hold.

``make lp_signoff_run`` on lp-6's build (final DEF 78ba551b), with nothing else running until its
bench, coverage and mutant checks had ended, 45 minutes::

    SIGNOFF PASS d2d_bridge_lp: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    figures: ... synth_cells=74920 die_area_um2=42608 cell_area_um2=16112 power_mw=204.44
             period_ns=0.6666 setup_slack_ns=0.016936 hold_slack_ns=0.006051

.. list-table:: The block against release 1.2 (sign-off, and the project's checks on the same build)
   :header-rows: 1

   * - figure
     - release 1.2 (signoff-13)
     - signoff-lp-1 (release 1.1's grid)
     - signoff-lp-2 (with the M5 straps)
   * - power in the workload
     - 236.29 mW
     - 203.42 mW
     - 204.44 mW
   * - setup at SS, ``clk_link`` / ``clk_fab``
     - +22.6 / +30.0 ps
     - +17.9 / +19.5 ps
     - +20.0 / +16.9 ps
   * - hold at FF
     - +7.9 ps
     - +7.2 ps
     - +6.1 ps
   * - port skew at the port registers
     - 16.1 ps
     - 16.8 ps
     - 29.0 ps (``clk_fab``, SS; budget 41.7 ps)
   * - static drop, sign-off, VDD / VSS
     - 2.52% / 2.61%
     - 2.98% / 2.51%
     - 2.02% / 2.14%
   * - static drop, the project's solve
     - 2.83% / 2.83%
     - 3.19% / 2.74% (fail)
     - 2.07% / 2.36%
   * - ``clk_link`` insertion at SS
     - 232 to 324 ps
     - 240 to 326 ps
     - 251 to 337 ps
   * - ``clk_link`` skew beyond the offsets, SS / FF
     - 36.4 / 27.0 ps
     - 42.1 / 31.2 ps
     - 50.1 / 31.5 ps
   * - replay read and remap offsets, SS
     - +58.8 / +34.2 ps
     - +52.2 / +41.1 ps
     - +53.0 / +36.4 ps
   * - hold buffers over cell area
     - 4.01%
     - 4.22%
     - 3.74%
   * - SLVT share of cells
     - 7.27%
     - 1.23%
     - 1.86%
   * - RTL simulation of the twelve bench runs
     - 33.9 s
     - 29.3 s
     - 23.6 s
   * - mutants caught, all / control
     - 29 / 20
     - 27 (1 proved equivalent) / 19
     - 27 (1 proved equivalent) / 19
   * - cells (layout report)
     - 96,838
     - 96,758
     - 96,036

The project's checks on lp-6's build (``make lp_project_checks``) all pass: bench from random starts
24 of 24, routed checks (8 groups, router DRC 0), layout checks as in the table, scan shift of 16
chains and 24,526 flops, reset X with 0 unknown outputs, NAK loop 9 link cycles over 152 loops,
the equivalence check EQUIVALENT with the patched RTL (scan_en held at 0), hand-off abstract, ports (12 of 12 and
14 of 14 figures in each mode) and timing (6 of 6), the register files' power, the project's drop
solve 2.07% / 2.36%, and the timing models against release 1.2's (same 2,681 pins and 5,325 arcs;
the moves are in the integration notes). The same three mutants survive as in signoff-lp-1.

Releases 1.1, 1.2 and 1.3 rebuild byte for byte with the final flow: in a fresh clone of fbf7740 with
an empty build, ``make gds feco_gds`` and ``make grade_stage STAGE=gds`` gave final DEFs a8de01fe,
f78deaef and a5be0d7b (run rebuild-5). The same held after the tree step's change (rebuild-3, in the
working build) and after the ECO stage's options (rebuild-4).

Continuous integration, run ci-14
---------------------------------

``.ci/run`` with an empty HOME and environment on a fresh clone of fbf7740: 8 passed, 0 failed, in
1,212 s. Its ci-lp step builds the power-recovered block through detailed routing, runs its routed
checks and proves its final netlist equal to the patched RTL; the grade's flow left CI for it.

Release bars on the block's own build, run release-lp-0
--------------------------------------------------------

``make lp_release_run`` on signoff-lp-2's build, as a first look before the clean run::

    SIGNOFF PASS d2d_bridge_lp: 30 passed; not applicable: antenna, rebuilt, levels, faults

It compares the figures with the record that signoff-lp-2 wrote. It does not stand in for the
release run on the build of ``make signoff``.

The release run, signoff-14 and release-14
------------------------------------------

``make signoff`` on a fresh clone of commit cf40ca2 with an empty build folder, from 20:38 to 00:20 UTC
(3 h 42 min), on that commit from start to end. It cleaned and rebuilt all four configurations, ran
the project's checks that read only the builds two at a time at 4 threads, then the whole sign-off of
each configuration with ``--record``, one at a time with nothing else running, then the checks that
read the sign-offs, and ``make bench_times``. It exited 0::

    SIGNOFF PASS d2d_bridge: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS d2d_bridge_feco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS d2d_bridge_1600: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS d2d_bridge_lp: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The final DEFs came out as a8de01fe (release 1.1), f78deaef (release 1.2), a5be0d7b (release 1.3)
and 78ba551b (the power-recovered block), the same bytes as signoff-13 and signoff-lp-2, and
``--record`` rewrote ``runs/signoff.csv`` with the same figures. Every project check of every
configuration passed: bench from random starts 24 of 24 each, routed and layout checks, scan shift of
16 chains (24,522 flops in release 1.1, 24,525 in 1.2 and 1.3, 24,526 in the block), reset X, the NAK
loop (9 link cycles over 152 loops at 1.5 GHz; 10 over 163 in the grade), the equivalence checks,
hand-off abstract, ports and timing (6 of 6 figures each), register-file power, the project's drop
solve (1.1 and 1.2: 2.83% / 2.83%; 1.3: 2.47% / 2.84%; the block: 2.07% / 2.36%), and the block's
timing models against release 1.2's (2,681 pins and 5,325 arcs in both, as on signoff-lp-2's build).

.. list-table:: Each configuration's bench, coverage and mutant checks in signoff-14, each sign-off alone on the machine (``make bench_times``)
   :header-rows: 1

   * - configuration
     - RTL simulation of the twelve bench runs
     - margin to 40 s
     - bench check
     - coverage check
     - mutant check
   * - release 1.1 (``d2d_bridge``)
     - 22.9 s
     - 17.1 s
     - 661 s
     - 839 s
     - 1,636 s
   * - release 1.2 (``d2d_bridge_feco``)
     - 23.4 s
     - 16.6 s
     - 767 s
     - 875 s
     - 1,538 s
   * - release 1.3 (``d2d_bridge_1600``)
     - 22.9 s
     - 17.1 s
     - 880 s
     - 578 s
     - 1,599 s
   * - the block (``d2d_bridge_lp``)
     - 24.7 s
     - 15.3 s
     - 955 s
     - 1,021 s
     - 1,835 s

In signoff-13 the twelve bench runs of release 1.1 took 39.6 s beside another configuration's
project checks; alone they take 22.9 s.

Then ``make lp_release_run`` on the same build (run release-14)::

    SIGNOFF PASS d2d_bridge_lp: 30 passed; not applicable: antenna, rebuilt, levels, faults

It ran from 00:21 to 01:02 UTC (2,532 s for the longest group) and compared the figures with the record
that signoff-14 wrote: record 19 of 19 items, goals 4 of 4 (power at most 220.0 mW). The
equivalence group compares with ``scan_en`` held at 0 and leaves 106 of 77,534 compare points to
20,000 random cycles; the mutant group lists survivors 9, 11, 16 and 91, as in signoff-lp-2.

Continuous integration on the release commit, run ci-15
-------------------------------------------------------

``.ci/run`` with an empty HOME and environment on a fresh clone of cf40ca2, started after
release-14 had ended: 8 passed, 0 failed, in 1,387 s (ci-bench, ci-random, ci-flow, ci-early,
ci-sim, ci-equivalence, ci-lp, ci-model).

What did not run
----------------

The release bars of releases 1.1 to 1.3 were not run again on this build (release-11, release-12 and
release-13 passed on their own builds, and this run rebuilt the same DEFs). The idle power runs were
not repeated on this build; their figures come from idle-1 and idle-3, idle-3 on signoff-lp-2's
build, which has the same final DEF.

# Haridwar-D2D

Haridwar-D2D is one link of an AXI die-to-die bridge with link-level retry, built in ASAP7 as one flat
level, `d2d_bridge`. Local AXI4 traffic (256-bit data, 48-bit address, 12-bit IDs) enters `s_axi_` on
the 1.2 GHz fabric clock, crosses into the link clock through a two-clock SRAM FIFO, and leaves as
256-byte flits of four 512-bit beats on the PHY's TX port. Flits from the far die are checked by
CRC-32 and sequence number, recovered by go-back-N replay from a 32-flit buffer, and reach `m_axi_`
through a second crossing and two ID remap tables. APB on its own 200 MHz clock holds the credit
limits, the replay timeout and the error counters. The block holds 18 register-file macros and sits
on an L beside the PHY, which takes the notch at the south-east corner.

The block comes in two speed grades with the same ports, pins and outline: the link clock at 1.5 GHz
(releases 1.1 and 1.2, `signoff/d2d_bridge.toml` and `signoff/d2d_bridge_feco.toml`) and at 1.6 GHz
(the grade `d2d_bridge_1600`, `signoff/d2d_bridge_1600.toml`, release 1.3). The power-recovered block
`d2d_bridge_lp` (`signoff/d2d_bridge_lp.toml`, release 1.4) has release 1.2's
function at 1.5 GHz with a clock gate on each of the 36 register-file clock pins.

Release 1.5 mends two faults in the last three configurations: a request taken at `s_axi_` in the
first cycle of a drain escaped the drain, and `m_axi_` could present a new AW while four presented
bursts still had W beats to send. Release 1.2's configuration takes the mends as an ECO on release
1.1's routed database together with the flush wait, the grade as an ECO on its own released layout,
and the power-recovered block in a new layout. **Release 1.1 carries both faults**, since its RTL and
database stay frozen. The drain race needs a fabric clock slow enough that the link side's flush
request is already visible when the drain begins (it was seen at 100 to 200 MHz), and the burst
limit an `m_axi_` slave that takes W beats more slowly than AWs.

![the power-recovered block routed, at a glance: macros, the register files' clock gates, placement density, pin groups and clock roots](runs/d2d_bridge_lp_glance.png)

The specification, interface, link loops, integration notes and design review are in
[doc/](doc/index.rst), and the run records in [runs/](runs/runs.rst).

## Targets and results

The columns come from run signoff-15: the whole sign-off of each configuration with `--record`, one
at a time, on builds of the committed files up to commit beedd88 (release 1.1's sign-off ran at
68ca5d3, whose inputs for it are the same), and the project's own checks of each configuration.
Release 1.1's figures equal signoff-14's but for the bench time. `make signoff` on a fresh clone
was not run for release 1.5. The idle power figures come from runs idle-1 and idle-3, on release
1.2 and release 1.4, and were not measured again.

| target | specification | release 1.1, 1.5 GHz | release 1.5 in release 1.2's place, 1.5 GHz | release 1.5, 1.6 GHz grade | release 1.5, power-recovered, 1.5 GHz |
|---|---|---|---|---|---|
| `clk_link` period | 666.6 / 625.0 ps | 666.6 ps | 666.6 ps | 625.0 ps | 666.6 ps |
| power in the sign-off's workload (3 mW per register file; 3.2 at 1.6 GHz) | at most 220.0 mW for the power-recovered block | 236.3 mW | 236.3 mW | 251.2 mW | 206.2 mW |
| setup at SS with OCV, `func` and `shift` | met | +22.6 ps (clk_fab +27.6) | +22.6 ps (clk_fab +11.1) | +30.9 ps (clk_fab +22.5) | +20.8 ps (clk_fab +20.8) |
| hold at SS and FF, clock-gate enables included | met | +7.9 ps | +3.1 ps | +6.4 ps | +7.2 ps |
| port skew at the port registers | within the budgets | 16.1 ps | 15.9 ps | 15.4 ps | 18.4 ps |
| slew, load and fanout | no violator | 0 | 0 | 0 | 0 |
| static drop per rail (3 mW per register file; 3.2 at 1.6 GHz) | at most 3% | 2.52% VDD, 2.61% VSS | 2.52%, 2.61% | 2.44%, 2.58% | 2.03%, 2.15% |
| the project's own drop solve | at most 3% | 2.83% | 2.83% | 2.47%, 2.84% | 2.07%, 2.37% |
| router DRC, kit DRC deck, LVS | clean | 0, pass, pass | 0, pass, pass | 0, pass, pass | 0, pass, pass |
| signal routing M1 to M7, power on M8 and M9 | met | met | met | met | met |
| die area | at most 42,609 um2 | 42,608 um2 | 42,608 um2 | 42,608 um2 | 42,608 um2 |
| frozen against release 1.1 | 0 changes | n/a | 0 (placement and clock tree too, 50 cells excepted) | 0 (ports, pins, pin order, outline) | 0 (ports, pins, pin order, outline) |
| ECO size against release 1.1 (added, removed, resized, moved, nets) | the configuration's ceilings: 150, 60, 10, 20, 550 | n/a | 117, 44, 0, 0, 425 | n/a (110, 45, 0, 1 and 192 touched nets against release 1.3) | n/a |
| `clk_link` insertion at SS | at most 380 ps | 232 to 324 ps | 232 to 324 ps | 254 to 326 ps | 251 to 338 ps |
| `clk_link` skew beyond the offsets, SS / FF | at most 60 ps | 36.4 / 27.0 ps | 36.4 / 26.9 ps | 38.2 / 27.9 ps | 37.1 / 28.0 ps |
| skew offsets in the routed block | within 15 ps | replay +58.8 of +60, remap +34.2 of +40 | replay +58.8, remap +34.3 | replay +43.1 of +40, remap +34.4 of +40 | replay +54.0 of +60, remap +37.1 of +40 |
| hold buffers over standard-cell area | under 7% | 4.01% | 4.01% | 3.67% | 3.60% |
| SLVT share of cells | at most 35% | 7.3% | 7.3% | 10.5% | 0.6% |
| NAK to first replayed beat, routed netlist | within 10 link cycles | 9 | 9 | 10 (see open items) | 9 |
| throughput, writes and reads both ways | 1000 beats per 1000 fabric cycles | 1000 | 1000 | 1000 | 1000 |
| coverage, lines and branches | 90% | 100% | 100% | 100% | 100% |
| mutants caught, all / control | 26 of 30 / 14 of 20 | 29 / 20 | 29 (1 more proved equivalent) / 20 | 29 (1 more proved equivalent) / 20 | 27 (1 more proved equivalent) / 19 |
| RTL simulation of the twelve bench runs | at most 40 s | 19.0 s | 22.7 s | 21.6 s | 20.4 s |
| scan shift, reset X, equivalence with the RTL | pass | pass | pass | pass | pass |
| hand-off views against the flat block | within tolerance | pass | pass | pass | pass |
| bench from random start states | pass | 24 of 24 | 24 of 24 | 24 of 24 | 24 of 24 |
| idle power, link up and no AXI traffic, fabric at 1.2 GHz / 100 MHz | a record, no limit | n/a | 153.3 / 119.1 mW (release 1.2, idle-1) | n/a | 14.9 / 10.3 mW (release 1.4, idle-3) |
| cells | about 80,000 placed | 96,815 | 96,888 | 96,782 | 95,969 |

## Releases

| release | commit of its figures | change | verdict |
|---|---|---|---|
| 1.0 | ca7df52 (signoff-8) | first whole sign-off of the routed block | SIGNOFF OPEN: power and drop unjudged, since the limits then counted 0 mW per register file |
| 1.1 | 2ea5c69 (signoff-9; release bars, release-11) | the limits with 3 mW per register file; layout of 1.0 | SIGNOFF PASS |
| 1.2 | 21cba9c (signoff-11; release bars, release-12) | the flush request at fabric clocks down to 100 MHz, as an ECO on 1.1's routed block | SIGNOFF PASS |
| 1.3 | 94c7654 (signoff-13; release bars, release-13) | the 1.6 GHz grade, 1.2's function laid out again at 625 ps; 1.1 and 1.2 rebuild byte for byte | SIGNOFF PASS for all three configurations, and the release bars on the grade |
| 1.4 | cf40ca2 (signoff-14; release bars, release-14) | the power-recovered block, 1.2's function with gated register-file clocks, laid out again at 1.5 GHz; 1.1 to 1.3 rebuild byte for byte | SIGNOFF PASS for all four configurations, and the release bars on the power-recovered block |
| 1.5 | beedd88 (signoff-15) | the drain race and the open-burst limit mended in release 1.2's place (a second ECO on release 1.1's database), in the grade (an ECO on its released layout) and in the power-recovered block (laid out again); release 1.1 unchanged | SIGNOFF PASS for all four configurations; the release bars were not run |

The run records hold the detail: [runs/signoff.rst](runs/signoff.rst) for releases 1.0 to 1.2,
[runs/eco.rst](runs/eco.rst) for the ECO, [runs/grade.rst](runs/grade.rst) for the grade,
[runs/lp.rst](runs/lp.rst) for the power-recovered block and [runs/drain.rst](runs/drain.rst) for
release 1.5.

## Open items

- Release 1.1 carries the drain race and the open-burst fault; its RTL and database stay frozen.
- Release 1.5 was signed off configuration by configuration in three checkouts; `make signoff` on a fresh clone and the release bars were not run for it.
- The functional ECO stage proves every endpoint whose signatures are equal, which takes 8 minutes; a pair that the solver cannot decide counts as changed, and the stage stops if its copy is not proved either.
- Hold in release 1.2's place is +3.1 ps (an `open_count` flop of the ECO, from the read remap table), against +7.9 ps before the ECO, and its `clk_fab` setup +11.1 ps against +30.0 ps.
- The bench checks every test for a request taken at `s_axi_` after a link reset with one `clk_fab` edge of allowance for a late synchronizer, so a ready register that falls one edge late is caught only by the outcome of `drain_race`; the check does not cover a link-down by a received INIT or a fabric restart.
- The patched link monitor accepts a DATA or CTRL flit for 16 link cycles after `rst_fab_n` where the link could be up, which the sweep of `reset_fab_init` needs once drained requests wait for the next session.
- The power-recovered block was laid out again for release 1.5; its figures (206.2 mW, port skew 18.4 ps) replace release 1.4's (204.4 mW, 29.0 ps), and its idle power was not measured again.
- Three mutants of the power-recovered block survive that change power only (9, 16 and 91: a replay gate opened on more edges); the sign-off draws them in a netlist without the RTL's assertion and did not prove them equivalent.
- The ECO stage of the power-recovered block repairs the PHY inputs' hold with a 12 ps margin, since the sign-off picks the port budgets' reference register in its FF session differently from the layout (run lp-1).
- Standard-cell recovery gained 0.5 mW on release 1.1's grid (SLVT back to LVT, run lp-5); the layout's own power recovery changed nothing and downsizing was not tried.
- CI builds release 1.1 and the power-recovered block; the ECO of release 1.2's place and the 1.6 GHz grade's flow run in `make signoff` only.
- The flush model's settle-wait check fails at a 100 MHz fabric clock in the 1.6 GHz grade (listed in `signoff/pending`); the clear check and liveness hold.
- The NAK loop reads 10 of its 10 link cycles in one phase of the RX and TX flits, met by a grade run; the 1.5 GHz releases have the same loop (review row G12).
- The hand-off timing check times functional mode in OpenSTA and shift mode in the layout tool, since each timer departs from the sign-off in the other mode (run handoff-grade-1).
- Review row T1's hang with edge-aligned clocks rests on the model; zero-delay bench runs do not reach it at either link clock.
- The register comparison leaves about 105 CRC-32 points of 77,495 to random cycles; the equivalence checks prove the netlists.
- The functional ECO stage's gates, net replacements and reused nets are proposed by signatures on 512 patterns and each is proved before it is applied; the paired equivalence check backs the result of both ECOs.
- The cause of release 1.2's moved `rx_data` input requirements was not traced to single nets.
- The flow's placement and global-route estimates do not track the sign-off's extraction; only the ECO stages of the grade and the power-recovered block read it (run corr-3).
- Mutant 10 survives in every configuration, because the register refuses every value that would set the mutated bit.
- The twelve bench runs took 19.0 to 22.7 s of the 40 s that the sign-off allows in signoff-15, with the project's checks of another configuration beside each sign-off, and took up to 39.6 s beside other work in signoff-13; `make signoff` runs each sign-off alone.
- The bench sees the link clock at 626 ps for 625 ps, since the simulator rounds the half period up.
- ASAP7 has no LVS deck and the register files no layout; the sign-off traces metal to pins and takes the macros as their LEF.
- The timing models cannot carry the reset and scan `-to` exceptions, and the LEF cannot state the L outline (integration notes).
- The project's gate simulations run without delays, and the scan test shifts only.

## Building and testing

The test command is `make ci` (`.ci/run` installs what it needs and calls it). It runs the sign-off's
lock, design, bench, coverage and mutant checks on release 1.1, its flow through detailed routing
with the floorplan, routed and layout checks, the early sign-off on the placed DEF, scan shift, reset
and NAK-loop simulations on the routed netlist, equivalence of the final netlist, the bench from
random start states, the power-recovered block's flow through detailed routing with its routed
checks and equivalence, and the reference model's tests and the Murphi models beside the others. The
1.6 GHz grade's flow is left to `make signoff`, since three flows do not fit in 30 minutes. The last
line counts the steps that passed and failed. Run ci-16, `.ci/run` with an empty HOME and environment
on a fresh clone of commit beedd88 (release 1.5's code), passed all eight steps in 1,495 s beside
the grade's sign-off; the commits after it change documents and run records only.

| command | what it does |
|---|---|
| `make` | release 1.1 to GDS with its pictures and hand-off views |
| `make synth` ... `make final gds` | one stage of release 1.1's flow, each redone only when an input's content changes |
| `make feco` | release 1.2's configuration: the ECO of every patch in `eco/` (the flush wait, the drain and open-burst mends) on release 1.1's routed database |
| `make grade` | the 1.6 GHz grade to GDS with its pictures and hand-off views: its layout on the flush patch's sources (release 1.3), then the later patches as an ECO on it; `make grade_stage STAGE=...` runs one target of it |
| `make lp` | the power-recovered block to GDS with its pictures and hand-off views; `make lp_stage STAGE=...` runs one target of it |
| `make signoff` | a clean rebuild of all four configurations, the project's checks that read only the builds, the whole sign-off of each with `--record` alone, the checks that read the sign-offs, and each configuration's bench time |
| `make feco_release_run grade_release_run lp_release_run` | the release bars, after `make signoff` |
| `make project-checks feco_project_checks grade_project_checks lp_project_checks` | the project's own checks on each configuration |
| `make idle_power lp_idle_power` | idle-link power of release 1.2 and of the power-recovered block, fabric at 1.2 GHz and 100 MHz |
| `make enable_duty macro_gate_slack` | the register files' enable duty in the workload; the gates' enable slack, placed (`lp_stage STAGE=...`) |
| `make correlation schedule_slack` | routed timing by group on the router's and the sign-off's extraction; slack on both sides of each skew group |
| `make feco_withdraw_sweep grade_withdraw_sweep` | the flush sweeps at 100 to 300 MHz at each link clock |
| `make model` | the Murphi models, each rule switched off in turn (needs the Debian package rumur) |

The project needs the installed sign-off command `signoff`, OpenROAD, KLayout's Python module,
Verilator, Python 3 with pytest and the ASAP7 platform under `$FLOW_HOME`. The locked limits are
`signoff/*.limits.toml`, and the open items `signoff/pending`. The synthesis, layout, simulation and
equivalence tools, their versions and the steps they run are in [tools/](tools/README.rst). Build
output goes to `build/`.

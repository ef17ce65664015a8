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
function at 1.5 GHz with a clock gate on each of the 36 register-file clock pins, and draws 204.4 mW
in the sign-off's workload against 236.3 mW.

![the power-recovered block routed, at a glance: macros, the register files' clock gates, placement density, pin groups and clock roots](runs/d2d_bridge_lp_glance.png)

The specification, interface, link loops, integration notes and design review are in
[doc/](doc/index.rst), and the run records in [runs/](runs/runs.rst).

## Targets and results

All columns come from run signoff-14, `make signoff` on a fresh clone of commit cf40ca2 with an
empty build folder, on that commit from start to end. It rebuilt all four configurations from the
committed files (final DEFs a8de01fe, f78deaef, a5be0d7b and 78ba551b, the first three as released,
the last as in signoff-lp-2), ran the project's checks of each, and the whole sign-off of each with
nothing else on the machine; every figure equals that of signoff-13 and signoff-lp-2 except the bench
times. The release bars then passed on the power-recovered block's configuration (run release-14).
The idle power figures come from runs idle-1 and idle-3.

| target | specification | release 1.1, 1.5 GHz | release 1.2, 1.5 GHz | release 1.3, 1.6 GHz | release 1.4, power-recovered, 1.5 GHz |
|---|---|---|---|---|---|
| `clk_link` period | 666.6 / 625.0 ps | 666.6 ps | 666.6 ps | 625.0 ps | 666.6 ps |
| power in the sign-off's workload (3 mW per register file; 3.2 at 1.6 GHz) | at most 220.0 mW for 1.4 | 236.3 mW | 236.3 mW | 251.1 mW | 204.4 mW |
| setup at SS with OCV, `func` and `shift` | met | +22.6 ps (clk_fab +27.6) | +22.6 ps (clk_fab +30.0) | +31.0 ps (clk_fab +30.6) | +20.0 ps (clk_fab +16.9) |
| hold at SS and FF, clock-gate enables included | met | +7.9 ps | +7.9 ps | +6.4 ps | +6.1 ps |
| port skew at the port registers | within the budgets | 16.1 ps | 16.1 ps | 15.3 ps | 29.0 ps |
| slew, load and fanout | no violator | 0 | 0 | 0 | 0 |
| static drop per rail (3 mW per register file; 3.2 at 1.6 GHz) | at most 3% | 2.52% VDD, 2.61% VSS | 2.52%, 2.61% | 2.43%, 2.58% | 2.02%, 2.14% |
| the project's own drop solve | at most 3% | 2.83% | 2.83% | 2.47%, 2.84% | 2.07%, 2.36% |
| router DRC, kit DRC deck, LVS | clean | 0, pass, pass | 0, pass, pass | 0, pass, pass | 0, pass, pass |
| signal routing M1 to M7, power on M8 and M9 | met | met | met | met | met |
| die area | at most 42,609 um2 | 42,608 um2 | 42,608 um2 | 42,608 um2 | 42,608 um2 |
| frozen against release 1.1 | 0 changes | n/a | 0 (placement and clock tree too, 5 cells excepted) | 0 (ports, pins, pin order, outline) | 0 (ports, pins, pin order, outline; macros and M6 to M9 as 1.1, the grade's M5 straps) |
| `clk_link` insertion at SS | at most 380 ps | 232 to 324 ps | 232 to 324 ps | 254 to 326 ps | 251 to 337 ps |
| `clk_link` skew beyond the offsets, SS / FF | at most 60 ps | 36.4 / 27.0 ps | 36.4 / 27.0 ps | 38.2 / 27.9 ps | 50.1 / 31.5 ps |
| skew offsets in the routed block | within 15 ps | replay +58.8 of +60, remap +34.2 of +40 | same | replay +43.1 of +40, remap +34.3 of +40 | replay +53.0 of +60, remap +36.4 of +40 |
| hold buffers over standard-cell area | under 7% | 4.01% | 4.01% | 3.67% | 3.74% |
| SLVT share of cells | at most 35% | 7.3% | 7.3% | 10.5% | 1.9% |
| NAK to first replayed beat, routed netlist | within 10 link cycles | 9 | 9 | 10 (see open items) | 9 |
| throughput, writes and reads both ways | 1000 beats per 1000 fabric cycles | 1000 | 1000 | 1000 | 1000 |
| coverage, lines and branches | 90% | 100% | 100% | 100% | 100% |
| mutants caught, all / control | 26 of 30 / 14 of 20 | 29 / 20 | 29 / 20 | 29 / 20 | 27 (1 more proved equivalent) / 19 |
| RTL simulation of the twelve bench runs, each sign-off alone | at most 40 s | 22.9 s | 23.4 s | 22.9 s | 24.7 s |
| scan shift, reset X, equivalence with the RTL | pass | pass | pass | pass | pass |
| hand-off views against the flat block | within tolerance | pass | pass | pass | pass |
| bench from random start states | pass | 24 of 24 | 24 of 24 | 24 of 24 | 24 of 24 |
| idle power, link up and no AXI traffic, fabric at 1.2 GHz / 100 MHz | a record, no limit | n/a | 153.3 / 119.1 mW (idle-1) | n/a | 14.9 / 10.3 mW (idle-3) |
| cells | about 80,000 placed | 96,815 | 96,838 | 96,716 | 96,036 |

## Releases

| release | commit of its figures | change | verdict |
|---|---|---|---|
| 1.0 | ca7df52 (signoff-8) | first whole sign-off of the routed block | SIGNOFF OPEN: power and drop unjudged, since the limits then counted 0 mW per register file |
| 1.1 | 2ea5c69 (signoff-9; release bars, release-11) | the limits with 3 mW per register file; layout of 1.0 | SIGNOFF PASS |
| 1.2 | 21cba9c (signoff-11; release bars, release-12) | the flush request at fabric clocks down to 100 MHz, as an ECO on 1.1's routed block | SIGNOFF PASS |
| 1.3 | 94c7654 (signoff-13; release bars, release-13) | the 1.6 GHz grade, 1.2's function laid out again at 625 ps; 1.1 and 1.2 rebuild byte for byte | SIGNOFF PASS for all three configurations, and the release bars on the grade |
| 1.4 | cf40ca2 (signoff-14; release bars, release-14) | the power-recovered block, 1.2's function with gated register-file clocks, laid out again at 1.5 GHz; 1.1 to 1.3 rebuild byte for byte | SIGNOFF PASS for all four configurations, and the release bars on the power-recovered block |

The run records hold the detail: [runs/signoff.rst](runs/signoff.rst) for releases 1.0 to 1.2,
[runs/eco.rst](runs/eco.rst) for the ECO, [runs/grade.rst](runs/grade.rst) for the grade and
[runs/lp.rst](runs/lp.rst) for the power-recovered block.

## Open items

- The power-recovered block's port skew on `clk_fab` is 29.0 ps of its 41.7 ps budget, against 16.1 ps in release 1.2.
- Three mutants of the power-recovered block survive that change power only (a replay gate opened on more edges); the sign-off draws them in a netlist without the RTL's assertion and did not prove them equivalent.
- The ECO stage of the power-recovered block repairs the PHY inputs' hold with a 12 ps margin, since the sign-off picks the port budgets' reference register in its FF session differently from the layout (run lp-1).
- Standard-cell recovery gained 0.5 mW on release 1.1's grid (SLVT back to LVT, run lp-5); the layout's own power recovery changed nothing and downsizing was not tried.
- CI builds release 1.1 and the power-recovered block; the 1.6 GHz grade's flow runs in `make signoff` only.
- The flush model's settle-wait check fails at a 100 MHz fabric clock in the 1.6 GHz grade (listed in `signoff/pending`); the clear check and liveness hold.
- The NAK loop reads 10 of its 10 link cycles in one phase of the RX and TX flits, met by a grade run; the 1.5 GHz releases have the same loop (review row G12).
- The hand-off timing check times functional mode in OpenSTA and shift mode in the layout tool, since each timer departs from the sign-off in the other mode (run handoff-grade-1).
- Review row T1's hang with edge-aligned clocks rests on the model; zero-delay bench runs do not reach it at either link clock.
- The register comparison leaves about 105 CRC-32 points of 77,495 to random cycles; the equivalence checks prove the netlists.
- The ECO stage picks changed endpoints by signatures on 512 random patterns, backed by the paired equivalence check.
- The cause of release 1.2's moved `rx_data` input requirements was not traced to single nets.
- The flow's placement and global-route estimates do not track the sign-off's extraction; only the ECO stages of the grade and the power-recovered block read it (run corr-3).
- Mutant 10 survives in every configuration, because the register refuses every value that would set the mutated bit.
- The twelve bench runs take 22.9 to 24.7 s of the 40 s that the sign-off allows with each sign-off alone on the machine (signoff-14), and took up to 39.6 s beside other work (release 1.1 in signoff-13); `make signoff` runs each sign-off alone.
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
line counts the steps that passed and failed. Run ci-15, `.ci/run` with an empty HOME and environment
on a fresh clone of commit cf40ca2 (release 1.4's figures), passed all eight steps in 1,387 s; the
commits after it change documents and run records only.

| command | what it does |
|---|---|
| `make` | release 1.1 to GDS with its pictures and hand-off views |
| `make synth` ... `make final gds` | one stage of release 1.1's flow, each redone only when an input's content changes |
| `make feco` | release 1.2: the flush ECO on release 1.1's routed database |
| `make grade` | release 1.3: the 1.6 GHz grade to GDS with its pictures and hand-off views; `make grade_stage STAGE=...` runs one target of it |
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

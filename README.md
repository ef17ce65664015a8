# Haridwar-D2D

Release 1.0. **The block is not signed off**: the whole sign-off of the released design (run
signoff-7) ends SIGNOFF OPEN, with every check passed except `power` and `ir`, which the sign-off
command cannot run with the specification's macro power of 0 (see "What is closed and what is open").

Haridwar-D2D is one link of an AXI die-to-die bridge with link-level retry, built in ASAP7 as one flat
level, `d2d_bridge`. Local AXI4 traffic (256-bit data, 48-bit address, 12-bit IDs) enters `s_axi_` on
the 1.2 GHz fabric clock, crosses into the 1.5 GHz link clock through a two-clock SRAM FIFO, and leaves
as 256-byte flits of four 512-bit beats on the PHY's TX port. Flits from the far die are checked by
CRC-32 and sequence number, recovered by go-back-N replay from a 32-flit buffer, and reach `m_axi_`
through a second crossing and two ID remap tables. APB on its own 200 MHz clock holds the credit limits,
the replay timeout and the error counters. The block holds 18 register-file macros and sits on an L
beside the PHY, which takes the notch at the south-east corner.

![the routed block at a glance: macros, placement density, pin groups and clock roots, power mesh dimmed](runs/d2d_bridge_glance.png)

The full routed layout with its grid is [runs/d2d_bridge_routed.png](runs/d2d_bridge_routed.png). The
specification is in [doc/](doc/index.rst): the plan with its floorplan, clocking, sizes and margins
(`doc/specification.rst`), the ports, registers and flit format (`doc/interface.rst`), the credit and
NAK loops (`doc/link_loops.rst`), the integration notes for the chip (`doc/integration.rst`) and the
design review table.

## RTL freeze and outline

The RTL was frozen at commit a2f727f. Three changes followed, each with its reason in the run
records. The replay controller gets one bit, DATA or CTRL, in place of the far flit type, whose
unread bit 0 synthesis dropped (register comparison of run signoff-3). Two changes in `link_ctrl`
mend hangs of the flush handshake that the reset sweeps found: the link side waits 16 link cycles
after going down before it raises a flush request, so that a late acknowledge of a request withdrawn
by `rst_link_n` is not taken for the new one (runs overlap-1 to overlap-3), and it starts the flush
again when it sees a fabric restart between acknowledge and INIT, since a fabric reset can acknowledge
a request on its reset edge and then wait in its drain (run overlap-4). The die's bounding box is the outline of RTL
freeze, 261.100 x 163.188 um (42,608 um2 against the goal of 42,609 um2), the L with its south-east
notch of 156.6 x 81.6 um blocked, and the routed block's cells, taps and macros fill 70.3% of the L
(29,826 um2).

## Targets and results

Figures are from the whole sign-off signoff-7, run by `make signoff` on a clean checkout of commit
400d6b1, whose layout is identical to run route-13 (same DEF), and from the project checks of that
same `make signoff`, unless a row names another run. Release 1.0 is tagged on commit 5c63b6e. Later
commits leave the RTL, constraints and layout alone. They add timing models of scan shift (run
handoff-2), fix a race in the bench's AXI slave and add the bench's runs from random start states in
the project's simulator (run random-2), and retry the sign-off's power check (run power-10). The
sign-off's lock, design, bench, coverage and mutant checks passed again on the changed bench, in the
CI run of commit 7f236c9 (survivor: mutant 31). No whole sign-off has run since signoff-7. Run
records are in [runs/](runs/runs.rst).

| target | specification | measured | run |
|---|---|---|---|
| setup, all clocks, SS, extracted wires, func and shift | met | +20.5 ps worst (clk_link, func, SS) | signoff-7 |
| hold, FF and SS, func and shift | met | +7.7 ps worst (clk_link, FF) | signoff-7 |
| slew, load and fanout limits | met | 0 violators (13 of 13 items) | signoff-7 |
| port skew at the port registers | within the budgets | 17.0 ps worst (clk_fab, SS) | signoff-7 |
| static IR drop, each rail | at most 3% | 2.82% VDD, 2.18% VSS (own solve with the sign-off's instance power; the sign-off's check cannot run) | signoff-7 |
| register-file power in the IR workload | at least 3 mW each | 7.40 to 8.31 mW, all 18 | signoff-7 |
| router DRC, kit DRC deck, LVS, routing | none | 0, pass, pass, pass | signoff-7 |
| die area | at most 42,609 um2 | 42,608 um2 | signoff-7 |
| clk_link insertion delay | at most 380 ps | 247 to 345 ps at SS, 145 to 196 ps at FF | signoff-7 |
| clk_link skew beyond the planned offsets | at most 60 ps | 41.5 ps at SS, 20.7 ps at FF | signoff-7 |
| skew schedule offsets (replay +60/+31, remap +40/+21 ps) | within 15 ps | +63.2/+33.8 and +33.2/+12.3 ps | signoff-7 |
| hold-buffer area over standard-cell area | under 7% | 3.56% | signoff-7 |
| SLVT share of cells | at most 35% | 6.7% | signoff-7 |
| NAK to first replayed beat on the routed netlist | within 10 link cycles | 9 worst over 152 loops | signoff-7 |
| scan shift, reset X, equivalence of the final netlist | pass | 16 chains; 0 unknown; EQUIVALENT (5,900 points) | signoff-7 |
| register comparison with the RTL, crossings, gate simulation | pass | pass (rtl 7 of 7, crossings 7 of 7, gatesim 24 of 24) | signoff-7 |
| throughput, writes and reads both ways | 1000 beats per 1000 fabric cycles | 1000 each | signoff-7 |
| coverage, lines and branches | 90% | 100.0% and 100.0% | signoff-7 |
| mutants caught | 26 of 30, 14 of 20 in control | 29 of 30, 20 of 20 (survivor: mutant 31) | signoff-7 |
| hand-off views against the flat block | within tolerance | LEF pins and obstructions pass; port slacks within 12 ps at SS and FF; hand-off SDC, netlist and SPEF within 0.2 ps of the sign-off's worst slacks | signoff-7 |
| scan shift timing models against the flat block | within tolerance | scan and PHY output port slacks within 10.3 ps at SS and FF (14 of 14 figures a corner) | handoff-2 |
| bench from random start states in the project's simulator | pass | 24 of 24 runs (twelve runs, two starts each, 24 different start states) | random-2 |
| cells | about 80,000 placed | 74,678 synthesized, 95,084 after layout | route-13 |

## What is closed and what is open

Closed: the specification, the review table, both Murphi models, the Python reference model, every RTL
unit at full size with its 18 macros, the testbench with twelve runs from a random start state
(coverage and mutants above their bars), constraints for `func` and `shift` with the skew schedule,
the layout through scan stitching, clock trees with the skew schedule, routing on M2 to M7, the ECO
stages with a final limit repair on extracted wires, GDS and the hand-off views with their checks. The
whole sign-off signoff-7 ends **SIGNOFF OPEN** with 26 checks passed and `power` and `ir` open as
tool items, and every project check of `make signoff` passes.

Open:
- The sign-off's `power` and `ir` checks stop on the specification's `macro_mw` of 0 for both register
  files ("must be a macro of the layout, with a power above zero"), after writing the instance power
  report. Both are listed as tool items in `signoff/pending`. The project's own static solve from the
  bump points with that instance power (`make check_ir`, 2.82% on VDD and 2.18% on VSS) and the per-macro power
  check (`make check_macro_power`) stand in. A diagnostic run on route-9 with a scratch copy of the
  limits at 0.001 mW per macro (run power-9p, not committed) let the sign-off solve the drop: 2.35%
  on VDD and 2.21% on VSS, where the own solve read 2.73% and 2.33%. That run is a diagnosis, not a
  sign-off of the committed configuration. Tried again on route-13 in run power-10, the check stops
  in the same way.
- `signoff run ... --release` was not run, since the sign-off does not pass. Release 1.0 goes out from
  route-13 with the two tool items listed, and the block is not signed off.
- The reset sweeps cover every pclk cycle of a register handshake, every link cycle of the flush after
  `rst_link_n` for each reset and all three together, 8 link cycles after an AW, and `rst_link_n`
  falling 0 to 1.95 ns after `rst_fab_n` rises. The opposite overlap orders were swept only in a local
  copy of the bench. Both sweeps found a hang of the flush handshake, and each was fixed in `link_ctrl`
  after RTL freeze.
  The 16-cycle wait before a flush request is derived for fabric clocks down to about 300 MHz, and
  the withdrawn request is simulated at a 1.2 GHz fabric clock only. The Murphi model of the link
  protocol was not extended to the withdrawn flush request.
- The random start now runs in both simulators. In the project's simulator the bridge runs in two
  states, a mode that the simulator marks as a trial. Its first runs found a race in the bench's AXI
  slave (a flag read by `wready` was updated blocking on the clock edge), which failed the
  backpressure run there and is fixed. The RTL's own assertions are off until every reset has been
  applied and the link is up.
- The bench's INIT-gap allowance after a fabric restart (200 link cycles) is an estimate: the interface
  gives no upper bound on the flush.
- Mutant 31 survives in signoff-7 (bit 6 of `u_rx_checker.seq_distance` stuck at 0 in the in-sequence
  compare): no run sends a flit 64 sequence numbers ahead, which the 32-flit window never produces.
  It has no better test yet. Mutant 10 (bit 6 of the R reserved share) was set aside by the sign-off
  in that run; in earlier runs it survived, since a write that sets it is refused.
- No LVS deck exists for ASAP7 and the register files have no layout: the sign-off traces metal to the
  cells' pins and takes the macros as their LEF pins. The gate simulations of the project run without
  delays, and the scan test shifts only (no capture).
- The timing models cannot carry the `-to` exceptions of the reset and scan ports, and the ASAP7 LEF
  cannot state the L outline; the integration notes say what the chip must do for both. The shift
  models carry the scan ports as the block times them.
- The flow's own stages time on the router's extraction, which reads about 9% more capacitance than the
  sign-off's, so the flow's slacks are pessimistic (setup +12.9 ps in the flow against +20.5 ps at
  sign-off on route-13). The hand-off SPEF is the sign-off's extraction.

## Building and testing

The test command is `make ci` (`.ci/run` installs what it needs and calls it). It runs the sign-off's
lock, design, bench, coverage and mutant checks, the flow from synthesis through detailed routing, the
ECO and the GDS with the floorplan, routed-database and layout checks, the early sign-off on the placed
DEF, scan shift, reset and NAK-loop simulations on the routed netlist, equivalence of the final netlist,
the bench's runs from random start states, and the reference model's tests, and ends with a line
counting the steps that passed and failed. The last clean-clone run (`.ci/run` with an empty HOME and
an empty environment on a fresh clone) passed all seven steps in 1,597 s on commit 7f236c9; later
commits change only the README and run records.

| command | what it does |
|---|---|
| `make synth` ... `make place` | synthesis, floorplan, scan swap, power grid, global placement, scan stitch, detailed placement |
| `make cts global_route route eco final gds` | clock trees and skew schedule, global route and repair, detailed routing, the ECO on the routed database, final views and SPEF, GDS |
| `make check_routed check_layout picture picture_glance` | routed-database checks, layout figures at SS and FF, the layout pictures |
| `make scan_shift reset_sim nak_netlist equivalence` | the simulations and the equivalence check |
| `make bench_random` | the bench's twelve runs on the RTL from two random start states each, in the project's simulator |
| `make handoff check_handoff` | GDS, abstract LEF, Liberty of func and shift at SS and FF, netlist, SPEF and SDC of the routed block, and their checks |
| `make ir_layers check_ir check_macro_power` | static drop from the bumps, split by layer and held to 3%, and each register file's power (after a sign-off run) |
| `make signoff` | a clean rebuild, the whole sign-off with `--record`, then the project's own checks |
| `make model` | both Murphi models (needs the Debian package rumur; not in CI) |
| `make ci` | the CI steps above |

Each stage saves its database and is redone only when the content of one of its inputs changes. The
project needs the installed sign-off command `signoff` (configuration in `signoff/d2d_bridge.toml`, with
the locked limits in `signoff/d2d_bridge.limits.toml` and open items in `signoff/pending`), OpenROAD,
KLayout's Python module, Verilator, Python 3 with pytest, and the ASAP7 platform under `$FLOW_HOME`. The
synthesis, layout, simulation and equivalence tools, their versions and the step each runs are in
[tools/](tools/README.rst). Build output goes to `build/`.

# Haridwar-D2D

Haridwar-D2D is one link of an AXI die-to-die bridge with link-level retry, built in ASAP7 as one flat
level, `d2d_bridge`. Local AXI4 traffic (256-bit data, 48-bit address, 12-bit IDs) enters `s_axi_` on
the 1.2 GHz fabric clock, crosses into the 1.5 GHz link clock through a two-clock SRAM FIFO, and leaves
as 256-byte flits of four 512-bit beats on the PHY's TX port. Flits from the far die are checked by
CRC-32 and sequence number, recovered by go-back-N replay from a 32-flit buffer, and reach `m_axi_`
through a second crossing and two ID remap tables. APB on its own 200 MHz clock holds the credit limits,
the replay timeout and the error counters. The block holds 18 register-file macros and sits on an L
beside the PHY, which takes the notch at the south-east corner.

![placed layout](runs/d2d_bridge_placed.png)

The specification is in [doc/](doc/index.rst): the plan with its floorplan and clocking
(`doc/specification.rst`), the ports, registers and flit format (`doc/interface.rst`), the credit and
NAK loops (`doc/link_loops.rst`), integration notes and the design review table.

## Targets and results

Figures are from commit 7e94461 (RTL of commit 0c2d46e), run `placed-1` and bench run `bench-3` (commit d3676ab) in
[runs/](runs/runs.rst). The design is **not signed off**: it has been carried through detailed
placement only.

| target | specification | measured | run |
|---|---|---|---|
| clk_link setup at SS, placed, 5% OCV, 20 ps uncertainty | within about 5% (WNS >= -33 ps) | +35.1 ps | placed-1 |
| clk_fab setup at SS, placed | within about 5% (WNS >= -42 ps) | +72.0 ps | placed-1 |
| pclk setup at SS, placed | met | +1113.0 ps | placed-1 |
| placed hold at SS (ideal clocks) | met | +5.7 ps worst (clk_fab) | placed-1 |
| outbound W throughput, 256-beat writes | 1000 beats per 1000 fabric cycles | 1000 | bench-3 workload |
| inbound W throughput | 1000 | 1000 | bench-3 workload |
| R throughput both ways, 256-beat reads | 1000 | 1000 and 1000 | bench-3 read_burst |
| NAK to first replayed beat | within 10 link cycles | 9 worst, measured from the RX pins | bench-3 link_errors |
| placed cells | about 80,000 | 83,891 (74,575 synthesized, REMAP_DEPTH 64) | placed-1 |
| starting utilization of the L | 63% | 63.5% | placed-1 |
| SLVT share | at most 35% | 5.6% (placed) | placed-1 |
| bench runs | all pass | 12 of 12 pass | bench-3 |
| mutants caught | 85% of 30, 70% of 20 in control | 80% (24 of 30), control passes | mutants-1 |
| clock tree, routing, IR drop, DRC, LVS, hold buffers, offsets | see the specification | not run yet | |

## What is closed and what is open

Closed: the specification and review table, both Murphi models (`make model`), the Python reference
model and its tests, every RTL unit of the plan at full size with its 18 macros, the self-checking
testbench with 12 runs, constraints for `func` and `shift` with the skew schedule, and the flow through
scan stitching and detailed placement with placed timing inside the targets.

Open (each stands in `signoff/pending` where the sign-off checks it):
- Mutants: 24 of 30 caught against a bar of 26; the control-logic draw passes. The survivors are
  listed in `signoff/pending`. A directed check in the remap run (normal reads beside an outstanding
  exclusive of another far ID) catches the tracker compare inverted in every entry, but the drawn
  mutants change one of the eight tracker entries, which the check does not fill.
- Coverage is not measured yet (it joins CI at RTL freeze).
- Clock tree, routing, GDS, the full sign-off, the project's scripts for scan shift, four-state reset,
  clock latency and offsets, hold-buffer area and IR drop, equivalence, and the hand-off views.
- Make decides rebuilds by file dates, not by content.
- The power grid estimate in the specification puts the drop under the replay bank above the limit
  (about 26 mV against 21 mV) unless an extra M8 pair runs through the bank rows; the grid script does
  not have it yet.

## Building and testing

The test command is `make ci` (`.ci/run` installs what it needs and calls it). It runs the sign-off's
lock, design, bench and mutant checks, the flow from synthesis through placement with the floorplan and
placed-timing checks, the early sign-off on the placed DEF, and the reference model's tests, and ends
with a line counting the steps that passed and failed.

| command | what it does |
|---|---|
| `make synth` ... `make place` | synthesis, floorplan, scan swap, power grid, global placement, scan stitch, detailed placement (one stage a target, a database and DEF each) |
| `make timing check_floorplan picture` | placed timing at SS, the floorplan and scan check, the layout picture |
| `make model` | both Murphi models (needs the Debian package rumur; not in CI) |
| `make ci` | the CI steps above |

The project needs the installed sign-off command `signoff` (configuration in `signoff/d2d_bridge.toml`,
with the locked limits in `signoff/d2d_bridge.limits.toml`), OpenROAD, Verilator, Python 3 with pytest,
and the ASAP7 platform under `$FLOW_HOME`. The synthesis and layout tools, their versions and the step
each runs are in [tools/](tools/README.rst). Build output goes to `build/`.

# Haridwar-D2D

Release 1.2. **The block with the flush ECO is signed off**: `make signoff` on a clean checkout of
commit 21cba9c (run signoff-11) rebuilds release 1.1 and its functional ECO from the committed files
and ends SIGNOFF PASS for both sign-off configurations, `d2d_bridge` (release 1.1, 28 checks passed)
and `d2d_bridge_feco` (release 1.2, 29 passed), and every project check passes on both. The release
bars on the ECO's configuration (`make feco_release_run`, run release-12, on the same build) end
SIGNOFF PASS with 30 checks passed and nothing open. Release 1.2 lets the bridge run at every
fabric clock from 100 MHz to 1.2 GHz: release 1.1 could hang its fabric side when a second
`rst_link_n` withdrew a flush request at fabric clocks of 150 MHz and below. The change is an ECO
on release 1.1's routed database, with the same ports, pins, outline, macros, power grid and clock
tree cells, and the same worst slacks (setup +22.6 ps, hold +7.9 ps). The chip takes release 1.2's
hand-off views, since the ECO moves a few receive ports' input requirements by up to 12.8 ps
(integration notes).

Release 1.1 (tag v1.1, run signoff-9) has the layout of release 1.0 (route-14) and the limits with
the specification's 3 mW per register file in the static drop; `make` still rebuilds it byte for
byte (final DEF a8de01fe in signoff-11).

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

The RTL was frozen at commit a2f727f. Four changes followed, each with its reason in the run
records. The replay controller gets one bit, DATA or CTRL, in place of the far flit type, whose
unread bit 0 synthesis dropped (register comparison of run signoff-3). Three changes in `link_ctrl`
mend hangs of the flush handshake. The link side waits 16 link cycles after going down before it
raises a flush request, so that a late acknowledge of a request withdrawn by `rst_link_n` is not
taken for the new one (runs overlap-1 to overlap-3, found by the reset sweeps). It starts the flush
again when it sees a fabric restart between acknowledge and INIT, since a fabric reset can
acknowledge a request on its reset edge and then wait in its drain (run overlap-4, found by the
reset sweeps). It also starts the flush again on a fabric restart seen while it sends INIT, and
waits the 16 cycles again after every such restart (runs murphi-1 and model-1, found by the flush
handshake model, commit c65cc39). The die's bounding box is the outline of RTL freeze,
261.100 x 163.188 um (42,608 um2 against the goal of 42,609 um2), the L with its south-east notch of
156.6 x 81.6 um blocked, and the routed block's cells, taps and macros fill 70.1% of the L
(29,826 um2).

## Release 1.2: the flush request at fabric clocks down to 100 MHz

The chip runs `clk_fab` at 100 MHz in its low-power state. At 150 MHz and below, a flush request
that a second `rst_link_n` withdraws can leave the fabric side of release 1.1 in its drain with
AWREADY and ARREADY low (runs withdraw-1 to withdraw-3, and the flush handshake model, run
model-2). The change makes the link side wait, before a new request, until both the acknowledge
and the fabric side's synchronized view of the request, sent back through a third synchronizer bit,
read low on two link cycles in a row. The model passes it at 100 MHz to 1.2 GHz and shows the
two-cycle qualifier is needed (run model-2); the review table rows T1 to T4 hold its review. The
bench's `reset_withdraw_slow` and `reset_overlap_slow` run at 100 MHz in the sign-off, and the
withdraw sweep (`make feco_withdraw_sweep`, run withdraw-3) fails the released RTL at 125 and
100 MHz and passes the patched RTL at 100, 125, 150 and 300 MHz and with edge-aligned clocks at
150 to 167 MHz.

The chip has placed release 1.1, so the change is an ECO on its routed database. The released RTL,
bench and scripts stay as they are and `make` still rebuilds release 1.1. The RTL and bench change
is `eco/flush_wait.patch`, which `make feco` applies to a copy, synthesizes as the release is and puts
into release 1.1's last routed database by `flow/functional_eco.tcl`: it proves every reused net
equal before it uses it, adds 3 flops and 22 gates, removes 2 gates, moves no cell and reroutes the
touched nets, then runs the release's repair, extraction and GDS stages. Its sign-off configuration
is `signoff/d2d_bridge_feco.toml`, with the same limits, a `[frozen]` table against release 1.1's
final DEF and ceilings on the ECO's changes, stated before its first run (run records, "Functional
ECO"). In signoff-11 the frozen ports, pins, pin order, outline, placement and clock tree show 0
changes beyond the two removed gates and three new flops that the table excepts, and the ECO added
25 cells (ceiling 60), removed 2 (10), resized 0 (10), moved 0 (20) and rerouted 78 nets (200).
The ECO'd netlist is proved equal to the patched RTL and, register by register, to its own
synthesis. The routed ECO'd block is [runs/d2d_bridge_feco_routed.png](runs/d2d_bridge_feco_routed.png)
(`make feco_picture`, run signoff-11).

## Targets and results

Figures are those of release 1.2, the ECO'd block, from the whole sign-off of
`signoff/d2d_bridge_feco.toml` in run signoff-11 (`make signoff` on a clean checkout of commit
21cba9c) and from the project checks of that same `make signoff`, unless a row names another run.
Where release 1.1's figure in the same run differs, the row gives it too. Release 1.2 is tagged
v1.2 on commit 88b8197, which records these runs; the commits between 21cba9c and it change only
documents, run records, the view comparison's listing option and the picture. Run records are in
[runs/](runs/runs.rst).

| target | specification | measured | run |
|---|---|---|---|
| setup, all clocks, SS, extracted wires, func and shift | met | +22.6 ps worst (clk_link, func, SS); clk_fab +30.0 ps (release 1.1: +27.6) | signoff-11 |
| hold, FF and SS, func and shift | met | +7.9 ps worst (clk_link, FF) | signoff-11 |
| slew, load and fanout limits | met | 0 violators (13 of 13 items) | signoff-11 |
| port skew at the port registers | within the budgets | 16.1 ps worst (clk_fab, SS) | signoff-11 |
| static IR drop, each rail, 3 mW per register file counted | at most 3% | 2.52% VDD, 2.61% VSS at 236.3 mW (the sign-off's solve); the project's own solve reads 2.83% on each rail | signoff-11 |
| register-file power in the IR workload | Liberty power plus 3 mW each | 195.1 mW for the 18 (7.40 to 8.31 mW each at Liberty power, project check) | signoff-11 |
| router DRC, kit DRC deck, LVS, routing | none | 0, pass, pass, pass | signoff-11 |
| die area | at most 42,609 um2 | 42,608 um2 | signoff-11 |
| frozen against release 1.1: ports, pins, pin order, outline, placement, clock tree | no change but the excepted cells | 0 changes each (2 removed gates and 3 new flops excepted) | signoff-11 |
| ECO changes: cells added, removed, resized, moved; nets rerouted | at most 60, 10, 10, 20; 200 | 25, 2, 0, 0; 78 | signoff-11 |
| clk_link insertion delay | at most 380 ps | 232 to 324 ps at SS, 131 to 180 ps at FF | signoff-11 |
| clk_link skew beyond the planned offsets | at most 60 ps | 36.4 ps at SS, 27.0 ps at FF | signoff-11 |
| skew schedule offsets (replay +60/+31, remap +40/+21 ps) | within 15 ps | +58.8/+29.1 and +34.2/+19.1 ps | signoff-11 |
| hold-buffer area over standard-cell area | under 7% | 4.01% | signoff-11 |
| SLVT share of cells | at most 35% | 7.3% | signoff-11 |
| NAK to first replayed beat on the routed netlist | within 10 link cycles | 9 worst over 152 loops | signoff-11 |
| scan shift, reset X, equivalence of the final netlist | pass | 16 chains, 24,525 flops; 0 unknown; EQUIVALENT to the patched RTL (5,900 points) and, register by register, to the patched synthesis | signoff-11 |
| register comparison with the RTL, crossings, gate simulation | pass | pass (rtl 7 of 7, 105 of 77,495 points on random cycles, all in the CRC-32 networks; crossings 8 of 8, gatesim 24 of 24) | signoff-11 |
| throughput, writes and reads both ways | 1000 beats per 1000 fabric cycles | 1000 each | signoff-11 |
| coverage, lines and branches | 90% | 100.0% and 100.0% | signoff-11 |
| mutants caught | 26 of 30, 14 of 20 in control | 29 of 30, 20 of 20 (survivor: mutant 10) | signoff-11 |
| RTL simulation time of the twelve bench runs | at most 40 s | 30.5 s (release 1.1's bench: 26.8 s in the same run; it follows the machine's load) | signoff-11 |
| hand-off views against the flat block | within tolerance | LEF pins and obstructions pass; port slacks within 12 ps at SS and FF in func (12 of 12) and shift (14 of 14); hand-off SDC, netlist and SPEF within the tolerances of the sign-off's worst slacks (6 of 6) | signoff-11 |
| bench from random start states in the project's simulator | pass | 24 of 24 runs (twelve runs, two starts each, patched RTL and bench) | signoff-11 |
| withdrawn flush request, 100 to 300 MHz and edge-aligned at 150 to 167 MHz | no hang | patched RTL passes every run; release 1.1 fails at 125 and 100 MHz | withdraw-3 |
| flush handshake model, link and remap models | every run as expected | 40 of 40 runs, the patched rules pass at 100 MHz to 1.2 GHz | model-2 |
| cells | about 80,000 placed | 74,917 synthesized, 96,838 after layout (release 1.1: 74,828 and 96,815) | signoff-11 |

## What is closed and what is open

Closed: the specification, the review table, the three Murphi models, the Python reference model,
every RTL unit at full size with its 18 macros, the testbench with twelve runs from a random start
state (coverage and mutants above their bars), constraints for `func` and `shift` with the skew
schedule, the layout through scan stitching, clock trees with the skew schedule, routing on M2 to
M7, the ECO stages with a final limit repair on extracted wires, GDS and the hand-off views with
their checks, and release 1.2's functional ECO with its own sign-off configuration and project
checks. `make signoff` (run signoff-11) ends **SIGNOFF PASS** for release 1.1 (28 checks) and for
the ECO'd block (29 checks), every project check passes on both, and the release bars on the ECO
(run release-12) end SIGNOFF PASS.

Open:
- Nothing of the sign-off: `signoff/pending` lists no item. What follows are the project's own
  figures and the weaknesses known to stand.
- The static drop is signed off by the sign-off's solve (2.52% on VDD, 2.61% on VSS with 3 mW per
  register file). `make check_ir` is the project's own solve of the same grid and power, which reads
  about 0.2 to 0.3 points higher (2.83% on each rail), and `make check_macro_power` checks each
  register file's Liberty power against 3 mW. Both stay as the project's figures, not the sign-off.
- The register comparison with the RTL leaves 101 of 77,486 points of release 1.1 and 105 of 77,495
  of the ECO'd block (the CRC-32 XOR networks and the CRC field's write data of one replay macro;
  none in `link_ctrl`) to 64 random runs of 20,000 cycles, because synthesis shares XOR gates
  between the bits of each CRC matrix and the comparison's SAT proof cannot match differently
  grouped parity trees (run records of signoff-9 and signoff-11). The project's equivalence checks
  prove both netlists equal to their RTL.
- The flush handshake model found two hangs of the `link_ctrl` rules of route-13,
  and `link_ctrl` now has the two rules that remove them (model record). One hang needs the two bits
  of a synchronizer to resolve a link cycle apart, and the other a fabric reset that the synchronizer
  shortens to 2 cycles. A zero-delay simulation produces neither, so no bench run reproduces them:
  `reset_fab_ack` sweeps the second sequence and passes on the old and the new `link_ctrl` alike,
  and `reset_fab_init` reaches the new restart in INIT_HEARD but also passes without it. The fix
  rests on the model.
- Release 1.1's 16-cycle wait before a flush request holds for fabric clocks of about 300 MHz and
  above: a withdrawn request hangs the fabric side at 125 and 100 MHz in simulation (withdraw-1 to
  withdraw-3) and at 150 MHz in the model (model-2). Release 1.2 is the change, and a chip that
  runs `clk_fab` below 300 MHz needs it.
- Review row T1 (the released rule also hangs at 150 to 165 MHz with edge-aligned clocks) rests on
  the model: the edge-aligned bench runs of withdraw-3 pass on the released RTL too, since a
  zero-delay simulation resolves every synchronizer bit alike. They pass on the patched RTL.
- The ECO stage chooses the changed endpoints by signatures on 512 random patterns; an endpoint
  whose function changed but whose signature did not would be missed by it, and the paired
  equivalence check is what would find it (it passes).
- The ECO moves the input requirements of a few receive ports (up to 12.8 ps of setup at
  `rx_data[2]` and 3.8 ps of hold at `rx_data[21]` at SS); the block still meets every port budget,
  and the cause was not traced to single nets (integration notes).
- CI (`make ci`) builds and checks release 1.1; the ECO, its sign-off and its project checks run
  in `make signoff` only.
- Mutant 10 (bit 6 of the R reserved share) survives, because the register refuses every value that
  would set that bit. The bench writes such a value and checks the refusal, which the mutant does not
  change.
- The twelve bench runs take 31.7 to 37.4 s of the 40 s of RTL simulation that the sign-off allows,
  depending on the machine's load.
- In the project's simulator the random start runs the bridge in two states, a mode that the
  simulator marks as a trial. The RTL's own assertions are off until every reset has been applied
  and the link is up.
- The bench's INIT-gap allowance after a fabric restart (200 link cycles) is an estimate: the interface
  gives no upper bound on the flush.
- No LVS deck exists for ASAP7 and the register files have no layout: the sign-off traces metal to the
  cells' pins and takes the macros as their LEF pins. The gate simulations of the project run without
  delays, and the scan test shifts only (no capture).
- The timing models cannot carry the `-to` exceptions of the reset and scan ports, and the ASAP7 LEF
  cannot state the L outline; the integration notes say what the chip must do for both. The shift
  models carry the scan ports as the block times them.
- The flow's own stages time on the router's extraction, which reads more capacitance than the
  sign-off's, so the flow's slacks are pessimistic (setup +9.9 ps in the flow against +22.6 ps at
  sign-off on route-14). The hand-off SPEF is the sign-off's extraction.

## Building and testing

The test command is `make ci` (`.ci/run` installs what it needs and calls it). It runs the sign-off's
lock, design, bench, coverage and mutant checks, the flow from synthesis through detailed routing, the
ECO and the GDS with the floorplan, routed-database and layout checks, the early sign-off on the placed
DEF, scan shift, reset and NAK-loop simulations on the routed netlist, equivalence of the final netlist,
the bench's runs from random start states, the reference model's tests and the three Murphi models
(beside the other steps), and ends with a line counting the steps that passed and failed. The last clean-clone run recorded here (`.ci/run`
with an empty HOME and an empty environment on a fresh clone, run ci-8) passed all seven steps in
1,589 s on commit 5bd6b84. Run ci-9 of commit 4dce593 passed all seven steps in 1,814 s, over the 30 minutes that CI aims at,
so the model step now runs beside the others. Run ci-10 of the release commit 50e2906 (tag v1.1)
passed all seven steps in 1,366 s, run ci-11 of commit 56e6afd, with the release 1.2 work, in
1,229 s, and run ci-12 of the release 1.2 commit 88b8197 (tag v1.2) in 1,028 s.

| command | what it does |
|---|---|
| `make synth` ... `make place` | synthesis, floorplan, scan swap, power grid, global placement, scan stitch, detailed placement |
| `make cts global_route route eco final gds` | clock trees and skew schedule, global route and repair, detailed routing, the ECO on the routed database, final views and SPEF, GDS |
| `make check_routed check_layout picture picture_glance` | routed-database checks, layout figures at SS and FF, the layout pictures |
| `make scan_shift reset_sim nak_netlist equivalence` | the simulations and the equivalence check |
| `make bench_random` | the bench's twelve runs on the RTL from two random start states each, in the project's simulator |
| `make handoff check_handoff` | GDS, abstract LEF, Liberty of func and shift at SS and FF, netlist, SPEF and SDC of the routed block, and their checks |
| `make ir_layers check_ir check_macro_power` | static drop from the bumps, split by layer and held to 3%, and each register file's power (after a sign-off run) |
| `make signoff` | a clean rebuild of release 1.1 and its ECO, the whole sign-off of both with `--record`, then the project's own checks on both |
| `make feco feco_signoff_run feco_release_run` | the functional ECO of release 1.2 on release 1.1's database, its sign-off, and its release bars |
| `make feco_project_checks feco_compare_views` | the project's checks on the ECO'd block, and its timing models against release 1.1's, pin by pin |
| `make feco_equivalence feco_paired_equivalence feco_withdraw_sweep` | the ECO'd netlist against the patched RTL and against its own synthesis, and the flush sweeps at 100 to 300 MHz in the patched copy |
| `make model` | the three Murphi models, each with its rules switched off in turn (needs the Debian package rumur) |
| `make ci` | the CI steps above |

Each stage saves its database and is redone only when the content of one of its inputs changes. The
project needs the installed sign-off command `signoff` (configuration in `signoff/d2d_bridge.toml`, with
the locked limits in `signoff/d2d_bridge.limits.toml` and open items in `signoff/pending`), OpenROAD,
KLayout's Python module, Verilator, Python 3 with pytest, and the ASAP7 platform under `$FLOW_HOME`. The
synthesis, layout, simulation and equivalence tools, their versions and the step each runs are in
[tools/](tools/README.rst). Build output goes to `build/`.

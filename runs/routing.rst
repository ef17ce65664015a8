Clock tree, routing and the power grid
======================================

The placed block of run placed-1 was taken through the new stages (clock trees and the skew
schedule, global route, detailed route, ECO, final views and GDS) at 8 threads. Every stage runs
in seconds to a minute: the clock tree about 100 s, global route with repair about 30 s, detailed
routing about 30 to 60 s, the ECO about 60 s, the GDS merge about 90 s.

cts-1: the clock gate of the unpacker
-------------------------------------

The first tree (commit 8e6d070's scripts on the RTL of commit f95d59c) had 248 to 262 ps of
insertion on clk_link and 303 to 313 ps on clk_fab with 10 to 14 ps of skew, but setup missed by
33 ps at SS::

    Endpoint: u_rx_unpacker.u_message_gate.u_icg (clock gating check)
     110.0  776.6   clock network delay (propagated)
     -33.4   slack (VIOLATED)

The gate of the unpacker's 320-bit message register sits about 150 ps ahead of its registers, and
its enable came from the CRC check through 17 levels. The gate now opens in every cycle that can
release a slot, from registers alone (commit e0066de), and the message register may take slots that
fail the check while ``li_valid`` still qualifies it. The next tree met setup at +4.7 ps and hold
at +5.7 ps on the placement estimate.

route-1 to route-3
------------------

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - change
     - router violations
     - setup / hold after ECO (ps)
     - result
   * - route-1
     - 8e6d070
     - first routed block
     - 0
     - +3.7 / +7.7
     - 43 pins over the 320 ps slew limit at sign-off (timing-1)
   * - route-2
     - 85748dd
     - repair with 15% slew and 10% load margin
     - 0
     - +8.1 / +7.8
     - 22 pins over, all on the scan enable tree (signoff-1)
   * - route-3
     - 50acd74
     - scan enable tree repaired despite its case analysis, reset bypass as one cell, denser mesh
     - 0
     - +13.6 / +6.4
     - one shift-mode hold miss at sign-off (signoff-2)
   * - route-4
     - 45ab452
     - hold repair against the shift constraints after the ECO
     - 0
     - +13.6 / +7.3
     - signoff-3

Run timing-1 (``signoff run ... --only timing``) passed slack in both modes at every corner, the
clock, constraint, SDC and exception checks, and failed only the slew limit. Its exception audit ran
68 minutes on one thread. The slew misses of route-2 were all on the buffer tree of ``scan_en``,
which both modes hold constant, so that neither timing nor repair looked at it; the ECO and global
route stages now lift the case analysis for ``repair_design``.

Power grid
----------

The first whole sign-off (signoff-1, on route-2) read a static drop of 22.8% on VDD and 24.8% on VSS
against 3%, worst at the crossing macros::

    fail drop/VDD: 22.773 % (at most 3), 159 mV at u_out_crossing.g_ram[2].u_ram.g_64.u_macro
    fail drop/VSS: 24.796 % (at most 3), 174 mV at u_in_crossing.g_ram[3].u_ram.g_64.u_macro

The workload drew 182 mW, 141 mW of it in the macros: Liberty's internal power of each register file
(about 7.6 mW) comes on top of the specification's 3 mW. The M8 straps of each rail were 40 um
apart, so a macro 28 to 34 um tall could lie between two straps of one rail and take that rail only
through the standard-cell rails. The same run failed the kit's DRC on the grid's via stacks from M5
to M8 (M6 width, 42 places; V6 spacing, 2,904) and on V1 corner spacing (75).

.. list-table::
   :header-rows: 1

   * - grid
     - VDD / VSS drop
     - routing
   * - M8 and M9 straps 40 um apart, M5 straps 10.8 um apart, stacks from M1 and M5 to M8
     - 22.8% / 24.8%
     - 0 violations
   * - M8 straps 20 um apart
     - 10.1% / 15.6% (power 234.9 mW with 3 mW per macro)
     - 0 violations
   * - the kit's 5.4 um M5 and M6 mesh, M7 straps, M8 10 um and M9 20 um apart
     - not run
     - 269 violations, -68 ps at global route
   * - M5 and M6 10.8 um, M7 21.6 um, M8 10 um, M9 20 um, M1 and M2 rails, bumps fed across 16 um
     - 4.10% / 4.39% (signoff-2)
     - 0 violations, +13.6 ps

The last grid joins only neighbouring layers, so that no stack leaves landing pads, and gives the
V6 arrays the wider cut pitch. Each of the 20 bumps of a rail is fed at five points along 16 um of
its M9 strap, as the integration notes now state.

Run signoff-2 also found one shift-mode hold miss, -10.2 ps at FF from ``scan_in[6]`` to the head
of its chain: the functional constraints give the scan inputs no hold check, so no stage had
repaired it. The stage ``eco_shift`` now repairs hold against the shift constraints after the ECO
(route-4). It added 1,084 delay cells, since it also pads chain paths that met by less than its 3 ps
margin, and the hold-buffer share rose from 4.14% to 4.51%.

The grid after route-4 (M5 5.4 um, M8 and M9 at 2 um) and its router runs route-5 to route-8 are in
`Static IR drop <ir.rst>`_. Route-8 routed with 0 violations, setup +7.1 ps and hold +4.4 ps in the
flow (clk_link; clk_fab +17.3 / +7.6 ps), against +13.6 / +7.3 ps on route-4: the denser M5 takes
M5 tracks from the signal routes, and the ECO closes with less margin. clk_link insertion is 232 to
326 ps at SS and 131 to 187 ps at FF, skew beyond the offsets 37.9 / 26.2 ps, the offsets +63.7 /
+34.4 and +37.2 / +16.8 ps, hold buffers 4.43% and SLVT 8.3%.

Limits after the last ECO (route-9)
-----------------------------------

Sign-off run signoff-4 on route-8 failed one slew limit, in both modes at SS::

    fail slew/func/SS: 1 pins over; worst u_axi_slave_port.r_main[220]$_DFF_P_/D 0.327 ns (at most 0.32)

The ECO repairs limits before its incremental routing, and the shift ECO after it repairs hold
only, so a net that either of them rerouted longer was never judged again on extracted wires. The
flow's own final report had the same pin at 354.9 ps, and no project check read that report.

The shift ECO now ends with a round of ``repair_design`` on its own extraction (10% slew and load
margins), with the case analysis on ``scan_en`` and ``test_mode`` lifted so that both modes count,
and a second round only if a limit still misses there. ``check_routed`` reads the final SPEF and
fails on any slew, load or fanout violator (item ``limit_violators``). It was seen to fail on a
copy of the SPEF with one net's capacitance scaled 300 times (6 violators).

Route-9 (commit 40f6f72) rebuilt the layout from synthesis. Up to the shift ECO its figures are
route-8's (flow setup +7.1 ps and hold +4.4 ps, and the same clock-tree figures). The limit round found the one pin, inserted one buffer and resized
one cell; the router ended with 0 violations and the extracted wires show no violator::

    eco_shift: 1 slew and load violators on extracted wires after the hold repair
    [INFO RSZ-0038] Inserted 1 buffers in 1 nets.
    eco_shift: 0 slew and load violators on extracted wires after limits round 1

.. list-table::
   :header-rows: 1

   * - figure
     - route-8 / signoff-4
     - route-9 / slack-9
   * - slew violators (sign-off, SS)
     - 1 (0.327 ns)
     - 0
   * - setup, sign-off (clk_link, func, SS)
     - +13.7 ps
     - +13.7 ps
   * - hold, sign-off (FF)
     - +4.0 ps
     - +4.0 ps
   * - flow setup / hold after the shift ECO
     - +7.1 / +4.4 ps
     - +7.1 / +4.4 ps
   * - cells
     - 97,616
     - 97,617

Run slack-9 is ``signoff run signoff/d2d_bridge.toml --only slack,electrical`` on route-9 (341 s):
slack 36 of 36 items, electrical 13 of 15, the other two being the pending slew rows, which it asked
to remove because nothing failed under them any more. The clock-tree, skew-offset, hold-buffer and
SLVT figures of ``make check_layout`` on route-9 equal route-8's (insertion 231.9 to 325.8 ps at SS,
skew beyond the offsets 37.9 / 26.2 ps, hold buffers 4.43%, SLVT 8.34%).

Route-10, after the flush-request change
----------------------------------------

Commit a9e49f3 changed ``link_ctrl`` (a 16-cycle wait before a new flush request, runs/bench.rst),
so the block was built again from synthesis: 74,884 cells synthesized (74,687 before), 95,677 after
layout. The flow's extraction read -3.2 ps of setup before the ECO and +5.5 ps after it, hold +7.9
ps; the limit round found no violator. ``check_routed`` and ``check_layout`` passed.

.. list-table::
   :header-rows: 1

   * - figure
     - route-9
     - route-10
   * - sign-off setup / hold (slack-9, slack-10)
     - +13.7 / +4.0 ps
     - +12.9 / +7.9 ps
   * - slew and load violators (sign-off)
     - 0
     - 0
   * - clk_link insertion, SS / FF
     - 231.9 to 325.8 / 131.3 to 186.6 ps
     - 256.9 to 353.6 / 142.2 to 192.2 ps
   * - clk_link skew beyond the offsets, SS / FF
     - 37.9 / 26.2 ps
     - 38.4 / 24.9 ps
   * - offsets replay_read, remap_compare (SS / FF)
     - +63.7 / +34.4, +37.2 / +16.8 ps
     - +62.6 / +31.5, +36.4 / +19.0 ps
   * - hold buffers, SLVT
     - 4.43%, 8.34%
     - 3.92%, 7.33%
   * - router violations
     - 0
     - 0

The clk_link insertion at SS rose by 28 ps to 353.6 ps, under the 380 ps limit with 26 ps to spare.

Route-11 and route-12, the box of RTL freeze
--------------------------------------------

Run signoff-5 failed the die-area goal, because the floorplan had refitted the box to the changed
netlist (261.2 um wide). With the width fixed at 261.1 um, route-11 (commit 8c9b397 without its
ECO change) routed clean, but ``check_routed`` failed on functional setup::

    FAIL routed_timing_clk_fab_setup: WNS -7.3 ps, TNS -12.8 ps, 2 endpoints

    Startpoint: m_axi_rvalid (input port clocked by clk_fab)
    Endpoint: u_axi_master_port.r_count[0]$_SDFF_PP0_
      72.6  836.0 v input8396/Y (HB1xp67_ASAP7_75t_R)
              -7.3   slack (VIOLATED)

The ECO had left +19.5 ps. The shift ECO, whose worst hold (7.12 ps) already met its 3 ps margin,
was asked to repair anyway, and the resizer then padded 1,156 narrowly met endpoints (919 hold
buffers, 29 resized cells), among them the m_axi_rvalid input buffer, turned into a hold cell. In
shift mode it cannot see functional setup. The stage now repairs only when the worst shift hold
misses the margin.

Route-12 (commit 8c9b397) repaired nothing in shift and kept the ECO's timing. Flow figures:

.. list-table::
   :header-rows: 1

   * - figure
     - route-10
     - route-12
   * - die
     - 261.2 x 163.25 um
     - 261.1 x 163.188 um
   * - setup clk_link / clk_fab (flow, SS)
     - +5.5 / n/a ps
     - +19.5 / +25.7 ps
   * - hold (flow)
     - +7.9 ps
     - +7.1 ps
   * - clk_link insertion, SS / FF
     - 256.9 to 353.6 / 142.2 to 192.2 ps
     - 243.2 to 331.0 / 137.8 to 186.3 ps
   * - clk_link skew beyond the offsets, SS / FF
     - 38.4 / 24.9 ps
     - 33.6 / 24.5 ps
   * - offsets replay_read, remap_compare (SS / FF)
     - +62.6 / +31.5, +36.4 / +19.0 ps
     - +61.5 / +32.3, +37.8 / +19.3 ps
   * - hold buffers, SLVT
     - 3.92%, 7.33%
     - 4.22%, 8.20%
   * - standard cells, utilization of the L
     - 95,677, 69.7%
     - 96,699, 70.3%
   * - router violations, limit violators
     - 0, 0
     - 0, 0

Route-13, after the fabric-restart change
-----------------------------------------

Commit 400d6b1 changed ``link_ctrl`` again (a fabric restart seen between acknowledge and INIT starts
the flush again, runs/bench.rst), so the block was built again from synthesis, on the fixed box:
74,678 cells synthesized, 95,084 standard cells after layout. The ECO left +12.9 ps of setup on
clk_link and +18.6 ps on clk_fab in the flow, hold +8.0 ps; the shift ECO repaired nothing (worst
shift hold 8.03 ps), and its limit round mended one slew violator with one buffer and one resized
cell. Every floorplan, routed and layout check passed, with 0 router violations.

.. list-table::
   :header-rows: 1

   * - figure
     - route-12
     - route-13
   * - setup clk_link / clk_fab (flow, SS)
     - +19.5 / +25.7 ps
     - +12.9 / +18.6 ps
   * - hold (flow)
     - +7.1 ps
     - +8.0 ps
   * - clk_link insertion, SS / FF
     - 243.2 to 331.0 / 137.8 to 186.3 ps
     - 247.2 to 344.6 / 144.9 to 196.1 ps
   * - clk_link skew beyond the offsets, SS / FF
     - 33.6 / 24.5 ps
     - 41.5 / 20.7 ps
   * - offsets replay_read, remap_compare (SS / FF)
     - +61.5 / +32.3, +37.8 / +19.3 ps
     - +63.2 / +33.8, +33.2 / +12.3 ps
   * - hold buffers, SLVT
     - 4.22%, 8.20%
     - 3.56%, 6.67%
   * - standard cells, utilization of the L
     - 96,699, 70.3%
     - 95,084, 69.7%

Route-14, after the restart in INIT
-----------------------------------

Commit c65cc39 gave ``link_ctrl`` the restart seen during INIT and the settle count started again on
a restart (runs/model.rst), so the block was built again from synthesis, on the fixed box, by
``make all`` at commit 4962465: 74,846 cells synthesized, 96,815 standard cells after layout. The
ECO left +9.9 ps of setup on clk_link and +25.0 ps on clk_fab in the flow, hold +8.0 ps. The shift
ECO repaired nothing (worst shift hold 7.99 ps), and its limit round found no slew or load violator
on extracted wires. Every floorplan, routed and layout check passed, with 0 router violations. The
routed DEF's SHA-256 begins with a8de01fe.

.. list-table::
   :header-rows: 1

   * - figure
     - route-13
     - route-14
   * - setup clk_link / clk_fab (flow, SS)
     - +12.9 / +18.6 ps
     - +9.9 / +25.0 ps
   * - hold (flow)
     - +8.0 ps
     - +8.0 ps
   * - clk_link insertion, SS / FF
     - 247.2 to 344.6 / 144.9 to 196.1 ps
     - 232.2 to 323.9 / 130.5 to 179.9 ps
   * - clk_link skew beyond the offsets, SS / FF
     - 41.5 / 20.7 ps
     - 36.4 / 27.0 ps
   * - offsets replay_read, remap_compare (SS / FF)
     - +63.2 / +33.8, +33.2 / +12.3 ps
     - +58.8 / +29.1, +34.2 / +19.1 ps
   * - hold buffers, SLVT
     - 3.56%, 6.67%
     - 4.01%, 7.27%
   * - standard cells, utilization of the L
     - 95,084, 69.7%
     - 96,815, 70.1%
   * - router violations, limit violators
     - 0, 0
     - 0, 0

The flow's setup on clk_link is 3 ps below route-13's, on the router's extraction, which reads more
capacitance than the sign-off's. The whole sign-off run pre14 on this layout (below and in the
sign-off record) read +22.6 ps of setup and +7.9 ps of hold.

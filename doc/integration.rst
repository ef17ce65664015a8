Integration notes
=================

``d2d_bridge`` is placed four times on the I/O chiplet, once per compute-die
link. Each instance is an L-shaped block whose notch holds the PHY hard macro,
which sits on the bump field at the die edge. The PHY is not part of the
block. This note gives what the chip needs to place and time the block, and
what the block assumes of the PHY, the supply, the far die and the fabric. The
ports and registers are in "Interface". Each figure names the run it comes
from. Pins, bumps and scan chain lengths are those of run route-4, which the
later runs kept. Clock trees and the drop are those of run route-14, the
released layout, and the sign-off's figures are those of run signoff-8 on it
unless marked otherwise.


Outline and notch
-----------------

The block's bounding box is 261.100 x 163.188 um (42,608 um2), origin at its
south-west corner. The notch at the south-east corner spans x = 104.4 to
261.1 um and y = 0 to 81.6 um, and the L that remains has 29,826 um2. The box
is fixed at RTL freeze and stands in the locked limits as a goal of at most
42,609 um2. Inside the block's DEF the notch carries placement and routing
blockages on every layer from M1 to M9 (x from 104.54 um, y up to 81.494 um),
and it holds no rows, cells or grid. The PHY is placed in the notch and abuts
both inner edges, where the TX and RX pins are.

Signals route on M1 to M7 inside the L, and M8 and M9 carry its power mesh,
so no layer over the L is free for the chip's own wires.


Pins
----

Pins on vertical edges are on M4 and M6 and pins on horizontal edges on M5 and
M7, at least four tracks apart. Each group is spread evenly along its edge in
name order. The positions are those of run route-4.

.. list-table::
   :header-rows: 1
   :widths: 26 8 30 18 18

   * - ports
     - pins
     - edge and span (um)
     - layers
     - clock
   * - ``tx_``
     - 514
     - notch vertical, x = 104.2, y = 1.1 to 79.1
     - M4 294, M6 220
     - ``clk_link``
   * - ``rx_``
     - 514
     - notch horizontal, y = 81.8, x = 105.3 to 259.8
     - M5 294, M7 220
     - ``clk_link``
   * - ``clk_link``, ``rst_link_n``
     - 2
     - inner notch corner, (104.2, 80.8) and (104.2, 80.0)
     - M4
     -
   * - ``s_axi_``
     - 762
     - north, x = 1.1 to 104.3
     - M5 435, M7 327
     - ``clk_fab``
   * - ``m_axi_``
     - 766
     - north, x = 104.6 to 259.9
     - M5 438, M7 328
     - ``clk_fab``
   * - ``clk_fab``, ``rst_fab_n``
     - 2
     - north, x = 130.6 and 131.3
     - M5
     -
   * - ``apb_``
     - 85
     - west, y = 2.2 to 116.6
     - M4 49, M6 36
     - ``pclk``
   * - ``pclk``, ``presetn``
     - 2
     - west, y = 81.6 and 82.4
     - M4
     -
   * - ``scan_en``, ``scan_in``, ``scan_out``, ``test_mode``
     - 34
     - west, y = 116.9 to 161.0
     - M4 19, M6 15
     - all
   * - ``VDD``, ``VSS``
     - 2
     - M9 straps, see "Bumps and power"
     - M9
     -


PHY
---

The block assumes a PHY latency of *P* = 8 link cycles each way, counted from a
beat leaving our TX port register to the same beat at the far die's RX port.
The rates and several margins depend on it, as the table shows.

.. list-table::
   :header-rows: 1
   :widths: 52 48

   * - condition
     - holds for
   * - one data stream each way at full rate with the reset credit sizes
     - *P* up to 11 link cycles
   * - replay window (32 flits) never stalls new DATA flits
     - *P* up to 50 link cycles
   * - no replay on an error-free link with REPLAY_TIMEOUT at its minimum
       (64)
     - *P* up to 19 link cycles, and any *P* above at the reset value (512)
   * - a side that goes down stays quiet (128 link cycles) for longer than a
       link round trip
     - *P* up to 54 link cycles

The first three rows are derived in "Link loops" and the last in the
specification, section "Verification plan". The PHY must meet the following.

- ``clk_link`` (1.5 GHz) comes from the PHY's PLL and enters at the pin at the
  inner notch corner (see "Clocks" for its insertion delay).
- The PHY takes a TX beat in every cycle. There is no ready.
- Beats are delivered on ``rx_`` in order, in the shape they were sent: four
  consecutive valid cycles with ``rx_sof`` on beat 0. Bit errors are allowed
  and are caught by the CRC. A flit that is cut short by a gap or by a new
  ``rx_sof`` is discarded without a check, and the loss is found from the next
  flit's sequence number or by the far die's replay timeout.
- Port timing is 235 ps of input and output delay on every ``tx_`` and ``rx_``
  signal, against the mean clock arrival at the block's port registers, with a
  BUFx2 driver and a 4 fF load. The PHY states its own timing against the same
  point.


Bumps and power
---------------

The block has one supply pair, VDD and VSS, and no power domains. Its mesh is
fed from VDD and VSS bumps over the block, each rail on a 40 um pitch, with no
bumps over the notch. The M9 straps of each rail run north to south 20 um
apart and are the block's supply pins, so every second M9 strap lies under a
column of bumps. Each bump must sit on its rail's M9 strap and cover at
least 16 um of it. The sign-off IR analysis
feeds each bump at five points 4 um apart along those 16 um.

.. list-table:: Bump centres of run route-4 (um)
   :header-rows: 1
   :widths: 12 44 44

   * - rail
     - x
     - y
   * - VDD
     - 16.08, 56.08, 96.08
     - 11.08, 51.08, 91.08, 131.08
   * - VDD
     - 136.08, 176.08, 216.08, 256.08
     - 91.08, 131.08
   * - VSS
     - 6.08, 46.08, 86.08
     - 6.08, 46.08, 86.08, 126.08
   * - VSS
     - 126.08, 166.08, 206.08, 246.08
     - 86.08, 126.08

That is 20 bumps of each rail. ``scripts/power_sources.py`` lists the feed
points from the routed DEF, and the chip's bump map must match them, or the
block must be checked again with the real bump points. The VSS pads of the
south row (y = 6.08) overhang the die edge and those at y = 86.08 east of the
corner overhang the notch, so they feed 4 and 3 points.

The block keeps its static IR drop within 3% of the supply on each rail,
measured from its own bump points, with each register file at its Liberty
power plus the 3 mW per macro that the requirement counts at full rate. The
drop in the package and the chip's bump network adds to this and must be
budgeted by the chip outside the block's 3%. The PHY has supplies of its own
and takes nothing from the block's mesh.

.. list-table:: Power and static drop in the sign-off's workload (writes both ways at full rate), route-14, run power-11
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - VDD
     - VSS
   * - block power, 3 mW per macro included
     - 236.3 mW
     - 236.3 mW
   * - of which the 18 register files (Liberty 141.1 mW and 54 mW added)
     - 195.1 mW
     - 195.1 mW
   * - static drop, the sign-off's solve
     - 2.52% (17.6 mV)
     - 2.61% (18.3 mV)
   * - static drop, the project's own solve (``make check_ir``)
     - 2.83% (19.8 mV)
     - 2.83% (19.8 mV)
   * - left of the 3%, by the sign-off's solve
     - 0.48 points (3.4 mV)
     - 0.39 points (2.7 mV)

Each register file draws 7.40 to 8.31 mW at Liberty power in this workload
(``make check_macro_power``), so 10.4 to 11.3 mW with the 3 mW added.


Clocks
------

The three clocks are asynchronous to each other and need no phase relation.
``clk_link`` (1.5 GHz) comes from the PHY's PLL and enters at the inner notch
corner, ``clk_fab`` (1.2 GHz) at the middle of the north edge and ``pclk``
(200 MHz) at the middle of the west edge. To balance the chip's trees, the
insertion delay from each clock pin to the block's register and macro clock
pins is as follows (run route-14, extracted wires, no derates).

.. list-table::
   :header-rows: 1
   :widths: 16 10 24 24 26

   * - clock
     - sinks
     - SS earliest to latest (mean)
     - FF earliest to latest (mean)
     - mean arrival at the port registers reported by the sign-off, SS / TT / FF (run signoff-8)
   * - ``clk_link``
     - 9,298
     - 232 to 324 ps (259)
     - 131 to 180 ps (147)
     - 251 / 182 / 144 ps
   * - ``clk_fab``
     - 15,037
     - 278 to 357 ps (311)
     - 162 to 202 ps (178)
     - 302 / 221 / 175 ps
   * - ``pclk``
     - 223
     - 174 to 192 ps (189)
     - 100 to 111 ps (108)
     - 183 / 134 / 106 ps

``clk_link`` must reach every sink within 380 ps, and its skew beyond the
planned offsets is at most 60 ps (36.4 ps at SS and 27.0 ps at FF in run
route-14). The latest sinks are the replay macros' read clocks, which the skew
schedule clocks late on purpose.


Skew schedule
-------------

The constraints carry a skew schedule, one table sourced by every mode's SDC,
which the chip must keep when it reads the block's constraints. Each group is
clocked later than the mean of its clock's registers, and a project script
measures every group in the routed database against its corner's value.

.. list-table::
   :header-rows: 1
   :widths: 22 12 20 20 26

   * - group
     - clock
     - planned SS / FF
     - measured SS / FF (run route-14)
     - pins
   * - replay macro read clocks
     - ``clk_link``
     - +60 / +31 ps
     - +58.8 / +29.1 ps
     - 8 ``rclk`` pins
   * - ``id_remap`` compare registers
     - ``clk_fab``
     - +40 / +21 ps
     - +34.2 / +19.1 ps
     - 128 registers

The reasons are given in the specification, section "Clock tree and skew
schedule". Port registers carry no offset, so the port budgets below hold
against the mean arrival at the port registers.


Port budgets
------------

Every port budget counts from the mean clock arrival at the block's own port
registers, not from the clock pin. The chip's timing against the block
therefore adds the mean arrival of the table above to its own clock latency at
the clock pin. The sign-off reported a port skew of 16.1 ps at most (``clk_fab`` at SS, run signoff-8).

.. list-table::
   :header-rows: 1
   :widths: 20 18 14 16 32

   * - ports
     - outside delay (max / min)
     - period
     - setup uncertainty
     - left inside the block
   * - ``tx_``, ``rx_``
     - 235 / 0 ps
     - 666.6 ps
     - 20 ps
     - 411.6 ps less setup
   * - ``s_axi_``, ``m_axi_``
     - 415 / 0 ps
     - 833.3 ps
     - 25 ps
     - 393.3 ps less setup
   * - ``apb_``
     - 2.25 ns / 0
     - 5 ns
     - 150 ps
     - 2.6 ns less setup
   * - ``scan_in``, ``scan_out`` (shift)
     - 4 ns / 0
     - 10 ns
     - as the domain
     -

Inputs are driven by a BUFx2 cell and outputs loaded with 4 fF (PHY) or 8 fF
(AXI, APB, scan). Hold is checked with 0 outside delay and 8 ps of
uncertainty. Every PHY and AXI port is registered at the port, except that
each AXI ready input drives its channel's output register in the same cycle.


Resets
------

Each reset port is asynchronous and active low, and must be held for at least
4 cycles of its own clock while that clock runs: 2.67 ns for ``rst_link_n``,
3.33 ns for ``rst_fab_n`` and 20 ns for ``presetn``. The clock must keep
running for two more cycles after the release. The resets may be asserted and
released in any order and overlap, and the block comes up the same way
("Interface", section "Reset and drain").

The credit sizes are latched when the INIT exchange starts, which follows the
release of ``rst_link_n`` and ``rst_fab_n``. Software that changes them should
therefore release ``presetn`` first, write the sizes, and then release the
other two, or restart the link afterwards. ``rst_fab_n`` must reset the fabric
on both sides of the block with it (the masters of ``s_axi_`` and the slaves of
``m_axi_``), because transactions in flight at either port are abandoned.


Test
----

``scan_en`` and ``test_mode`` are held at 0 in functional operation. In scan
shift the tester drives all three clock roots at 100 MHz through the same
ports, with ``scan_en`` and ``test_mode`` at 1, which also bypasses the reset
synchronizers. There is no clock mux in the block. The 16 chains each stay in
one domain. The lengths are those of run route-4.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - chains
     - clock
     - flops per chain
     - ports
   * - 0 to 5
     - ``clk_link``
     - 1,545 to 1,546
     - ``scan_in[0:5]``, ``scan_out[0:5]``
   * - 6 to 14
     - ``clk_fab``
     - 1,669 to 1,670
     - ``scan_in[6:14]``, ``scan_out[6:14]``
   * - 15
     - ``pclk``
     - 223
     - ``scan_in[15]``, ``scan_out[15]``

The chains hold 24,522 flops. A chain may invert between flops, and the
stitched order with its inversions is written by the scan stitch step
(``scan_chains.tsv`` in that stage's build folder). Only shift has been
simulated, so capture is not verified.


Far die
-------

The far die runs the same link protocol: the flit and slot formats, the CRC,
cumulative credits, go-back-N replay, CTRL scheduling and the two-step INIT
exchange of "Interface". It may be another ``d2d_bridge`` with a different
``REMAP_DEPTH`` or different credit sizes, because each side offers its own
sizes in INIT. It must never send a message beyond the credits we offered,
because an inbound message with no free entry is lost and sets STATUS[2]. It
must drain its own fabric side when it sees our INIT with heard = 0, and
complete with SLVERR every request that it accepted and that we will now never
answer.


Fabric
------

Both AXI ports are AXI4 with 256-bit data, 48-bit addresses and no user
signals. Their budget is 415 ps of input and output delay (router one hop
away) against the mean clock arrival at the port registers, with a BUFx2
driver and an 8 fF load. Each ready input drives its channel's output register
in the same cycle, which leaves it 833.3 - 415 - 25 = 393 ps less setup inside
the block.

Masters on ``s_axi_`` use 12-bit IDs and may have up to ``REMAP_DEPTH`` writes
and ``REMAP_DEPTH`` reads outstanding at this port (64 each in the present top
level). They get per-ID order only,
with no order between reads and writes or between IDs. After a link-down
every outstanding request ends with SLVERR, and a read that was partly
returned ends with SLVERR beats for the rest. ``s_axi_wready`` stays low until
the AW of the beat has been accepted, which a master that follows AXI never
waits on.

Slaves on ``m_axi_`` see 13-bit IDs. Bit 12 is set for exclusive requests,
whose ID is the far die's 12-bit ID, and the exclusive monitor must key on
all 13 bits. A slave must accept W beats presented before its AWREADY, and
must accept write bursts whose beats have WSTRB 0, which the drain uses to
finish a started burst. Its B and R responses after a link-down are taken and
dropped.

``rst_fab_n`` resets both AXI ports and all tables of the block. The fabric on
both sides of the block (the masters of ``s_axi_`` and the slaves of
``m_axi_``) must be reset with it, because transactions in flight at either
port are abandoned.


APB
---

The APB port is APB4 on ``pclk`` with a 2.25 ns input and output budget.
New credit sizes take effect at the next INIT exchange, which follows a link
restart (``rst_link_n``, ``rst_fab_n`` or a restart of the far die). Software
that changes them must therefore write them before the link first comes up, or
restart the link afterwards. The error counters saturate and clear only with
``rst_link_n``.


Files delivered
---------------

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - file
     - contents
   * - ``d2d_bridge.gds``
     - layout with the kit's cells merged, register files as their abstracts
   * - ``d2d_bridge.lef``
     - abstract of the bounding box, pins and obstructions
   * - ``d2d_bridge_ss.lib``, ``d2d_bridge_ff.lib``
     - functional timing models at SS and FF
   * - ``d2d_bridge_shift_ss.lib``, ``d2d_bridge_shift_ff.lib``
     - scan shift timing models at SS and FF
   * - ``d2d_bridge.v``
     - routed netlist
   * - ``d2d_bridge.spef``
     - extracted parasitics of the routed block
   * - ``d2d_bridge.sdc``
     - constraints written with the views, from the hand-off constraints
   * - ``constraints/``
     - functional and shift constraints by clock and interface, with the skew
       schedule
   * - run records
     - the figures measured on the routed block

``make handoff`` writes these from the routed database.


Hand-off
--------

The timing models leave out the ``-to`` exceptions of the reset and scan ports,
because a Liberty model can't hold an exception that ends inside the block. In
the models ``rst_link_n``, ``rst_fab_n``, ``presetn`` and ``scan_in`` are
plain synchronous inputs with a setup check against their own clock and no hold
check, and ``scan_out`` has ordinary clock-to-output arcs (about 410 ps from
``clk_link`` to ``scan_out[0]`` at SS and the smallest load). The block bounds the reset paths to
666.6 ps without clock latency, while the model's setup check counts the
capture register's insertion delay (about 250 ps at SS) in the path's favour,
so at the top a reset path can pass the model and still miss the block's own
bound. ``scan_out`` is timed the other way round, tighter than the block's
bound. Until the top times the block flat, it must set
``set_max_delay 666.6 -ignore_clock_latency`` and ``set_false_path -hold`` on
the paths into ``rst_link_n``, ``rst_fab_n`` and ``presetn`` and out of
``scan_out``, as the block's own SDC does. The gap is the functional models'
alone. In shift the scan ports have plain budgets of 4,000 ps at 100 MHz, which
the shift models carry as they are, so the top times its scan paths with the
shift models and the resets held at 1.

The block is handed over as the routed database and GDS with the views below,
all written by ``make handoff`` from the routed block. The run records give the
figures measured on them.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - view
     - content
   * - ``d2d_bridge.gds``
     - the merged layout, with the register files as their LEF pins and outline
   * - ``d2d_bridge.lef``
     - abstract on the bounding box, pins on M4 to M7 and the M9 supply straps,
       obstructions over all metal of the block on M1 to M9
   * - ``d2d_bridge_ss.lib``, ``d2d_bridge_ff.lib``
     - functional timing models at SS and FF, each written in a session with
       that one corner loaded
   * - ``d2d_bridge_shift_ss.lib``, ``d2d_bridge_shift_ff.lib``
     - scan shift timing models at SS and FF, written the same way from the
       shift constraints, with ``scan_en``, ``test_mode`` and the three resets
       held at 1
   * - ``d2d_bridge.v``, ``d2d_bridge.spef``
     - routed netlist and its extracted wires, from the same extraction as the
       sign-off's (OpenROAD's, with the kit's rules and via resistances)
   * - ``d2d_bridge_func.sdc``, ``d2d_bridge_shift.sdc``
     - constraints of each mode, with the port budgets tied to the reference
       registers that the sign-off's sessions pick at SS

The models are written from the functional SDC without input drivers, because
a model counts the driving cell into every arc from an input, and without
on-chip variation, which the top applies. Note that the flat block with the
5% OCV has 19 to 76 ps less port slack at SS than without it (``axi_in``
setup 13.42 ps against 43.90 ps). Whether a top's cell-delay derate also
reaches the model's setup and hold arcs was not tried, and the top must keep
that margin where it does not. The top must also time the model
with propagated clocks. With ideal clocks the model's clock tree arcs are taken
off again, and ``rx_valid`` reads -28.25 ps of setup where it has +208.94 ps.

``make check_handoff`` reads the views as the chip will. The abstract's pins
match the routed DEF's by name, layer and rectangle, and its obstructions and
pins leave no metal of the block uncovered. The models in a test top with the
port budgets on its boundary give port slacks within 12 ps of the flat block's
without OCV (the flat block counts a budget from the late arrival at its
reference register in setup and the early one in hold, the top from their
mean). The SDC of each mode, read on the netlist and SPEF in a fresh session,
gives the sign-off's worst slacks within 10 ps for setup and 2 ps for hold.

Outline
~~~~~~~

The block is an L, but the kit's technology LEF has no overlap layer, so the
abstract can only state the bounding box of 261.100 x 163.188 um. The notch
is the south-east corner from x = 104.540 um to the east edge and from the
south edge to y = 81.494 um, as the routed DEF's layer blockages give it. The
chip gets the notch in three ways:

- the routed DEF, whose DIEAREA is the bounding box and whose notch is covered
  by a placement blockage and by a blockage on every layer from V0 to Pad;
- the GDS, whose only shapes in the notch are its two boundary rectangles
  (layers 235/0 and 31/0), which are the bounding box as well, and which places
  no cell there;
- the LEF, whose obstructions cover the block's metal only and leave the notch
  open on every layer, while its SIZE still covers it.

The chip must place the PHY in the notch and route the TX and RX pins on the
notch edges there, and its placement checks must accept that the PHY lies
inside the block's bounding box, because a LEF BLOCK is taken as a rectangle.
The chip must not place its own cells in the notch beyond the PHY, since the
block's power mesh stops at the notch edges and the block's IR analysis
counted no load there.


Release 1.2, the flush ECO
--------------------------

Release 1.2 lets the bridge run at every fabric clock from 100 MHz to
1.2 GHz, as the chip's low-power state needs (interface, section "Reset and
drain"). It comes as an ECO on release 1.1's routed database, so nothing
changes for the chip at the block's boundary: ports, pin shapes, pin order,
outline, macros and the power grid are those of release 1.1, and no cell of
release 1.1 moved. The sign-off's frozen check of the ECO'd block compares it
with release 1.1's final DEF and passes with the ports, pins, pin order,
outline, placement and clock tree kept, but for two removed gates and three
added flops (runs feco-5 and signoff-11). The three new flops hang on existing ``clk_link``
leaf nets, so ``clk_link`` has three more sinks, and they sit in scan chain 2,
a ``clk_link`` chain, which grows from 1,546 to 1,549 flops. The tester's
pattern for that chain must take the new length and order from the ECO's
chain list (``build/feco/patch/scan_chains.tsv``).

The chip takes release 1.2's hand-off views (``make feco_check_handoff``
writes them to ``build/feco/handoff``). The abstract LEF is release 1.1's
outside its obstructions: the size, the 2,683 pins, their shapes and order are
the same, line for line, and only obstruction rectangles move where cells were
added and nets rerouted (5 to 30 of some 700 to 3,400 a routing layer). The
timing models have the same pins and arcs, and their clock-to-output arcs and
clock tree arcs move by 0.2 ps at most, but the ECO changed the input paths of
some receive ports (``make feco_compare_views``, run signoff-11; func and
shift alike). Those that move by more than 1 ps at SS:

.. list-table::
   :header-rows: 1

   * - port
     - setup requirement at SS (FF)
     - hold requirement at SS (FF)
   * - ``rx_data[2]``
     - 12.8 ps more (5.1)
     - 12.8 ps less (5.0)
   * - ``rx_data[21]``
     - 3.8 ps less (1.6)
     - 3.8 ps more (1.6)
   * - ``rx_data[24]``
     - 2.4 ps more (0.9)
     - 2.4 ps less (0.9)
   * - ``rx_data[72]``
     - 1.6 ps more (0.7)
     - 1.6 ps less (0.7)
   * - ``rx_data[92]``
     - 1.2 ps less (under 0.5)
     - 1.1 ps more (under 0.5)

Fifteen more ``rx_data`` ports move by 0.5 to 0.9 ps either way, and the
rest by less. The block's own sign-off holds every port to its budget with
these paths (run signoff-11), so the PHY interface's budgets still hold. A
chip timed with release 1.1's views would read ``rx_data[2]``'s setup 12.8 ps
optimistic and ``rx_data[21]``'s hold 3.8 ps optimistic, so release 1.1's
views must not be used with the ECO'd block. The cause of these moves was not
traced to single nets.


Release 1.5, the drain and open-burst mends
-------------------------------------------

Release 1.5 mends two faults at the ports (interface, sections "AXI4 slave
port", "AXI4 master port" and "Drain of each port"). ``s_axi_`` no longer takes
an AW or AR in the first cycle of a drain, and ``m_axi_`` presents a new AW
only while fewer than four presented bursts still have W beats to send.
Release 1.1 keeps both faults. Each later configuration carries the mends,
and the chip takes its release 1.5 views and chain list:

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - configuration
     - how the mends go in
     - for the chip
   * - ``d2d_bridge_feco`` (1.5 GHz, release 1.2's place)
     - a second ECO on release 1.1's routed database, with the flush wait
       (117 cells added, 44 removed, none moved)
     - views in ``build/feco/handoff``; chain list
       ``build/feco/patch/scan_chains.tsv`` (24,528 flops, three more
       ``clk_fab`` flops than release 1.2)
   * - ``d2d_bridge_1600`` (the 1.6 GHz grade)
     - an ECO on the grade's released layout (110 cells added, 45 removed)
     - views in ``build/d2d_bridge_1600/handoff``; chain list
       ``build/d2d_bridge_1600/eco_patch/scan_chains.tsv``
   * - ``d2d_bridge_lp`` (power-recovered)
     - a new layout
     - views in ``build/d2d_bridge_lp/handoff``; chain list
       ``build/d2d_bridge_lp/stitch/scan_chains.tsv``

Ports, pin shapes, pin order and the outline stay those of release 1.1 in
every configuration (the sign-off's frozen checks). The timing models keep
their 2,681 pins and 5,325 arcs. In release 1.2's place the ECO moved the
AXI control paths: at SS the setup requirement of ``s_axi_awvalid`` grows by
37.4 ps and the hold requirement of ``m_axi_awready`` by 45.2 ps, the clock
to output of ``m_axi_awvalid`` by 14.6 ps, and ``m_axi_wready`` and
``m_axi_awready`` gain a buffer of their own (``m_axi_wready`` 1.4 fF more
at SS), against release 1.1's views (``make feco_compare_views``, run
signoff-15; release 1.2's were not compared). The block's sign-off holds
every port to its budget with these paths, so the NoC budgets hold, but no
earlier release's views may be used with release 1.5.

In the grade the ECO leaves release 1.3's placement, clock tree and chains
in place but for its 110 cells and three flops, so its clock insertion and
skew read as release 1.3's (254 to 326 ps at SS, 38.2 / 27.9 ps beyond the
offsets). The power-recovered block is a new layout: its clock insertion at
SS is 251 to 338 ps, its skew beyond the offsets 37.1 / 28.0 ps, it draws
206.2 mW in the sign-off's workload (release 1.4: 204.4 mW) and its static
drop is 2.03% on VDD and 2.15% on VSS. Both keep their pins and arcs, and
their tables differ from release 1.5's place as in releases 1.3 and 1.4
(``make grade_compare_views`` and ``make lp_compare_views``, run
signoff-15), so each takes its own views.

Release 1.3, the 1.6 GHz grade
------------------------------

The grade ``d2d_bridge_1600`` runs ``clk_link`` at 1.6 GHz (625.0 ps) for a
faster PHY, with ``clk_fab``, ``pclk`` and scan shift as before, and has
release 1.2's function. It takes release 1.1's place: its outline, notch,
ports, pin shapes and pin order equal release 1.1's final DEF (the
sign-off's frozen check, run signoff-13), and so do its bumps and its M6 to
M9 grid. Inside, it is a new layout: synthesis, placement, clock trees and
routing were done again at the new period, and the TX and RX arms carry
extra M5 straps (specification, section "The 1.6 GHz grade"). A chip that
takes the grade must take all of its hand-off views (``make grade`` writes
them to ``build/d2d_bridge_1600/handoff``), since no cell, arc or scan chain
of release 1.2 carries over.

.. list-table:: Clock insertion of the grade (routed, extracted wires, no derates)
   :header-rows: 1
   :widths: 16 10 24 24 26

   * - clock
     - sinks
     - SS earliest to latest (mean)
     - FF earliest to latest (mean)
     - mean arrival at the port registers reported by the sign-off, SS / TT / FF
   * - ``clk_link``
     - 9,301
     - 254 to 326 ps (280)
     - 145 to 186 ps (161)
     - 270 / 197 / 157 ps
   * - ``clk_fab``
     - 15,037
     - 284 to 355 ps (314)
     - 167 to 205 ps (183)
     - 306 / 225 / 180 ps
   * - ``pclk``
     - 223
     - 152 to 166 ps (164)
     - 83 to 92 ps (89)
     - 165 / 116 / 89 ps

``clk_link`` skew beyond the offsets is 38.2 ps at SS and 27.9 ps at FF. The
skew schedule keeps its two groups, with the replay macros' read clocks at
+40 / +21 ps (measured +43.1 / +23.4 ps) and the ``id_remap`` compare
registers at +40 / +21 ps as before (measured +34.3 / +17.3 ps). The PHY
port budgets are the same 235 ps outside the block, which leaves 370 ps
inside it at 625 ps, and every budget counts from the mean arrival in the
table. The crossings and reset ports are bounded by 625 ps.

The grade draws 251.1 mW in the sign-off's workload, counting 3.2 mW for each
register file at full rate, against 236 mW for release 1.2 at 1.5 GHz. Its
static drop from the bumps is 2.43% on VDD and 2.58% on VSS (sign-off) and 2.47% and 2.84% in the
project's own solve.

The scan chains were stitched again by location. There are still 16 chains,
6 on ``clk_link``, 9 on ``clk_fab`` and 1 on ``pclk``, of 24,525 flops, but
their order and the lengths of the ``clk_link`` chains (1,545 or 1,546 flops)
differ from release 1.2's, so the tester takes the grade's chain list
(``build/d2d_bridge_1600/stitch/scan_chains.tsv``).

The timing models have the same pins and arcs as release 1.2's
(``make grade_compare_views``, run signoff-13). Their tables differ
throughout, since the layout is new. At SS the largest moves are:

.. list-table::
   :header-rows: 1

   * - table
     - largest increase
     - largest decrease
   * - clock to output, ``clk_fab`` ports
     - +270 ps (``s_axi_rdata[32]``)
     - -218 ps (``s_axi_rdata[158]``)
   * - output transition
     - +510 ps (``s_axi_rdata[122]``)
     - -512 ps (``s_axi_rdata[158]``)
   * - setup requirement
     - +110 ps (``m_axi_rdata[52]``)
     - -149 ps (``apb_pwdata[22]``)
   * - hold requirement
     - +133 ps (``rx_data[24]``)
     - -110 ps (``m_axi_rdata[52]``)
   * - clock tree arcs
     - +18 ps (``clk_link``)
     - -43 ps (``pclk``)
   * - pin capacitance
     - +9.7 fF (``s_axi_rdata[254]``)
     - -9.0 fF (``s_axi_rdata[47]``)

Each figure is the largest move at any point of any table of that kind. We
did not locate the table points where they lie. One table's index values
changed and was read by interpolation. The grade's own sign-off
and the hand-off port check hold every port budget with the grade's views, so
the PHY and NoC budgets hold, but none of release 1.2's figures can be used
with the grade.

Release 1.4, the power-recovered block
--------------------------------------

The power-recovered block ``d2d_bridge_lp`` has release 1.2's function at
1.5 GHz and takes release 1.1's place: its outline, notch, ports, pin shapes
and pin order equal release 1.1's final DEF (the sign-off's frozen check, run
signoff-lp-2), and its 18 macros, bumps and M6 to M9 grid stand where release
1.1 has them. Like the 1.6 GHz grade, it adds M5 strap pairs over the TX arm
and under the RX arm's crossing macros. Inside, it is a new layout with a
clock gate (ICGx4) in front of each of the 36 register-file clock pins
(specification, section "Power recovery (release 1.4)"). A chip that takes it
must take all of its hand-off views (``make lp`` writes them to
``build/d2d_bridge_lp/handoff``) and its chain list
(``build/d2d_bridge_lp/stitch/scan_chains.tsv``, 16 chains of 24,526 flops,
one more than release 1.2's: the replay read gates' enable register).

.. list-table:: Clock insertion of the power-recovered block (routed, extracted wires, no derates)
   :header-rows: 1
   :widths: 16 10 24 24 26

   * - clock
     - sinks
     - SS earliest to latest (mean)
     - FF earliest to latest (mean)
     - mean arrival at the port registers reported by the sign-off, SS / TT / FF
   * - ``clk_link``
     - 9,302
     - 251 to 337 ps (279)
     - 141 to 184 ps (159)
     - 271 / 198 / 157 ps
   * - ``clk_fab``
     - 15,037
     - 300 to 372 ps (331)
     - 175 to 219 ps (191)
     - 324 / 237 / 188 ps
   * - ``pclk``
     - 223
     - 164 to 180 ps (179)
     - 91 to 101 ps (98)
     - 178 / 126 / 97 ps

The sinks count each macro pin, not its gate. Each gate's clock input stands
about one gate delay ahead of its macro pin, and the pins keep the skew
schedule's arrivals: the replay read clocks measure +53.0 / +22.9 ps against
+60 / +31 ps, the ``id_remap`` compare registers +36.4 / +21.4 ps against
+40 / +21 ps. ``clk_link`` skew beyond the offsets is 50.1 ps at SS and
31.5 ps at FF. The port budgets and crossing bounds are those of release 1.1.

The block draws 204.4 mW in the sign-off's workload, counting 3 mW for each
register file at full rate, against 236.3 mW for release 1.2. With the link
up and no AXI traffic it draws 14.9 mW with the fabric at 1.2 GHz and
10.3 mW at 100 MHz, without the 3 mW per register file (runs idle-1 and
idle-3: release 1.2 draws 153.3 and 119.1 mW), so the chip's supply sees a
far larger step between idle and traffic than with release 1.2. Its static
drop from the bumps is 2.02% on VDD and 2.14% on VSS in the sign-off, and
2.07% and 2.36% in the project's own solve.

The timing models have the same 2,681 pins and 5,325 arcs as release 1.2's
(``make lp_compare_views``). Their tables differ throughout, since the layout
is new. At SS the largest moves over every table point are:

.. list-table::
   :header-rows: 1

   * - table
     - largest increase
     - largest decrease
   * - clock to output
     - +252 ps (``s_axi_rdata[5]``)
     - -129 ps (``scan_out[5]``)
   * - output transition
     - +527 ps (``s_axi_rdata[5]``)
     - -298 ps (``s_axi_rdata[229]``)
   * - setup requirement
     - +99 ps (``rx_data[46]``)
     - -123 ps (``s_axi_awqos[3]``)
   * - hold requirement
     - +125 ps (``s_axi_araddr[2]``)
     - -100 ps (``m_axi_rid[10]``)
   * - input capacitance
     - +13.2 fF (``s_axi_rdata[86]``)
     - -6.4 fF (``s_axi_rdata[45]``)
   * - clock insertion in the model
     - +17.1 ps (``clk_link``, shortest path)
     - -29.4 ps (``pclk``, longest path)

The largest moves lie at the tables' far corners (long input transitions
and large loads). The chip must balance its clocks to the new insertion in
the table above: at the port registers about 20 ps later than release 1.2's
on ``clk_link`` and ``clk_fab`` at SS, and 5 ps earlier on ``pclk``.

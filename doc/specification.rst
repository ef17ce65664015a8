Haridwar-D2D specification
==========================

Haridwar-D2D is one link of an AXI die-to-die bridge in ASAP7. Local AXI
traffic enters on the fabric clock, crosses into the link clock through an SRAM
FIFO, and leaves as 256-byte flits on the PHY's TX port. Flits from the far die
arrive on the RX port, are checked, and go back through a second SRAM FIFO to
an AXI master on the fabric clock. A lost or corrupted flit is recovered by
go-back-N replay from a 32-flit buffer. The block is one flat level,
``d2d_bridge``, with 18 SRAM macros. Synthesis gives 74,846 cells, and the
routed block holds 96,815 standard cells without taps, fill and decap after the
tree, hold repair and the ECO (run route-14). The remap depth
``REMAP_DEPTH`` was planned at 128 and may lie between 32 and 160 after trial
synthesis. The present top level sets 64, which came nearest the 80,000 placed
cells of the plan in trial synthesis (105,757 cells at 128, 74,450 at 64).
The I/O chiplet carries four of them, one per compute-die link.

What is seen at the ports and registers is specified in "Interface", the
credit and NAK loops are derived in "Link loops", and the findings of the plan
reviews are in "Design review".


Design overview
---------------

.. list-table::
   :header-rows: 1
   :widths: 22 10 68

   * - unit
     - domain
     - job
   * - ``axi_slave_port``
     - fabric
     - registered ingress of AW, W, AR and egress of R, B at ``s_axi_``,
       outstanding tables for SLVERR completion after link-down
   * - ``axi_master_port``
     - fabric
     - registered egress of AW, W, AR and ingress of R, B at ``m_axi_``,
       drain after link-down
   * - ``id_remap`` (two)
     - fabric
     - write and read tables of ``REMAP_DEPTH`` entries, far ID to local ID
   * - ``out_crossing``
     - both
     - W 32 and R 32 entries in five 64x64 macros, flop FIFOs for AW, AR, B
   * - ``in_crossing``
     - both
     - one 64-entry W and R pool in five 64x64 macros with a free list, flop
       FIFOs for AW, AR, B, and the fabric side of the flush handshake
   * - ``tx_packer``
     - link
     - takes messages from the outbound crossing under credits and builds
       DATA flits with their stored CRC
   * - ``replay_ctrl``
     - link
     - replay buffer of eight 128x64 macros, ACK retire, NAK and timeout
       rewind
   * - ``tx_arbiter``
     - link
     - flit choice, sampled fields and their CRC, TX port stage
   * - ``rx_checker``
     - link
     - RX port stage, CRC and sequence checks, go-back-N drop, ACK and NAK
   * - ``rx_unpacker``
     - link
     - register stage into the inbound crossing
   * - ``link_ctrl``
     - link
     - flush handshake on the link side, INIT exchange, link up and down
   * - ``apb_regs``
     - pclk
     - registers and their handshake crossings

The outbound pipeline runs from the ``s_axi_`` port registers through the
crossing write, the Gray pointer synchronizer and the crossing read to the
packer, which builds a DATA flit one slot per cycle, computes its stored CRC
and writes it whole into the replay buffer. The TX arbiter then reads new and
replayed flits alike from the replay buffer into the TX port register. The inbound pipeline runs from the RX port register through the
per-beat CRC, the flit check, the crossing write, the Gray synchronizer and the
crossing read to the remap tables and the ``m_axi_`` port registers.

The link moves one 512-bit beat per link cycle each way (768 Gb/s raw), and
each beat holds at most one message. A W stream at one beat per fabric cycle
needs 0.8 slots per link cycle, so the link has 20% headroom for AW, B and
CTRL flits. Requests and responses cross in 8-entry flop FIFOs beside the SRAM,
so the SRAM ports carry only W and R and lose no slot to them.

Two loops set the link's rates, and "Link loops" counts both from the RTL with
the PHY latency *P* as a parameter. The credit loop of a data channel is
38 + 2 *P* to 46.25 + 2 *P* link cycles, 54 to 62 at *P* = 8, so a W or R stream
at 0.8 messages per link cycle needs up to 50 credits against the 56 (8
reserved and 48 shared) that one channel can hold at the reset sizes. Full rate
holds for *P* up to 11. The NAK loop puts the first replayed beat into the TX
port register at most 9 link cycles after the NAK-carrying flit's last beat
enters the RX port register, which the testbench reads as 10 against the
budget of 10.


Sizes and margins
-----------------

The sizes below follow from the rates and loops of the link. The loop counts
are in "Link loops", with the PHY latency *P* in link cycles each way and
*P* = 8 as the plan value.

.. list-table::
   :header-rows: 1
   :widths: 26 14 60

   * - size
     - value
     - derivation
   * - message slots per link cycle
     - 1
     - A W stream at one beat per fabric cycle is 1.2 / 1.5 = 0.8 messages
       per link cycle, so one slot per beat leaves 20% for AW, B and CTRL.
   * - outbound crossing, W and R
     - 32 entries each
     - A pointer takes 4 to 5 cycles of each clock to go round (Gray
       register, two-flop synchronizer, binary register), about 7 to 9
       fabric cycles, so 9 entries keep one stream moving. The other 23
       absorb about 29 link cycles in which the packer sends nothing new,
       such as a flit boundary, a CTRL flit or the start of a replay.
   * - inbound crossing
     - 64 entries, 8 + 8 reserved, 48 shared
     - One stream needs 0.8 *L* credits for a credit loop of *L* = 38 + 2 *P*
       to 46.25 + 2 *P* link cycles, 44 to 50 at *P* = 8. A channel can
       hold 8 + 48 = 56, so a stream runs at full rate for *P* up to 11.
   * - AW, AR and B FIFOs
     - 8 entries
     - One message per burst, so 8 credits cover the 62-cycle loop for bursts
       of 7 beats or more.
   * - replay buffer
     - 32 flits, 8 macros of 128 x 64
     - 32 x 4 beats x 512 bits = 8 x 128 x 64 bits. A flit holds its place
       for 2 *P* + 25 to 2 *P* + 28 link cycles (41 to 44 at *P* = 8, about
       11 flits at full rate), and 32 flits take 128 cycles to send, so the
       window never stalls new DATA for *P* up to 50.
   * - sequence number
     - 8 bits
     - Go-back-N needs more numbers than flits in the window (33 at least).
       With 256 the sender can also tell an ACK outside its stored flits and
       ignore it.
   * - REPLAY_TIMEOUT
     - 512 at reset, 64 at least
     - It must be at least 2 *P* + 25 link cycles to avoid replays on an
       error-free link, which 64 is for *P* up to 19 ("Link loops", section
       "ACK round trip").
   * - NAK loop
     - 9 of 10 link cycles
     - Counted edge by edge in "Link loops". The testbench reads it as 10, so
       nothing is left in hand.

The clock periods leave the following for logic, before setup time and the
5% OCV derate. Each port budget is taken against the mean clock arrival at
the port registers.

.. list-table::
   :header-rows: 1
   :widths: 16 14 16 26 28

   * - clock
     - period
     - setup uncertainty
     - register to register
     - port to port register
   * - ``clk_link``
     - 666.6 ps
     - 20 ps
     - 646.6 ps
     - 666.6 - 235 - 20 = 411.6 ps
   * - ``clk_fab``
     - 833.3 ps
     - 25 ps
     - 808.3 ps
     - 833.3 - 415 - 25 = 393.3 ps
   * - ``pclk``
     - 5 ns
     - 150 ps
     - 4.85 ns
     - 5 - 2.25 - 0.15 = 2.6 ns

The power and IR budget and the outline are derived in "Power grid and IR
drop" and "Floorplan" below.


Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 16 12 18 40

   * - clock
     - source
     - period
     - setup / hold uncertainty
     - clocks
   * - ``clk_link``
     - PHY's PLL, pin at the notch corner
     - 666.6 ps
     - 20 / 8 ps
     - TX, RX, replay, link control, link side of both crossings
   * - ``clk_fab``
     - fabric, pin mid north edge
     - 833.3 ps
     - 25 / 8 ps
     - both AXI ports, remap tables, fabric side of both crossings
   * - ``pclk``
     - APB, pin mid west edge
     - 5 ns
     - 150 / 8 ps
     - APB registers

The three clocks are asynchronous. Every path between them passes a
two-stage synchronizer (Gray pointers, handshakes) or is data held stable
under such a handshake, and is bounded in the constraints by a maximum delay
of one link period that ignores clock latency, with no hold check. No clock
groups are used, so an unlisted crossing still shows up in timing. Setup is
timed at SS, 0.63 V and 100 C with 5% OCV, and hold at SS and FF.

Every register group with an enable sits behind a ``d2d_clock_gate`` (the
kit's ICG cell, test enable on ``scan_en``), and the enable includes the
domain's reset so that the reset reaches the group.


Resets
------

Each domain has its own active-low reset port. A port is asynchronous to its
clock, so it passes a two-flop synchronizer in its own domain, and every
register takes the synchronized reset synchronously. The synchronizer flops
have no reset of their own (the kit's scan flops have none). In ``test_mode``
the synchronizer is bypassed and the port drives the reset directly.

The minimum length of each reset is 4 cycles of its own clock (2.67 ns for
``rst_link_n``, 3.33 ns for ``rst_fab_n``, 20 ns for ``presetn``). We get there
as follows. The port falls and rises at times unrelated to the clock, so the
first and the last edge of the low period may each find the first synchronizer
flop inside its setup and hold window and resolve either way. A low period of
4 cycles spans 4 rising edges, so at least 2 of them sample a clean 0. The
synchronized reset is then high for at least 2 consecutive cycles, starting 2
edges later, and every register sees at least one reset edge with one to
spare. One edge is all a register needs, because every register with a reset
value takes it directly from the synchronized reset and none depends on
another register's reset value. Clock-gated groups see that edge too, since
their enables include the reset.

A longer reset is not needed to clear pipelines or handshakes, because no
reset clears state that another domain shares. Crossing pointers, the inbound
free list and the freed-entry counts behind the credit fields are not reset at
all. After the reset ends,
the link side and the fabric side run the flush handshake, which clears them
only once both sides have stopped, and the link then comes up through INIT.
The handshake takes as long as it needs, so it imposes nothing on the reset
length. A link reset can withdraw a request that the fabric side has already
seen, and the fabric side can acknowledge it after the reset ends. The fabric
side therefore returns its synchronized view of the request through a third
bit of the link side's synchronizer, and the link side raises a new request
only once the acknowledge and that view have both read low on two link cycles
in a row, and not before 16 cycles after going down (interface, section
"Reset and drain"). The quiet time of 128 cycles covers the wait.

The rule holds at every fabric clock. The fabric side raises its acknowledge
on a fabric edge only if its view of the request was high after the two edges
before, so the request was still high at a fabric sample before the reset
withdrew it, and the view stays high until that edge. A new request comes at
least 17 link cycles (11.3 ns) after the old one fell (the 16-cycle wait after
2 synchronized reset cycles, or after a restart seen in FLUSH_CLEAR), and the
link side's synchronizer shows the fabric side as it was at most 3 link cycles
(2 ns) earlier. So the link side
sees either the view still high or the acknowledge that rose before, and
waits. The view can fall on the fabric edge that raises the acknowledge, and
the two synchronizer bits may resolve a link cycle apart, which the second
cycle covers. This needs the three synchronizer bits to arrive within one
link period of each other, which the crossing bound of 666.6 ps on every
``clk_fab`` to ``clk_link`` path gives. Once the view reads low, the fabric side has seen the gap and
gives no acknowledge until it sees the new request. No step depends on the
fabric period, so the rule holds from 100 MHz (15 link cycles a fabric
period) to 1.2 GHz (1.25). The released rule, a wait of 16 link cycles alone,
assumed that the acknowledge arrives within 4 link and 3 fabric cycles of the
reset's end, which fits in 16 link cycles only at fabric clocks of about
300 MHz and above, and simulation (run withdraw-1) showed the hang at 125 MHz
and below. With the present rule the same sweeps pass at 100, 125, 150 and
300 MHz (run withdraw-2). The clock must run during the reset and for two
cycles after it, for the synchronizer. The synchronized ``presetn`` also clears the link-domain copy
of the registers through a second synchronizer. It is high for at least 2
``pclk`` cycles (10 ns), which at least 13 link edges sample.

The behaviour of each reset alone and together is in "Interface", section
"Reset and drain". The APB-to-link handshake ignores requests while the
synchronized ``presetn`` is active, and the link side latches the credit
limits when INIT starts, so both ends of the inbound crossing always work with
one set of sizes.


Modes
-----

.. list-table::
   :header-rows: 1
   :widths: 14 40 46

   * - mode
     - clocks
     - case analysis
   * - ``func``
     - as above
     - ``scan_en`` = 0, ``test_mode`` = 0
   * - ``shift``
     - all three roots at 100 MHz from the tester, through the same ports
     - ``scan_en`` = 1, ``test_mode`` = 1

There is no clock mux inside the block. The 16 scan chains each stay inside
one domain and are shared out by flop count (6 link, 9 fabric, 1 APB, with
about 1,546, 1,670 and 223 flops per chain in run route-4). Scan ports are budgeted at 4 ns in ``shift``.


Floorplan
---------

The outline is an L. The bounding box is 240 x 150 um at the first trial, with
a 144 x 75 um notch at the south-east corner for the PHY hard macro, which
must sit on the bump field at the die edge. The notch is 30% of the box, so
the L has

    240 x 150 - 144 x 75 = 36,000 - 10,800 = 25,200 um2.

At 63% utilization it holds 15,876 um2 of cells and macros. The 18 macros take

    8 x 8.36 x 33.6 + 10 x 8.36 x 28 = 2,247 + 2,341 = 4,588 um2,

which leaves 11,288 um2 for standard cells, about 0.14 um2 per cell at
80,000 cells. Utilization here counts cells and macros over the whole L.

The box is resized after trial synthesis with the same proportions, width
*W* = 1.6 *H* and a notch of 0.6 *W* by 0.5 *H*. The L is then 0.7 *W H* =
1.12 *H*\ :sup:`2`, and 63% utilization gives

    *H* = sqrt((*A*\ :sub:`cells` + 4,588) / (0.63 x 1.12)), *W* = 1.6 *H*,

which returns *H* = 150 um for *A*\ :sub:`cells` = 11,288 um2. Two parts of the
plan limit how far the box can shrink. The replay bank is 70.2 um tall and
must fit under the corner line at 0.5 *H* with the TX stage beside it, which
needs *H* of about 146 um (*A*\ :sub:`cells` about 10,450 um2). The
``s_axi_`` pins need 84 um of the 0.4 *W* north edge of the west arm, which
needs *H* of at least 131 um. Below those sizes the floorplan has to change,
not just scale.

At RTL freeze the box was sized to 261.100 x 163.188 um (42,608 um2) with a
156.7 x 81.6 um notch, so the L has 29,826 um2 and the cells, taps and macros
filled 63.5% of it at the floorplan (run placed-1). That outline stands in the
locked limits as a goal, a bounding box of at most 42,609 um2, which run
signoff-3 met at 42,608.4 um2. After the tree, hold repair and the ECO the
routed block's cells, taps and macros fill 70.1% of the L (run route-14).

The notch carries placement and routing blockages on every layer, no rows and
no power grid. Rows are cut at the notch and around every macro (1 um halo).

.. list-table:: Regions at the first trial outline (origin at the south-west corner)
   :header-rows: 1
   :widths: 36 20 20 24

   * - contents
     - x (um)
     - y (um)
     - edge pins
   * - slave port and its outstanding tables
     - 0 to 96
     - 130 to 150
     - ``s_axi_`` on the north edge
   * - outbound crossing group
     - 14.5 to 81.5
     - 102.5 to 130.5
     -
   * - packer
     - 0 to 96
     - 75 to 102
     -
   * - replay bank
     - 16.0 to 71.0
     - 2.4 to 72.6
     -
   * - TX stage
     - 71 to 96
     - 0 to 75
     - ``tx_`` on the notch's vertical edge
   * - ACK and NAK decode, ``replay_ctrl``, ``tx_arbiter``
     - around the inner corner (96, 75)
     -
     - ``clk_link``, ``rst_link_n`` at the corner
   * - RX checker and unpacker
     - 96 to 240
     - 75 to 95
     - ``rx_`` on the notch's horizontal edge
   * - inbound crossing group
     - 134.5 to 201.5
     - 90 to 118
     -
   * - remap tables and master port
     - 96 to 240
     - 118 to 150
     - ``m_axi_`` on the north edge
   * - ``apb_regs``, scan
     - along x = 0
     -
     - APB, scan, ``pclk``, ``presetn`` on the west edge

At the RTL-freeze outline every region keeps its share of the box, scaled by
1.088 in both directions (261.1 / 240 and 163.188 / 150), so the inner corner
moves from (96, 75) to (104.4, 81.6).

The slave port's two outstanding tables (about 5,400 flops at
``REMAP_DEPTH`` = 128, estimate) are its largest part and use the space beside
the outbound group as well. Placed utilization in the upper west arm is the
first thing to check after trial placement.


Pins
----

Pins on vertical edges use M4 and M6, and pins on horizontal edges M5 and M7,
at four tracks or more apart. With the kit's pitches (48 nm on M4 and M5, 64
nm on M6 and M7) that is one pin per 0.192 um on the lower layer and one per
0.256 um on the upper, or 9.1 pins per um of edge.

.. list-table::
   :header-rows: 1
   :widths: 24 10 28 14 24

   * - ports
     - pins
     - edge
     - length needed
     - share of the edge
   * - ``tx_``
     - 514
     - notch vertical, 75 um
     - 56.4 um
     - 75%
   * - ``rx_``
     - 514
     - notch horizontal, 144 um
     - 56.4 um
     - 39%
   * - ``s_axi_``
     - 762
     - north over the west arm, 96 um
     - 83.6 um
     - 87%
   * - ``m_axi_``
     - 766
     - north over the north-east part, 144 um
     - 84.1 um
     - 58%
   * - APB, scan, ``pclk``, ``presetn``
     - 121
     - west, 150 um
     - 13.3 um
     - 9%
   * - clocks and resets of link and fabric
     - 4
     - notch corner, mid north edge
     -
     -

The pin script spreads each group evenly over its edge in name order.
``tx_data[191:0]`` (control bits) therefore sit at the south end of the TX
edge and ``tx_valid`` and ``tx_sof`` next to the corner. On the RX edge the
control bits, NAK and CRC field included, lie within 54 um of the corner, and
``rx_valid`` and ``rx_sof`` at its east end, 142 um away.


Macros and pin channels
-----------------------

Each macro has its 208 (64x64) or 210 (128x64) signal pins on M4 along one
long edge and obstructs M1 to M4. Turning a macro would put that edge
horizontal, and five 28 um edges do not fit a 96 um arm, so every macro is
placed R0 (pins west) or MY (pins east). Macros stand in facing pairs that
share one pin channel.

A wire leaves its pin on M4 into the channel and runs along it on the
vertical layers M3, M5 and M7, which offer 27.8 + 20.8 + 15.6 = 64.2 tracks per
um. We let signals take 60% of them and leave the rest to the power straps and
vias. The channel width is then the largest number of wires that cross the
channel at one height, over 0.6 x 64.2 = 38.5 wires per um.

- Replay bank. If every wire of a pair ran to the channel's north end, toward
  the packer and the corner, a pair would put 2 x 210 pins less 18 shared
  (addresses, enables, clocks), 402 wires, into it and need 10.4 um. The flow
  uses 10.8 um. In the present placement the read data of each macro leaves east
  over the macros on M6 toward the TX port registers, and the bottom row's
  wires continue north over the top row's macros on M5 and M7, which the
  macros leave free, so the channel keeps margin for pin escapes and the tie
  cells of the constant write masks. The bank is 4 x 8.36 + 2 x 10.8 = 55.0 um
  wide and 2 x 33.6 + 3.0 = 70.2 um tall.
- Crossing groups. The write side enters at one end of the channel and the read
  side leaves at the other, so the most wires cross the channel on the write
  side, 2 x 128 data and mask wires plus 8 shared, 264 wires and 6.9 um. The
  flow uses 8.4 um. Five macros make two pairs plus one R0 macro with its own
  channel, so a group is 5 x 8.36 + 3 x 8.4 = 67.0 um by 28 um.

The replay read path and the NAK loop use these wires, with the corner logic
(ACK and NAK decode, ``replay_ctrl`` pointers, the arbiter's issue register)
placed around (88, 70). The replay macros are placed in name order, so macro
*m* holds ``tx_data[64m+63:64m]`` and sits level with those TX pins, and its
read data runs nearly straight east.

.. list-table:: Planned wire lengths (Manhattan, estimate)
   :header-rows: 1
   :widths: 50 18 32

   * - path
     - length
     - stage
   * - RX port registers to the flit CRC register (mid RX edge)
     - up to 71 um
     - RX port to CRC result
   * - CRC result to the far NAK register at the corner
     - about 67 um
     - CRC result to NAK field
   * - far NAK register to ``replay_ctrl``
     - about 22 um
     - NAK qualify and rewind
   * - issue register to the farthest read address pins (29.8, 22)
     - about 106 um
     - replay read address
   * - issue register to the nearest read address pins (57.3, 58.6)
     - about 42 um
     - replay read address
   * - farthest read data pins to their TX port registers
     - about 70 um
     - replay read data

With the kit's RC table (12 ohm/um and 0.15 to 0.18 fF/um on M6 and M7),
106 um of wire is about 1.3 kohm and 17 fF. With one repeater and the load of
eight macro pins that is roughly 30 to 40 ps, against a 666.6 ps cycle. These
are estimates until placed timing, which sets the skew schedule below.


Power grid and IR drop
----------------------

Signals route on M1 to M7, and M8 and M9 carry the power mesh. M5 to M7
straps over each macro join its M4 supply rails. The mesh is fed from VDD and
VSS bumps over the block, each rail on a 40 um pitch, and each bump feeds the
mesh across its pad. Static IR drop must stay within 3% of the supply on each
rail (21 mV of the 0.7 V that the IR analysis uses). The block is one level,
so the whole 3% is the block's own, measured from its bump points, and the
chip budgets the drop of its package and bump network on top.

The requirement counts 3 mW for each register file at full rate in the static
drop. The IR analysis adds that 3 mW to the power that each macro's Liberty
view gives in the workload. The Liberty views already charge 1.345 pJ on each
edge of each clock pin, which is 2 x 1.345 pJ x 1.5 GHz = 4.0 mW per clock pin
on ``clk_link`` and 3.2 mW on ``clk_fab``, so a replay macro (both clocks on
``clk_link``) draws about 8.2 mW and a crossing macro about 7.5 mW at Liberty
power, and 11.2 and 10.5 mW with the 3 mW added.

.. list-table:: Workload power on route-14, runs power-11 and signoff-9
   :header-rows: 1
   :widths: 46 18 18 18

   * - counted
     - block (mW)
     - macros (mW)
     - macro share
   * - Liberty power only
     - 182.0
     - 141.1
     - 78%
   * - with 3 mW per macro, as the IR analysis counts
     - 236.3
     - 195.1
     - 83%

The macros draw about four fifths of the block's power in a few small areas.
The first routed grid, with M8 and M9 straps of each rail 40 um apart, left
some macros (28 to 34 um tall) between two M8 straps of one rail, fed only
through the standard-cell rails, and read a drop of 23 to 25%. Run signoff-3,
on a denser grid, read 4.10% on VDD and 4.39% on VSS with the 3 mW per macro
counted. For a while the limits then counted each macro at its Liberty power
alone, on the reading that the clock-pin energy already covers the 3 mW. The
requirement adds the 3 mW, so the limits do so again, and the present grid
meets 3% with it (2.52% on VDD and 2.61% on VSS in run power-11).

The grid is therefore built from the bumps down as a dense mesh. Splitting the
drop by layer on the route-4 grid (run records, "Static IR drop") showed the
M1 and M2 rails and the thin M5 straps taking most of it at the standard cells,
and M8 and M9 at the register files, so M5 runs at half the M6 pitch and M8 and
M9 use the kit's widest strap. M8 and M9 carry no signals, so that costs no
routing tracks.

.. list-table:: Power grid
   :header-rows: 1
   :widths: 20 40 40

   * - layer
     - straps of each rail
     - joined to
   * - M9
     - 2 um, 20 um apart (every second one under the bump columns); the block's pins
     - M8, cut pitch 0.114 um
   * - M8
     - 2 um, 6 um apart (1 um wide-metal spacing to the other rail)
     - M7
   * - M7
     - 0.544 um, 21.6 um apart; over the macros 4 um apart
     - M6, cut pitch 0.34 by 0.08 um
   * - M6
     - 0.288 um, 10.8 um apart; over the macros 4 um apart
     - M5
   * - M5
     - 0.12 um, 5.4 um apart; over the macros 2 um apart
     - M2 (cells), M4 (macro rails)
   * - M1, M2
     - rails of every row, as in the kit's own grid
     - each other

Each connection joins two neighbouring layers, because a via stack that skips
layers leaves landing pads that break the kit's M6 width and V6 spacing rules.
With M5 at 5.4 um no row runs more than 2.7 um along its rails to a strap. The
kit's own mesh with both M5 and M6 at 5.4 um did not route at this utilization
(269 router violations), while M5 alone at 5.4 um routes clean. Each bump feeds
16 um of its M9 strap, modelled as five feed points 4 um apart.

On run route-14 the sign-off's static drop from those feed points, with the
workload's 236.3 mW including 3 mW per macro, is 2.52% (17.6 mV) on VDD and
2.61% (18.3 mV) on VSS (run power-11), which leaves 3.4 and 2.7 mV of the
21 mV. The project's own solve of the same grid and power reads 2.83% on each
rail, about 0.2 to 0.3 points above the sign-off's, as on earlier grids.


Clock tree and skew schedule
----------------------------

``clk_link`` enters at the notch corner and must reach every sink within
380 ps, with skew of 60 ps or less beyond the planned offsets. The farthest
link sinks are the far corner of the replay bank and the east end of the RX
logic, both about 150 um from the clock pin. Macro clock pins hang on the
register tree, not on a tree of their own. Port registers carry no offset.

The constraints carry a skew schedule, one Tcl table sourced by every mode's
SDC. Each row names a group of registers or macro clock pins by query, its
offset at SS and at FF, and the reason for it. A buffer at FF gives about half
of its SS delay, so the FF value is set separately (for example +60 ps at SS is
+31 ps at FF). Before the tree exists the offsets are applied as ideal latency
on the group's clock pins. After the tree they are built by buffers on the
group's leaf nets, and a project script measures every group's mean arrival
in the routed database at each corner against that corner's value, within
15 ps.

The schedule starts with two groups.

.. list-table::
   :header-rows: 1
   :widths: 20 12 12 56

   * - group
     - SS
     - FF
     - reason
   * - replay macro read clocks
     - +60 ps
     - +31 ps
     - the read address crosses the bank from the issue register at the
       corner, and the read data has time to spare into the TX port registers
   * - ``id_remap`` compare registers
     - +40 ps
     - +21 ps
     - the compare against every entry fills its fabric cycle, and the
       allocate stage behind it is short

The write clocks of the replay macros stay on time, because a late write clock
would need hold buffers on every write input. The routed block uses these
starting values, with which placed timing at the slow corner met (run
placed-1).

.. list-table:: Clock tree of run route-14 (extracted wires, no derates)
   :header-rows: 1
   :widths: 30 20 20 30

   * - figure
     - SS
     - FF
     - limit
   * - ``clk_link`` insertion
     - 232 to 324 ps
     - 131 to 180 ps
     - at most 380 ps
   * - ``clk_link`` skew beyond the offsets
     - 36.4 ps
     - 27.0 ps
     - at most 60 ps
   * - replay macro read clocks
     - +58.8 ps
     - +29.1 ps
     - +60 / +31 ps within 15 ps
   * - ``id_remap`` compare registers
     - +34.2 ps
     - +19.1 ps
     - +40 / +21 ps within 15 ps


Hold buffers
------------

Hold fixes must stay under 7% of standard-cell area, which is 790 um2 of the
11,288 um2 at the first outline. We estimate the hold area by class before the
tree is built, using the kit's hold buffers at FF (RVT, light load, from the
kit's Liberty): HB1xp67 gives 12 to 16 ps for 0.058 um2, HB2xp67 18 to 24 ps for
0.073 um2 and HB4xp67 34 to 41 ps for 0.102 um2.

.. list-table:: Hold-buffer area by class (estimate)
   :header-rows: 1
   :widths: 38 34 14 14

   * - class
     - count and need
     - area (um2)
     - share of cells
   * - macro inputs (50 ps macro hold)
     - 1,420 inputs (640 replay, 780 crossing) at about 32 ps, one HB4xp67
       each
     - 145
     - 1.3%
   * - replay read inputs under the late read clock
     - 64 inputs at +31 ps more, one HB4xp67 each
     - 7
     - 0.1%
   * - input ports (minimum input delay 0)
     - 1,329 inputs, one HB2xp67 each
     - 97
     - 0.9%
   * - scan shift (Q to SI)
     - 10% of about 20,000 chain links, one HB4xp67 each
     - 204
     - 1.8%
   * - other short paths
     - 5% of about 20,000 flops, one HB2xp67 each
     - 73
     - 0.6%
   * - total
     -
     - 526
     - 4.7%

The 1,420 macro inputs are the data, address and enable pins of every macro
(at most 80 on each replay macro and 78 on each crossing macro), since the
write masks are constant. Data bits that are always 0 (slot bits above the
widest message) need no buffer, so the count is an upper bound. The flop count and the scan share are assumptions until trial
synthesis, and the macro figure rests on the typical-only macro model. The
estimate leaves about 260 um2 of margin. Each HB4xp67 also adds 67 to 83 ps
at SS on its path, so the write paths into the macros must carry that delay in
setup. A late write clock on the replay bank would add two buffers on each of
its 576 write inputs (about 120 um2), which is why the schedule puts offsets
on read clocks only. A project script reports the hold area by these classes after the tree
and the FF repair.

.. list-table:: Hold buffers of run route-14
   :header-rows: 1
   :widths: 40 20 20 20

   * - class
     - buffers
     - area (um2)
     - share of cells
   * - macro inputs
     - 805
     - 62.1
     - 0.39%
   * - scan shift
     - 6,053
     - 357.2
     - 2.21%
   * - ports
     - 2,657
     - 205.1
     - 1.27%
   * - other
     - 354
     - 23.3
     - 0.14%
   * - total
     - 9,869
     - 647.8
     - 4.01%

Scan shift took more than the estimate, mostly from the shift-mode repair
after the ECO, which also pads chain links that met by less than its 3 ps
margin. The macro inputs took less area than estimated (805 buffers against
the upper bound of 1,420 inputs). The share is of the 16,154 um2 of standard cells of that run.


Verification plan
-----------------

The specification and a Python reference model come first. Three Murphi
models follow, one of the link protocol's messages, one of the flush handshake
on both clocks and one of the ``id_remap`` pipeline cycle by cycle, run by
``make model`` outside CI. The SystemVerilog
testbench models the far die and the fabric from this specification and runs
in Verilator for sign-off. ``make bench_random`` runs the same twelve runs in
the project's simulator, each from two random start states of the bridge. It
carries AXI protocol assertions on all four AXI
ports (both dies' views), a scoreboard of exactly one response per accepted
request, and the NAK loop assertion (first replayed beat within 10 link
cycles). The crossings carry an assertion that each synchronized Gray bus
changes at most one bit per source edge.

.. list-table:: Testbench runs (``+test=NAME +seed=N``, all together under 40 s)
   :header-rows: 1
   :widths: 16 84

   * - run
     - what it checks
   * - workload
     - 256-beat writes both ways at full rate, prints ``FIGURE
       out_beats_per_kcycle`` and ``FIGURE in_beats_per_kcycle`` (W beats per
       1000 fabric cycles over whole bursts in steady state, goal 1000), and
       gives the activity for power
   * - read_burst
     - 256-beat reads both ways at the reset credit sizes, same goal
   * - link_errors
     - corrupted DATA, CTRL and INIT flits, go-back-N replay, the NAK loop
       bound, replay timeout
   * - seq_ahead
     - CRC-good DATA flits 1 to 127 ahead of the expected number in
       mid-traffic, each followed by a go-back-N replay: one new NAK count, no
       slot of the flit delivered, SEQ_ERRORS, traffic completes (run with
       link_errors)
   * - credits
     - credit exhaustion, B credits exhausted with corrupted credit-return
       CTRL flits, reserved and shared kinds
   * - remap
     - table full, per-ID order, exclusive pairs with an ID-keyed monitor,
       far IDs 0x005 and 0x805, requests behind an outstanding exclusive
   * - backpressure
     - random backpressure on every AXI channel, and an ``m_axi_`` slave that
       raises AWREADY only with WVALID
   * - read_ring
     - reads of one ID, one or two beats each, with ``rready`` mostly low, so
       that every slot of the slave port's read table finishes while the next
       read's beats arrive, then ``REMAP_DEPTH`` reads of another ID, which
       must all be accepted (run with backpressure)
   * - apb
     - every register, refused writes, ``presetn`` pulsed at each pclk cycle
       of a credit-limit write and then a re-initialization
   * - reset_link
     - ``rst_link_n`` alone mid-traffic at random beats, an access in the
       first cycle after it, W before AW, partly returned reads
   * - reset_fab
     - ``rst_fab_n`` alone mid-traffic, an access in the first cycle after it
   * - reset_all
     - resets together, each at its minimum length, from a random start state
   * - reset_sweep
     - each reset at its minimum length at each cycle offset of a transfer
       between clocks
   * - reset_handshakes
     - each reset over the register handshake, the last 24 cycles of the
       flush and the 8 cycles after an AW
   * - reset_overlap
     - ``rst_link_n`` falling 0 to 1.95 ns after ``rst_fab_n`` rises, in
       0.05 ns steps, over the flush acknowledge of the fabric side
   * - reset_overlap_orders
     - the other orders in the same steps: ``rst_fab_n`` falling after
       ``rst_link_n`` rises, ``rst_link_n`` after ``rst_fab_n`` falls and
       ``rst_fab_n`` after ``rst_link_n`` falls (run with reset_overlap)
   * - reset_overlap_slow
     - reset_overlap at a 100 MHz fabric clock, with ``rst_link_n`` falling
       at offsets over one fabric period in steps of half a link period, so
       that every link edge of the period samples it (run with reset_link)
   * - reset_withdraw_slow
     - a second ``rst_link_n`` at each link cycle after the first at a
       100 MHz fabric clock, from cycle 15, the last that withdraws nothing,
       to the first INIT, so that it withdraws requests that the fabric side
       has taken and acknowledges late (run with reset_link). The withdraw
       sweep (``make feco_withdraw_sweep``) runs it from cycle 0 at 100, 125,
       150 and 300 MHz, and at six fabric periods of 150 to 167 MHz with the
       rising edges of both clocks aligned
   * - reset_fab_ack
     - ``rst_fab_n`` held low across ``rst_link_n`` until the link side
       requests, then released at a fabric edge and asserted again at its
       minimum length 2.0 ns before to 2.0 ns after the fabric side's
       acknowledge, in 0.05 ns steps. The AW and AR queued as it rises again
       must be taken once the link is up (run with reset_link)
   * - reset_flush
     - each reset and all three together at every link cycle of the flush
       after ``rst_link_n``, up to the first INIT, one request each way in
       flight (run with reset_fab)
   * - init_stagger
     - far die started 0 to 300 cycles late, each of the first 8 INITs
       corrupted
   * - reset_fab_init
     - ``rst_fab_n`` at its minimum length at each link cycle of the INIT
       exchange, from the first INIT on ``tx_`` until the link is up. The far
       die ignores the bridge's INIT for 24 link cycles, so the bridge has
       heard the far die and waits for its reply for most of the exchange.
       Each step ends with the link up and traffic complete both ways (run
       with init_stagger)

Project scripts cover what the sign-off command does not measure: a scan
shift simulation through every chain, a four-state simulation in which no
control output is unknown after reset, utilization over the L, ``clk_link``
insertion and skew, the skew schedule per corner, hold-buffer area by class,
SLVT share (at most 35% of cells), pin sides and scan chains. The sign-off
command checks the testbench on RTL and netlists, coverage and mutants,
equivalence, clock-domain crossings, timing in both modes at both corners,
electrical limits, placement, routing, the power grid, static IR drop, DRC and
LVS. Results are kept in the run records, and a figure here names the run
that made it.

The link message model is written at the smallest size at which requests
collide: sequence numbers modulo 4 with a window of 2, one or two messages per
session and side, one data channel with one reserved and one shared credit,
channels of two flits that may corrupt or drop a flit, and one reset of either
side. It leaves out time (the replay timeout, the 64-cycle idle CTRL and the
INIT pace are free choices in it), so the NAK loop and the credit loop are
checked only in the testbench. Its writer had to decide two points that the
plan leaves open.

- A side stays down after its reset until every flit in flight toward it has
  arrived. The RTL meets this with a quiet time: the link side waits 128 link
  cycles after going down before it starts the flush handshake, which is
  longer than a link round trip (2 *P* plus about 20 cycles) for *P* up to
  54.
- The flit that brings a side up from INIT is not used in the model. The RX
  checker does use it (see "Interface", section "INIT handshake"), so this
  difference stays open until the model is run against the present checker.

The ``id_remap`` pipeline model has one table of depth 2 and three far IDs
(0x005 and 0x805, which differ only in the top bit, and 0x006), with no
payloads, bursts or handshake stalls beyond those of the pipeline. The read
and write tables share no state, so one table stands for both, and the
exclusive pair meets only in the fabric's monitor. It checks that every
outstanding request is owned by exactly one entry or exclusive ID that holds
its far ID, that responses of one far ID return in request order with the right
far ID, that exclusive IDs never collide, and that the table can always empty.
Its writer decided that the outstanding limit is taken at the start of the
cycle, so a release makes room one cycle later, and the model keeps the four
fixes as switches (13-bit exclusive IDs, requests blocked behind an
exclusive with their far ID, forwarding from stage 2, and a hit that keeps a
released entry valid), so that each can be shown to be needed.

The flush handshake model follows ``link_ctrl`` and the fabric side's flush
sequencer in ``in_crossing`` register by register, with the two-flop
synchronizers between them. Time runs in ticks of 1/6 ns, so the link clock
has an edge every 4 ticks and the fabric clock every 5 (1.2 GHz), 20 (300
MHz), 30 (200 MHz), 40 (150 MHz), 48 (125 MHz) or 60 (100 MHz), and the model
steps from one edge of either clock to the next. A synchronizer flop that
samples within one tick of a change of its input may take either value, and
the bits of one synchronizer resolve on their own. ``rst_link_n``,
``rst_fab_n`` and the far die's restart come at any tick, two or three of
them in a run, and each synchronized reset lasts at least the 2 cycles that
section "Resets" derives. The 16-cycle wait before a flush request is counted
exactly. Its assumption, that a request raised after the wait finds no
acknowledge of an earlier request set or on its way and that the fabric side
no longer sees the withdrawn request, is checked as a property rather than
taken as given. The 128-cycle quiet time may end at any point after the
16-cycle wait, the INIT exchange with the far die takes 4 link cycles or more,
and the drain of the ports takes any time. The model checks that
``link_ctrl`` clears and releases only for a request that the fabric side has
drained for, and that from every state, once the resets have ended, the link
comes up and the fabric side leaves its drain. Every passing run must also
reach a ``rst_link_n`` that withdraws a request the fabric side has already
seen. The four ``link_ctrl`` rules added after RTL freeze (the settle wait,
the restart seen between acknowledge and INIT, the restart seen during INIT
and the settle count started again on a restart) each have a switch that
restores the earlier rule. With the last two switched off, as in the RTL
before they were added, the model finds two hangs. With a fabric reset of its
minimum 2 synchronized cycles right after the acknowledge, the request raised
at once after the restart takes the acknowledge that the fabric side gives
the old request's tail, and the fabric side then waits in its drain with the
link up. With a longer fabric reset, the acknowledge can fall a link cycle
before the restart of the same fabric edge shows, so INIT starts without the
restart and the fabric side again waits in its drain.

The released rules hold at 1.2 GHz, 300 MHz and 200 MHz only. A request that
``rst_link_n`` withdraws after the fabric side has seen it can still be
drained for and acknowledged two fabric cycles after the reset ends, which is
more than the 16-cycle wait at 150 MHz and below, and the link side takes that
acknowledge for its new request. In the shortest hang at 100 MHz, the fabric
side is released from reset as ``rst_link_n`` withdraws the request, drains
and acknowledges it, and then sees the low gap and the short pulse of the new
request. It drains again for that pulse after ``link_ctrl`` has released,
and waits in FLUSH_DRAIN with ``s_axi_awready`` and ``s_axi_arready`` low
while the link comes up. The model finds the clear for a request that was not
drained for at 150, 125 and 100 MHz (at 150 and 100 MHz also without
synchronizer skew), and the hang at 125 and 100 MHz. The testbench's sweep of the withdrawn request (run
withdraw-1 in the bench record) hangs at 125 and 100 MHz and passes at 150
MHz, so the model reaches timings there that the sweep did not.

The echo wait is the proposed cure, and the model has it as a switch that is
off for the released design. The fabric side returns ``fab_link_req`` (the
last flop of its request synchronizer) to the link side as
``fab_req_seen``, which the link side synchronizes in a third bit of its
fabric synchronizer. FLUSH_IDLE then requests only when ``fab_ack_sync`` and
``fab_req_seen_sync`` are both low on this and the previous link cycle, and
the 16-cycle count has ended as before. With the echo wait the model finds no
error at any of the six fabric clocks, the settle wait's own check included.
The two-cycle qualifier is needed. On the fabric edge that raises
``fab_ack`` for the withdrawn request, ``fab_link_req`` falls, and the two
synchronizer bits can resolve a link cycle apart. With a one-cycle check the
link side then requests on the old acknowledge at 150, 125 and 100 MHz. At
100 MHz this case needs the skew and both sides still come up in it, but it
breaks the rule that the link side clears only after a drain.

All three models are run by ``make model``, and their results go into the run
records.


The 1.6 GHz grade
-----------------

A faster PHY runs the link at 1.6 GHz, so the block has a second speed grade,
``d2d_bridge_1600``. Only ``clk_link`` changes, to 625.0 ps. ``clk_fab`` stays
at 1.2 GHz, ``pclk`` at 200 MHz and scan shift at 100 MHz on every root. The
grade has the function of release 1.2 (the released RTL with the flush
request change) and takes release 1.1's place beside the PHY, so its ports,
pins, pin order and outline are those of release 1.1's routed block. It is
synthesized and laid out again from the RTL at the new period. The periods of
both grades are written once, in the constraints' table of clock periods,
from which the constraints, the layout and the grade's design description
take them.

Budgets at 625 ps
~~~~~~~~~~~~~~~~~

Every absolute figure of the requirements holds at the new period. The link
clock loses 41.6 ps everywhere, and the port paths lose it from a budget
that was already the smallest.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - figure
     - 1.5 GHz
     - 1.6 GHz
     - note
   * - register to register on ``clk_link``
     - 646.6 ps
     - 605.0 ps
     - period less 20 ps setup uncertainty
   * - PHY port to port register
     - 411.6 ps
     - 625 - 235 - 20 = 370.0 ps
     - against the mean clock arrival at the port registers
   * - crossings, reset ports, idle scan ports
     - 666.6 ps
     - 625.0 ps
     - one link period, in both modes
   * - ``clk_link`` insertion
     - at most 380 ps
     - at most 380 ps
     - 61% of the new period
   * - ``clk_link`` skew beyond the offsets
     - at most 60 ps
     - at most 60 ps
     -
   * - NAK loop
     - 10 link cycles (6.67 ns)
     - 10 link cycles (6.25 ns)
     - 9 cycles of logic, 10 as the testbench reads it
   * - hold at FF and SS
     - 8 ps uncertainty
     - 8 ps uncertainty
     - independent of the period
   * - register file power in the drop
     - 3.0 mW each
     - 3.2 mW each
     - the requirement's 3 mW at full rate scaled by 1.6 / 1.5

As in release 1.1, the port budgets count from the mean clock arrival at the
block's port registers, as the sign-off times them. The insertion delay up to
those registers is therefore not part of the 370 ps. The chip adds the mean
arrival that the integration notes give to its own clock latency at the PHY,
and the block's timing models carry it in their arcs.

The crossing bound is the same maximum delay of one link period, ignoring
clock latency, in functional and in shift mode. It keeps the bits of a Gray
pointer within one period of the fastest clock, and it also bounds the three
bits of the link side's fabric synchronizer in the flush handshake
(``fab_ack``, ``fab_restart`` and ``fab_req_seen``). The flush change needs
those bits to arrive within about one link period of each other, while a hang
needs about 3 ns of skew, so the 625 ps bound covers the change at the new
period as 666.6 ps did at the old one. The NAK loop is counted in link cycles
and its stages do not change, so it stays at 9 cycles of logic, provided that
every stage meets the shorter period.

Figures given in link cycles keep their cycle counts and shrink in time by
15/16. The minimum length of ``rst_link_n`` is 4 link cycles, 2.5 ns.
``REPLAY_TIMEOUT`` and the NAK loop count link cycles against a far die that
runs the same link clock. The settle wait of the flush request is 16 link
cycles, 10.0 ns, which is exactly one fabric period at 100 MHz. The flush
model at the grade's clock ratios (link 3 ticks of 208.3 ps against fabric
4, 16, 24, 32 and 48 ticks) passes release 1.2's rules at 1.2 GHz, 300, 200
and 150 MHz. At 100 MHz the settle wait's own check fails: a withdrawn
request can still be in the fabric side's first synchronizer flop when the
echo has read low on two link cycles, so the fabric side sees the new request
joined to the old one. The link side still clears only after a drain for the
joined request, and both sides come up, because the clear check and the
liveness property hold with the settle check off. The miss stays listed in
the open items. The released rules without the echo wait fail at the grade
down to 200 MHz, where at 1.5 GHz they held to 200 MHz.

Each register file counts 3.2 mW in the static drop on top of its Liberty
power. The replay bank runs both ports on ``clk_link`` and each crossing bank
one port, and the crossing banks get the same figure to keep one rule.

Power grid
~~~~~~~~~~

At 1.6 GHz the link logic and the replay bank draw about 16/15 of their
power. We estimated the drop on release 1.1's routed grid by scaling the
dynamic power of every instance in the sign-off's workload by 16/15 (the
fabric and APB logic too, which overstates it) and counting 3.2 mW per
register file: 252 mW, and the project's own solve read 3.01% on each rail,
just over the limit. The worst points lie in the TX arm beside the replay
bank (VDD, 21.1 mV at 32, 38 um) and under the RX arm's crossing macros (VSS,
21.1 mV at 190, 106 um). At both, most of the drop is in the cells' rails and
the M5 straps, so the grade adds one M5 strap pair midway between the core's
pairs over those two bands (x from 32 to 108 um and from 135 to 238 um), which
gives each rail a strap every 2.7 um there and halves the longest run along a
rail to a strap. The bumps, the M9 and M8 mesh and the M6 and M7 straps stay
as the chip places them.

On the routed grade, with its own workload of 251 mW (SLVT 10.5% of cells),
the sign-off reads 2.43% on VDD and 2.58% on VSS, and the project's own solve
2.47% and 2.84% (run grade-4). The VDD peak in the TX arm went, while the VSS
peak under the crossing macros fell less. An earlier split by layer put more
than half of the drop at that point in the bump feed and the M8 and M9 mesh,
which the extra M5 straps do not change.

Skew schedule
~~~~~~~~~~~~~

The schedule is derived again from the grade's placed timing at 625 ps. With
ideal clocks, a later group clock adds its offset to the slack of every path
that the group captures and takes it from every path that it launches, so the
offset that balances the two sides is the present one plus half their
difference (``make schedule_slack``).

.. list-table::
   :header-rows: 1
   :widths: 22 10 10 58

   * - group
     - SS
     - FF
     - reason
   * - replay macro read clocks
     - +40 ps
     - +21 ps
     - With the released +60 ps, the placed grade has 157 ps on the paths
       that the read clocks capture (address and enable) and 122 ps on those
       that they launch (read data into the TX stage), so the two sides
       balance at about 42 ps. At +40 ps they read 128 and 139 ps. The
       smaller offset also shortens the replay bank's clock insertion.
   * - ``id_remap`` compare registers
     - +40 ps
     - +21 ps
     - ``clk_fab`` is unchanged. The placed grade has 114 ps on the captured
       side and 126 ps on the launched side, which balance at about 46 ps,
       within one skew buffer's step of the released offset, so it stays.

Both groups meet by more than 100 ps on each side once placed, so neither
offset is needed for setup at placement. We keep them at the balance point
because it leaves the most slack on both sides for the clock tree and routing
to take. The cost is hold on the captured side, 21 ps less at FF for the
replay address and enable, which the hold repair covers.

Power recovery (release 1.4)
----------------------------

The power-recovered block, ``d2d_bridge_lp``, has the function of release 1.2
at 1.5 GHz and takes release 1.1's place beside the PHY: its ports, pins, pin
order and outline are those of release 1.1's routed block, and the macros,
bumps and M6 to M9 grid stay where release 1.1 has them. On release 1.1's
grid the block's new placement read 2.98% of static drop on VDD in the
sign-off and 3.19% in the project's own solve, at a point in the TX arm
beside the replay bank, so it takes the 1.6 GHz grade's extra M5 strap pairs
over the TX arm and under the RX arm's crossing macros (section "The 1.6 GHz
grade"). Its limits are release 1.1's
with one more goal, at most 220.0 mW in the sign-off's full-rate workload. The
change is a patch (``lp/``) applied after the flush patch to a copy of the
released sources, so releases 1.1, 1.2 and 1.3 build from unchanged sources.

Where the power goes
~~~~~~~~~~~~~~~~~~~~

The sign-off's power check of release 1.2's final netlist (run power-lp-0,
the full-rate workload at TT, with the limits' 3 mW per register file) gives
236.29 mW:

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - group
     - mW
     - note
   * - register files, Liberty power
     - 141.11
     - 18 instances; internal power 137.2 mW of it
   * - register files, 3 mW each from the limits
     - 54.00
     - counted at full rate whatever the activity
   * - clock tree cells
     - 11.35
     - ``clock_power_mw``
   * - registers
     - 16.28
     - ``sequential_power_mw``
   * - logic
     - 13.56
     - ``combinational_power_mw``

By bank, the replay bank's eight macros draw 8.21 to 8.31 mW each (65.98 mW),
the inbound crossing's five 7.40 to 7.61 mW (37.80 mW) and the outbound
crossing's five 7.40 to 7.51 mW (37.33 mW). The internal power of each is its
clock pins' alone: 1.345 pJ on each edge of each pin, taken on every edge
because the pins run free. A replay macro draws 8.07 mW from its two
``clk_link`` pins, a crossing macro 7.26 mW from one ``clk_link`` pin
(4.035 mW) and one ``clk_fab`` pin (3.228 mW). The outputs' switching power
(0 to 0.21 mW a macro) and leakage (0.13 mW) are the rest. The 26 link-clock
pins thus draw 104.9 mW and the 10 fabric-clock pins 32.3 mW, in traffic and
in idle alike.

Clock gates
~~~~~~~~~~~

Each of the 36 register-file clock pins gets its own integrated clock gate in
the register-file wrapper, an ``ICGx4`` (drive 4) that drives the 25 fF pin
alone, with its test enable on ``scan_en`` as in the block's other gates, so
that scan shift opens every gate. A register file writes nothing while
``wen_in`` is low and holds ``rdata_out`` while ``ren_in`` is low. A gate that
is open at least on every edge where its pin's own enable is high therefore
leaves the block cycle for cycle the same, and the macro's ``wen_in`` and
``ren_in`` still select each access. The equivalence checks compare the block
with the patched RTL, in which the gates are instances like the others.

.. list-table::
   :header-rows: 1
   :widths: 24 10 26 40

   * - pins
     - clock
     - gate enable
     - source
   * - replay bank write (8)
     - link
     - ``wr_valid``, the pin's own
     - the TX packer's write register
   * - replay bank read (8)
     - link
     - ``rd_gate_q``, registered
     - a register in ``replay_ctrl`` loaded with the TX arbiter's read
       enable of the next cycle; equal to ``rd_en`` on every cycle
   * - inbound crossing write (5)
     - link
     - ``ram_wen``, the pin's own
     - the staging register ``stage_alloc_q``
   * - inbound crossing read (5)
     - fabric
     - ``ram_ren``, the pin's own
     - the fabric side's queue issue logic
   * - outbound crossing write (5)
     - fabric
     - ``ram_wen``, the pin's own
     - the fabric side's write arbiter
   * - outbound crossing read (5)
     - link
     - ``ram_ren``, the pin's own
     - the link side's issue logic

The replay read enable leaves the TX arbiter's issue registers at the notch
corner and reaches the bank's far pair late, which the late read clock
(+60 ps at SS) covers for the macro's own enable pin. A gate checks its
enable one gate delay (33 to 54 ps at SS) before the pin's edge and needs
about 80 ps of setup there, against about 50 ps for the macro's pin, so a
copy of ``rd_en`` cannot open the read gates in time. The read gates
therefore take ``rd_gate_q``, a register in the replay controller whose input
is the arbiter's next-cycle read enable: a DATA flit that starts now, or a
DATA flit with beats still to send (``start_data | (rd_en & ~boundary)``,
cleared by reset). This is the next state of the issue registers that
``rd_en`` decodes: a flit starts only at a boundary, a started flit sends its
four beats even when the link goes down under it, and a NAK rewinds only the
slot that the next start takes. It is therefore an exact copy of ``rd_en``,
and the read gates open on read cycles only. The controller asserts on every
cycle out of reset that the two are equal, and every bench run carries the
assertion (a copy loaded with a constant 1 fails the first run). The register is
placed by the placer between the arbiter and the bank, and its path is one
link cycle from the arbiter's issue logic. The other gates take their pin's
own enable; where placed timing shows that one cannot meet the gate's setup,
that gate gets a registered early copy in the same way, and the record says
which.

The NAK loop is unchanged: ``rd_gate_q`` loads in the same cycle as the issue
registers and gates the clock of the read that ``rd_en`` selects, so no
register is added between a NAK and the replayed beat, and the loop keeps its
9 cycles of logic (10 as the bench reads it).

Clock tree through the gates
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A gate in front of a macro pin would add its delay to the pin's arrival. On
26 link-clock pins at 33 to 54 ps that would eat most of the 60 ps skew
allowance beyond the offsets, move the replay read clocks off their offset,
and need hold buffers on the 1,420 macro inputs whose hold estimate counts on
the pins' present arrival. The tree is therefore balanced through the gates:
after the tree is built, each gate's clock input is moved up the tree, one
level at a time, until its macro pin is no later than its target, and delay
buffers ahead of the gate then bring the pin to the target. The target is the
mean arrival of the clock's registers plus the pin's planned offset (+60 ps
at SS for the replay read pins, 0 for every other macro pin), so each macro
pin keeps release 1.2's arrival and the gate's input comes one gate delay
earlier. The skew schedule keeps its groups, and the offsets are still
measured at the macro pins. No buffer stands between a gate and its pin.

The gates' enables are timed at the gate's clock input. For a pin without an
offset the tree sets that input one gate delay ahead of the registers that
launch the enable, so setup loses the gate delay and hold gains it. The
replay read gates' inputs stand at the offset less the gate delay, about
+20 ps at SS and +9 ps at FF, so their enables lose that much hold from
``rd_gate_q``, which stands close by; the hold repair covers them. Hold at FF and SS includes the gate enables. The
sign-off times the clock-gating checks of every gate in both modes; the
layout's own timing does not time the gated pins in shift, where the held
test enable passes no edge in its timer (the sign-off does).

Estimate
~~~~~~~~

In the sign-off's workload every beat carries at most one message, so the
1.2 G W messages per second with their AW and B fill about 81% of the link's
beats with DATA. New and replayed flits are both written and read in the
replay bank, and control flits are neither. We counted the enables in release
1.2's RTL over the workload run (seed 1, 3,368 link and 2,691 fabric cycles
from link-up to the end, run duty-1):

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 30

   * - enable
     - clock
     - high
     - saved by its gates
   * - replay ``wr_valid`` (8 pins)
     - link
     - 78.9%
     - 6.8 mW
   * - replay ``rd_en`` (8 pins)
     - link
     - 78.9%
     - 6.8 mW
   * - inbound crossing ``ram_wen`` (5 pins)
     - link
     - 76.0%
     - 4.8 mW
   * - outbound crossing ``ram_ren`` (5 pins)
     - link
     - 76.0%
     - 4.8 mW
   * - inbound crossing ``ram_ren`` (5 pins)
     - fabric
     - 95.1%
     - 0.8 mW
   * - outbound crossing ``ram_wen`` (5 pins)
     - fabric
     - 95.1%
     - 0.8 mW

The gates save about 25 mW in that window, which includes the start of the
transfers, and the plan's 81% gives 20 mW. The 36 gates and the enable
register add well under 1 mW. The estimate is 211 to 216 mW before any
standard-cell recovery, within 4 to 9 mW of the goal, so the standard cells
are then recovered where slack allows
(downsizing, SLVT cells back to LVT, hold buffers), judged by the sign-off's
power groups, and each step's gain is recorded. The sign-off measured 203.9 mW with the gates alone (run lp-1) and
204.4 mW for the routed block with the grade's M5 straps (run signoff-lp-2).
Reading the replay bank only
on replay, with new flits sent from a staging register, would save about
26 mW more, but it changes the link datapath and the NAK loop and is left for
a later release.

In idle (link up, no AXI traffic) the link sends control flits only, which
are not read from the replay bank, so every gate stays closed and the 26
link-clock pins save about 100 mW, and with the fabric at 1.2 GHz the 10 fabric-clock
pins about 32 mW more. The project's own power run simulates the netlist of an
idle link with the fabric at 1.2 GHz and at 100 MHz, for release 1.2 and for
the new block, and reports the power of each; those figures are records of the
run, not limits.

Targets
~~~~~~~

Every target of release 1.2 holds at 666.6 ps: setup at SS with OCV in
``func`` and ``shift``, hold at SS and FF, the clock-gating checks, the port
budgets, ``clk_link`` insertion at most 380 ps and skew within 60 ps beyond
the offsets, each offset within 15 ps, hold buffers under 7% of cell area,
SLVT at most 35% of cells, static drop at most 3% per rail with 3 mW per
register file, router DRC 0, signals on M1 to M7, the NAK loop within 10
link cycles, 1000 beats per 1000 fabric cycles each way, coverage and mutants
at their bars, the die-area goal, and the frozen ports, pins, pin order and
outline.

Interface
=========

``d2d_bridge`` is one link of an AXI die-to-die bridge. Requests taken on the
AXI4 slave port ``s_axi_`` travel as messages in 256-byte flits over the PHY
ports ``tx_`` and ``rx_`` and are presented by the far die on its AXI4 master
port ``m_axi_``. Responses come back the same way. The block has three
asynchronous clock domains (link, fabric and APB), each with its own reset.
This document gives everything that can be seen at the ports and registers.
The layout constants are in the package ``d2d_pkg``, which is the authority
for every bit position below.

The parameter ``REMAP_DEPTH`` (range 32 to 160, 64 in the present top level)
sets the depth of each remap table and of each outstanding table of the slave
port. It is the outstanding-request limit for writes and for reads, in both
directions.


Clocks, resets and test controls
--------------------------------

.. list-table::
   :header-rows: 1
   :widths: 18 6 22 54

   * - port
     - dir
     - clock
     - function
   * - ``clk_link``
     - in
     - 1.5 GHz (666.6 ps)
     - link clock from the PHY's PLL
   * - ``rst_link_n``
     - in
     - asynchronous
     - link domain reset, active low, at least 4 ``clk_link`` cycles
   * - ``clk_fab``
     - in
     - 1.2 GHz (833.3 ps)
     - fabric clock, asynchronous to ``clk_link``
   * - ``rst_fab_n``
     - in
     - asynchronous
     - fabric domain reset, active low, at least 4 ``clk_fab`` cycles
   * - ``pclk``
     - in
     - 200 MHz (5 ns)
     - APB clock, asynchronous to both
   * - ``presetn``
     - in
     - asynchronous
     - APB domain reset, active low, at least 4 ``pclk`` cycles
   * - ``scan_en``
     - in
     - all
     - scan shift enable, also the test enable of every clock gate
   * - ``test_mode``
     - in
     - all
     - bypasses the reset synchronizers, so the reset ports act directly
   * - ``scan_in[15:0]``
     - in
     - all
     - scan chain inputs, one chain per bit, each chain inside one domain
   * - ``scan_out[15:0]``
     - out
     - all
     - scan chain outputs, driven 0 in the RTL until the chains are stitched

In functional operation ``scan_en`` and ``test_mode`` are 0. Each reset port
passes a two-stage synchronizer in its own domain and every register uses the
result synchronously, so the clock of a domain must run while its reset is
asserted and for two cycles after release.


PHY ports
---------

.. list-table::
   :header-rows: 1
   :widths: 22 6 8 64

   * - port
     - dir
     - width
     - function
   * - ``tx_valid``
     - out
     - 1
     - a beat is on ``tx_data``
   * - ``tx_sof``
     - out
     - 1
     - the beat is beat 0 of a flit
   * - ``tx_data``
     - out
     - 512
     - beat
   * - ``rx_valid``
     - in
     - 1
     - a beat is on ``rx_data``
   * - ``rx_sof``
     - in
     - 1
     - the beat is beat 0 of a flit
   * - ``rx_data``
     - in
     - 512
     - beat

All six are on ``clk_link``. A flit is four beats in consecutive cycles with
``tx_sof`` on beat 0. ``tx_valid`` and ``tx_sof`` are 0 in an idle cycle.
There is no ready, because the PHY takes a beat in every cycle. The PHY delivers ``rx_``
in the same shape. The value of ``tx_data`` while ``tx_valid`` is 0 has no
meaning. On ``rx_`` a valid beat without ``rx_sof`` outside a flit is ignored,
and a flit cut short by an idle cycle or a new ``rx_sof`` is discarded without
a check. Its loss is found from the sequence number of the next DATA flit or
by the far die's replay timeout.


AXI4 slave port
---------------

All ``s_axi_`` signals are on ``clk_fab``. The port carries 256-bit data,
48-bit addresses and 12-bit IDs, with no user signals.

.. list-table::
   :header-rows: 1
   :widths: 10 56 34

   * - channel
     - inputs
     - outputs
   * - AW
     - ``awid[11:0]``, ``awaddr[47:0]``, ``awlen[7:0]``, ``awsize[2:0]``,
       ``awburst[1:0]``, ``awlock``, ``awcache[3:0]``, ``awprot[2:0]``,
       ``awqos[3:0]``, ``awregion[3:0]``, ``awvalid``
     - ``awready``
   * - W
     - ``wdata[255:0]``, ``wstrb[31:0]``, ``wlast``, ``wvalid``
     - ``wready``
   * - B
     - ``bready``
     - ``bid[11:0]``, ``bresp[1:0]``, ``bvalid``
   * - AR
     - ``arid[11:0]``, ``araddr[47:0]``, ``arlen[7:0]``, ``arsize[2:0]``,
       ``arburst[1:0]``, ``arlock``, ``arcache[3:0]``, ``arprot[2:0]``,
       ``arqos[3:0]``, ``arregion[3:0]``, ``arvalid``
     - ``arready``
   * - R
     - ``rready``
     - ``rid[11:0]``, ``rdata[255:0]``, ``rresp[1:0]``, ``rlast``,
       ``rvalid``

Every name above carries the prefix ``s_axi_``. The port has 762 pins.

Every field of a request except its ID reaches the far ``m_axi_`` unchanged,
and every response field except its ID comes back unchanged, including
EXOKAY, SLVERR and DECERR. ``bid`` and ``rid`` return the ID of the request.

A W beat is taken only for an AW that was accepted at an earlier clock edge.
While no such AW has W beats left to take, ``wready`` is 0. ``awready`` and
``arready`` are 0 while ``REMAP_DEPTH`` writes or reads are outstanding at this
port, and while the fabric side is not up (see `Reset and drain`_). After the
third ``clk_link`` edge that samples ``rst_link_n`` low, or the second after
the edge that samples the last beat of a CRC-good INIT with heard = 0 on
``rx_``, ``awready`` and ``arready`` fall by the third ``clk_fab`` edge (the
fourth if the fabric side's synchronizer resolves late), and a request taken
before then is answered in the drain. The ready inputs ``bready`` and
``rready`` act on the output registers in the same cycle, so a stream with ready held high sees one beat per cycle.


AXI4 master port
----------------

``m_axi_`` has the names and widths of ``s_axi_`` with every direction
reversed, except that ``m_axi_awid``, ``m_axi_arid``, ``m_axi_bid`` and
``m_axi_rid`` are 13 bits wide. The port has 766 pins and is on ``clk_fab``.

The ID presented on ``m_axi_`` is a local ID chosen by the remap table of its
direction (one for writes, one for reads):

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - request
     - local ID
     - rule
   * - normal (AxLOCK = 0)
     - ``{1'b0, entry[11:0]}``
     - entry index of the far ID in that table
   * - exclusive (AxLOCK = 1)
     - ``{1'b1, far_id[11:0]}``
     - same value in both tables, so the pair meets in the fabric's monitor

A table entry holds a far ID and a count of its outstanding requests. A normal
request whose far ID has an entry reuses it, so all outstanding requests with
one far ID carry one local ID and the fabric keeps them in order. Otherwise it
takes the lowest free entry. Two far IDs that are outstanding together never
share a local ID. A B, or the R beat with RLAST, restores the far ID from the
entry and decrements the count, and an entry whose count reaches 0 is free.
An exclusive request waits until its far ID has nothing outstanding in that
table, and any request (normal or exclusive) waits while an exclusive with the
same far ID is outstanding in that table. Exclusives count toward
``REMAP_DEPTH``, and a request waits while the table holds ``REMAP_DEPTH``
outstanding requests. Exclusives are tracked apart from the table entries, at
most 8 outstanding per table, and a further exclusive waits for one of them to
complete.

The W beats of a burst are presented once its AW is presented, without waiting
for ``m_axi_awready``, so a slave that raises AWREADY only with WVALID is
served. A new AW is presented only while fewer than 4 presented bursts still
have W beats to send. Each ready input drives its channel's output register in
the same cycle.


APB port
--------

.. list-table::
   :header-rows: 1
   :widths: 30 8 8 54

   * - port
     - dir
     - width
     - function
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1
     - APB4 control
   * - ``apb_paddr``
     - in
     - 12
     - byte address
   * - ``apb_pwdata``
     - in
     - 32
     - write data
   * - ``apb_pstrb``
     - in
     - 4
     - byte strobes of a write
   * - ``apb_prdata``
     - out
     - 32
     - read data
   * - ``apb_pready``
     - out
     - 1
     - access phase complete
   * - ``apb_pslverr``
     - out
     - 1
     - refused access

All are on ``pclk``. The port has 85 pins.


Registers
---------

Registers are 32 bits wide at word-aligned byte offsets. An access to an
unmapped or unaligned offset returns PRDATA = 0 with PSLVERR = 1. A write
applies PSTRB per byte to the current value, and a write whose resulting value
is out of range, or a write to a read-only register, is refused with
PSLVERR = 1 and leaves the register unchanged. A value is never clamped or
stored in part. For example, a reserved share of 64 or more can never be held,
because the other reserved share is at least 1, so a write of 0x00004001 to
CREDIT_DATA is refused. Unlisted bits read as 0 and ignore writes. PREADY may be low for a few cycles of an access phase, so a
testbench must accept wait states, and the present design inserts one in
every access.

.. list-table::
   :header-rows: 1
   :widths: 8 18 6 68

   * - offset
     - name
     - access
     - fields (reset value)
   * - 0x000
     - ID
     - RO
     - [31:0] 0x44324442 ("D2DB")
   * - 0x004
     - CREDIT_CMD
     - RW
     - [3:0] AW credits (8), [11:8] AR credits (8), [19:16] B credits (8).
       Each must be 1 to 8.
   * - 0x008
     - CREDIT_DATA
     - RW
     - [6:0] W reserved (8), [14:8] R reserved (8), [22:16] shared (48).
       Each reserved share must be at least 1, and the three must sum to 64
       or less.
   * - 0x00C
     - REPLAY_TIMEOUT
     - RW
     - [15:0] replay timeout in link cycles (512), at least 64
   * - 0x010
     - STATUS
     - RO
     - [0] link up, [1] fabric side draining, [2] inbound overflow (sticky)
   * - 0x014
     - CRC_ERRORS
     - RO
     - [15:0] received flits with bad CRC, in every state of the link,
       saturating
   * - 0x018
     - SEQ_ERRORS
     - RO
     - [15:0] CRC-good DATA flits dropped as out of sequence, saturating
   * - 0x01C
     - NAK_REPLAYS
     - RO
     - [15:0] replay rewinds on a new far NAK count, one for each new count
       also when nothing is unacknowledged, saturating
   * - 0x020
     - TIMEOUT_REPLAYS
     - RO
     - [15:0] replay rewinds on the replay timeout, saturating
   * - 0x024
     - LINK_RESTARTS
     - RO
     - [15:0] times the link left UP, saturating

The credit registers are the sizes that this die offers the far die for its
inbound crossing. A four-phase handshake between ``pclk`` and ``clk_link`` runs
all the time, and each round copies the configuration to the link domain and
brings back a snapshot of the counters and status. A round takes 7 ``pclk``
cycles, so a write reaches the link domain within 8 ``pclk`` cycles of its
PREADY. The credit sizes are latched when the next INIT exchange
starts, so a change takes effect at the next link initialization, and
REPLAY_TIMEOUT takes effect when its copy arrives. The link-domain copy follows
``presetn``, not ``rst_link_n``, so a link reset keeps the configured values.

The counters and STATUS bits [0] and [2] live in the link domain and are
cleared only by ``rst_link_n``. A read returns the last snapshot, which is at
most 10 ``pclk`` cycles old at its PREADY. LINK_RESTARTS counts every exit
from UP except the one of ``rst_link_n`` itself, which clears the counter.


Flit format
-----------

A beat is ``{slot[319:0], control[191:0]}``, that is ``beat[511:192]`` carries
one message slot and ``beat[191:0]`` carries control bits. A flit is beats 0 to
3, 2048 bits in all. Only beat 0 and the CRC in beat 3 have control content.

.. list-table:: Beat 0 control bits
   :header-rows: 1
   :widths: 16 16 68

   * - bits
     - field
     - meaning
   * - [1:0]
     - type
     - 1 INIT, 2 DATA, 3 CTRL
   * - [2]
     - heard
     - INIT: the sender has received an INIT. 0 in DATA and CTRL flits, and
       ignored there.
   * - [10:3]
     - seq
     - DATA: sequence number, else 0
   * - [18:11]
     - ack
     - sequence number of the last in-order DATA flit accepted
   * - [20:19]
     - nak
     - count of error events, modulo 4
   * - [28:21]
     - credit AW
     - cumulative credit count, modulo 256
   * - [36:29]
     - credit AR
     - cumulative credit count, modulo 256
   * - [44:37]
     - credit B
     - cumulative credit count, modulo 256
   * - [52:45]
     - credit W reserved
     - cumulative credit count, modulo 256
   * - [60:53]
     - credit R reserved
     - cumulative credit count, modulo 256
   * - [68:61]
     - credit shared
     - cumulative credit count, modulo 256
   * - [191:69]
     - none
     - 0

The control bits of beats 1 and 2 are 0, and so are those of beat 3 except
``[191:160]``, which hold the CRC. ACK, NAK and the six credit counts are the
sampled fields. They are sampled when beat 0 of a flit goes out.

The CRC is CRC-32 of IEEE 802.3 in reflected form (polynomial 0xEDB88320,
initial value 0xFFFFFFFF, final xor 0xFFFFFFFF). It runs over the 2048 flit
bits in the order beat 0 bit 0, beat 0 bit 1, up to beat 3 bit 511, with beat 3
bits ``[191:160]`` taken as 0, and is stored there with CRC bit 0 at bit 160.
This is the standard CRC-32 of the flit written as 256 bytes with byte *j*
holding flit bits ``8j+7`` down to ``8j``.

For example, a CTRL flit sent right after link-up at the reset credit sizes has
beat 0 control bits 0x6010101010107F803 (type 3, ack 255, nak 0, credits 8, 8,
8, 8, 8 and 48), empty slots, and CRC 0xCC018E1C. Because the CRC is linear,
the same flit with its sampled fields at 0 has CRC 0x84B21144, and the CRC of
the sampled fields alone (initial value 0, no final xor) is 0x48B39F58. Their
xor is the CRC on the wire. The replay buffer keeps DATA flits with the sampled
fields at 0 and that CRC, and the TX stage adds the contribution of the fields
it samples.


Message slots
-------------

A slot is ``{type[2:0], kind, payload[315:0]}``. The type is 0 empty, 1 AW,
2 W, 3 AR, 4 R and 5 B. ``kind`` is meaningful for W and R only (0 reserved
credit, 1 shared credit) and is 0 for other types. The payload is aligned to
bit 0 and its unused bits are 0. A DATA flit carries at least one message,
CTRL and INIT flits carry none, and a slot holds at most one message. Any slot
of a DATA flit may be empty, and the receiver takes the messages of all four
slots in slot order.

.. list-table:: Payload layouts
   :header-rows: 1
   :widths: 14 86

   * - message
     - payload bits
   * - AW, AR (89)
     - [11:0] far ID, [59:12] address, [67:60] len, [70:68] size,
       [72:71] burst, [73] lock, [77:74] cache, [80:78] prot, [84:81] qos,
       [88:85] region
   * - W (289)
     - [255:0] data, [287:256] strobes, [288] last
   * - R (271)
     - [255:0] data, [267:256] far ID, [269:268] resp, [270] last
   * - B (14)
     - [11:0] far ID, [13:12] resp

The far ID in AW and AR is the ``s_axi_`` ID of the sending die. The far ID in
R and B is the ID that the request carried when it arrived, restored by the
remap table. The order in which the packer takes messages from different
channels into slots is implementation-defined. Messages of one channel keep
their order.


Credit kinds
------------

The receiver of messages offers six kinds of credit. The initial size of each
kind is the value of the credit registers latched at the start of INIT.

.. list-table::
   :header-rows: 1
   :widths: 20 24 14 42

   * - kind
     - spent by
     - reset size
     - storage at the receiver
   * - AW
     - AW messages
     - 8
     - inbound AW FIFO (8 entries)
   * - AR
     - AR messages
     - 8
     - inbound AR FIFO (8 entries)
   * - B
     - B messages
     - 8
     - inbound B FIFO (8 entries)
   * - W reserved
     - W messages, kind 0
     - 8
     - inbound pool (64 entries)
   * - R reserved
     - R messages, kind 0
     - 8
     - inbound pool
   * - shared
     - W or R messages, kind 1
     - 48
     - inbound pool

Each credit field carries ``C_k = size_k + freed_k`` modulo 256, where
``freed_k`` counts the entries of kind *k* that the receiver's fabric side has
freed since link-up. An INIT flit carries ``C_k = size_k``. The sender counts
``S_k``, the messages of kind *k* sent since link-up, and may send one more
while ``(C_k - S_k) mod 256 > 0``. A W or R message spends its channel's
reserved credit when one is left and a shared credit otherwise, and its slot
carries the kind that it spent, so the receiver returns that kind. A new DATA
flit spends credits when its messages leave the outbound crossing, and a
replayed flit spends none. Because the fields are absolute, a lost or repeated
flit never counts a credit twice.


Link protocol
-------------

The sender numbers DATA flits from 0 after link-up, modulo 256. It keeps every
DATA flit in the 32-flit replay buffer until it is acknowledged, and starts a
new DATA flit only while fewer than 32 are unacknowledged. CTRL flits carry no
sequence number and are never stored.

The receiver accepts the slots of a DATA flit only when its CRC is good and
its sequence number is the expected one. ACK is the last sequence number so
accepted, and is 255 right after link-up. On the first bad CRC, or the first
CRC-good DATA flit ahead of the expected number, the receiver counts one error
event (NAK plus 1, modulo 4) and then drops every DATA flit until the expected
number arrives. Further bad flits while dropping count no new event, so a
repeated header never rewinds the sender twice. Error events are counted from
the time the side sends INIT with heard = 1. The control fields of every
CRC-good flit are used even while dropping, so two sides that NAK each other at
the same time both recover.

The sender retires replay entries up to each received ACK, and ignores an ACK
that does not lie within its stored flits. It rewinds to the oldest
unacknowledged flit on a new far NAK count, or when REPLAY_TIMEOUT link cycles
pass with flits unacknowledged and no ACK progress. Every rewind also
restarts this count. A replay sends the
flits from the oldest unacknowledged one in order, with freshly sampled fields.

The first replayed beat appears on ``tx_`` within 10 link cycles of the last
beat of the flit that carries the new NAK count on ``rx_``. The loop is derived
cycle by cycle in "Link loops".

A CTRL flit is scheduled on a new far NAK count, on a CRC-good DATA flit whose
sequence number is behind the expected one, when the ACK, NAK or credit values
have changed since they were last sent, and after 64 idle cycles of the TX
issue stage, so that ``tx_`` is never idle for more than 65 cycles in a row
while the link is up. At each flit boundary the TX side picks a replay flit
first, then a ready new DATA flit, then a scheduled CTRL flit, and otherwise
leaves the cycle idle.


INIT handshake
--------------

A side that is not up first completes the flush handshake of its own die (see
`Reset and drain`_). It then sends INIT flits with heard = 0 until it receives
a CRC-good INIT, then INIT flits with heard = 1 until it receives a CRC-good
INIT with heard = 1 or any CRC-good non-INIT flit, and then it is up. A
non-INIT flit that brings it up this way is taken as the first flit of the up
link, so its control fields and slots are used. Before that, while it sends
heard = 0, it ignores the slots and control fields of every non-INIT flit.
While not up it sends INIT flits with at most 60 idle cycles between them and
keeps ``tx_valid`` 0 otherwise. An INIT carries the sender's latched sizes as
its credit counts.

An up side restarts only on a CRC-good INIT with heard = 0, which means the far
die has restarted. It then goes down and drains as on a link reset. An INIT
with heard = 1 received while up does not restart the link. Its credit counts
are still taken, and they are the far side's initial sizes, which are still
its current counts because a side frees no entry before it is up. The ACK and
NAK fields of an INIT have no meaning and are never used.

When INIT sending starts, the side resets its sequence numbers, replay
pointers and sent-credit counts, its expected sequence number, ACK and NAK
count, and latches the credit registers.


Reset and drain
---------------

A reset of one domain never leaves a live AXI port in mid-transaction, and
every request accepted at ``s_axi_`` gets exactly one response, except after
``rst_fab_n``, which resets the fabric connected to this die with it. No port
accepts a transfer while the logic behind it is in reset or draining.

.. list-table:: Outputs while the domain behind them is in reset
   :header-rows: 1
   :widths: 40 60

   * - outputs
     - value
   * - ``tx_valid``, ``tx_sof``
     - 0 during ``rst_link_n``, which can cut a flit short. While the link is
       not up, a flit already started finishes its four beats and no flit
       other than INIT starts.
   * - ``s_axi_awready``, ``s_axi_wready``, ``s_axi_arready``,
       ``s_axi_bvalid``, ``s_axi_rvalid``
     - 0 during ``rst_fab_n``
   * - ``m_axi_awvalid``, ``m_axi_wvalid``, ``m_axi_arvalid``,
       ``m_axi_bready``, ``m_axi_rready``
     - 0 during ``rst_fab_n``
   * - ``apb_pready``, ``apb_pslverr``
     - 0 during ``presetn``

Crossing pointers, the inbound free list and credit counts are never reset by a
domain reset. They are cleared only by the flush handshake, after both the
link side and the fabric side have stopped. The link side and the fabric side
run the handshake as follows:

#. The link side goes down (``rst_link_n``, a CRC-good INIT with heard = 0
   while up, or a fabric restart seen while up). STATUS[0] reads 0. It then
   stays quiet for 128 link cycles, longer than a link round trip, so that no
   INIT of the far side's old session can bring up the new one.
#. The fabric side sees link-down, or the link side's flush request, and
   drains. STATUS[1] reads 1.
#. When the fabric side is idle, both crossings are cleared on the fabric side
   and then on the link side, in a four-phase handshake. The fabric side
   returns its synchronized view of the request to the link side. The link
   side raises its request 16 link cycles after it goes down at the earliest,
   and only once the acknowledge and that view have both read low on two link
   cycles in a row. The fabric side acknowledges only while it sees the
   request, so an acknowledge of a request that ``rst_link_n`` withdrew is
   either seen and waited out, or never given, at any fabric clock from
   100 MHz to 1.2 GHz. This rule comes with release 1.2, the ECO on release
   1.1's database. Release 1.1 waits the 16 link cycles alone, which holds
   for fabric clocks of about 300 MHz and above.
   A fabric reset shows on the link side as the restart level. Seen after
   the acknowledge, before or during INIT, it sends the link side back to a
   new request, because that reset may have acknowledged the old one on its
   reset edge and then taken the request's tail for a new one. The restart
   can show a link cycle after the acknowledge falls, since the two levels
   cross in separate synchronizer bits. A request after such a restart again
   waits 16 link cycles, and INIT again waits out the 128-cycle quiet time,
   so that the acknowledge that the fabric side gives the old request out of
   reset is seen first.
#. The link side runs the INIT handshake, and the fabric side opens its ports
   when it sees the link up.

.. list-table:: Drain of each port
   :header-rows: 1
   :widths: 16 84

   * - port
     - while draining
   * - ``s_axi_``
     - ``awready`` and ``arready`` are 0. W beats of accepted AWs are taken
       and discarded. A response already presented completes unchanged. Each
       outstanding write then gets one B with SLVERR. Each outstanding read
       gets its undelivered beats only, with RRESP SLVERR and RLAST on the
       last, so a read that was partly returned ends with ARLEN+1 beats in
       all. Per-ID order of responses is kept. The port is idle when nothing
       is outstanding and no response is pending.
   * - ``m_axi_``
     - No new request is taken from the inbound crossing. Requests taken from
       it before the drain began are still presented, and a write among them
       has WSTRB 0 beats only. An AW or AR already
       presented stays presented until accepted. A started write burst (AW
       presented) is finished with WSTRB 0 up to its AWLEN+1 beats and WLAST.
       ``bready`` and ``rready`` are 1, and B and R are taken and dropped,
       decrementing the remap counts. The port is idle when every count is 0
       and no request or burst is pending.

.. list-table:: Resets alone and together
   :header-rows: 1
   :widths: 18 82

   * - reset
     - behaviour
   * - ``rst_link_n`` alone
     - Resets the link domain and takes the link down, which drains this
       die's fabric side. The INIT with heard = 0 that follows restarts the
       far die, which drains its own fabric side. Traffic resumes after both
       are up.
   * - ``rst_fab_n`` alone
     - Resets both AXI ports, both remap tables and the outstanding tables.
       The fabric side asks the link side to restart, so the link goes down,
       the crossings are cleared, and the INIT exchange restarts the far die,
       which drains. Requests from the far die that were in this die's
       crossing are discarded and completed with SLVERR by the far die.
   * - ``presetn`` alone
     - Resets the APB registers and their link-domain copy to the reset
       values, so REPLAY_TIMEOUT is 512 at once and the reset credit sizes
       apply at the next INIT. The link domain ignores handshake requests
       while the synchronized ``presetn`` is active. The link stays up with
       the sizes it latched. The counters keep counting in the link domain,
       and reads return 0 for them and STATUS bits [0] and [2] until the
       first snapshot after the reset arrives.
   * - ``rst_link_n`` and ``rst_fab_n``
     - Both sides start in reset. The flush handshake runs once both are
       released and the link comes up after the INIT exchange. Any overlap
       and order of the two resets gives the same result.
   * - all three
     - As above, with the APB registers at their reset values, so the link
       comes up at the reset credit sizes.

The minimum length of each reset, asserted low at its port with its clock
running, is 4 cycles of its own clock: 2.67 ns for ``rst_link_n``, 3.33 ns for
``rst_fab_n`` and 20 ns for ``presetn``. The derivation is in the
specification, section "Resets". In the first cycle after a reset ends, an
access is held off by low ready signals until the link is up (AXI) or until the
APB domain is ready (PREADY), and is then taken normally.


Requests that meet
------------------

The table gives the outcome, or states that the order is free, wherever two
requests can meet on one address, ID, table entry or crossing entry. A
testbench must not depend on an order that is free.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - meeting
     - outcome
   * - Write and read to one address, both outstanding
     - Order is free. AW and AR are separate channels through the bridge. A
       master that needs the order waits for B.
   * - Two writes, or two reads, with one ID at ``s_axi_``
     - Presented at the far ``m_axi_`` in order with one local ID, and their
       responses return in order.
   * - Requests with different IDs to one address
     - Each channel is presented at the far ``m_axi_`` in the order accepted.
       Completion order is the far fabric's and is free.
   * - R beats of different IDs
     - Delivered on ``s_axi_`` in the order the far ``m_axi_`` took them.
   * - W beat in the same cycle as its AW handshake
     - The beat is not taken in that cycle.
   * - Release and a hit on one remap entry in one cycle
     - The request keeps the entry and its local ID. The count is decremented
       and incremented, and the entry stays valid.
   * - Release and an allocation in one cycle
     - Whether the allocation can take the entry released in that cycle, or
       in the cycle before, is implementation-defined. The local ID value of
       a normal request is therefore free within the rules of the master
       port, and a testbench checks those rules rather than the value.
   * - Request at ``REMAP_DEPTH`` and a release in one cycle
     - The request is taken in that cycle or a later one (free). The table
       never holds more than ``REMAP_DEPTH``.
   * - Exclusive and the release of the last request with its far ID
     - The exclusive is presented in that cycle or a later one (free).
   * - Exclusive read and exclusive write with one far ID
     - Both carry ``{1'b1, far_id}``. Their order across the two tables is
       free, and the fabric's monitor decides the outcome.
   * - Two far IDs equal in their low 11 bits (0x005, 0x805), both exclusive
     - Different local IDs (0x1005, 0x1805).
   * - Normal request and an outstanding exclusive with its far ID
     - The request waits for the exclusive's B (writes) or last R (reads).
   * - Inbound entry written by the link side and read by the fabric side
     - They never meet. An entry is reused only after its free has crossed
       the synchronizer. Which free entry is taken is implementation-defined.
   * - Inbound message with no free entry (far die over its credits)
     - The message is lost and STATUS[2] is set until ``rst_link_n``. A
       restart of the far die keeps the flag. The lost message returns no
       credit, and the messages that were credited are delivered as usual.
   * - Inbound message beyond its credits that finds a free entry
     - The message is taken and delivered, and STATUS[2] stays clear. This
       happens to a W or R message while the other channel's reserved entries
       are free, and to an AW, AR or B message while its credit size is below
       the 8 entries of its FIFO. Its credit is returned like any other.
   * - New ACK and new NAK count in one received flit
     - The send pointer rewinds in the cycle the fields arrive, to the oldest
       flit unacknowledged before this ACK, and the ACK retires flits in the
       next cycle. Retired flits not yet started are then skipped. A flit that
       started in the rewind cycle is sent once more, and the receiver drops
       it as behind the expected number.
   * - New NAK count during a replay
     - The replay restarts from the oldest unacknowledged flit at the next
       flit boundary.
   * - ACK during a replay
     - Flits that the ACK retires and that have not started are skipped.
   * - New NAK count and replay timeout in one cycle
     - One rewind, counted in both NAK_REPLAYS and TIMEOUT_REPLAYS.
   * - Replay, new DATA and CTRL ready at one flit boundary
     - Replay first, then new DATA, then CTRL.
   * - Credit-limit write and the start of INIT
     - The session uses the old or the new value (free).
   * - New credit sizes and the first INIT of the session that latches them
     - The first INIT flit can still carry the previous sizes, and every
       later flit carries the new ones. The far side keeps the counts of the
       last flit it received, so it goes up with the new sizes.
   * - Counter event and an APB read of that counter
     - The read may or may not include the event (free).
   * - Link-down and a response being presented on ``s_axi_``
     - The presented response completes unchanged, then the drain responses
       follow.
   * - Link-down during a read burst on ``s_axi_``
     - Only the undelivered beats are returned, with SLVERR.
   * - Link-down during a write burst on ``m_axi_``
     - The burst is padded with WSTRB 0 beats to AWLEN+1 and its B dropped.

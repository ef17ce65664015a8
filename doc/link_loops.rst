Link loops
==========

Two loops set the link's performance. The credit loop decides how many inbound
crossing entries a data channel needs to run at full rate, and the NAK loop
decides how quickly a lost flit is sent again. The credit loop crosses the
PHY twice, so we write the PHY latency as a parameter *P*, in link cycles each
way, counted from a beat leaving our TX port register to the same beat at the
far die's RX port.
Our plan value is *P* = 8.

A cycle below is one link cycle (666.6 ps) unless it is marked as a fabric
cycle (833.3 ps, 1.25 link cycles). A synchronizer takes two edges of the
receiving clock plus up to one cycle of phase, since the clocks are
asynchronous. Every stage below is counted from the RTL of the unit named
beside it.


Credit loop
-----------

The loop starts at the edge at which a W message leaves the sender's outbound
crossing (its pop) and ends at the edge at which the packer may pop another
message on the credit that the first one freed. The sender is the far die and
the receiver is our die, or the other way round, since both are the same
design.

.. list-table::
   :header-rows: 1
   :widths: 6 54 18 22

   * - step
     - stage
     - link cycles
     - unit
   * - 1
     - pop to TX port register: slot register, CRC and write stage, replay
       write of the whole flit, issue, replay read, port register
     - 8
     - ``tx_packer``, ``replay_ctrl``, ``tx_arbiter``
   * - 2
     - wait for a TX flit boundary
     - 0 to 3
     - ``tx_arbiter``
   * - 3
     - PHY to the receiver
     - *P*
     -
   * - 4
     - RX port register
     - 1
     - ``rx_checker``
   * - 5
     - rest of the flit, CRC check and slot release (every slot leaves five
       edges after its own port register)
     - 5
     - ``rx_checker``
   * - 6
     - unpacker register
     - 1
     - ``rx_unpacker``
   * - 7
     - staging register and free-list pop
     - 1
     - ``in_crossing``
   * - 8
     - SRAM write and Gray write pointer register
     - 1
     - ``in_crossing``
   * - 9
     - write pointer synchronized into the fabric domain
     - 2 to 3 fabric
     - ``in_crossing``
   * - 10
     - Gray to binary register
     - 1 fabric
     - ``in_crossing``
   * - 11
     - read issue, entry counted as freed in its kind's Gray counter
     - 1 fabric
     - ``in_crossing``
   * - 12
     - free count synchronized into the link domain
     - 2 to 3
     - ``in_crossing``
   * - 13
     - Gray to binary register (``li_free_*``)
     - 1
     - ``in_crossing``
   * - 14
     - credit field register (size plus freed count)
     - 1
     - ``tx_arbiter``
   * - 15
     - sampled at the next flit start
     - 1 to 4
     - ``tx_arbiter``
   * - 16
     - replay read stage and TX port register
     - 2
     - ``tx_arbiter``
   * - 17
     - PHY back to the sender
     - *P*
     -
   * - 18
     - RX port register
     - 1
     - ``rx_checker``
   * - 19
     - rest of the flit, CRC check and far credit register
     - 5
     - ``rx_checker``
   * - 20
     - far credit copy and credit flag registers at the packer
     - 2
     - ``tx_packer``
   * - 21
     - next pop
     - 1
     - ``tx_packer``

The inbound crossing counts an entry as freed when the fabric side issues its
read into the head buffer, not when the master port hands it on, so the
master port's handshake is not in the loop. The link-cycle steps add up to 33
to 40 cycles and the fabric steps to 4 to 5 fabric cycles (5 to 6.25 link
cycles), so the loop is

    *L* = 38 + 2 *P* to 46.25 + 2 *P* link cycles,

which is 54 to 62 link cycles at *P* = 8. The plan had estimated 45 to 56. The
RTL adds 4 cycles because a new flit is written whole into the replay buffer
before the arbiter reads it out, 3 because of the staging and Gray to binary
registers of the inbound crossing, and 1 because the packer registers the far
credit counts before it compares them.

A W stream at one beat per fabric cycle is 1.2 / 1.5 = 0.8 messages per link
cycle, so it needs 0.8 *L* credits in flight, 44 to 50 at *P* = 8. At the reset
sizes a single data channel can hold its own 8 reserved credits and all 48
shared ones, which is 56. The stream therefore runs at full rate while
0.8 (46.25 + 2 *P*) <= 56, that is for *P* up to 11 link cycles, and at *P* = 8
it keeps 6 credits (about 7 link cycles of loop) in hand. The same holds for
an R stream. When W and R stream into one die together they share 64 entries
against 2 x 50 needed, and each gets about 64% of full rate at *P* = 8. The
requirement asks for one stream each way, which this covers.

The AW, AR and B kinds carry one message per burst, so their 8 credits cover a
loop of 62 link cycles with bursts of 7 beats or more.


NAK loop
--------

The loop starts at the edge that registers the last beat of the flit carrying
a new NAK count in the RX port register (edge 0) and ends at the edge that puts
the first replayed beat into the TX port register, after which it is on
``tx_``. The budget is 10 link cycles.

.. list-table::
   :header-rows: 1
   :widths: 14 56 30

   * - edge
     - stage
     - unit
   * - 0
     - last beat in the RX port register
     - ``rx_checker``
   * - 1
     - flit CRC register, then the check cycle
     - ``rx_checker``
   * - 2
     - far NAK count and its valid pulse registered
     - ``rx_checker``
   * - 3
     - new count qualified (``nak_pending_q``), send pointer rewound, and the
       arbiter sees the rewound pointer in the same cycle
     - ``replay_ctrl``, ``tx_arbiter``
   * - 4 to 6
     - the flit in progress at the issue register ends; at worst it was
       started at edge 3, from a boundary in the cycle before the rewound
       pointer showed, and its beats 1 to 3 take these edges
     - ``tx_arbiter``
   * - 7
     - issue register takes the replayed flit's beat 0 address
     - ``tx_arbiter``
   * - 8
     - replay SRAM read
     - ``replay_ctrl``
   * - 9
     - TX port register
     - ``tx_arbiter``

The first replayed beat is in the TX port register at edge 9 in the worst case
and at edge 6 when the issue stage reaches a flit boundary just as the rewound
pointer shows. The testbench samples ``rx_`` at edge 0 and sees the replayed
beat on ``tx_`` one edge after the port register takes it, so it reads the
worst case as 10, exactly its limit. An earlier count of this loop left out the
qualifying register at edge 3 and gave 8 cycles (9 as read). The bench runs at
1.5 GHz never met the worst phase, but a run of the 1.6 GHz grade does (run
nak-grade-1 in the run records): with the issue stage at a flit boundary in
the cycle before edge 3, a new flit is started and the replay waits for all
four of its beats. A replay timeout rewinds through the same path from the timer
register.

The replay read path has two register-to-register stages. The read address
goes from the arbiter's issue register at the inner notch corner to the
farthest replay macro (about 106 um of wire), and the read data goes from the
macro through one AND and one XOR into the TX port registers (about 70 um).
The specification, section "Macros and pin channels", gives the placement
behind these lengths.


ACK round trip
--------------

A DATA flit is acknowledged after *P*, the receiver's RX port register (1) and
its ACK register (5 more), the sample at the next flit start (1 to 4), the read
stage and TX port register (2), *P* back, the sender's RX port register and far
ACK register (1 and 5), and two cycles to retire. That is 2 *P* + 17 to
2 *P* + 20, or 33 to 36 link cycles at *P* = 8.

A flit holds its place in the 32-flit window from the start of its packer
frame, 8 cycles before its beat 0 is on ``tx_``, until it is retired, which is
2 *P* + 25 to 2 *P* + 28 cycles. Thirty-two flits take 128 cycles to send, so
the window never stalls new DATA for *P* up to 50.

The replay timer starts when a flit is completely stored while no other flit is
unacknowledged. That is 3 cycles before its beat 0 is in the TX port register,
or up to 6 when the issue stage has just started another flit (a CTRL flit,
say) and the new one waits for the next flit boundary. The timer fires
REPLAY_TIMEOUT cycles after it starts, and an ACK applied in that cycle or
earlier stops it. The sender applies an ACK 3 cycles after the last beat of its
flit is in the RX port register (the check, the field register and the pending
register), which is 2 *P* + 16 to 2 *P* + 19 cycles after beat 0 of the DATA
flit was in the TX port register. REPLAY_TIMEOUT must therefore be at least
2 *P* + 25 to avoid replays on an error-free link. The reset value (512) does
for any such *P*, and the minimum (64) does for *P* up to 19. At *P* = 20 a
flit that waited for a boundary, acknowledged by a far die at the slow end of
its 9 to 12 cycles, is rewound by the timer one cycle before its ACK is
applied.

Design review
=============

The plan was reviewed twice before design work, each time by reviewers who had
only the requirements and the plan and worked concrete cases through it. Rows
R1 to R14 are the findings of the first review and rows S1 to S5 those of the
second. Rows T1 to T4 come from a review of the change to the flush request
for fabric clocks down to 100 MHz, whose reviewer had the requirements, the
flush handshake section of the interface and the proposed change, and worked
about 850,000 timed cases through a model of its own. Rows G1 to G12 belong to the 1.6 GHz grade.
G1 to G5 were found while the grade was planned, G11 by the flush model at the grade's clock
ratios, G12 by the grade's NAK loop runs, and G6 to G10 by a reviewer who had only the
requirements, the plan's section on the grade, its locked limits and the specification's section on
it, and worked its budgets and cases through before the first layout. Rows P1 to P17 belong to
the power-recovered block (release 1.4): P1 to P5 were found while it was planned, P6 to P17 by
a reviewer who had only the requirements, the plan's section on it, its locked limits and the
specification's section on it, and reported before the block's first layout run, and P18 and P19 by
the block's runs. Every fix is part of the specification and the interface. The last
column names the testbench run of the verification plan, the model, or the
layout step or project script that covers the row. A cell that reads "open"
has no such run or script yet. Results of the runs are kept in the run records
and are not claimed here.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 31 18

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - R1
     - With the inbound crossing split W 40 and R 12, a credit loop of 45 to
       56 link cycles needs 36 to 45 entries per channel, so W reached about
       893 beats per 1000 fabric cycles and R about 270.
     - high
     - W and R share one 64-entry pool (8 reserved each, 48 shared) with a
       free list and per-channel order. The loop is derived in "Link loops".
     - workload, read_burst, credits
   * - R2
     - AW, W and B sharing one SRAM write port give 256 beats in 258 slots
       (992 per 1000), below one beat per cycle.
     - high
     - AW, AR and B cross in 8-entry flop FIFOs beside the SRAM, which
       carries W and R only. The goal is 1000.
     - workload
   * - R3
     - Registering the AXI ready inputs at the pins halves every output
       channel's rate.
     - high
     - Each ready input drives its channel's output load enable, budgeted as
       an input port path (393 ps less setup).
     - workload, backpressure
   * - R4
     - Holding W on ``m_axi_`` until AWREADY deadlocks against a legal slave
       that raises AWREADY only together with WVALID.
     - high
     - W beats are presented once their AW is presented.
     - backpressure
   * - R5
     - An exclusive read and write get different local IDs from the two
       tables under load, so the ID-keyed monitor never pairs them.
     - medium
     - Exclusives take a local ID derived from the far ID, the same in both
       tables, and wait until the far ID has nothing outstanding (see S1).
     - remap
   * - R6
     - A link reset dropped ``m_axi_`` mid-burst (no WLAST) and the tables,
       so late R beats matched a reused entry and went to the wrong far ID.
     - high
     - Link and fabric resets are separate. Link-down drains the fabric side
       (SLVERR completion at ``s_axi_``, WSTRB 0 padding and response sinking
       at ``m_axi_``), and the link comes up only after the flush handshake.
     - reset_link, reset_fab, reset_all
   * - R7
     - A lost CTRL flit that carried credits or an ACK is never sent again,
       so one error burst deadlocks a channel or replays for ever.
     - high
     - CTRL on every new far NAK count, on every CRC-good duplicate DATA flit,
       on changed values, and at least every 64 idle TX cycles.
     - credits, link_errors, link message model
   * - R8
     - Without an acknowledged INIT, resets released 200 cycles apart make
       in-flight INITs restart the side that just came up, for ever.
     - high
     - Two-step INIT with a heard bit. An up side restarts only on INIT with
       heard = 0.
     - init_stagger, link message model
   * - R9
     - The two ends of the inbound crossing latched the credit limits
       separately, and after ``presetn`` mid-handshake they disagreed, so R
       data was decoded as an AR.
     - high
     - The fabric end needs no split. The link side latches the limits when
       INIT starts, and the handshake ignores requests during the
       synchronized ``presetn``.
     - apb
   * - R10
     - Turned macros put their pins on a horizontal edge (5 x 28 um in a 96
       um arm), and eight replay macros in a row need about 107 um.
     - high
     - Orientations R0 and MY only, facing pairs sharing pin channels,
       outbound group about 67 x 28 um, replay bank two rows of pairs about
       55 x 70 um.
     - floorplan script, the floorplan check (scripts/check_floorplan.py) on the placed DEF and the early sign-off run in CI
   * - R11
     - Gray pointers over regions of 20, 40 or 12 entries change several
       bits at the wrap (39 to 0 changes three), so a synchronizer can
       capture a wrong pointer.
     - high
     - Every crossing counter counts in powers of two.
     - Gray one-bit assertion in every run, workload and read_burst wrap
       every counter
   * - R12
     - Static IR drop under the replay bank (24 mW on about 2,250 um2) is
       likely above 3% with the bump currents of a typical case.
     - medium
     - Replay bank kept apart from the crossing banks, M5 to M7 straps over
       macros, bumps feeding across their pads, drop estimated in the
       specification.
     - open (sign-off IR on the first routed database)
   * - R13
     - Hold buffers come near 7% of cell area: 1,420 macro inputs at about
       32 ps each at FF, scan shift hold, and a late replay write clock
       adding two buffers on 640 inputs.
     - medium
     - HB delay cells allowed, macro clock pins on the register tree,
       offsets on read clocks only, hold area estimated by class.
     - open (hold area by class script)
   * - R14
     - One offset per group cannot hold within 15 ps at both corners, since
       +60 ps at SS is about +31 ps at FF.
     - medium
     - The schedule gives each group an SS and an FF value, measured per
       corner.
     - open (offset script)
   * - S1
     - Far IDs 0x005 and 0x805 map to one exclusive local ID under an
       "0x800 plus low 11 bits" rule, so a stale exclusive write succeeds
       after another master re-armed the monitor.
     - high
     - ``m_axi_`` IDs are 13 bits. Exclusives use ``{1, far ID}``, other
       requests ``{0, entry}``. The port has 766 pins.
     - remap
   * - S2
     - A normal request overtakes an outstanding exclusive with the same far
       ID, because the two carry different local IDs.
     - high
     - Every request waits while an exclusive with the same far ID is
       outstanding in that table.
     - remap, remap pipeline model
   * - S3
     - W beats taken before their AW are flushed at link-down, and later
       bursts are misaligned.
     - high
     - The slave port takes W only for an accepted AW.
     - reset_link
   * - S4
     - A domain reset that clears one side's crossing pointers releases stale
       messages before the other side sees link-down.
     - high
     - No crossing pointer is reset by a domain reset. Pointers are cleared
       only under the flush handshake, after both sides have stopped.
     - reset_sweep, reset_link, reset_fab
   * - S5
     - Link-down during a read burst returns ARLEN+1 SLVERR beats on top of
       the beats already delivered.
     - high
     - The read outstanding table counts delivered beats, and the drain
       returns only the rest.
     - reset_link
   * - T1
     - The released rule (a 16-cycle wait alone) also hangs at 150 to
       165 MHz when the fabric side samples the request for the last time on
       the link's first reset edge, with fabric edges aligned to link edges.
       Random phases rarely hit it.
     - high
     - The change covers it, since it does not depend on the fabric period.
       The stated range of the fault is corrected in the specification.
     - flush_echo model runs; reset_withdraw_slow at 100 MHz; the
       edge-aligned reset_withdraw_slow runs at 150 to 167 MHz of the
       withdraw sweep, which pass on the released RTL too, since a
       zero-delay simulation resolves every synchronizer bit alike, so the
       hang itself rests on the model
   * - T2
     - The change needs the three bits of the link side's fabric synchronizer
       to arrive within about one link period of each other. With 3 ns of
       skew between acknowledge and request view, a stale acknowledge is
       taken and the fabric side hangs in its drain.
     - high
     - Every ``clk_fab`` to ``clk_link`` path is bounded to 666.6 ps by the
       crossing constraint, which covers the new bit too. The specification
       states the dependence.
     - slack of the ECO's sign-off; bit delays in the ECO record
   * - T3
     - The two-cycle qualifier found no failing case of its own while the bit
       skew stays within that bound.
     - none
     - Kept as margin for one fabric edge that drops the view and raises the
       acknowledge together.
     - flush_echo model runs with and without the qualifier
   * - T4
     - A withdrawal by a fabric restart seen in FLUSH_CLEAR gives 17 link
       cycles to the new request, not 18.
     - none
     - The specification counts 17. The argument does not depend on it.
     - flush_echo model runs
   * - G1
     - The sign-off sets the testbench's link period and the power workload
       from the design description's first clock, so a description left at
       0.6666 ns runs the grade's bench and power at 1.5 GHz beside
       constraints at 625 ps.
     - high
     - The grade's description is written from the constraints' table of
       clock periods and gives ``clk_link`` 0.625 ns. The project's own
       simulations pass the description's period.
     - the grade's sign-off bench log (``+period_ns=0.625``) and power
       check; ``make grade_design``
   * - G2
     - The flush change's model never ran at the grade's clock ratios (4/3 at
       1.2 GHz, 16 at 100 MHz), and the edge-aligned withdraw runs hard-code
       a 0.6666 ns link period.
     - medium
     - The model runs at link 3 ticks against fabric 4, 16, 32 and 48 ticks.
       The sweep takes the link period from the design description and
       derives its aligned periods from it.
     - ``make model``; ``make grade_withdraw_sweep``
   * - G3
     - The project's own drop solve reaches about 3.0% on the released grid
       at 1.6 GHz.
     - low
     - Estimated at 3.01% on each rail before layout. The grade adds M5
       straps over the two bands where the drop peaks.
     - the grade's sign-off ir check; ``make check_ir`` on the grade
   * - G4
     - The flow's timing on release 1.1 read setup 12.7 ps worse than the
       sign-off's, so the flow repairs paths that meet and cannot be trusted
       near zero slack at 625 ps.
     - medium
     - The cause is traced and the flow's figures are set against the
       sign-off's by group at each stage.
     - correlation record in the run records
   * - G5
     - The README opened with the state of the latest release instead of the
       design and ran to about 230 lines.
     - low
     - The README opens with the design, a picture and the targets with a
       column for each grade, and keeps releases in a short table.
     - README
   * - G6
     - A TX path has 625 - 235 - 20 = 370 ps, and with up to 380 ps of clock
       insertion to the port registers nothing would be left if the budget
       counted from the clock pin.
     - high
     - None needed. The budgets count from the mean clock arrival at the
       port registers, as the sign-off times them and as release 1.1 was
       signed off. The specification states it, and the integration notes
       give the mean arrival that the chip adds at the PHY.
     - the grade's sign-off slack check (port budgets); ``make
       check_handoff`` on the grade
   * - G7
     - The locked limits allow 160,000 cells, while the machine fits about
       110,000 synthesized cells in one level.
     - medium
     - None. The limit is a ceiling, not a target, and the grade synthesizes
       to 75,540 cells, well inside both. The locked file is not changed.
     - the grade's sign-off size check
   * - G8
     - The grid estimate scales release 1.1's netlist, already reads 3.01%,
       and leaves out the grade's own SLVT share, sizing and hold buffers.
       The added straps had no solve before layout.
     - medium
     - The grade's drop is solved on its own routed grid with its own
       workload, by the sign-off and by the project's solve, before the
       grade is judged.
     - the grade's sign-off ir check; ``make check_ir`` on the grade
   * - G9
     - The reason given for the replay read offset named a slack of +60 ps
       that matches neither side, so the derivation could not be followed.
     - medium
     - The reason gives both sides' slacks at the released and the new
       offset, from the placed grade.
     - ``make schedule_slack`` on the grade
   * - G10
     - Figures counted in link cycles shrink in time by 15/16, such as the
       minimum length of ``rst_link_n`` and the 16-cycle settle wait.
     - low
     - The specification gives them in time for the grade. The reset
       minimums count cycles of the reset's own clock only. The settle
       wait's case is row G11.
     - the grade's reset runs of the bench; the flush model at the grade's
       ratios
   * - G11
     - At 625 ps and a 100 MHz fabric clock the 16-cycle settle wait lasts
       one fabric period, and the flush model finds a new request raised
       while the withdrawn one is still in the fabric side's first
       synchronizer flop, which fails the settle wait's check.
     - low
     - None in the grade. The fabric side joins the two requests, and the
       clear check and liveness hold without the settle check. Listed in the
       open items.
     - flush model runs ``flush_echo_100mhz_link1600`` and
       ``flush_echo_100mhz_clear_link1600``; the grade's withdraw sweep at
       100 MHz
   * - G12
     - The link loops counted the NAK loop as 8 cycles (9 as the testbench
       reads it) and left out the register that qualifies a new NAK count.
       With the issue stage at a flit boundary in the cycle before the
       rewound pointer shows, a new flit starts and the replay waits for all
       its beats, so the testbench reads 10 cycles, exactly the limit.
     - medium
     - None in the RTL, since the loop meets the requirement's 10 cycles.
       "Link loops" and the specification count 9 cycles (10 as read), with
       nothing in hand. The 1.5 GHz releases have the same loop, and their
       bench runs never met that phase.
     - NAK loop on the grade's routed netlist (seed 3003) and in RTL; run
       nak-grade-1
   * - P1
     - At most one message per beat puts DATA in about 81% of beats at full
       rate, and new flits are read from the replay bank too, so gating saves
       about 20 mW, not 38, and the block stands near 216 mW before any
       standard-cell recovery.
     - high
     - The estimate counts the replay bank's 16 pins as busy on every DATA
       beat. A replay-bank bypass for new flits (about 26 mW more) changes
       the link datapath and is left for a later release.
     - the block's sign-off power check and power groups against release
       1.2's
   * - P2
     - A copy of the replay ``ren_in`` from the TX arbiter misses the gate's
       enable setup (about 80 ps at SS) one gate delay ahead of the late
       read clock.
     - high
     - The read gates take ``rd_gate_q``, registered beside the bank from
       the arbiter's next-cycle read enable.
     - ``make macro_gate_slack`` and ``routed_macro_gate_slack`` on the
       block; the sign-off's clock-gating checks at SS and FF
   * - P3
     - A gate delay (33 to 54 ps at SS) at every macro pin would eat the skew
       allowance, break the schedule's tolerance and add hold delay on 1,420
       macro inputs.
     - medium
     - The tree is balanced through the gates: each gate's input is moved
       up the tree and led by delay buffers so that its macro pin keeps its
       planned arrival.
     - the layout's gate report (``macro_gates.rpt``); ``make check_layout``
       on the block (insertion, skew, offsets, hold-buffer area) against
       release 1.2
   * - P4
     - Gates in the shared wrapper would change releases 1.1 to 1.3.
     - low
     - The gates are a patch applied to a copy of release 1.2's sources.
     - byte-for-byte rebuilds of the three released final DEFs
   * - P5
     - ``make signoff`` was moved to a later commit while it ran, and release
       1.1's bench took 39.6 s of its 40 s beside another configuration's
       checks.
     - medium
     - ``make signoff`` runs on one commit, and no configuration's bench,
       coverage or mutant checks share the machine with other work. Each
       configuration's bench time is recorded.
     - run signoff-14 (on cf40ca2 from start to end; the twelve bench runs
       took 22.9, 23.4, 22.9 and 24.7 s)
   * - P6
     - The 81% counts beats that carry a message, while the replay pins run
       on every beat of a DATA flit. If DATA flits left with fewer than four
       messages, nearly every slot would be DATA and the block would stand
       near 228.5 mW.
     - high
     - The enables were counted in release 1.2's workload run before
       layout: replay write and read enables 78.9%, crossing link side
       76.0%, fabric side 95.1% (run duty-1), which gives about 25 mW saved.
     - ``make enable_duty``; the block's sign-off power check
   * - P7
     - If control flits were written to the replay bank, its write gates
       would open on every slot, costing 6.3 mW in traffic and 32 mW in
       idle.
     - medium
     - None needed. The packer writes DATA flits only: ``wr_valid`` and
       ``rd_en`` are high on the same 78.9% of cycles (run duty-1).
     - ``make enable_duty``; the idle power run
   * - P8
     - An equation of its own for ``rd_gate_q`` could differ from the issue
       stage's next state, for a link that goes down mid-flit or a NAK
       rewind, and miss a read.
     - high
     - ``rd_gate_q`` loads the issue registers' next state: a flit starts
       only at a boundary, a started flit sends its four beats when the link
       goes down, and a NAK moves only the slot of the next start. The
       replay controller asserts ``rd_gate_q == rd_en`` on every cycle out of
       reset; a copy loaded with 1 fails the first bench run.
     - all bench runs (the assertion), ``link_errors`` and the reset tests
   * - P9
     - Synthesis could merge ``rd_gate_q`` into the issue registers, and the
       placer could leave it at the notch corner.
     - medium
     - It has no equal register (``rd_en`` is a decode of two), and synthesis
       keeps it (24,526 registers against 24,525). Its placed enable slack
       shows where it stands.
     - ``make macro_gate_slack`` on the block
   * - P10
     - The D path of ``rd_gate_q`` comes from the one-cycle arbitration and
       might not meet timing beside the bank; the plan's wider enable would
       break the specification's equality assertion.
     - medium
     - The exact copy is kept, and placed timing is read before any change.
       The first placed run met with 411 to 422 ps at the read gates'
       enables.
     - ``make macro_gate_slack``; the sign-off's setup check
   * - P11
     - The saving shows only if the power check takes the gated clocks'
       simulated activity.
     - medium
     - None needed in the design. The sign-off's power check reads the
       workload's gate-level activity.
     - the block's sign-off power check by bank against release 1.2
   * - P12
     - A skew-schedule query could pick up the gates' clock pins and move
       the replay read pins 33 to 54 ps off their offset.
     - medium
     - The groups name macro pins and remap registers only, and the tree
       step measures and places each macro pin through its gate; the group
       loop leaves gated pins out.
     - the layout's gate report; ``make check_layout`` offsets on the block
   * - P13
     - The replay read gates' inputs stand at the offset less the gate delay
       (about +20 ps at SS, +9 ps at FF), so their enables lose hold, against
       the specification's first text that the gates gain hold.
     - low
     - The specification is corrected, and the hold repair covers the eight
       enables.
     - ``make routed_macro_gate_slack``; the sign-off's hold check at FF
   * - P14
     - Moving gate inputs up the tree adds unshared clock path and hold
       pessimism on macro inputs.
     - low
     - Gates move one level at most in the first runs, and macro-input hold
       and hold-buffer area are compared with release 1.2.
     - ``make check_layout`` on the block; the sign-off's hold check
   * - P15
     - The layout's own timer does not time the gated pins in shift.
     - low
     - The sign-off times shift on the placed block early and on the routed
       block.
     - ``signoff run --early`` on the placed block; the sign-off's shift
       timing
   * - P16
     - A mutant that forces a gate open changes power only and survives the
       bench, except at the replay read gates, where the assertion kills it.
     - low
     - Listed. If the sign-off draws such a mutant and it survives, the test
       gets an assertion on that gate's enable.
     - the sign-off's mutants check on the block
   * - P17
     - Figures differed between the documents (the plan's split sums to 234
       mW, idle saving 100 against 137 mW), and the locked limits allow
       160,000 cells where the machine fits about 110,000.
     - low
     - The specification gives the sign-off's split (236.29 mW) and the idle
       saving for each fabric clock; the cell limit is row G7.
     - the specification's section on power recovery
   * - P18
     - On release 1.1's grid the block's new placement read 2.98% of static
       drop on VDD in the sign-off and 3.19% in the project's own solve, in
       the TX arm beside the replay bank.
     - medium
     - The block takes the 1.6 GHz grade's M5 strap pairs over the TX arm and
       under the RX arm's crossing macros; macros, bumps and the M6 to M9
       straps stay.
     - the block's sign-off ir check; ``make check_ir`` on the block (runs
       lp-5, lp-6)
   * - P19
     - The sign-off picks the port budgets' reference register in each
       corner's session, and at FF it read ``rx_data[57]`` 0.9 ps short of
       hold while the layout's session read 8 ps or more.
     - low
     - The ECO stage repairs the PHY inputs' hold with a 12 ps margin, and
       times the rest as before.
     - the block's sign-off slack check at FF (runs lp-1, signoff-lp-1)

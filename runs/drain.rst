The drain race and the open-burst limit
=======================================

Two faults of release 1.2's function, and of release 1.1, reach the ports.

- A request taken at ``s_axi_`` in the first cycle of a drain escaped it. ``awready`` and
  ``arready`` were loaded from the sequencer's up state of the cycle before, so they stayed high
  for one cycle after the fabric side began to drain. The slave and master ports' idle terms for
  the flush were registers of the previous cycle's counts, so a request taken in the cycle before
  could let the flush clear the crossings while it was still outstanding. At fabric clocks of
  100 to 200 MHz, where the link side's flush request is already visible when the drain begins, the
  request then finished in the next link session: W beats of an ended write left on ``tx_`` without
  their AW, and a read's beats were answered with the next read's.
- ``m_axi_`` presented a new AW while four presented bursts still had W beats to send. The burst
  queue pops when a burst's last beat enters the W port registers, and the port and skid registers
  can still hold the last beats of two more bursts.

The patch ``eco/port_drain_bursts.patch`` mends both at their cause. ``in_crossing`` gives the slave
port the sequencer's next up state, and ``awready`` and ``arready`` are loaded from the current and
the next up state, so they open as released and fall on the edge that starts the drain. Both idle
terms stay low in a cycle that takes an AW or AR (``s_axi_``) or a request from the inbound crossing
(``m_axi_``). The master port counts presented bursts until their WLAST handshake and presents a
new AW only below four. Release 1.1 keeps both faults, since its RTL and database are frozen.

The patched bench, runs bench-drain-1 to bench-drain-4
------------------------------------------------------

The patch adds two tests to the bench in the patched copy, in existing runs, and two checks that
every test now makes:

- ``drain_race`` (run 8): the fabric clock at 100 MHz and ``rst_link_n`` at its minimum length,
  with an AW of 9 to 16 beats, W beats in about 15% of cycles, offered in each fabric cycle from
  three before the drain to three after it, at two phases of the reset each (14 trials). The same
  follows with an AR and RREADY in about 15% of cycles. After each trial a second request with the
  same ID follows once the link is up. A request taken before the drain must be answered in it
  (one B with SLVERR, or all its beats with SLVERR and RLAST), the far die must see no AW, AR or W
  of the ended session, no W message may stay without its AW for 400 link cycles, and the second
  request must get its own response.
- ``open_bursts`` (run 6): 60 far writes of 1 to 8 beats against an ``m_axi_`` slave with AWREADY
  high and WREADY in 5% of cycles. The run must reach four open bursts.
- In every test, the AXI checker of ``m_axi_`` counts a burst as open from its AWVALID to its WLAST
  handshake and fails an AW presented while four are open. The bench fails an AW or AR taken at
  ``s_axi_`` from the fifth ``clk_fab`` edge after the third ``clk_link`` edge that samples
  ``rst_link_n`` low until the link monitor has seen what can bring the link up again: the
  interface's bound, with the edge of a late synchronizer allowed.

Verilator builds of the bench, the twelve lines of ``design.json`` one at a time on a loaded
machine:

.. list-table::
   :header-rows: 1

   * - run
     - bench and RTL
     - result
   * - bench-drain-1
     - first form of the tests (the drain read from ``dut.fab_up``); release 1.2's RTL
     - runs 4 and 6 fail at the open-burst limit, runs 8, 9, 11 and 12 on a request taken while the
       fabric side is not up
   * - bench-drain-2
     - the same; mended RTL with ``awready`` from the next up state alone
     - runs 1 to 11 pass; run 12 fails, and fails with the released bench too
   * - bench-drain-3
     - the link monitor's fabric-reset grace; mended RTL as patched
     - all twelve pass
   * - bench-drain-4
     - the drain read from the ports, as patched
     - release 1.2's RTL: runs 4 and 6 fail at the open-burst limit (``AW presented while 4
       presented bursts still have W beats to send``, 941.551 and 226.539 ns) and run 8 in
       ``drain_race`` (``AW queued after edge 4, rst_link_n 7 link cycles after edge 3: request
       taken 2 cycles before the drain still open at link-up``); ``open_bursts`` alone fails at
       294.042 ns. Mended RTL: all twelve pass (0.14 to 6.13 s a run, 18.9 s in all), with 28
       trials noted by ``drain_race`` and 56 AWs presented with three bursts open by
       ``open_bursts``.

Run 12 (``init_stagger``, ``reset_fab_init``) failed in bench-drain-2 with ``tx_: DATA flit while the
link is down``, 8 ns after a ``rst_fab_n`` that the sweep gives once the far die has been up. The
mend holds a request that the first draining cycle used to take until the next session, so the
sweep's later steps fall at other phases, and in its last step the port takes a request in the
cycle before the reset edge. The link side is still up then, and stays up until the fabric restart
has passed the fabric reset synchronizer and its own, so it sends that request's DATA flit. The
design is right. The link monitor had forgotten the up link at the call of the reset, before the
edge, so the patched monitor now accepts a DATA or CTRL flit for 16 link cycles after ``rst_fab_n``
was last low where the link could be up before. With that grace the ready registers open as
released (``fab_up`` and the next up state), which keeps the opening cycle of every run as it was.
Loading them from the next up state alone opens them one cycle earlier and passes as well, but was
not taken.

The first form of the tests read the sequencer's state inside the design, which the sign-off's
gate-level runs and the project's netlist runs cannot do: the power-recovered block's NAK-loop run
on the routed netlist failed to compile (``fab_up is not declared in the scope that the path
reaches``). Its four-state reset run also failed on the new open-burst assertion, evaluated while
the fabric reset was still unknown. bench-drain-4 reads the drain from the ports, and the assertion
is disabled until the reset is known. The port check allows the fourth edge, so a ready register
that falls one edge late (release 1.2's fault) is caught by ``drain_race``'s outcome, not by the
check of every test.

The ECO on release 1.1's database, runs feco-6 to feco-14
----------------------------------------------------------

``make feco`` applies both patches of ``eco/`` in name order and puts the changed logic into release
1.1's routed database, so release 1.2's configuration now carries the flush wait and these mends.

.. list-table::
   :header-rows: 1

   * - run
     - change to the ECO stage
     - result
   * - feco-6
     - none (RTL part of the patch)
     - 23 endpoints changed by signature; the two idle registers were not among them. The paired
       equivalence check failed: ``Found difference for PO:
       u_axi_slave_port.slave_idle$_SDFF_PP0_:data``. 98 cells added, setup at SS -45.2 ps.
   * - feco-7
     - a quarter of the patterns mostly 1 and a quarter mostly 0; an endpoint whose signature is
       still unbalanced is proved, by Yosys and ABC
     - 25 changed, the idle registers among them by signature, 2,610 endpoints with unbalanced
       signatures proved and none changed; 109 cells added, setup -52.5 ps
   * - feco-8
     - a buffer of its own for the new loads of an input port
     - 104 cells added, setup -58.5 ps on 14 endpoints
   * - feco-9 to feco-11
     - rectification before copying (below)
     - stopped: a sweep of a net already removed (9), and two signature proposals refuted by the
       final proof of their endpoints (10, 11)
   * - feco-12, feco-13
     - every rectification proved before it is applied
     - 117 cells added (6 flops), 44 removed, 0 resized, 0 moved; setup at SS 9.9 ps before and 8.3
       ps after, hold at FF 8.0 and 3.2 ps; 77 s. feco-13 is the same stage in ``make feco``.
   * - feco-14
     - every endpoint with equal signatures proved, after the grade's miss (grade-7)
     - 25 changed, 29,707 proved and none changed; the same database byte for byte, so the later
       stages did not run again; 478 s

In feco-6 the idle registers' new terms did not change their signatures. ``slave_idle`` is the AND
of three all-zero compares (``write_total``, ``read_total``, ``w_count``) and two new terms, and on
512 uniform patterns the compares are never all true, so the old and the new next state read 0 on
every pattern. The stage took such endpoints as unchanged. It now draws half the patterns
uniform, a quarter with every leaf mostly 1 and a quarter mostly 0 (1 in 32), which found both idle
registers by signature in feco-7, and proved every endpoint whose signature still had fewer than 16
ones or zeros. That was not enough: in the grade (grade-7) ``master_idle`` kept equal, balanced
signatures, since its new terms differ only where a dozen leaves take one value at once, and only
the paired check found it. The stage now proves every endpoint whose signatures are equal. A plain SAT call on a CAM compare's
miter (3,804 gates, 924 leaves) ran past 80 s, where ABC's ``iprove`` after Yosys's miter takes
0.2 s, so pairs now go to ABC, eight at a time. The paired check is what caught feco-6.

The copied cones of feco-7 and feco-8 missed setup behind the AXI ready inputs (415 ps of the 833 ps
period are outside the block). The worst path of feco-7 ran from ``m_axi_wready`` through its port
net, which now also fed the open-burst count and carried 19.2 fF with a 155 ps slew, into the hold
cell behind the port and on to the W port register's clock gate (-52.5 ps). With a buffer for the
new loads, feco-8's worst path ran from ``m_axi_awready`` through a reused inverter of the release
(``_084180_``, INVx1, now loaded with new gates at 126 ps slew) and two copied gates into the AW skid
register's clock gate (-58.5 ps), and the copied next state of ``burst_count`` and ``open_count`` was
six to eight gates deep. The repair sized 19 cells and stopped, since every cell of the release is
locked.

The stage therefore mends a changed endpoint where the release's logic can stay, before it copies
anything:

- an endpoint whose new function is its old one ANDed or ORed with one net of the netlist (or its
  inverse) gets that gate in front of its pin;
- a net of the database whose replacement by one net of the netlist gives every endpoint behind it
  its new function is replaced, all its loads at once.

Signatures propose both forms: for the gate, a net in the new cone whose word makes the equation
hold on every pattern; for the replacement, database nets in the old cone whose words differ from
a new-only net in at most a quarter of the patterns, whose fan-out endpoints all take the netlist's
words once the net is replaced. Replacements never overlap, no copy reuses a net behind a replaced
one, and every proposal is proved by ABC before it is applied: the endpoint's new cone against the
old cone and the gate, or against the old cone with the net replaced. Of the proposals in feco-12,
eleven gates were refuted before a proved one was found (five for ``s_axi_awready``). The result:

.. code-block:: text

   functional_eco: 29726 endpoints compared on 512 patterns, 25 changed, 2707 with unbalanced
     signatures proved, 0 of them changed
   functional_eco: replacement of _068548_ by _063604_ for 11 endpoints proved
   functional_eco: endpoint u_axi_slave_port.s_axi_awready$_SDFF_PP0_/D mended by and_inverted with _032329_
   functional_eco: 2 endpoints mended by a gate, 12 by 10 net replacements, 11 by copied cones
   functional_eco: 117 cells added (6 flops), 44 removed, 0 resized, 0 moved, 192 nets rerouted,
     34 nets of the database reused, 1 repair rounds
   functional_eco: setup at SS, 9.9 ps before, 8.3 ps after
   functional_eco: hold at FF, 8.0 ps before, 3.2 ps after

``_068548_`` is the release's AW take of the master port; its replacement mends the AW register,
the burst queue and their clock gates at once. The shift repair found shift hold at 3.16 ps against
its 3 ps margin and added nothing. The paired equivalence check of the final netlist passed
(EQUIVALENT in 7.5 s).

Ceilings
~~~~~~~~

The ECO's goals were written into ``signoff/d2d_bridge_feco.toml`` from feco-13's figures before its
first sign-off run. They count against release 1.1's final DEF. A run of the sign-off's frozen check
alone counted 117 cells added, 44 removed, 0 resized, 0 moved and 425 nets rerouted (the stage
counts only the nets that it touched, 192).

.. list-table::
   :header-rows: 1

   * - figure
     - feco-13
     - ceiling
   * - cells added / removed
     - 117 / 44
     - 150 / 60
   * - cells resized / moved
     - 0 / 0
     - 10 / 20 (as before)
   * - nets rerouted
     - 425
     - 550

The frozen table lists the 44 removed cells (the difference of the two final DEFs) and the six new
flops: the flush wait's three and ``open_count[0]`` to ``[2]``.

The 1.6 GHz grade, runs grade-5 to grade-8
------------------------------------------

grade-6 laid the grade out again on the mended RTL, as release 1.3 was laid out on release 1.2's.
Its ECO stage ended at -14.2 ps of setup on the sign-off's extraction (from -55.9 ps before it), on
the RX CRC (``u_rx_checker.port_data_q[105]`` to ``crc_q[30]``, and four more of that network
from -13.2 to -10.1 ps), with -12.0 ps into an inbound crossing macro and -6.3 ps at
``s_axi_rdata[50]``. An earlier new layout (grade-5), of the mend with ``awready`` from the next up state
alone, had ended at +4.7 ps: the RX CRC at 625 ps has little margin, and a small change of the
netlist moves it either way.

The grade therefore takes the mends the way release 1.2 does. ``make grade`` lays it out on the
flush patch's sources alone (its base, ``build/d2d_bridge_1600/base_src``), which rebuilds release
1.3: the final stage run on the base's last database gave a5be0d7b, release 1.3's final DEF. The
later patches then go in by the functional ECO stage on that database (generic stages
``eco_synth``, ``eco_patch`` and ``eco_patch_shift`` of the Makefile, used where a configuration
sets ``FUNCTIONAL_ECO``), before the final views. In grade-7 the stage still proved only the
endpoints with unbalanced signatures. Its final netlist was INCONCLUSIVE against the RTL (``no
relation between the registers was found``) and NOT-EQUIVALENT against the ECO's own synthesized
netlist at ``u_axi_master_port.master_idle``, which the stage had left unchanged. The grade's flow
now runs that paired check after its final views, as ``make feco`` does. grade-8, with every
endpoint proved:

.. code-block:: text

   eco: before, worst setup 28.5 ps, worst hold -2.5 ps
   eco: after, worst setup 23.7 ps, worst hold 6.5 ps
   functional_eco: endpoint u_axi_master_port.master_idle$_SDFF_PP0_/D with an equal signature refuted
   functional_eco: 29729 endpoints compared on 512 patterns, 20 changed, 29713 with equal
     signatures proved, 1 of them changed
   functional_eco: 2 endpoints mended by a gate, 12 by 12 net replacements, 6 by copied cones
   functional_eco: 110 cells added (3 flops), 45 removed, 0 resized, 1 moved, 192 nets rerouted,
     33 nets of the database reused, 1 repair rounds
   functional_eco: setup at SS, 23.7 ps before, 9.0 ps after
   functional_eco: hold at FF, 6.5 ps before, 6.5 ps after
   eco_shift: worst shift hold 6.51 ps meets the 3 ps margin, no hold repair
   eco_shift: 0 slew and load violators on extracted wires after limits round 1

The paired check passed (EQUIVALENT), and the final DEF is ba3d1304.

The power-recovered block, runs lp-7 and lp-8
---------------------------------------------

``make lp`` applies every patch of ``eco/`` and then the gating patch, so the block was laid out
again on the mended RTL, with the same settings as release 1.4. Its ECO stage read -29.1 ps of setup
before repair in lp-7 (the mend with ``awready`` from the next up state alone) and 4.0 ps in lp-8,
the mend as patched. In lp-8 it turned 8,811 SLVT cells back to LVT and kept 592, and ended at
3.5 ps of setup and 7.3 ps of hold in its own session. The sign-off's slack check alone (``--only slack,electrical``) then read +20.8 ps of setup
and +7.2 ps of hold, and the flow's routed check on the router's extraction +7.7 ps (``clk_link``)
and +3.8 ps (``clk_fab``). The final DEF is 170c1bc1.

Sign-off, run signoff-15
------------------------

Each configuration's whole sign-off ran with ``--record``, one at a time, on builds of the committed
files: release 1.1 and release 1.2's place in this checkout, the grade and the power-recovered block
in checkouts of their own (commit beedd88; release 1.1's run at 68ca5d3, whose inputs for it are the
same). The project's own checks of each configuration ran beside the sign-offs at 4 threads. On the
final builds none failed; the failures on earlier builds are in the sections above.

.. list-table::
   :header-rows: 1

   * - configuration
     - final DEF
     - verdict
     - setup clk_link / clk_fab, hold (ps)
     - power (mW)
     - RTL simulation of the twelve runs (s)
   * - release 1.1
     - a8de01fe
     - SIGNOFF PASS, 28 passed
     - +22.6 / +27.6, +7.9
     - 236.3
     - 19.0
   * - release 1.2's place
     - 9e516bf3
     - SIGNOFF PASS, 29 passed
     - +22.6 / +11.1, +3.1
     - 236.3
     - 22.7
   * - the grade
     - ba3d1304
     - SIGNOFF PASS, 29 passed
     - +30.9 / +22.5, +6.4
     - 251.2
     - 21.6
   * - the power-recovered block
     - 170c1bc1
     - SIGNOFF PASS, 29 passed (second run)
     - +20.8 / +20.8, +7.2
     - 206.2
     - 20.4

The worst paths in release 1.2's place are new: ``s_axi_awvalid`` into ``s_axi_awready``'s register
through the ECO's gate (+11.1 ps), and a hold path from the read remap table's ``s2_far[10]`` into
``open_count[2]`` (+3.1 ps at FF). Its frozen check counted 117 cells added, 44 removed, none
resized or moved and 425 nets rerouted, within the ceilings. Mutants: 29 of 30 and 20 of 20 in
release 1.1 and release 1.2's place, 27 of 30 (one more proved equivalent) and 19 of 20 in the
power-recovered block, which keeps its survivors 9, 11, 16 and 91. Coverage is 100% of lines and
branches everywhere.

The power-recovered block's first whole run ended SIGNOFF FAIL with 28 checks passed: its frozen
check could not run, since the checkout held no release 1.1 build for ``frozen.start`` (``there is
no file build/d2d_bridge/final/d2d_bridge.def``). The configuration was therefore run again whole, with release 1.1's final DEF linked into that checkout: SIGNOFF PASS, 29 passed, with the same figures (RTL simulation 20.4 s).

Continuous integration, run ci-16
---------------------------------

``.ci/run`` with an empty HOME and environment on a fresh clone of beedd88, beside the grade's
sign-off: 8 passed, 0 failed, in 1,495 s (ci-bench, ci-random, ci-flow, ci-early, ci-sim,
ci-equivalence, ci-lp, ci-model).

What did not run
----------------

``make signoff`` on a fresh clone and the release bars of the three configurations were not run for
release 1.5. The idle power runs were not repeated; their figures are release 1.2's and release
1.4's. The withdraw sweeps of the flush ECO and the Murphi models were not run again outside CI.

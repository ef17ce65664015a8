Coverage and surviving mutants
==============================

Coverage was first measured on the RTL and testbench of commit f95d59c (coverage-1,
``signoff run signoff/d2d_bridge.toml --only coverage -j 4``). The twelve runs already reached
99.31 % of the RTL's lines and 98.32 % of its branches, above the 90 % bar, so the work went into
the mutants that the bench had let through and into the few points still missed. The later runs
(coverage-2, mutants-2 and the bench check) used the RTL of commit b8ce906, which replays from the
NAK's own ACK and resets WLAST, with the testbench changes described here.

Survivors of mutants-1
----------------------

The exclusive trackers (17, 26) were the main gap. A drawn mutant changes the far-ID compare of a
single tracker entry, and the remap run only ever held one exclusive, so seven of the eight entries
were never valid while another request was compared against them. The remap run now fills both
trackers. Eight exclusive reads of distinct far IDs (0x0A0, 0x1B1, ... 0x817) are held at
``m_axi_``, then reads of eight other far IDs, each one bit away from an exclusive's, must reach
``m_axi_`` beside them. A read of each exclusive's own far ID must then stay away from ``m_axi_``
for 200 link cycles and follow as soon as that exclusive's R is let through. The exclusive writes of
the eight pairs are held in the write table in turn, and the same two checks are made there. All
eight pairs must end with EXOKAY.

The remap entry compare (22) and the slave port's rings (23, 27) needed more depth than the runs
built up. The remap run now fills each remap table with 64 distinct far IDs, lets one half complete
and sends the far IDs of the other half again, once for each half of each table. Every one of them
must hit its held entry and keep its local ID. The reset_link run now sends 40 writes and then 40
reads of one ID with RREADY low half the time before its first link reset, so that the slave port's
rings are past slot 32 when the link goes down, and a read's first beat often meets the previous
read's last beat before its handshake. For this the testbench's ``m_axi_`` slave can let the
responses of a range of local IDs through while the others are held, and the far die can issue
sequential IDs.

Each new check was seen to fail on a copy of the RTL with the mutant put in by hand. For the two
slave port mutants the RTL assertions were switched off, as the mutant runs have them, and the
others failed on the bench's own checks. The compare stuck at 1 in write tracker entry 3 and
inverted in read tracker entry 5 both stop the tracker fill. Bit 0 of entry 52's far ID inverted
gives "local id 34 holds far id 5f4 and is reused for far id 5f5". ``write_data_ptr[5]`` stuck at 0
leaves the first link reset without its drain ("link not up after 8000 link cycles"), and
``read_retired[30]`` stuck at 0 leaves a slot live that the drain then answers ("RLAST 0 on beat 60
of a 61-beat read").

Mutant 10 (bit 6 of the R reserved share) stays a survivor. CREDIT_DATA refuses every value with a
reserved share above 63, so no input reaches it.

Coverage
--------

Three points were reachable and are now reached. The ``m_axi_`` AR skid register is taken while
the remap tables fill with ARREADY and AWREADY at 40 %. The reset_all run holds ``test_mode`` high
for the first two link cycles of its power-on reset, so the reset synchronizers' bypass is used
while every reset is asserted. The link_errors run now loses every flit toward the DUT for 72, 84
and 96 link cycles with the replay timeout at 64 during long writes, so the first ACK after the
loss arrives while the timeout replay runs and moves the send pointer past flits that the replay
has not reached.

That last case failed at first, with "new DATA flit 248 sent before the replay reached 247". The
design was right: the interface description says that flits an ACK retires during a replay are
skipped if they have not started. The link monitor had required every replay to run up to the
highest flit sent. It now accepts a new flit after a replay that an ACK of every sent flit cut short.

Five exclusions were added to ``signoff/d2d_bridge.toml``, each for code that no input reaches:

.. list-table::
   :header-rows: 1

   * - module
     - line
     - reason
   * - ``axi_slave_port``
     - ``end else if (delivered)``
     - the register's clock gate opens only on allocate, delivered or rst
   * - ``id_remap``
     - ``end else if (increment || decrement)``
     - the entry's clock gate opens only on increment, decrement or rst
   * - ``id_remap``
     - ``end else if (tracker_alloc[j] || clear)``
     - the tracker entry's clock gate opens only on allocation, clear or rst
   * - ``in_crossing``
     - flush state ``default``
     - five of eight state codes are used
   * - ``link_ctrl``
     - link state ``default``
     - seven of eight state codes are used

An exclusion matches by line, so each of the first three also leaves out the line's reached
``else if`` arm (two points each).

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - before (coverage-1)
     - after (coverage-2)
   * - lines
     - 99.31 % (1440 of 1450)
     - 99.86 % (1442 of 1444)
   * - branches
     - 98.32 % (586 of 596)
     - 99.66 % (590 of 592)
   * - mutants, all modules
     - 24 of 30 (mutants-1)
     - 29 of 30 (mutants-2)
   * - mutants, control logic
     - passed (mutants-1)
     - 18 of 20 (mutants-2)
   * - twelve runs one after another
     - 6.4 s
     - 7.4 s

The run times are the Verilator binary's wall time for each plusargs line, one at a time, built as
the sign-off builds it (``-O1``), added together. The bar is 40 s. In the sign-off bench check
(``--only bench -j 4``) all twelve runs pass, with 8.1 s of Verilator wall time added together.

mutants-2 (``signoff run signoff/d2d_bridge.toml --only mutants -j 4``, 411 s) caught 17, 22, 23,
26 and 27 in the remap and reset_link runs. Mutant 10 is the one survivor of the 30. In the
control-logic draw, 90 (the retire choice between W and R in the inbound crossing) and 95
(``flit_bad`` inverted in the RX error event) survive, within that draw's bar. Both checks now pass
their bars, so their open items were taken out of ``signoff/pending``, as was the coverage item.

Still uncovered
---------------

- ``apb_regs`` HS_IDLE with the acknowledge high. HS_IDLE is entered only from ``rst_apb``, which
  lasts at least four pclk cycles, and the link side clears its acknowledge within three link
  cycles of that reset, so the acknowledge is low again before the pclk side leaves it. It is not
  excluded, because the same text stands on the HS_RELEASE arm, whose points are reached.
- ``in_crossing`` overflow. Only a far die that sends past its credits reaches it. No run does, so
  STATUS[2] has only been seen at 0.

Hand-off views, run handoff-1
=============================

Run handoff-1 wrote the hand-off views of the routed block of run route-4 (the database that
sign-off run signoff-3 read, DEF SHA-256 59605c1f) and checked them as chip integration reads
them, with ``make handoff`` and ``make check_handoff``. The layout itself was not rerun. Note that
the ECO stage's script of that database matches no commit (its content hash 00e97f41 stands in the
stage's stamp), so a plain ``make`` redoes the ECO and every later stage. The run kept the database
with ``make -o build/d2d_bridge/eco_shift/d2d_bridge.def -o build/d2d_bridge/final/d2d_bridge.spef``.

Constraints of the hand-off
---------------------------

The first check read the SDC that the SS session had written on the routed netlist and SPEF and
found func setup at SS of 7.27 ps with the BUFx2 drivers added, against 14.83 ps at sign-off::

    Startpoint: s_axi_wvalid (input port clocked by clk_fab)
    Endpoint: u_axi_slave_port.g_w_entry[0].u_gate.u_icg
                     320.40  320.40   clock network delay (propagated)
                     415.00  735.40 ^ input external delay
                               7.27   slack (MET)

The session had read the SDC before the parasitics, so each port budget took its reference
register from clock arrivals without wires (``g_w_entry[0].entry_q[0]`` for ``s_axi_wvalid``,
where the sign-off's session picks ``entry_q[170]``). The SDC of each mode is now written in a
session of its own after ``read_spef``, from the layout's own SDC with its drivers. The timing
models are still written one corner a session from the SDC without ``set_driving_cell``, and
came out the same.

.. list-table::
   :header-rows: 1

   * - func, SS
     - written before the wires
     - written after the wires
     - sign-off, signoff-3
   * - worst setup, hand-off SDC as written
     - 13.62 ps (no drivers in it)
     - 13.42 ps
     - 14.83 ps
   * - worst setup with BUFx2 drivers
     - 7.27 ps
     - 13.42 ps
     - 14.83 ps

Checks and figures
------------------

``check_abstract`` finds the 2683 pins (2707 shapes) of the LEF equal to the DEF's by name,
layer and rectangle, the SIZE equal to the die area, and no metal of the block on M1 to M9 outside
the LEF's obstructions and pins. ``check_handoff_timing`` reads each mode's SDC in fresh sessions,
one corner each:

.. list-table::
   :header-rows: 1

   * - mode
     - check
     - hand-off (ps)
     - signoff-3 (ps)
     - difference (ps)
     - tolerance (ps)
   * - func
     - setup, SS
     - 13.42
     - 14.83
     - -1.41
     - 10
   * - func
     - hold, SS
     - 21.74
     - 21.00
     - +0.74
     - 2
   * - func
     - hold, FF
     - 7.35
     - 7.10
     - +0.25
     - 2
   * - shift
     - setup, SS
     - 193.15
     - 201.22
     - -8.07
     - 10
   * - shift
     - hold, SS and FF
     - 21.74 and 7.35
     - 21.00 and 7.10
     - +0.74 and +0.25
     - 2

The hand-off SPEF is the flow's extraction and the sign-off extracts its own, which accounts for
the rest. The shift figure is a crossing bounded by ``set_max_delay 666.6`` with 445 ps of data
path, the longest wire-heavy path among the worst ones. The flow's own report of route-4
(13.6 ps setup, 7.3 ps hold) had both corners in one session.

``check_handoff_ports`` puts each corner's model and the abstract into a generated test top
(``scripts/write_handoff_top.py``) with BUFx2 drivers, the specification's loads and budgets, and
propagated clocks, and compares the worst slack of each interface with the flat block:

.. list-table::
   :header-rows: 1

   * - ports
     - flat with OCV, SS (ps)
     - flat without OCV, SS (ps)
     - model, SS (ps)
     - model - flat, SS (ps)
     - model - flat, FF (ps)
   * - PHY inputs, setup / hold
     - 79.14 / 56.53
     - 117.85 / 87.12
     - 127.45 / 96.61
     - +9.60 / +9.49
     - +4.38 / +3.89
   * - PHY outputs
     - 64.32 / 83.47
     - 99.62 / 110.76
     - 105.70 / 117.77
     - +6.08 / +7.01
     - +1.85 / +2.61
   * - AXI inputs
     - 13.42 / 31.29
     - 43.90 / 65.03
     - 53.22 / 74.40
     - +9.32 / +9.37
     - +5.12 / +5.08
   * - AXI outputs
     - 17.85 / 97.43
     - 53.04 / 125.16
     - 56.77 / 129.08
     - +3.73 / +3.92
     - +3.06 / +3.46
   * - APB inputs
     - 1170.04 / 75.69
     - 1245.58 / 101.30
     - 1252.40 / 108.08
     - +6.82 / +6.78
     - +2.94 / +2.52
   * - APB outputs
     - 2347.41 / 117.22
     - 2367.12 / 136.25
     - 2367.59 / 139.30
     - +0.47 / +3.05
     - +0.82 / +1.44

The model reads better in setup and hold alike, so the gap is no offset of the budget. The flat
block counts each budget from its reference register's late arrival in setup and its early arrival
in hold, 264.16 and 244.87 ps at SS for ``rx_valid``, while the top adds their mean, 254.54 ps.
That is the 9.6 ps of the PHY inputs. The tolerance is 10 ps at both corners. With ideal clocks
the top took the model's clock tree arcs off again and read -28.25 ps of setup at ``rx_valid``,
so the test top propagates its clocks.

Each check was seen to fail once on a bad input, made in the build folder:

.. list-table::
   :header-rows: 1

   * - check
     - bad input
     - result
   * - ``check_abstract``
     - LEF with ``apb_paddr[0]`` moved up by 0.216 um (sed)
     - FAIL, pin differs
   * - ``check_abstract``
     - LEF without its first 50 M5 obstruction rectangles (awk)
     - FAIL, 84 M5 shapes uncovered
   * - ``check_handoff_timing``
     - func SDC without its ``set_propagated_clock`` lines
     - FAIL, 3 of 6 figures (func setup +16.15 ps)
   * - ``check_handoff_ports``
     - FF model in the SS test top
     - FAIL, 0 of 12 figures

``make check_handoff`` took 2 min 14 s (``check_abstract`` 82 s of it), and ``make handoff``
44 s. It is part of ``make project-checks`` and not of ``make ci``.

Extraction of the hand-off SPEF (route-9)
-----------------------------------------

On route-8 the hand-off SDC read shift setup at SS 11.9 ps below the sign-off (191.7 against
203.6 ps, tolerance 10 ps), and route-9 gave the same. The worst shift path is the same in both, a
crossing from ``u_in_crossing.g_queue[1].g_entry[7].value_q[5]`` to ``head_next_q[5]`` under
``set_max_delay 666.6``, with 443.3 ps of data path in the hand-off session and 431.6 ps at the
sign-off. Timed on the sign-off's own SPEF (run slack-9), the same session read 203.56 ps, so the
netlist and SDC were right and the extraction made the gap. The router's extraction reads 192.9 pF
over the block against 177.3 pF of the sign-off's, and the median net 15% heavier. OpenROAD's
``extract_parasitics`` on the final DEF, with the platform's via resistances, gives the sign-off's
figure exactly (177.3322 pF, every net's total equal).

The hand-off SPEF is now that extraction (``flow/extract.tcl``), and both timing-model sessions
read it. The flow's own stages keep the router's extraction, which is the more pessimistic one.
``make check_handoff`` on route-9 against slack-9:

.. list-table::
   :header-rows: 1

   * - mode
     - check
     - hand-off (ps)
     - slack-9 (ps)
     - difference (ps)
     - tolerance (ps)
   * - func
     - setup, SS
     - 13.15
     - 13.68
     - -0.53
     - 10
   * - func
     - hold, SS and FF
     - 8.72 and 3.92
     - 8.71 and 3.98
     - +0.01 and -0.06
     - 2
   * - shift
     - setup, SS
     - 203.56
     - 203.61
     - -0.05
     - 10
   * - shift
     - hold, SS and FF
     - 8.72 and 3.92
     - 8.71 and 3.98
     - +0.01 and -0.06
     - 2

The port comparison passed 12 of 12 figures at each corner (largest difference +9.43 ps, AXI
inputs at SS, within 12 ps), and ``check_abstract`` passed.

Scan shift models, run handoff-2
--------------------------------

Run handoff-2 adds timing models of scan shift at SS and FF (``d2d_bridge_shift_ss.lib`` and
``d2d_bridge_shift_ff.lib``), on the routed block of route-13 (DEF SHA-256 0b4ed237). Each is
written in a session of its own, with only that corner loaded, from the shift constraints without
input drivers (``constraints/d2d_bridge.handoff_shift.sdc``), so ``scan_en``, ``test_mode`` and the
three resets are held at 1 as on the tester. ``check_handoff_ports`` now runs per mode. In shift it
compares the scan ports of each chain's domain (chains 0 to 5 on ``clk_link``, 6 to 14 on
``clk_fab``, 15 on ``pclk``, 4,000 ps budgets at 100 MHz) and the PHY outputs, which keep their
235 ps budget in shift:

.. list-table::
   :header-rows: 1

   * - ports
     - flat with OCV, SS (ps)
     - model - flat, SS (ps)
     - flat with OCV, FF (ps)
     - model - flat, FF (ps)
   * - scan, clk_link, in setup / hold
     - 5612.11 / 63.51
     - +8.46 / +8.42
     - 5776.18 / 26.52
     - +3.05 / +2.80
   * - scan, clk_link, out
     - 5465.69 / 157.80
     - +2.53 / +5.52
     - 5693.96 / 71.33
     - +1.41 / +1.55
   * - scan, clk_fab, in
     - 5561.68 / 55.06
     - +10.25 / +10.27
     - 5744.93 / 18.36
     - +4.52 / +4.36
   * - scan, clk_fab, out
     - 5468.39 / 110.62
     - +5.60 / +6.13
     - 5701.05 / 51.79
     - +2.30 / +0.94
   * - scan, pclk, in
     - 5638.39 / 75.65
     - +6.91 / +6.79
     - 5745.25 / 36.84
     - +2.99 / +2.65
   * - scan, pclk, out
     - 5515.58 / 241.96
     - +2.58 / +3.11
     - 5694.78 / 110.27
     - +1.02 / +1.54
   * - PHY outputs
     - 9421.39 / 83.01
     - +4.83 / +5.70
     - 9604.72 / 39.26
     - +0.57 / +1.12

Both shift corners passed 14 of 14 figures within 12 ps, and the functional ones 12 of 12 again.
The model reads better by the same half spread of the reference register's arrivals as in
``func``. The tightest shift figure is hold at the ``clk_fab`` scan inputs at FF (18.4 ps with
OCV). Fed the functional SS model's figures in place of the shift model's, the check failed as
it should ("shift ss FAIL, 1 of 24 figures"), which also showed that its count of figures was
wrong for groups present on one side only. That count is fixed.

Not checked
-----------

The reset and scan ports are left out of the port comparison, because the models drop their
``-to`` exceptions (integration notes, section "Hand-off"). In shift the scan ports carry no
exception, so the shift models time them as the block's own constraints do.
The written SDC keeps the reference registers picked at SS, while the sign-off picks them again
at FF, so FF port figures from the SDC can differ from the sign-off's by the spread at those
registers. The GDS was checked only for shapes in the notch, not against the DEF. Whether a top's
cell-delay derate reaches the model's setup and hold arcs was not tried.

Flow timing against the sign-off
================================

On release 1.1 the flow's routed timing read +9.9 ps of setup on ``clk_link`` where the sign-off
(run signoff-11) read +22.6 ps. Run corr-1 times release 1.1's clean build again in timing sessions
only, stage by stage, to find where the 12.7 ps come from and which wire values the flow should
use at placement, clock tree and global route. No stage of release 1.1 was run again.

Every session sources ``flow/read_design.tcl`` as the stages do (SS and FF libraries, the
platform's wire values, the functional constraints) and then ``flow/timing_groups.tcl``, which
writes the worst slack of each path group at each corner, split into register paths, paths from
input ports and paths to output ports. The sessions ran in the flow's layout tool at 4 threads
(``tools/tools.mk``) with ``IN_DB`` set to a stage database of signoff-11's clean build of
release 1.1 (``build/d2d_bridge`` there), and one session ran in OpenROAD on the sign-off's
own database. ``scripts/compare_spef.py`` compares two SPEF files net by net.

Routed block
------------

The same routed database (``eco_shift``) was timed with the router's SPEF (the one that ``final``
writes and the flow reads) and with the sign-off's ``SS.spef``, everything else the same. Setup is
at SS, hold at SS and FF, in ps.

.. list-table::
   :header-rows: 1

   * - group
     - flow, router's SPEF
     - flow session, sign-off's SPEF
     - OpenROAD, sign-off's SPEF and database
     - sign-off (signoff-11)
   * - clk_link setup, registers
     - 9.9
     - 22.4
     - 22.6
     - 22.6
   * - clk_link setup, from inputs
     - 35.2
     - 40.2
     - 42.3
     -
   * - clk_link setup, to outputs
     - 88.5
     - 89.5
     - 120.0
     -
   * - clk_fab setup, all
     - 25.0
     - 28.6
     - 27.2
     - 27.6
   * - clk_fab setup, registers
     - 26.6
     - 38.7
     - 38.7
     -
   * - clk_fab setup, to outputs
     - 30.8
     - 38.6
     - 75.1
     - 74.6 (output check)
   * - pclk setup
     - 1288.2
     - 1304.8
     - 1304.8
     - 1304.2
   * - path delay setup
     - 135.8
     - 147.8
     - 148.0
     - 148.0
   * - clk_link hold, SS
     - 21.9
     - 22.2
     - 22.2
     - 22.2
   * - clk_link hold, FF
     - 8.0
     - 7.9
     - 7.3
     - 7.9
   * - clk_fab hold, FF
     - 9.1
     - 8.6
     - 7.8
     - 8.6
   * - pclk hold, FF
     - 12.9
     - 12.2
     - 11.9
     - 12.2

The gap is the extraction. With the sign-off's SPEF the flow's session reads 22.4 ps, 0.2 ps from
the sign-off, and the remaining 0.2 ps is the timer itself (the same path in OpenROAD on the same
SPEF differs by 0.25 ps of data delay). Derates (5% on cells and nets, 10% on the register files),
clock uncertainty, port drivers and loads and propagated clocks come from the same constraints in
both sessions. The sign-off times setup at SS alone and reads one SPEF at every corner, as the flow
does.

On the common 99,363 nets the router's extraction holds 8.9% more capacitance than OpenROAD's
(193.3 against 177.5 pF), with a median per-net ratio of 1.097 (1.043 at the 10th percentile, 1.192
at the 90th), and 1.7% less resistance. Fitted by layer against the routed DEF, the excess sits
mostly on M2 (0.259 against 0.213 fF/um) and M3 to M5 (6 to 7%), while M6 and M7 agree within 3%.
On the sign-off's worst path (``port_data_q[267]`` to ``crc_q[26]``) the router's wires cost::

    launch clock      271.55 -> 271.74 ps   (+0.2)
    data path         596.86 -> 586.38 ps   (-10.5)
    capture clock     229.48 -> 230.42 ps   (+0.9)
    slack              11.34 ->  22.42 ps   (+11.1)

and 15.3 ps of data delay on ``port_data_q[321]`` to ``crc_q[3]``, the flow's own worst path.

Output ports differ for another reason. On identical parasitics the flow's session reads the
``r_main[225]`` to ``s_axi_rdata[225]`` path 36.5 ps worse than OpenROAD, because the port budget
counts from a different reference register: its clock arrives 32.1 ps later in OpenROAD's session,
and that session credits no reconvergence pessimism (14.8 ps in the flow's). The port budgets come
from the sign-off's own constraint helper, whose reference register is chosen differently by the
two timers. Reading the constraints again after the wires, as the sign-off does, did not close it
(the flow's session then read 34.5 ps on ``clk_fab`` outputs). We did not trace why. The flow is therefore pessimistic by 31 to 37 ps on paths to
output ports and within 2 ps on inputs.

Placement and global-route estimates
------------------------------------

The estimates were compared with the sign-off's extraction on the same routed database, so that
the netlist is the same on both sides. Totals over the common nets, estimate against sign-off:

.. list-table::
   :header-rows: 1

   * - estimate
     - signal C
     - signal R
     - clock C
     - clock R
     - per-net C, 10th to 90th percentile
   * - placement (platform's ``set_wire_rc``)
     - 0.845
     - 0.893
     - 1.068
     - 0.768
     - 0.705 to 1.191
   * - global route run again in the session
     - 1.075
     - 1.062
     - 1.268
     - 1.120
     - 0.944 to 1.329
   * - router's extraction
     - 1.087
     - 0.983
     - 1.114
     - 0.980
     - 1.043 to 1.192

A test set of values was derived from these totals: ``set_wire_rc -signal`` scaled to the sign-off
(C x 1.183, R x 1.120) for the placement estimate, and every ``set_layer_rc`` of M2 to M7 scaled by
1/1.085 (C) and 1/1.066 (R) for the global-route estimate. Worst setup slack on ``clk_link``
register paths, in ps:

.. list-table::
   :header-rows: 1

   * - database and wires
     - platform's values
     - scaled values
     - sign-off on the routed block
   * - place, placement estimate, ideal clocks
     - 31.6
     - 13.3
     - 22.6
   * - cts, placement estimate, clock wires on M5
     - 6.6
     - -5.9
     - 22.6
   * - global_route, global route run again
     - -76.2
     - 16.6
     - 22.6
   * - routed block, placement estimate
     - 9.6
     - -11.7
     - 22.6
   * - routed block, global route run again
     - -74.5
     - -51.3
     - 22.6

Scaling the placement estimate to the sign-off's totals moves its worst slack away from the
sign-off on the very same layout (9.6 to -11.7 ps against 22.6). The placement estimate is not
biased so much as scattered: on the sign-off's two worst paths it is 74 to 80 ps optimistic (long
routed nets that the Steiner estimate misses), while its own worst path is one that the routed
wires make shorter. One scale factor cannot fix scatter, so we do not propose one for the
placement estimate. The global route run again in a timing session did not reproduce the stage's
own figure (the stage read -3.0 ps after its incremental repair, the session -76.2 ps, on a full
adder output with a 300 ps slew), so the global-route rows do not judge the scaled values either.

Proposal
--------

Routed stages. The ECO and the final timing should read OpenROAD's extraction, exactly as
``flow/extract.tcl`` makes it for the hand-off, instead of the router's. This closes 12.5 of the
12.7 ps on ``clk_link`` and every other group to within 1.4 ps. In the grade this means an
OpenROAD extraction of the routed DEF ahead of ``eco`` and ahead of the routed timing, and
``read_spef`` of that file in place of the ECO's and the final stage's own ``extract_parasitics``.
Where that step is not wanted, a global scale of the router's capacitance by 0.918 matches the
totals but leaves the per-net spread of 1.04 to 1.19.

Placement and clock tree. Keep the platform's values for now. The margins that cover the
scatter are the repair margins already in the settings.

Global route. No value is proposed. The per-net totals on the routed block suggest the layer
values be cut by about 8% (C) and 6% (R), which the grade can try as::

    # settings.tcl, global route: layer values scaled to the sign-off's extraction (run corr-1)
    set_layer_rc -layer M2 -resistance 4.3369e-02 -capacitance 1.7008e-01
    set_layer_rc -layer M3 -resistance 3.4076e-02 -capacitance 1.4189e-01
    set_layer_rc -layer M4 -resistance 1.9051e-02 -capacitance 1.7459e-01
    set_layer_rc -layer M5 -resistance 1.8106e-02 -capacitance 1.5815e-01
    set_layer_rc -layer M6 -resistance 1.1127e-02 -capacitance 1.6235e-01
    set_layer_rc -layer M7 -resistance 1.1755e-02 -capacitance 1.3551e-01

but this was not tested on a global route that matches the stage's own.

Output port budgets. The flow reads paths to output ports 31 to 37 ps pessimistic, so repair at
any stage spends cells on ``tx_data`` and AXI output paths that the sign-off passes with room.
The cause sits in the choice of the budgets' reference register and was not traced.

Not checked
-----------

No stage was rerun with the proposed values, so their effect on cell count and SLVT share is not
known. The global-route estimate was only re-created, never read from the stage's own routes. The
shift mode and the TT corner were not timed. The sign-off's SEQ libraries differ from the
platform's in power ``when`` conditions only, which was assumed not to change timing.

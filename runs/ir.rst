Static IR drop, runs route-4 to route-8
======================================

Run signoff-3 read a static drop of 4.10% on VDD and 4.39% on VSS against 3%, with 3 mW added on
top of each register file's Liberty power. The specification then counted each register file at its
Liberty power alone (about 8.1 mW for a replay macro and 7.4 mW for a crossing macro in the
workload, since each clock pin edge costs 1.345 pJ), which took 54 mW off the 235 mW of signoff-3.
That reading was wrong: the requirement counts 3 mW per macro at full rate in the static drop, on
top of what Liberty gives, and the limits now add it again (section "Sign-off with 3 mW per register
file" below). The sections up to there solve with the Liberty power alone. Either way the power was
not expected to bring both rails under 3%, so we first looked at where the drop is spent.

Method
------

``make ir_layers`` solves each supply net with the sign-off's instance power
(``power/instances.tsv`` of a sign-off run of the same netlist) and the bump feed points of
``signoff/d2d_bridge.toml``, once as drawn and once with each layer group made ideal (its sheet
and via resistance set to 1 milliohm). The drop that a group removes at a point is the drop that
the group takes there. The groups overlap in how current spreads, so the shares add up to more
than the drop. The resistances are the platform's per-micron figures at each layer's minimum
width, M8 and M9 taking M7's, as in the sign-off. On route-4 with 3 mW per macro the own solve
read 4.25% and 4.70% where the sign-off read 4.10% and 4.39%, so it reads 0.15 to 0.3 points high.

Before: route-4, macros at Liberty power
----------------------------------------

Own solve, 181.0 mW (power of signoff-3 without the 3 mW per macro): 3.91% on VDD, 3.98% on VSS.
Drop in mV, and the part that each layer group takes:

.. list-table::
   :header-rows: 1

   * - net, point
     - drop
     - bump feed and M9
     - M8
     - M7
     - M6
     - M5 and via stacks
     - M1 and M2 rails
   * - VDD, worst (102.5, 24.6)
     - 27.4
     - 1.4
     - 0.3
     - 3.3
     - 9.0
     - 11.8
     - 9.9
   * - VDD, worst of signoff-3 (206.3, 123.4)
     - 25.4
     - 3.1
     - 6.3
     - 2.2
     - 2.5
     - 3.6
     - 12.8
   * - VSS, worst and worst of signoff-3 (59.6, 37.3)
     - 27.9
     - 4.4
     - 9.3
     - 4.9
     - 1.5
     - 9.1
     - 9.4
   * - VSS, crossing macro 2 (178.6, 111.8)
     - 24.0
     - 7.3
     - 12.5
     - 9.1
     - 1.8
     - 7.3
     - 0.4

Splitting M5 from its V2 to V4 stacks showed the metal taking 10.6 mV of the 11.8 at the VDD
worst point and the stacks 1.2; the V1 cuts of the rails took 0.1 mV or less. So the standard cells
lose most of the drop in the M1 and M2 rails, which ran up to 5.4 um to an M5 strap, and in the thin
M5 straps themselves, while at the register files M8 and M9 take most of it.

Grids tried on the route-4 database
-----------------------------------

Each grid below was built by the flow's power-grid script on the routed route-4 database (signal
wires ignored) and solved as above. Drops are VDD / VSS.

.. list-table::
   :header-rows: 1

   * - grid
     - drop
   * - as routed: M5 and M6 10.8 um, M7 0.544 um 21.6 um, M8 1.6 um 10 um, M9 1.6 um 20 um
     - 3.91% / 3.98%
   * - M5 5.4 um
     - 3.25% / 3.42%
   * - M5 and M6 5.4 um
     - 3.03% / 3.40%
   * - M5 3.6 um
     - 2.89% / 3.42%
   * - M5 5.4 um, M6 0.576 um wide
     - 3.15% / 3.41%
   * - M5 5.4 um, M7 1.2 um wide
     - 3.13% / 3.27%
   * - M5 5.4 um, M8 and M9 2 um wide 10 um apart
     - 2.93% / 2.96%
   * - M5 5.4 um, M8 2 um 6 um apart, M9 2 um 10 um apart
     - 2.82% / 2.46%
   * - the same with M7 1.2 um wide
     - 2.73% / 2.20%

The M8 and M9 widths stop at 2 um, the kit's widest, and the wide-metal spacing of 1 um sets M8 at
6 um per rail. M7 carries signals, so its wider strap was tried on the router (route-5) and left out:
its 0.1 to 0.3 points did not pay for the tracks. M9 went back to 20 um per rail (route-8), because
the VDD and VSS bump columns of the bump map stand 10 um apart, so a 10 um M9 pitch put VDD bumps
on VSS straps; at 2 um wide it reads the same as 10 um.

Routed grids
------------

.. list-table::
   :header-rows: 1

   * - run
     - grid
     - router
     - setup / hold (flow)
     - drop, own solve
   * - route-4
     - as above
     - 0 violations
     - +13.6 / +7.3 ps
     - 3.91% / 3.98%
   * - route-5
     - M5 5.4 um, M7 1.2 um, M8 2 um 6 um, M9 2 um 10 um
     - 16 V6 cut spacing, all in the power grid
     - +7.9 / +2.5 ps
     - not solved
   * - route-6
     - route-5 with M7 0.544 um
     - 8 V6 cut spacing, all in the power grid
     - +8.8 / +2.8 ps
     - not solved
   * - route-7
     - route-6 with the inner V6 arrays removed
     - 0 violations
     - +7.1 / +4.5 ps
     - bumps off their straps, not used
   * - route-8
     - route-7 with M9 20 um apart
     - 0 violations
     - +7.1 / +4.4 ps
     - 2.73% / 2.32%

At two crossings where a new M5 strap ends at a macro's halo under an M7 strap, the grid generator
drew two thin V6 arrays inside the full array of the same crossing, whose cuts stood 40 nm from
the full array's. The power-grid script now removes a V6 array that lies inside another
(``pdn: 4 V6 arrays inside another removed``).

After: route-8
--------------

Own solve with the instance power of run lead-val (183.0 mW, route-7's netlist, which route-8
shares): 2.73% (19.1 mV) on VDD, 2.32% (16.2 mV) on VSS.

.. list-table::
   :header-rows: 1

   * - net, point
     - drop
     - bump feed and M9
     - M8
     - M7
     - M6
     - M5 and via stacks
     - M1 and M2 rails
   * - VDD, worst (67.8, 74.3), a row end beside a replay macro
     - 19.1
     - 2.2
     - 2.1
     - 2.8
     - 1.0
     - 5.9
     - 9.5
   * - VDD, worst of signoff-3 (206.3, 123.4)
     - 11.3
     - 1.7
     - 3.4
     - 1.4
     - 1.1
     - 2.3
     - 3.5
   * - VSS, worst (189.5, 107.5)
     - 16.2
     - 4.0
     - 5.4
     - 3.6
     - 2.0
     - 6.9
     - 4.3
   * - VSS, worst of signoff-3 (59.6, 37.3)
     - 13.8
     - 2.7
     - 4.8
     - 3.1
     - 2.1
     - 5.6
     - 2.2
   * - VSS, crossing macro 2 (178.6, 111.8)
     - 13.8
     - 2.2
     - 5.3
     - 2.4
     - 1.7
     - 3.9
     - 0.1

The worst VDD point now sits where a row ends beside a macro's halo, short of the next M5 strap,
so the rails still take half of it there.

Sign-off with 3 mW per register file, run power-11
-----------------------------------------------

Until release 1.0 the sign-off's power check stopped on the limits' macro_mw of 0 (run lead-val:
``power.macro_mw: fakeregfile_128x64 must be a macro of the layout, with a power above zero``), and
its ir check stopped with it, so both stood as tool items in ``signoff/pending``. The zero was the
limits' error, not the sign-off's: the requirement counts 3 mW per macro. With macro_mw at 3.0 for
both register files, ``signoff run signoff/d2d_bridge.toml -j 8 --only power,ir`` on route-14 (run
power-11, 13 minutes) passed both checks::

    PASS  power        5 of 5 items passed, 597 s
    PASS  ir           2 of 2 items passed, 795 s
    figures: power_mw=236.28

    drop/VDD: 2.5177 % (at most 3), 17.6 mV at clkbuf_7_41__f_clk_link (31.941, 37.53)
    drop/VSS: 2.6136 % (at most 3), 18.3 mV at clkbuf_leaf_4__025688_ (189.54, 105.84)

The sign-off's instance report (``power/instances.tsv``) still gives each macro its Liberty power
(7.40 to 8.31 mW) and adds the 3 mW in the solve. ``make check_ir`` now adds the same 3 mW per
register-file instance, read from the limits (``scripts/ir_layers.py macro_power``, which fails
when the configuration and its limits give no macro_mw), and read:

.. list-table::
   :header-rows: 1

   * - solve
     - power
     - VDD
     - VSS
   * - sign-off, power-11
     - 236.3 mW
     - 2.52% (17.6 mV)
     - 2.61% (18.3 mV)
   * - own, Liberty power alone (signoff-8)
     - 182.0 mW
     - 2.55% (17.8 mV)
     - 2.53% (17.7 mV)
   * - own, 3 mW per macro added (power-11's instance power)
     - 236.0 mW
     - 2.83% (19.8 mV)
     - 2.83% (19.8 mV)

The own solve stays 0.2 to 0.3 points above the sign-off's, as on route-4 and route-9, so it remains
a conservative figure of the project. The sign-off's figure is the one that signs the block off.
``make check_macro_power`` keeps checking each register file's Liberty power against 3 mW, as the
project's own figure.

Runs
====

One row per run that decided something. Slack is with 5% OCV and the specification's
uncertainties: setup at SS, hold at FF and SS. Up to placed-1 the clocks are ideal with the skew
schedule as latency; from cts-1 on they are propagated, and from route-1 on the wires are extracted.
Overflow counts global-route edges without a free track. DRC is the router's own check; the kit's
deck runs in the whole sign-off.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS clk_link / clk_fab (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - cell area (um2)
     - record
   * - synth-128
     - 14d2511 with REMAP_DEPTH 128
     - synthesis
     - estimate only
     - n/a
     - n/a
     - n/a
     - n/a
     - 21,166 (105,757 cells)
     - `Trial synthesis <trial_synthesis.rst>`_
   * - synth-64
     - 14d2511
     - synthesis
     - estimate only
     - n/a
     - n/a
     - n/a
     - n/a
     - 16,912 (74,450 cells)
     - `Trial synthesis <trial_synthesis.rst>`_
   * - bench-1
     - 14d2511
     - testbench, 12 runs
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `Bench runs <bench.rst>`_
   * - bench-2
     - 22e2e03
     - testbench, 12 runs
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `Bench runs <bench.rst>`_
   * - bench-3
     - d3676ab
     - testbench, 12 runs, all pass
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `Bench runs <bench.rst>`_
   * - mutants-1
     - e7b1d3a
     - mutants, 30 + 20 drawn
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `Bench runs <bench.rst>`_
   * - placed-1
     - 7e94461
     - detailed placement
     - +35.1 / +72.0
     - 0
     - +5.7
     - not run
     - not run
     - 16,919 synthesized (74,575 cells), 83,891 placed cells
     - `Placement <placement.rst>`_
   * - bench-4
     - 8533eb9
     - testbench, 12 runs, all pass; link_errors seeds 1 to 40
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `Coverage <coverage.rst>`_
   * - coverage-2, mutants-2
     - b8ce906 and the bench of 8533eb9
     - coverage, mutants
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `Coverage <coverage.rst>`_
   * - cts-1
     - 8e6d070 scripts, RTL of f95d59c
     - clock tree
     - -33.4 / +72 (placement estimate)
     - -85
     - +5.7
     - n/a
     - n/a
     - n/a
     - `Routing <routing.rst>`_
   * - route-1
     - 8e6d070
     - routed, ECO, GDS
     - +3.7 / +9.0
     - 0
     - +7.7
     - 0
     - 0
     - n/a
     - `Routing <routing.rst>`_
   * - timing-1
     - 8e6d070
     - sign-off timing group on route-1
     - +4.4 (sign-off)
     - 0
     - +7.8
     - n/a
     - n/a
     - n/a
     - `Routing <routing.rst>`_
   * - route-2
     - 85748dd
     - routed, ECO, GDS
     - +8.1 / +26.1
     - 0
     - +7.8
     - 0
     - 0
     - n/a
     - `Routing <routing.rst>`_
   * - signoff-1
     - 85748dd (stopped after the IR, DRC and logic checks)
     - whole sign-off
     - n/a
     - n/a
     - n/a
     - n/a
     - kit deck: 3 rules
     - n/a
     - `Routing <routing.rst>`_
   * - route-3
     - 50acd74
     - routed, ECO, GDS
     - +13.6 / +13.8
     - 0
     - +6.4
     - 0
     - 0
     - 16,097 standard cells, 96,540 cells
     - `Routing <routing.rst>`_
   * - signoff-2
     - 50acd74 (stopped after DRC, to take the shift-hold fix)
     - whole sign-off, func and shift, SS, TT and FF
     - +4.4 or better (slack of func passes)
     - 0
     - -10.2 (shift, FF, one path)
     - n/a
     - kit deck: pass
     - n/a
     - `Sign-off <signoff.rst>`_
   * - route-4
     - 45ab452
     - shift-mode hold repair after the ECO
     - +13.6 / +13.8
     - 0
     - +7.3
     - 0
     - 0
     - 16,159 standard cells, 97,624 cells
     - `Routing <routing.rst>`_
   * - signoff-3
     - 45ab452
     - whole sign-off, func and shift, SS, TT and FF
     - +14.8 (func, SS; shift +201)
     - n/a
     - +7.1 (FF, both modes)
     - n/a
     - kit deck: pass
     - n/a
     - `Sign-off <signoff.rst>`_
   * - handoff-1
     - 3277558
     - hand-off views of the route-4 block and their checks
     - +13.4 (func, SS; shift +193)
     - n/a
     - +7.35 (FF, both modes)
     - n/a
     - n/a
     - n/a
     - `Hand-off views <handoff.rst>`_
   * - route-5
     - 2681ea9 with a 1.2 um M7 strap
     - routed, ECO; grid trial
     - +7.9 / n/a
     - 0
     - +2.5
     - 0
     - 16 (V6, power grid)
     - n/a
     - `Static IR drop <ir.rst>`_
   * - route-6, route-7
     - 2681ea9 before and after the V6 array fix
     - routed, ECO, GDS
     - +7.1 / +17.7
     - 0
     - +4.5
     - 0
     - 8, then 0
     - n/a
     - `Static IR drop <ir.rst>`_
   * - lead-val
     - 2681ea9 (route-7)
     - sign-off rtl, power, ir, drc, lvs, slack
     - +13.6 (sign-off)
     - n/a
     - +4.1 (sign-off)
     - n/a
     - kit deck: pass
     - n/a
     - `Static IR drop <ir.rst>`_
   * - route-8
     - d42f531
     - routed, ECO, GDS; M9 20 um
     - +7.1 / +17.3
     - 0
     - +4.4
     - 0
     - 0
     - 16,201 standard cells, 97,616 cells
     - `Routing <routing.rst>`_
   * - lead-val2, lead-val3
     - 4f50580, then 4f50580 with the monitor fix of e453c9c
     - sign-off bench, coverage, mutants, gatesim from random start states
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `Bench runs <bench.rst>`_
   * - route-9
     - 40f6f72
     - routed, ECO, limit round, GDS
     - +7.1 / +17.3
     - 0
     - +4.4
     - 0
     - 0
     - 16,201 standard cells, 97,617 cells
     - `Routing <routing.rst>`_
   * - slack-9
     - 40f6f72 (route-9)
     - sign-off slack and electrical
     - +13.7 (sign-off)
     - n/a
     - +4.0 (sign-off)
     - n/a
     - n/a
     - n/a
     - `Routing <routing.rst>`_, `Hand-off views <handoff.rst>`_
   * - power-9
     - 40f6f72 (route-9)
     - sign-off power and ir
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `Sign-off <signoff.rst>`_
   * - power-9p
     - fd52be7 (route-9), scratch limits of 0.001 mW per macro
     - sign-off power and ir, diagnosis only
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `Sign-off <signoff.rst>`_
   * - bench-10
     - a9e49f3
     - sign-off lock, design, bench, coverage, mutants
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `Bench runs <bench.rst>`_
   * - route-10
     - a9e49f3
     - routed, ECO, limit round, GDS
     - +5.5 (flow, clk_link)
     - 0
     - +7.9
     - 0
     - 0
     - 16,050 standard cells, 95,677 cells
     - `Routing <routing.rst>`_
   * - slack-10
     - a9e49f3 (route-10)
     - sign-off slack and electrical
     - +12.9 (sign-off)
     - n/a
     - +7.9 (sign-off)
     - n/a
     - n/a
     - n/a
     - `Routing <routing.rst>`_
   * - signoff-5
     - fd52be7 (route-10)
     - whole sign-off by make signoff, project checks
     - +12.9 (sign-off)
     - n/a
     - +7.9 (sign-off)
     - n/a
     - kit deck: pass
     - die 42,641 um2, over the goal
     - `Sign-off <signoff.rst>`_
   * - route-11
     - 8c9b397 without the shift ECO change
     - routed; check_routed fails
     - +19.5 / -7.3
     - -12.8
     - +7.8
     - 0
     - 0
     - n/a
     - `Routing <routing.rst>`_
   * - route-12
     - 8c9b397
     - routed, ECO, limit round, GDS
     - +19.5 / +25.7
     - 0
     - +7.1
     - 0
     - 0
     - 16,209 standard cells, 96,699 cells
     - `Routing <routing.rst>`_
   * - signoff-6
     - 8c9b397 (route-12)
     - whole sign-off by make signoff, project checks
     - +28.0 (sign-off)
     - n/a
     - +6.9 (sign-off)
     - n/a
     - kit deck: pass
     - 16,208 (sign-off)
     - `Sign-off <signoff.rst>`_
   * - route-13
     - 400d6b1
     - routed, ECO, limit round, GDS
     - +12.9 / +18.6
     - 0
     - +8.0
     - 0
     - 0
     - 16,025 standard cells, 95,084 cells
     - `Routing <routing.rst>`_
   * - signoff-7
     - 400d6b1 (route-13)
     - whole sign-off by make signoff, project checks
     - +20.5 (sign-off)
     - n/a
     - +7.7 (sign-off)
     - n/a
     - kit deck: pass
     - 16,025 (sign-off)
     - `Sign-off <signoff.rst>`_
   * - handoff-2
     - 97a240a (route-13)
     - scan shift timing models and the port comparison per mode
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `Hand-off views <handoff.rst>`_
   * - power-10
     - 5c63b6e (route-13)
     - sign-off's power and ir checks tried again (--only power,ir)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `Sign-off <signoff.rst>`_
   * - random-1
     - 5c63b6e
     - bench runs from random start states in the project's simulator (scratch scripts), 22 of 24 pass
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `Bench <bench.rst>`_
   * - random-2
     - 00e1947
     - make bench_random, 24 of 24 pass
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `Bench <bench.rst>`_
   * - mutant27-1
     - 041380e
     - local bench builds, read_ring against read_retired[30] held at 0 and each other slot, 64 of 64 caught
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `Bench <bench.rst>`_
   * - mutant27-2
     - 041380e
     - sign-off design, bench, coverage, mutants, all passed, 29 of 30 and 20 of 20 caught
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `Bench <bench.rst>`_
   * - ahead-1
     - e770c60 to 9e127c5
     - local bench builds: seq_ahead, the other reset orders, the slow-fabric runs, each seeds 1 to 12, all pass
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `Bench <bench.rst>`_
   * - ahead-2
     - e770c60
     - local bench build with the seq_distance[6] mutant: the third run fails at distance 64, the other eleven pass
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `Bench <bench.rst>`_
   * - withdraw-1
     - 9e127c5
     - local bench builds: overlap and withdrawn-request sweeps over the whole flush at 300 to 100 MHz fabric clocks, fail at 125 MHz and below
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `Bench <bench.rst>`_
   * - bench-11
     - 9e127c5
     - sign-off lock, design, bench, coverage, mutants: all passed, 30 of 30 and 20 of 20
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `Bench <bench.rst>`_
   * - murphi-1
     - 663377f
     - flush handshake model on the rules of 400d6b1: two hangs
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `Protocol models <model.rst>`_
   * - model-1
     - 4962465
     - make model, the three models with the restart in INIT: every run as expected
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `Protocol models <model.rst>`_
   * - bench-12
     - c65cc39
     - sign-off lock, design, bench, coverage, mutants: all passed, 99.86% / 99.83%, 28 of 30 and 20 of 20
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `Bench <bench.rst>`_
   * - flushtest-1
     - 2d9f933
     - local bench builds: reset_fab_ack passes on the old and the new link_ctrl
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `Bench <bench.rst>`_
   * - initreset-1
     - ce79e00
     - local bench builds and sign-off design, bench, coverage: reset_fab_init passes, coverage 100% / 100%
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `Bench <bench.rst>`_
   * - route-14
     - 4962465
     - routed, ECO, limit round, GDS
     - +9.9 / +25.0
     - 0
     - +8.0
     - 0
     - 0
     - 16,154 standard cells, 96,815 cells
     - `Routing <routing.rst>`_
   * - pre14
     - 4962465 (route-14)
     - whole sign-off without --record
     - +22.6 (sign-off)
     - n/a
     - +7.9 (sign-off)
     - n/a
     - kit deck: pass
     - 16,154 (sign-off)
     - `Sign-off <signoff.rst>`_
   * - signoff-8
     - ca7df52 (route-14)
     - whole sign-off by make signoff, project checks
     - +22.6 (sign-off)
     - n/a
     - +7.9 (sign-off)
     - n/a
     - kit deck: pass
     - 16,154 (sign-off)
     - `Sign-off <signoff.rst>`_
   * - ci-8
     - 5bd6b84
     - clean-clone CI, seven steps passed in 1,589 s
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `Sign-off <signoff.rst>`_
   * - power-11
     - 2ea5c69
     - sign-off power and ir on route-14 with 3 mW per register file: both pass, 236.28 mW, drop 2.52% / 2.61%
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `Static IR drop <ir.rst>`_
   * - model-2
     - 5d7cebc
     - make model with fabric clocks down to 100 MHz and the echo wait: every run as expected, the released rules hang below 200 MHz, the echo wait passes at all six clocks
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `Protocol models <model.rst>`_
   * - withdraw-2
     - aace01c, RTL of 8e6003c and of fd010a2
     - the sweep script: overlap and withdrawn-request sweeps over the whole flush at 100 to 300 MHz, released RTL fails at 125 and 100 MHz, committed RTL passes at every clock
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `Bench <bench.rst>`_
   * - bench-13
     - 46da49f
     - sign-off lock, design, bench, coverage, mutants with the 100 MHz sweeps: all passed, 100% / 100%, 29 of 30 and 20 of 20
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `Bench <bench.rst>`_
   * - feco-1
     - 23569b8 (flush-wait ECO on route-14)
     - functional ECO, shift repair, final views, GDS; sign-off lock, design, size, structure, equiv, frozen, routing, placement, crossings, goals
     - +9.9 / +25.0
     - 0
     - +8.0
     - not read
     - 0
     - 16,158 standard cells, 96,847 cells
     - `Functional ECO <eco.rst>`_
   * - feco-3
     - a27bfdc on the feco-1 netlist
     - sign-off equiv alone, with ``test_mode`` free: failed at ``u_link_ctrl.link_req``
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `Functional ECO <eco.rst>`_
   * - feco-4
     - 8afdad8 (reused nets proved)
     - functional ECO, shift repair, final views, GDS, both equivalence checks equivalent; sign-off lock, design, size, structure, equiv, frozen, routing, placement, crossings, slack, electrical, clocks, goals (goals erred on the bench figures)
     - +9.9 / +25.0
     - 0
     - +8.0
     - not read
     - 0
     - 16,157 standard cells, 96,838 cells
     - `Functional ECO <eco.rst>`_
   * - signoff-9
     - 2ea5c69
     - make signoff on a clean checkout, 3 mW per register file: SIGNOFF PASS, 28 passed, every project check passed
     - +22.6 / +27.6
     - 0
     - +7.9
     - n/a
     - 0 (router), kit deck: pass
     - 16,154 (sign-off)
     - `Sign-off <signoff.rst>`_
   * - release-11
     - 2ea5c69
     - signoff run --release on the build of signoff-9: SIGNOFF PASS, 29 passed, nothing open
     - +22.6 / +27.6
     - 0
     - +7.9
     - n/a
     - 0 (router), kit deck: pass
     - 16,154 (sign-off)
     - `Sign-off <signoff.rst>`_
   * - ci-9
     - 4dce593
     - clean-clone CI, seven steps passed in 1,814 s, over the 30 minutes aimed at
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `Sign-off <signoff.rst>`_
   * - ci-10
     - 50e2906 (v1.1)
     - clean-clone CI with the model step beside the others, seven steps passed in 1,366 s
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `Sign-off <signoff.rst>`_
   * - feco-5
     - bf710a2 (work tree)
     - whole sign-off of the ECO'd block with the patched bench: SIGNOFF PASS, 28 passed; 25 cells added, 2 removed, 0 moved, 78 nets rerouted
     - +22.6 / +30.0 (first given as +27.6, release 1.1's figure)
     - 0
     - +7.9
     - n/a
     - 0 (router), kit deck: pass
     - 16,157 (sign-off)
     - `Functional ECO <eco.rst>`_
   * - ci-11
     - 56e6afd
     - clean-clone CI of main with the release 1.2 work, seven steps passed in 1,229 s
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `Sign-off <signoff.rst>`_
   * - withdraw-3
     - fcf94d1
     - the withdraw sweep in the ECO's copy with edge-aligned runs at 150 to 167 MHz: released RTL fails at 125 and 100 MHz, patched passes; aligned runs pass on both
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `Bench <bench.rst>`_
   * - feco-checks-1
     - 34c0619
     - the project checks on the ECO'd block of feco-5, all pass
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `Functional ECO <eco.rst>`_
   * - signoff-10
     - 2e98c17
     - ``make signoff``, clean checkout: release sign-off PASS, the ECO's sign-off refused ``--record`` with ``--release``; stopped
     - +22.6 / +27.6
     - 0
     - +7.9
     - n/a
     - 0
     - 16,154 (sign-off)
     - `Sign-off <signoff.rst>`_
   * - signoff-11
     - 21cba9c
     - ``make signoff``, clean checkout, both configurations: SIGNOFF PASS, 28 and 29 passed, every project check of both passes
     - +22.6 / +30.0 (ECO'd block)
     - 0
     - +7.9
     - n/a
     - 0 (router), kit deck: pass
     - 16,157 (sign-off)
     - `Sign-off <signoff.rst>`_
   * - release-12
     - 21cba9c (build of signoff-11)
     - release bars on the ECO's configuration: SIGNOFF PASS, 30 passed, record 19 of 19
     - +22.6 / +30.0
     - 0
     - +7.9
     - n/a
     - 0 (router), kit deck: pass
     - 16,157 (sign-off)
     - `Sign-off <signoff.rst>`_
   * - ci-12
     - 88b8197 (v1.2)
     - clean-clone CI, seven steps passed in 1,028 s
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `Sign-off <signoff.rst>`_
   * - model-3
     - c95fb13
     - make model with the flush model at the 1.6 GHz grade's clock ratios: 57 of 58 runs as expected; the echo wait at 100 MHz fails the settle wait's check (listed miss), its clear check and liveness hold; the released rules fail down to 200 MHz
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `Protocol models <model.rst>`_
   * - withdraw-4
     - c1f7e43, RTL of 50e2906
     - the withdraw sweep at the grade's 625 ps link clock with aligned periods derived from it: patched RTL passes every run, released RTL fails at 100 and 125 MHz and in 3 of 6 seeds at 150 MHz; the 666.6 ps sweep unchanged
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `Bench <bench.rst>`_
   * - rebuild-1
     - 544fe66
     - the clock periods written once: make gds feco rebuilds release 1.1 (DEF a8de01fe) and release 1.2 (f78deaef) byte for byte
     - as released
     - n/a
     - as released
     - n/a
     - n/a
     - n/a
     - `The 1.6 GHz grade <grade.rst>`_
   * - ir-estimate-1
     - 544fe66
     - the project's drop solve of release 1.1's grid with its workload scaled by 16/15 and 3.2 mW per register file: 3.01% on each rail at 252.0 mW, over the 3% limit
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `The 1.6 GHz grade <grade.rst>`_
   * - grade-1
     - 35c9b1e
     - the grade placed at 625 ps on the released grid and skew schedule; stopped at detailed routing when the schedule changed
     - +20.1 / +69.2 (placed)
     - 0
     - n/a
     - n/a
     - n/a
     - n/a
     - `The 1.6 GHz grade <grade.rst>`_
   * - grade-2
     - 3b31e72
     - the grade with its own M5 straps and replay read offset of +40 ps, to GDS
     - +23.6 / +22.3 (flow)
     - 0
     - +6.5 (flow)
     - not counted
     - 0
     - n/a
     - `The 1.6 GHz grade <grade.rst>`_
   * - grade-3
     - 3b31e72 (grade-2's DEF)
     - the grade's whole sign-off without --record: 29 passed, failed only on the missing record row
     - +30.0 / +30.0
     - 0
     - +6.4
     - n/a
     - 0 (router), kit deck: pass
     - 16,212 (sign-off)
     - `The 1.6 GHz grade <grade.rst>`_
   * - corr-1
     - 544fe66, release 1.1's build of signoff-11
     - timing sessions only: the flow's 12.7 ps of setup pessimism on release 1.1 is the router's extraction (8.9% more capacitance)
     - +9.9 flow, +22.4 on the sign-off's SPEF
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `Flow timing against the sign-off <correlation.rst>`_
   * - corr-2
     - 9a46807, scratch build
     - the grade's ECO stage repairs on OpenROAD's extraction: kept
     - +32.0 / +29.8 (OpenROAD's extraction)
     - 0
     - +6.4
     - n/a
     - 0
     - n/a
     - `The 1.6 GHz grade <grade.rst>`_
   * - corr-3
     - 9a46807 with scaled global-route values, scratch build
     - corr-2 with the global route's layer values scaled to the sign-off's extraction: dropped
     - +14.7 / +3.1 (OpenROAD's extraction)
     - n/a
     - +5.9
     - n/a
     - 0
     - n/a
     - `The 1.6 GHz grade <grade.rst>`_
   * - nak-grade-1
     - 5e4d44a, grade-4's netlist
     - NAK loop on the grade's routed netlist: 163 loops, worst 10 of 10 link cycles; the RTL gives the same at 625 ps, and the link loops' count lacked the NAK qualifying register
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `The 1.6 GHz grade <grade.rst>`_
   * - grade-4
     - 5e4d44a
     - the grade with the ECO on OpenROAD's extraction: whole sign-off with --record, SIGNOFF PASS, 29 passed; project checks pass but the hand-off timing check
     - +31.0 / +30.6
     - 0
     - +6.4
     - not counted
     - 0 (router), kit deck: pass
     - 16,211 (sign-off)
     - `The 1.6 GHz grade <grade.rst>`_
   * - handoff-grade-1
     - 94c7654, grade-4's block
     - hand-off SDC written in OpenROAD and functional hand-off timing in OpenSTA: the grade's hand-off timing check passes 6 of 6 (it read -9.1 ps against +30.6 before), release 1.1's too
     - +30.6 (hand-off)
     - n/a
     - +6.4 (hand-off)
     - n/a
     - n/a
     - n/a
     - `The 1.6 GHz grade <grade.rst>`_
   * - signoff-13
     - 94c7654 (started on c84f3da)
     - make signoff on a clean checkout, all three configurations: SIGNOFF PASS 28, 29 and 29 passed, every project check of each passes; DEFs a8de01fe, f78deaef, a5be0d7b
     - +22.6 / +30.0 (1.2); +31.0 / +30.6 (grade)
     - 0
     - +7.9 (1.2); +6.4 (grade)
     - n/a
     - 0 (router), kit deck: pass
     - 16,211 (grade, sign-off)
     - `The 1.6 GHz grade <grade.rst>`_
   * - ci-13
     - 89ebde0
     - clean-clone CI, eight steps with the grade's flow and equivalence, passed in 1,475 s beside a sign-off
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `The 1.6 GHz grade <grade.rst>`_
   * - release-13
     - 94c7654 (build of signoff-13)
     - release bars on the grade's configuration: SIGNOFF PASS, 30 passed, record 19 of 19
     - +31.0 / +30.6
     - 0
     - +6.4
     - n/a
     - 0 (router), kit deck: pass
     - 16,211 (sign-off)
     - `The 1.6 GHz grade <grade.rst>`_
   * - power-lp-0
     - 6d8fb4d (release 1.2's build)
     - the sign-off's power check of release 1.2: 236.29 mW, register files 141.11 mW at Liberty power plus 54 mW, standard cells 41.19 mW
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `The power-recovered block <lp.rst>`_
   * - duty-1
     - 6fb13e4
     - make enable_duty on release 1.2's RTL: replay enables 78.9%, crossing link side 76.0%, fabric side 95.1% of cycles
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `The power-recovered block <lp.rst>`_
   * - rebuild-3
     - 78103bf
     - the tree step through the register-file gates: releases 1.1, 1.2 and 1.3 rebuild byte for byte (a8de01fe, f78deaef, a5be0d7b)
     - as released
     - n/a
     - as released
     - n/a
     - n/a
     - n/a
     - `The power-recovered block <lp.rst>`_
   * - lp-1
     - 78103bf
     - the power-recovered block to GDS on release 1.1's grid; sign-off checks power, slack, electrical, clocks: 203.93 mW, one hold miss of 0.9 ps at FF (rx_data[57])
     - +28.2 / +42.2 (placed); +17.1 (sign-off)
     - 0
     - -0.9 (sign-off, FF)
     - not counted
     - 0
     - 16,142 (flow)
     - `The power-recovered block <lp.rst>`_
   * - lp-2
     - 6904f48 with the ECO options uncommitted
     - input hold margin 5 ps and the repair's own power recovery: no cell changed
     - +12.4 / +13.1 (flow)
     - 0
     - +7.3 (flow)
     - not counted
     - 0
     - n/a
     - `The power-recovered block <lp.rst>`_
   * - lp-4
     - ee71783 with the ECO options uncommitted
     - PHY input margin 12 ps, SLVT to LVT keeping 10 ps: 6,615 cells swapped, routed setup -4.9 ps on the router's extraction
     - -0.5 / -4.9 (flow)
     - -12.6
     - +7.7 (flow)
     - not counted
     - 0
     - n/a
     - `The power-recovered block <lp.rst>`_
   * - lp-5
     - 83a9ea7
     - as lp-4 keeping 20 ps: 6,298 of 7,421 SLVT cells to LVT
     - +6.8 / +4.5 (flow)
     - 0
     - +9.4 (flow)
     - not counted
     - 0
     - 16,156 (sign-off)
     - `The power-recovered block <lp.rst>`_
   * - signoff-lp-1
     - 83a9ea7 (build of lp-5)
     - whole sign-off of the power-recovered block: SIGNOFF PASS, 29 passed; 203.42 mW, drop 2.98% / 2.51%; the project's own solve then read 3.19% on VDD
     - +17.9 / +19.5
     - 0
     - +7.2
     - n/a
     - 0 (router), kit deck: pass
     - 16,156 (sign-off)
     - `The power-recovered block <lp.rst>`_
   * - idle-1, idle-2
     - ee71783, 83a9ea7
     - idle power on the routed netlists, link up and no AXI traffic: release 1.2 153.3 / 119.1 mW, the power-recovered block 14.1 / 10.0 mW (fabric at 1.2 GHz / 100 MHz)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `The power-recovered block <lp.rst>`_
   * - rebuild-4
     - 83a9ea7
     - the ECO stage's options and recovery: releases 1.1, 1.2 and 1.3 rebuild byte for byte
     - as released
     - n/a
     - as released
     - n/a
     - n/a
     - n/a
     - `The power-recovered block <lp.rst>`_
   * - lp-6
     - fbf7740
     - the power-recovered block again from the power grid with the 1.6 GHz grade's M5 straps; 4,530 SLVT cells to LVT
     - +2.9 / +4.7 (flow)
     - 0
     - +6.2 (flow)
     - not counted
     - 0
     - 16,112 (sign-off)
     - `The power-recovered block <lp.rst>`_
   * - signoff-lp-2
     - fbf7740 (build of lp-6)
     - whole sign-off of the power-recovered block: SIGNOFF PASS, 29 passed; 204.44 mW, drop 2.02% / 2.14%, own solve 2.07% / 2.36%; every project check passes
     - +20.0 / +16.9
     - 0
     - +6.1
     - n/a
     - 0 (router), kit deck: pass
     - 16,112 (sign-off)
     - `The power-recovered block <lp.rst>`_
   * - rebuild-5
     - fbf7740, fresh clone
     - releases 1.1, 1.2 and 1.3 from an empty build: final DEFs a8de01fe, f78deaef, a5be0d7b, byte for byte
     - as released
     - n/a
     - as released
     - n/a
     - n/a
     - n/a
     - `The power-recovered block <lp.rst>`_
   * - idle-3
     - fbf7740 (build of lp-6)
     - idle power of the power-recovered block: 14.88 / 10.31 mW (fabric at 1.2 GHz / 100 MHz)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `The power-recovered block <lp.rst>`_
   * - ci-14
     - fbf7740
     - clean-clone CI, eight steps with the power-recovered block's flow, routed checks and equivalence in place of the grade's, passed in 1,212 s
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `The power-recovered block <lp.rst>`_
   * - release-lp-0
     - fbf7740 (build of signoff-lp-2)
     - release bars on the power-recovered block's own build, before the clean run: SIGNOFF PASS, 30 passed
     - +20.0 / +16.9
     - 0
     - +6.1
     - n/a
     - 0 (router), kit deck: pass
     - 16,112 (sign-off)
     - `The power-recovered block <lp.rst>`_
   * - signoff-14
     - cf40ca2
     - make signoff on a fresh clone, all four configurations: SIGNOFF PASS 28, 29, 29 and 29 passed, every project check of each passes; DEFs a8de01fe, f78deaef, a5be0d7b, 78ba551b; twelve bench runs 22.9, 23.4, 22.9 and 24.7 s, each sign-off alone
     - +22.6 / +30.0 (1.2); +31.0 / +30.6 (grade); +20.0 / +16.9 (block)
     - 0
     - +7.9 (1.2); +6.4 (grade); +6.1 (block)
     - n/a
     - 0 (router), kit deck: pass
     - 16,112 (block, sign-off)
     - `The power-recovered block <lp.rst>`_
   * - release-14
     - cf40ca2 (build of signoff-14)
     - release bars on the power-recovered block's configuration: SIGNOFF PASS, 30 passed, record 19 of 19, goals 4 of 4
     - +20.0 / +16.9
     - 0
     - +6.1
     - n/a
     - 0 (router), kit deck: pass
     - 16,112 (sign-off)
     - `The power-recovered block <lp.rst>`_
   * - ci-15
     - cf40ca2
     - clean-clone CI on the commit of release 1.4's figures, after the release run: eight steps passed in 1,387 s
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `The power-recovered block <lp.rst>`_
   * - bench-drain-1 to bench-drain-4
     - 3fcc091 to bccdfba (patched copies)
     - the patched bench in Verilator, twelve runs: on release 1.2's RTL runs 4, 6 and 8 fail (the
       open-burst limit and ``drain_race``); on the mended RTL all twelve pass after the link
       monitor's fabric-reset grace and the port-side drain check
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `The drain race and the open-burst limit <drain.rst>`_
   * - feco-6 to feco-14
     - 3fcc091 to beedd88
     - the drain ECO on release 1.1's database: feco-6 missed both idle terms (paired check failed),
       feco-7 and feco-8 missed setup by 52.5 and 58.5 ps, feco-12 to feco-14 mend by gates and net
       replacements first: 117 cells added, 44 removed
     - +22.6 / +11.1 (sign-off, signoff-15)
     - 0
     - +3.1
     - n/a
     - 0
     - 16,163
     - `The drain race and the open-burst limit <drain.rst>`_
   * - grade-5 to grade-8
     - 3fcc091 to beedd88
     - the grade: two new layouts of the mended RTL (+4.7 and -14.2 ps in the ECO session), then the
       ECO on its released layout (grade-7 missed ``master_idle``, grade-8 proved every endpoint):
       110 cells added, 45 removed, ECO session setup 9.0 ps, hold 6.5 ps
     - +30.9 / +22.5
     - 0
     - +6.4
     - n/a
     - 0
     - 16,219 (sign-off)
     - `The drain race and the open-burst limit <drain.rst>`_
   * - lp-7, lp-8
     - 3fcc091, bccdfba
     - the power-recovered block laid out again on the mended RTL
     - +20.8 / +20.8
     - 0
     - +7.2
     - n/a
     - 0
     - 16,177 (sign-off)
     - `The drain race and the open-burst limit <drain.rst>`_
   * - signoff-15
     - beedd88 (release 1.1 at 68ca5d3, the same inputs)
     - the whole sign-off of each configuration with ``--record``, one at a time, on builds of the
       committed files in three checkouts: SIGNOFF PASS 28 (1.1), 29 (release 1.2's place),
       SIGNOFF PASS 29 (grade) and SIGNOFF PASS 29 (block); the project's checks of each pass
     - +22.6 / +27.6 (1.1); +22.6 / +11.1 (1.2's place); +30.9 / +22.5 (grade); +20.8 / +20.8 (block)
     - 0
     - +7.9 (1.1); +3.1 (1.2's place); +6.4 (grade); +7.2 (block)
     - n/a
     - 0 (router), kit deck: pass
     - 16,163 (1.2's place, sign-off)
     - `The drain race and the open-burst limit <drain.rst>`_
   * - ci-16
     - beedd88
     - clean-clone CI on release 1.5's code, beside the grade's sign-off: eight steps passed in 1,495 s
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `The drain race and the open-burst limit <drain.rst>`_

Runs
====

One row per run that decided something. Slack is at SS with 5% OCV and the specification's
uncertainties, ideal clocks with the skew schedule as latency. Overflow and DRC come with routing,
which no run has reached yet.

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

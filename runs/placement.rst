Placement, run placed-1
=======================

The RTL of commit 0c2d46e went through synthesis, floorplan, scan swap, power grid, global placement,
scan stitching and detailed placement with the scripts of commit 7e94461 (`make timing
check_floorplan picture`, 8 threads, about 70 s in all and at most 1.1 GB).

The floorplan scaled the trial box to 261.2 x 163.2 um with the plan's proportions, which gives an L of
29,849 um2 at 63.5% utilization (cells, taps and macros, flops counted as their scan twins). 24,521
flops became scan flops in 16 chains: 6 on clk_link, 9 on clk_fab and 1 on pclk, none ending on a
synchronizer's first stage.

Placed timing, SS, functional mode::

    clk_link    setup   35.1  hold 23.5
    clk_fab     setup   72.0  hold  5.7
    pclk        setup 1113.0  hold 59.7
    path_delay  setup  198.0  hold  5.7

Both clocks are inside the targets (WNS no worse than -33 ps and -42 ps). The closest clk_link paths
run from the outbound crossing's read pointer into the packer's slot register and from the packer's
CRC into the replay macro write. Cell mix: LVT 12.3%, RVT 82.1%, SLVT 5.6%.

The floorplan check passed every item. It was seen to fail once: with one replay macro rotated to R270
in a copy of the DEF it exited 1 with "FAIL macro orientation".

Not run: clock tree, hold repair, shift-mode timing repair, routing and IR drop. A global-route probe
outside the flow found edges over the adjusted capacity but none without free tracks; it decides
nothing yet.

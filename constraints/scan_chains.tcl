# Scan chains by clock domain: clock, first chain, last chain
#
# Every chain stays inside one domain. Each domain has one chain and the other 13 are shared out
# in proportion to the flops by largest remainder (synthesis with REMAP_DEPTH 64: clk_link
# 9,271 flops, clk_fab 15,020, pclk 223). The flow's stitch step checks this split against the netlist.
set scan_chain_ranges {
    clk_link 0 5
    clk_fab 6 14
    pclk 15 15
}

# Crossings between the three asynchronous clocks, the same in every mode
#
# Each path passes a d2d_sync (Gray pointers, handshakes, link state) or carries data held
# stable under such a handshake. The bound of one link period keeps the skew between the bits
# of a Gray pointer under the fastest clock's period.

# clk_fab to clk_link: out_crossing pointers, in_crossing returns, flush handshake
set_max_delay $link_period -ignore_clock_latency -from [get_clocks clk_fab] -to [get_clocks clk_link]
# clk_fab to clk_link: no hold relation between asynchronous clocks
set_false_path -hold -from [get_clocks clk_fab] -to [get_clocks clk_link]

# clk_link to clk_fab: in_crossing pointers and free counts, link state for the fabric side
set_max_delay $link_period -ignore_clock_latency -from [get_clocks clk_link] -to [get_clocks clk_fab]
# clk_link to clk_fab: no hold relation between asynchronous clocks
set_false_path -hold -from [get_clocks clk_link] -to [get_clocks clk_fab]

# pclk to clk_link: credit limits and replay timeout under the four-phase handshake
set_max_delay $link_period -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk_link]
# pclk to clk_link: no hold relation between asynchronous clocks
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk_link]

# clk_link to pclk: status and error counter snapshots
set_max_delay $link_period -ignore_clock_latency -from [get_clocks clk_link] -to [get_clocks pclk]
# clk_link to pclk: no hold relation between asynchronous clocks
set_false_path -hold -from [get_clocks clk_link] -to [get_clocks pclk]

# clk_fab to pclk: draining status
set_max_delay $link_period -ignore_clock_latency -from [get_clocks clk_fab] -to [get_clocks pclk]
# clk_fab to pclk: no hold relation between asynchronous clocks
set_false_path -hold -from [get_clocks clk_fab] -to [get_clocks pclk]

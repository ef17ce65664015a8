# Haridwar-D2D functional mode (times in ps, loads in fF)

set constraints_dir [file dirname [info script]]

# Clocks
source $constraints_dir/clock_periods.tcl
create_clock -name clk_link -period $link_period [get_ports clk_link]
create_clock -name clk_fab -period $fab_period [get_ports clk_fab]
create_clock -name pclk -period $apb_period [get_ports pclk]
source $constraints_dir/d2d_bridge.clocks.tcl

# Mission mode: scan_en low, so every flop takes D and clock gates follow their enables
set_case_analysis 0 [get_ports scan_en]
# Mission mode: test_mode low keeps every reset synchronizer in the path
set_case_analysis 0 [get_ports test_mode]

source $constraints_dir/d2d_bridge.ports.tcl

# Scan ports, idle in this mode

# scan_in reaches only SI pins, which scan_en = 0 deselects here; bounded as an asynchronous input
set_max_delay $link_period -ignore_clock_latency -from [get_ports {scan_in*}]
# No hold check on scan_in in this mode, for the same reason
set_false_path -hold -from [get_ports {scan_in*}]
# scan_out shows chain ends, which mean nothing at the pins in this mode; bounded like a crossing
set_max_delay $link_period -ignore_clock_latency -to [get_ports {scan_out*}]
# No hold check on scan_out in this mode, for the same reason
set_false_path -hold -to [get_ports {scan_out*}]

# Resets: each port meets only the first stage of its own synchronizer in this mode
set link_reset_stage [get_cells -hierarchical {u_rst_link_sync.stage1_q*}]
set fab_reset_stage [get_cells -hierarchical {u_rst_fab_sync.stage1_q*}]
set apb_reset_stage [get_cells -hierarchical {u_rst_apb_sync.stage1_q*}]

# rst_link_n is asynchronous to clk_link; bounded within one link period
set_max_delay $link_period -ignore_clock_latency -from [get_ports rst_link_n] -to $link_reset_stage
# rst_link_n has no hold relation to any clock edge
set_false_path -hold -from [get_ports rst_link_n]
# rst_fab_n is asynchronous to clk_fab; bounded within one link period
set_max_delay $link_period -ignore_clock_latency -from [get_ports rst_fab_n] -to $fab_reset_stage
# rst_fab_n has no hold relation to any clock edge
set_false_path -hold -from [get_ports rst_fab_n]
# presetn is asynchronous to pclk; bounded within one link period
set_max_delay $link_period -ignore_clock_latency -from [get_ports presetn] -to $apb_reset_stage
# presetn has no hold relation to any clock edge
set_false_path -hold -from [get_ports presetn]

source $constraints_dir/d2d_bridge.crossings.tcl
source $constraints_dir/skew_schedule.tcl

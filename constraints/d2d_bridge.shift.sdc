# Haridwar-D2D scan shift mode (times in ps, loads in fF)

set constraints_dir [file dirname [info script]]

# Clocks, all three roots driven by the tester at 100 MHz
create_clock -name clk_link -period 10000 [get_ports clk_link]
create_clock -name clk_fab -period 10000 [get_ports clk_fab]
create_clock -name pclk -period 10000 [get_ports pclk]
source $constraints_dir/d2d_bridge.clocks.tcl

# Shift: every scan flop takes SI, and every clock gate is held open by SE
set_case_analysis 1 [get_ports scan_en]
# Shift: the reset synchronizers are bypassed, so each reset port drives its domain directly
set_case_analysis 1 [get_ports test_mode]
# Shift: the tester holds rst_link_n inactive; no flop reads D while scan_en is high
set_case_analysis 1 [get_ports rst_link_n]
# Shift: the tester holds rst_fab_n inactive; no flop reads D while scan_en is high
set_case_analysis 1 [get_ports rst_fab_n]
# Shift: the tester holds presetn inactive; no flop reads D while scan_en is high
set_case_analysis 1 [get_ports presetn]

source $constraints_dir/d2d_bridge.ports.tcl

# Scan ports: each chain stays in one clock domain (scan_chains.tcl)
source $constraints_dir/scan_chains.tcl
foreach {clock first last} $scan_chain_ranges {
    set outside [at_mean_arrival $clock]
    for {set chain $first} {$chain <= $last} {incr chain} {
        set_input_delay {*}$outside -max 4000 [get_ports "scan_in\[$chain\]"]
        set_input_delay {*}$outside -min 0 [get_ports "scan_in\[$chain\]"]
        set_output_delay {*}$outside -max 4000 [get_ports "scan_out\[$chain\]"]
        set_output_delay {*}$outside -min 0 [get_ports "scan_out\[$chain\]"]
    }
}

# Crossings keep the bound of one functional link period
source $constraints_dir/clock_periods.tcl
source $constraints_dir/d2d_bridge.crossings.tcl
source $constraints_dir/skew_schedule.tcl

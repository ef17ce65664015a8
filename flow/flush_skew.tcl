# Delay of each bit of the flush handshake from the fabric side to the link side's synchronizer

source [file dirname [info script]]/read_design.tcl
read_spef $::env(SPEF)

# fabric-side flop, link-side first stage
set bits {
    fab_ack      {u_in_crossing.fab_ack_q$_SDFF_PP0_ {u_link_ctrl.u_fab_sync.stage1_q[0]$_DFF_P_}}
    fab_restart  {u_in_crossing.fab_restart_q$_SDFF_PP1_ {u_link_ctrl.u_fab_sync.stage1_q[1]$_DFF_P_}}
    fab_req_seen {{u_in_crossing.u_link_status_sync.stage2_q[1]$_DFF_P_} {u_link_ctrl.u_fab_sync.stage1_q[2]$_DFF_P_}}
}

# The crossing's max delay ignores clock latency, so its path starts at 0 on the launching clock
# pin and its arrival at D is the data path alone, clock to output included. The clock latencies
# are reported beside it.
set report [open $out_dir/flush_skew.rpt w]
puts $report "# Flush handshake bits at SS on extracted wires (ps): data path from the launching clock pin to D,\
    clock arrival at the launching and the capturing clock pin, and their sum from the clock edge"
puts $report "# bit\tlaunch\tcapture\tdata_path\tlaunch_clock\tcapture_clock\tdata_from_edge\tslack"
set data_paths {}
set from_edge {}
foreach {bit pair} $bits {
    lassign $pair launch capture
    set launch_pin [get_pins -of_objects [get_cells $launch] -filter "name == CLK"]
    set capture_pin [get_pins -of_objects [get_cells $capture] -filter "name == D"]
    set capture_clock_pin [get_pins -of_objects [get_cells $capture] -filter "name == CLK"]
    set paths [find_timing_paths -from $launch_pin -to $capture_pin -corner ss -path_delay max]
    if {[llength $paths] != 1} { error "flush_skew: [llength $paths] paths for $bit, not one" }
    set path [lindex $paths 0]
    set start [get_full_name [get_property $path startpoint]]
    if {[string first "$launch/" $start] != 0} { error "flush_skew: the path of $bit starts at $start" }
    set data_path [get_property [lindex [get_property $path points] end] arrival]
    set launch_clock [get_property $launch_pin arrival_max_rise]
    set capture_clock [get_property $capture_clock_pin arrival_max_rise]
    dict set data_paths $bit $data_path
    dict set from_edge $bit [expr {$launch_clock + $data_path}]
    puts $report [format "%s\t%s\t%s\t%.1f\t%.1f\t%.1f\t%.1f\t%.1f" $bit $launch $capture $data_path $launch_clock \
        $capture_clock [expr {$launch_clock + $data_path}] [get_property $path slack]]
    puts [format "flush_skew: %s data path %.1f ps, launch clock %.1f ps, capture clock %.1f ps, slack %.1f ps" \
        $bit $data_path $launch_clock $capture_clock [get_property $path slack]]
    report_checks -from $launch_pin -to $capture_pin -corner ss -path_delay max -format full_clock_expanded \
        -fields {slew cap} -digits 1 >> $out_dir/flush_skew_paths.rpt
}
proc spread {values} { expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]} }
puts $report [format "# spread\t\t\t%.1f\t\t\t%.1f" [spread [dict values $data_paths]] [spread [dict values $from_edge]]]
close $report
puts [format "flush_skew: spread %.1f ps in the data paths, %.1f ps from the clock edge" \
    [spread [dict values $data_paths]] [spread [dict values $from_edge]]]

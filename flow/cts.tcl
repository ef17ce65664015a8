# Clock trees, the skew schedule, then setup and hold repair at SS and FF

# The tree builder ignores pin latencies, so the constraints are read as for a built tree
source [file dirname [info script]]/read_design.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# Trees
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
    -max_skew $clock_max_skew -max_sink_slew $clock_max_sink_slew
set_propagated_clock [all_clocks]
detailed_placement
estimate_parasitics -placement
report_clock_latency -clock {clk_link clk_fab pclk} > $out_dir/latency_tree.rpt

# Skew schedule: delay buffers ahead of each group's pins, one leaf net at a time, until the
# group's mean arrival stands at its offset from the mean of its clock's registers
source [file dirname [info script]]/../constraints/skew_schedule.tcl

proc mean_arrival {pins} {
    set total 0.0
    foreach pin $pins {
        set total [expr {$total + [get_property $pin arrival_max_rise]}]
    }
    return [expr {$total / [llength $pins]}]
}

proc register_clock_pins {clock} {
    get_pins -of_objects [all_registers -clock $clock -cells] -filter "is_register_clock == 1"
}

set skew_cells {}
set schedule_report [open $out_dir/skew_schedule.rpt w]
puts $schedule_report "# group\tleaf nets\tbuffers\tplanned_ss_ps\tmeasured_ss_ps"
foreach row $skew_schedule {
    lassign $row group clock query ss_offset ff_offset reason
    set pins [eval $query]
    set names [lmap pin $pins { get_full_name $pin }]
    set others [lmap pin [register_clock_pins $clock] {
        if {[get_full_name $pin] in $names} continue
        set pin
    }]

    # Leaf nets of the group
    set leaves {}
    foreach pin $pins {
        dict lappend leaves [get_full_name [get_nets -of_objects $pin]] $pin
    }

    set buffers 0
    dict for {net loads} $leaves {
        for {set step 0} {$step < $skew_max_buffers} {incr step} {
            set reference [mean_arrival $others]
            set shift [expr {[mean_arrival $loads] - $reference}]
            if {$shift >= $ss_offset - $skew_step_tolerance} break
            set load_pins [lmap pin $loads { get_full_name $pin }]
            set buffer [insert_buffer -buffer_cell [lindex $skew_buffers 0] -load_pins $load_pins \
                -buffer_name skew_${group} -net_name skew_${group}_net]
            detailed_placement
            estimate_parasitics -placement

            # The size that lands nearest the offset, the smallest first
            set best ""
            foreach cell $skew_buffers {
                replace_cell [$buffer getName] $cell
                estimate_parasitics -placement
                set error [expr {abs([mean_arrival $loads] - [mean_arrival $others] - $ss_offset)}]
                if {$best eq "" || $error < [lindex $best 1]} { set best [list $cell $error] }
            }
            replace_cell [$buffer getName] [lindex $best 0]
            set_dont_touch [get_cells [$buffer getName]]
            lappend skew_cells [$buffer getName]
            incr buffers
            detailed_placement
            estimate_parasitics -placement
        }
    }
    set measured [expr {[mean_arrival $pins] - [mean_arrival $others]}]
    puts $schedule_report [format "%s\t%d\t%d\t%.1f\t%.1f" $group [dict size $leaves] $buffers $ss_offset $measured]
    puts [format "cts: skew group %s, %d leaf nets, %d buffers, planned %.1f ps, measured %.1f ps at SS" \
        $group [dict size $leaves] $buffers $ss_offset $measured]
}
close $schedule_report

# Port budgets follow the tree, so the constraints are read again
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

report_checks -path_delay max -group_path_count 5 -digits 1 > $out_dir/worst_paths_tree.rpt
report_checks -path_delay min -group_path_count 20 -digits 1 > $out_dir/worst_hold_paths_tree.rpt

# Setup at SS, then hold at FF, where the kit's delay cells may serve
repair_timing -setup -setup_margin $cts_setup_margin
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $cts_hold_margin -setup_margin 0
set_dont_use $dont_use_cells
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
report_clock_latency -clock {clk_link clk_fab pclk} > $out_dir/latency.rpt
report_checks -path_delay max -group_path_count 5 -digits 1 > $out_dir/worst_paths.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $out_dir/worst_hold_paths.rpt

write_db $out_dir/d2d_bridge.odb
write_def $out_dir/d2d_bridge.def
write_verilog $out_dir/d2d_bridge.v

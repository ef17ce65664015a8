# Setup slack on both sides of each skew schedule group, placed, at SS, with the schedule's latency
#
# With ideal clocks a later group clock adds its offset to the slack of the paths that the group
# captures and takes it from the paths that it launches, so the offset that balances the two sides
# is the present one plus half their difference.

source [file dirname [info script]]/read_design.tcl
source [file dirname [info script]]/../constraints/skew_schedule.tcl
estimate_parasitics -placement

proc worst_slack {paths} {
    set worst ""
    foreach path $paths {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
    return $worst
}

set report [open $out_dir/schedule_slack.rpt w]
puts $report "# group\toffset_ss_ps\tcaptured_ps\tlaunched_ps\tbalanced_offset_ps"
foreach row $skew_schedule {
    lassign $row group clock query ss_offset ff_offset reason
    set clock_pins [eval $query]

    # Paths the group captures: those whose capturing clock pin is one of the group's
    set names {}
    foreach pin $clock_pins { dict set names [get_full_name $pin] 1 }
    set cells [get_cells -of_objects $clock_pins]
    set captured {}
    foreach path [find_timing_paths -to $cells -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
        set capture_pin [get_property $path endpoint_clock_pin]
        if {$capture_pin ne "" && [dict exists $names [get_full_name $capture_pin]]} { lappend captured $path }
    }
    set launched [find_timing_paths -from $clock_pins -path_delay max -group_path_count 100000 -endpoint_path_count 1]

    set into [worst_slack $captured]
    set out [worst_slack $launched]
    if {$into eq "" || $out eq ""} {
        error "schedule slack: group $group has no captured or no launched path"
    }
    set balanced [expr {$ss_offset + ($out - $into) / 2.0}]
    puts $report [format "%s\t%.1f\t%.1f\t%.1f\t%.1f" $group $ss_offset $into $out $balanced]
    puts [format "schedule: %s offset %.1f ps, captured paths %.1f ps, launched paths %.1f ps, balanced at %.1f ps" \
        $group $ss_offset $into $out $balanced]
}
close $report

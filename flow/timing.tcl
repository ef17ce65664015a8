# Timing by clock group and check, the threshold-voltage share and the worst paths

source [file dirname [info script]]/read_design.tcl

# Extracted wires once routed, else the placement's estimate
if {[info exists ::env(SPEF)]} {
    read_spef $::env(SPEF)
    set wires "extracted wires"
} else {
    estimate_parasitics -placement
    set wires "placement estimate"
}
set clocks [expr {$::clock_tree_built ? "propagated clocks" : "ideal clocks with the skew schedule as latency"}]

set report [open $out_dir/timing.rpt w]
puts $report "# Timing, functional mode, setup at SS and hold at FF and SS, $clocks, $wires"
puts $report "# group\tcheck\tWNS_ps\tTNS_ps\tfailing_endpoints"
foreach group {clk_link clk_fab pclk {path delay}} {
    foreach check {max min} {
        set paths [find_timing_paths -path_group $group -path_delay $check -group_path_count 100000 \
            -endpoint_path_count 1 -slack_max 0]
        set worst 0.0
        set total 0.0
        foreach path $paths {
            set slack [get_property $path slack]
            set total [expr {$total + $slack}]
            if {$slack < $worst} { set worst $slack }
        }
        if {![llength $paths]} {
            set worst [get_property [lindex [find_timing_paths -path_group $group -path_delay $check] 0] slack]
        }
        set kind [expr {$check eq "max" ? "setup" : "hold"}]
        puts $report [format "%s\t%s\t%.1f\t%.1f\t%d" [string map {" " _} $group] $kind $worst $total [llength $paths]]
        puts [format "timing: %s %s WNS %.1f ps TNS %.1f ps, %d failing endpoints" $group $kind $worst $total [llength $paths]]
    }
}

# Threshold-voltage share of the standard cells, taps aside
set flavours {L 0 R 0 SL 0}
set cells 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $master] || ![regexp {_ASAP7_75t_(L|R|SL)$} $master -> flavour]} continue
    dict incr flavours $flavour
    incr cells
}
dict for {flavour count} $flavours {
    puts $report [format "# %sVT cells\t%d\t%.1f%%" $flavour $count [expr {100.0 * $count / $cells}]]
    puts [format "timing: %sVT %d cells, %.1f%%" $flavour $count [expr {100.0 * $count / $cells}]]
}
close $report

report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $out_dir/worst_paths.rpt
report_checks -path_delay min -group_path_count 3 -digits 1 > $out_dir/worst_hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/electrical.rpt
check_setup -verbose > $out_dir/check_setup.rpt

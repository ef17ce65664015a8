# Worst slack by clock group, port side and corner, for comparing the flow's timing with the sign-off's

source [file dirname [info script]]/read_design.tcl

# Wire values other than the platform's, where a file gives them
if {[info exists ::env(WIRE_RC)]} { source $::env(WIRE_RC) }
if {[info exists ::env(CLOCK_WIRE_LAYER)]} { set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER) }

# Parasitics: extracted, the global route's, or the placement's estimate
set estimate [expr {[info exists ::env(ESTIMATE)] ? $::env(ESTIMATE) : "placement"}]
set estimate_spef [expr {[info exists ::env(ESTIMATE_SPEF)] ? [list -spef_file $::env(ESTIMATE_SPEF)] : {}}]
if {[info exists ::env(SPEF)]} {
    read_spef $::env(SPEF)
    set wires "extracted wires from $::env(SPEF)"
} elseif {$estimate eq "global_routing"} {
    set_global_routing_layer_adjustment $signal_layers $route_layer_adjustment
    global_route
    estimate_parasitics -global_routing {*}$estimate_spef
    set wires "global route estimate"
} else {
    estimate_parasitics -placement {*}$estimate_spef
    set wires "placement estimate"
}

# The sign-off reads its constraints with the wires in place, so the port budgets' reference
# register is chosen on extracted clock arrivals; the flow's sessions choose it before the wires
if {[info exists ::env(SDC_AFTER_WIRES)] && $::env(SDC_AFTER_WIRES)} {
    read_sdc $::env(SDC_FUNC)
    if {$::clock_tree_built} { set_propagated_clock [all_clocks] }
}

# Start and end points by kind
set macro_clock_pins {}
foreach inst [get_cells -hierarchical -filter "ref_name =~ fakeregfile*"] {
    foreach pin [get_pins [get_full_name $inst]/*clk] { lappend macro_clock_pins $pin }
}
set register_starts [concat [all_registers -clock_pins] $macro_clock_pins]

proc worst_path {arguments} {
    set paths [find_timing_paths {*}$arguments -group_path_count 50 -endpoint_path_count 1]
    foreach path $paths {
        if {[get_property $path slack] eq "INF"} continue
        return $path
    }
    return ""
}

proc internal_path {arguments} {
    set paths [find_timing_paths {*}$arguments -group_path_count 2000 -endpoint_path_count 1]
    foreach path $paths {
        set end [get_full_name [get_property $path endpoint]]
        if {[llength [get_ports -quiet $end]]} continue
        return $path
    }
    return ""
}

set report [open $::env(GROUPS_OUT) w]
puts $report "# $wires, [expr {$::clock_tree_built ? "propagated clocks" : "ideal clocks with the skew schedule as latency"}]"
puts $report "corner\tcheck\tgroup\tkind\tslack_ps\tstartpoint\tendpoint"
foreach corner {ss ff} {
    foreach check {max min} {
        foreach group {clk_link clk_fab pclk {path delay}} {
            set base [list -corner $corner -path_delay $check -path_group [list $group]]
            foreach kind {all reg in out} {
                switch $kind {
                    all { set path [worst_path $base] }
                    reg { set path [internal_path [concat $base [list -from $register_starts]]] }
                    in { set path [worst_path [concat $base [list -from [all_inputs]]]] }
                    out { set path [worst_path [concat $base [list -to [all_outputs]]]] }
                }
                if {$path eq ""} continue
                puts $report [format "%s\t%s\t%s\t%s\t%.1f\t%s\t%s" $corner [expr {$check eq "max" ? "setup" : "hold"}] \
                    [string map {" " _} $group] $kind [get_property $path slack] \
                    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
            }
        }
    }
}
close $report
puts "timing_groups: written $::env(GROUPS_OUT)"

# Worst paths with their loads, for comparing the parasitics path by path
if {[info exists ::env(PATHS_OUT)]} {
    report_checks -corner ss -path_delay max -group_path_count 3 -fields {slew cap input_pin} -digits 2 \
        -format full_clock_expanded > $::env(PATHS_OUT)
}

# ECO on the routed database: extracted timing at SS and FF, repair of the ends and limits that
# still miss, and routing of the changed nets only

source [file dirname [info script]]/read_design.tcl

proc worst_slack {kind} {
    set worst ""
    foreach path [find_timing_paths -path_delay $kind -group_path_count 1 -endpoint_path_count 1] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
    return $worst
}

proc extracted_timing {out_dir name {spef ""}} {
    if {$spef eq ""} {
        extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
        write_spef $out_dir/$name.spef
        set spef $out_dir/$name.spef
    }
    read_spef $spef
    set setup [worst_slack max]
    set hold [worst_slack min]
    puts [format "eco: %s, worst setup %.1f ps, worst hold %.1f ps" $name $setup $hold]
    return [list $setup $hold]
}

# Where the stage is given the sign-off's extraction of its routed input, the repair reads that:
# the router's own extraction reads 9% more capacitance (run corr-1)
set input_spef [expr {[info exists ::env(ECO_SPEF)] ? $::env(ECO_SPEF) : ""}]
lassign [extracted_timing $out_dir before $input_spef] setup hold
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/electrical_before.rpt

# One round always runs: it changes nothing where timing and limits are met, and the router
# then only checks the wires again
remove_fillers
global_route -start_incremental
# The scan enable and test mode trees are constant in both modes, so timing leaves them out, but
# their slew is a limit all the same
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
set_case_analysis 0 [get_ports {scan_en test_mode}]
repair_timing -setup -setup_margin $eco_setup_margin
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $eco_hold_margin -setup_margin 0
set_dont_use $dont_use_cells

# Hold cells that drive long wires can break the slew limit, so limits are repaired last
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
set_case_analysis 0 [get_ports {scan_en test_mode}]
detailed_placement
global_route -end_incremental
filler_placement $filler_cells
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc $out_dir/drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -droute_time_limit $route_time_limit
check_antennas -report_file $out_dir/antenna.rpt
check_placement -verbose

# The database is written before the last extraction, which drops the router's patches
write_db $out_dir/d2d_bridge.odb
write_def $out_dir/d2d_bridge.def
write_verilog $out_dir/d2d_bridge.v
extracted_timing $out_dir after
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/electrical_after.rpt

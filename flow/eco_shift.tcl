# Hold repair in scan shift on the routed database. The other stages time the functional mode,
# where the scan inputs have no hold check, so the paths from scan_in to the chain heads are
# repaired here against the shift constraints, with routing of the changed nets only.

set ::env(SDC_FUNC) $::env(SDC_SHIFT)
source [file dirname [info script]]/read_design.tcl

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/before.spef
read_spef $out_dir/before.spef
report_worst_slack -min

remove_fillers
global_route -start_incremental
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $eco_hold_margin -setup_margin 0
set_dont_use $dont_use_cells
detailed_placement
global_route -end_incremental
filler_placement $filler_cells
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc $out_dir/drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -droute_time_limit $route_time_limit
check_placement -verbose

# The database is written before the last extraction, which drops the router's patches
write_db $out_dir/d2d_bridge.odb
write_def $out_dir/d2d_bridge.def
write_verilog $out_dir/d2d_bridge.v
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/after.spef
read_spef $out_dir/after.spef
report_worst_slack -min

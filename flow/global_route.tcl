# Global route, repair on its wires, and the overflow that decides whether detailed routing starts

source [file dirname [info script]]/read_design.tcl

set_global_routing_layer_adjustment $signal_layers $route_layer_adjustment
global_route -congestion_report_file $out_dir/congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# Repair with incremental routes
global_route -start_incremental
# The scan enable and test mode trees are constant in both modes, so timing leaves them out, but
# their slew is a limit all the same
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
set_case_analysis 0 [get_ports {scan_en test_mode}]
repair_timing -setup -setup_margin $route_setup_margin
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $route_hold_margin -setup_margin 0
set_dont_use $dont_use_cells
detailed_placement
global_route -end_incremental -congestion_report_file $out_dir/congestion_final.rpt
check_placement -verbose

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 5 -digits 1 > $out_dir/worst_paths.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $out_dir/worst_hold_paths.rpt

write_db $out_dir/d2d_bridge.odb
write_def $out_dir/d2d_bridge.def

# Fillers, then detailed routing on M2 to M7 and the antenna check

source [file dirname [info script]]/read_design.tcl

# Fillers and decaps go in before the wires, so that the router sees their metal
filler_placement $filler_cells
check_placement -verbose

# The guides are not kept in the database, so the global route runs again
set_global_routing_layer_adjustment $signal_layers $route_layer_adjustment
global_route -congestion_report_file $out_dir/congestion.rpt

lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc $out_dir/drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -droute_time_limit $route_time_limit
check_antennas -report_file $out_dir/antenna.rpt

write_db $out_dir/d2d_bridge.odb
write_def $out_dir/d2d_bridge.def
write_verilog $out_dir/d2d_bridge.v

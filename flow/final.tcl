# Final views of the routed block: netlist, SPEF, and timing at SS and FF on extracted wires

source [file dirname [info script]]/read_design.tcl

write_def $out_dir/d2d_bridge.def
write_verilog $out_dir/d2d_bridge.v
write_sdc $out_dir/d2d_bridge.sdc

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/d2d_bridge.spef
read_spef $out_dir/d2d_bridge.spef

foreach corner {ss ff} {
    report_checks -path_delay max -corner $corner -group_path_count 5 -digits 1 > $out_dir/setup_$corner.rpt
    report_checks -path_delay min -corner $corner -group_path_count 5 -digits 1 > $out_dir/hold_$corner.rpt
}
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/electrical.rpt
report_clock_latency -clock {clk_link clk_fab pclk} > $out_dir/latency.rpt

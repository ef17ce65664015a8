# Repair and detailed placement at the slow corner, with the scan chains in place

source [file dirname [info script]]/settings.tcl
set out_dir $::env(STAGE_DIR)

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
foreach lib [concat $slow_libs $macro_libs] { read_liberty $lib }
read_db $::env(IN_DB)
read_sdc $::env(SDC_FUNC)
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

# The reset bypass selects stay as instantiated, so that no repair rebuilds them into logic that
# keeps the raw reset on the output
set_dont_touch [get_cells -hierarchical {*.u_select}]

# A buffer at every port; the constant test ports get theirs by hand, since buffer_ports leaves them out
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_R
set block [ord::get_db_block]
foreach port {scan_en test_mode} {
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net [[$block findBTerm $port] getNet] \
        -buffer_name ${port}_port_buffer -net_name ${port}_buffered
}

# Slew, load and fanout, scan_en's tree included
estimate_parasitics -placement
repair_design -case_ports

# One tie a load, beside it
set used {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^TIE(LO|HI)x1_} $master -> kind]} { dict set used $master [expr {$kind eq "LO" ? "L" : "H"}] }
}
dict for {master pin} $used { repair_tie_fanout -separation 1 $master/$pin }
detailed_placement
estimate_parasitics -placement
repair_timing -setup
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_tns

write_db $out_dir/d2d_bridge.odb
write_def $out_dir/d2d_bridge.def
write_verilog $out_dir/d2d_bridge.v

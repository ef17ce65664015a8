# Constraints of one mode for the hand-off, written from the layout's own SDC on the routed block

source [file dirname [info script]]/settings.tcl
set view_dir $::env(VIEW_DIR)
set mode $::env(MODE)

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
foreach lib [concat $slow_libs $macro_libs] { read_liberty $lib }
if {[info exists ::env(DEF)]} {
    read_def $::env(DEF)
} else {
    read_db $::env(IN_DB)
}
read_spef $view_dir/d2d_bridge.spef

# The written SDC keeps the reference register that each port budget picks at SS, so the
# extracted wires and the input drivers must be in place first, as in the sign-off's sessions
set ::clock_tree_built 1
read_sdc $::env(SDC_MODE)
set_propagated_clock [all_clocks]
write_sdc $view_dir/d2d_bridge_$mode.sdc

report_worst_slack -max
report_worst_slack -min
puts "handoff: $mode SDC of [file tail [expr {[info exists ::env(DEF)] ? $::env(DEF) : $::env(IN_DB)}]] at SS"

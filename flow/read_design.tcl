# Libraries at SS and FF, the stage's database, the constraints for a built tree and the wire values

source [file dirname [info script]]/settings.tcl
set out_dir $::env(STAGE_DIR)

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
define_corners ss ff
foreach lib [concat $slow_libs $macro_libs] { read_liberty -corner ss $lib }
foreach lib [concat $fast_libs $macro_libs] { read_liberty -corner ff $lib }
read_db $::env(IN_DB)

# Ideal clocks with the skew schedule as latency only where a stage asks for them
set ::clock_tree_built [expr {[info exists ::env(CLOCK_TREE_BUILT)] ? $::env(CLOCK_TREE_BUILT) : 1}]
read_sdc $::env(SDC_FUNC)
if {$::clock_tree_built} { set_propagated_clock [all_clocks] }
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

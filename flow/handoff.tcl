# Hand-off views of the routed block. The functional SS session writes the abstract LEF, netlist and
# the SS timing model; every other session writes its timing model alone. All read the hand-off SPEF.

source [file dirname [info script]]/settings.tcl
set view_dir $::env(VIEW_DIR)
set corner $::env(CORNER)
set mode $::env(MODE)
file mkdir $view_dir

# One corner a session: with both loaded, the FF model takes clock-to-output delays from SS
switch $corner {
    ss { set corner_libs $slow_libs }
    ff { set corner_libs $fast_libs }
    default { error "CORNER is ss or ff, not $corner" }
}
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
foreach lib [concat $corner_libs $macro_libs] { read_liberty $lib }
read_db $::env(IN_DB)

source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal $signal_layers -clock $clock_layers

# Routed signal nets
set routed 0
set unrouted 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getITermCount] + [$net getBTermCount] < 2} continue
    if {[$net getWire] eq "NULL"} { incr unrouted } else { incr routed }
}

# Extracted wires once routed, from the hand-off SPEF that both sessions read
set spef $view_dir/d2d_bridge.spef
if {$routed == 0} {
    puts "handoff: $corner SPEF skipped, no signal net is routed; the model uses the placement estimate"
    estimate_parasitics -placement
} elseif {$unrouted > 0} {
    error "handoff: $unrouted of [expr {$routed + $unrouted}] signal nets have no wires"
} else {
    read_spef $spef
}

# Constraints after the wires, because the port budgets take their reference register from the
# clock arrivals. The skew schedule picks its column by the sign-off's corner variable, and applies
# it only before the tree is built.
if {$corner eq "ff"} { set ::env(SIGNOFF_CORNER) FF }
set ::clock_tree_built [expr {[info exists ::env(CLOCK_TREE_BUILT)] ? $::env(CLOCK_TREE_BUILT) : 1}]
read_sdc $::env(SDC_HANDOFF)
if {$::clock_tree_built} { set_propagated_clock [all_clocks] }

proc overlaps_a_row {box} {
    foreach row [[ord::get_db_block] getRows] {
        set rows [$row getBBox]
        if {[$box xMin] < [$rows xMax] && [$rows xMin] < [$box xMax]
            && [$box yMin] < [$rows yMax] && [$rows yMin] < [$box yMax]} {
            return 1
        }
    }
    return 0
}

if {$corner eq "ss" && $mode eq "func"} {
    # The notch belongs to the top, which places the PHY there and wires it to the TX and RX pins
    # on the notch edges. Its layer blockages, which cover no row, are left out of the abstract.
    set notch_blockages 0
    foreach obstruction [[ord::get_db_block] getObstructions] {
        if {![overlaps_a_row [$obstruction getBBox]]} {
            odb::dbObstruction_destroy $obstruction
            incr notch_blockages
        }
    }
    puts "handoff: $notch_blockages layer blockages of the notch left out of the abstract"
    write_abstract_lef $view_dir/d2d_bridge.lef
    write_verilog $view_dir/d2d_bridge.v
}
# The top applies its own on-chip variation to the block's arcs, so the model carries none
unset_timing_derate
set view_name [expr {$mode eq "func" ? "d2d_bridge_$corner" : "d2d_bridge_${mode}_$corner"}]
write_timing_model -library_name $view_name -cell_name d2d_bridge $view_dir/$view_name.lib

report_worst_slack -max
report_worst_slack -min
puts "handoff: $mode $corner views of [file tail $::env(IN_DB)], $routed routed signal nets, clock tree [expr {$::clock_tree_built ? "built" : "ideal"}]"

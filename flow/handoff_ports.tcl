# Port slacks at one corner, of the flat routed block or of its model in a test top

source [file dirname [info script]]/settings.tcl
set out_dir $::env(STAGE_DIR)
set corner $::env(CORNER)
set view $::env(VIEW)

switch $corner {
    ss { set corner_libs $slow_libs }
    ff { set corner_libs $fast_libs }
    default { error "CORNER is ss or ff, not $corner" }
}
foreach lib [concat $corner_libs $macro_libs] { read_liberty $lib }

set mode $::env(MODE)

# Port groups, their budgets in ps and their clocks
switch $mode {
    func {
        set groups {
            phy_in   input  {rx_*}               235  clk_link
            phy_out  output {tx_*}               235  clk_link
            axi_in   input  {s_axi_* m_axi_*}    415  clk_fab
            axi_out  output {s_axi_* m_axi_*}    415  clk_fab
            apb_in   input  {apb_*}              2250 pclk
            apb_out  output {apb_*}              2250 pclk
        }
        set ::clock_grade $::env(CLOCK_GRADE)
        source [file dirname [info script]]/../constraints/clock_periods.tcl
        set periods [list clk_link $link_period clk_fab $fab_period pclk $apb_period]
    }
    shift {
        # Chains 0 to 5 on clk_link, 6 to 14 on clk_fab and 15 on pclk, as in the scan constraints
        set groups {}
        foreach {group direction first last clock} {
            scan_link  input  0  5  clk_link
            scan_link  output 0  5  clk_link
            scan_fab   input  6  14 clk_fab
            scan_fab   output 6  14 clk_fab
            scan_apb   input  15 15 pclk
            scan_apb   output 15 15 pclk
        } {
            set base [expr {$direction eq "input" ? "scan_in" : "scan_out"}]
            set patterns {}
            for {set chain $first} {$chain <= $last} {incr chain} { lappend patterns "$base\[$chain\]" }
            lappend groups ${group}_[expr {$direction eq "input" ? "in" : "out"}] $direction $patterns 4000 $clock
        }
        lappend groups phy_out output {tx_*} 235 clk_link
        set periods {clk_link 10000 clk_fab 10000 pclk 10000}
    }
    default { error "MODE is func or shift, not $mode" }
}

proc group_ports {direction patterns} {
    get_ports -filter "direction == $direction" $patterns
}

proc worst_port_slack {direction ports check} {
    set side [expr {$direction eq "input" ? "-from" : "-to"}]
    set worst ""
    foreach path [find_timing_paths $side $ports -path_delay $check -group_path_count 1 -endpoint_path_count 1] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
    return $worst
}

proc write_port_slacks {file label} {
    global groups
    set stream [open $file w]
    foreach {group direction patterns budget clock} $groups {
        set ports [group_ports $direction $patterns]
        foreach check {max min} {
            set slack [worst_port_slack $direction $ports $check]
            if {$slack eq ""} { error "$label: no $check path at the $group ports" }
            set kind [expr {$check eq "max" ? "setup" : "hold"}]
            puts $stream [format "%s\t%s\t%.2f" $group $kind $slack]
            puts [format "handoff_ports: %s %s %s %.2f ps" $label $group $kind $slack]
        }
    }
    close $stream
}

if {$view eq "flat"} {
    # The routed netlist, its SPEF and the mode's SDC, as the sign-off times it
    read_verilog $::env(VIEW_NETLIST)
    link_design d2d_bridge
    read_spef $::env(VIEW_SPEF)
    if {$corner eq "ff"} { set ::env(SIGNOFF_CORNER) FF }
    set ::clock_tree_built 1
    read_sdc $::env(SDC_MODE)
    write_port_slacks $out_dir/ports_ocv.tsv "flat $corner with OCV"

    # The timing model carries no on-chip variation, so the model is compared with this figure
    unset_timing_derate
    write_port_slacks $out_dir/ports.tsv "flat $corner"
    set stream [open $out_dir/mean_arrival.tsv w]
    foreach clock {clk_link clk_fab pclk} {
        puts $stream [format "%s\t%.2f" $clock [mean_clock_arrival $clock]]
    }
    close $stream
} else {
    # The model and abstract inside a test top, whose clocks are ideal at the block's pins
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
    read_lef $::env(VIEW_LEF)
    read_liberty $::env(VIEW_LIB)
    read_verilog $::env(VIEW_TOP)
    link_design d2d_bridge_top

    foreach {clock period} $periods {
        create_clock -name $clock -period $period [get_ports $clock]
    }
    # Propagated, as a top times after its own tree: with ideal clocks the model's clock tree
    # arcs are taken off again, and every port register looks clocked at time zero
    set_propagated_clock [all_clocks]
    set_clock_uncertainty -setup 20 [get_clocks clk_link]
    set_clock_uncertainty -setup 25 [get_clocks clk_fab]
    set_clock_uncertainty -setup 150 [get_clocks pclk]
    set_clock_uncertainty -hold 8 [get_clocks {clk_link clk_fab pclk}]
    if {$mode eq "func"} {
        set_case_analysis 0 [get_ports {scan_en test_mode}]
    } else {
        set_case_analysis 1 [get_ports {scan_en test_mode rst_link_n rst_fab_n presetn}]
    }
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
    set_load 4 [get_ports {tx_*}]
    set_load 8 [get_ports -filter "direction == output" {s_axi_* m_axi_* apb_* scan_out*}]

    # The budgets count from the mean clock arrival at the block's port registers, which the
    # model folds into its arcs, so the top adds the flat block's mean arrival to each budget
    set arrivals {}
    set stream [open $::env(MEAN_ARRIVAL)]
    foreach line [split [string trim [read $stream]] "\n"] {
        lassign [split $line "\t"] clock arrival
        dict set arrivals $clock $arrival
    }
    close $stream
    foreach {group direction patterns budget clock} $groups {
        set arrival [dict get $arrivals $clock]
        set ports [group_ports $direction $patterns]
        if {$direction eq "input"} {
            set_input_delay -clock $clock -max [expr {$budget + $arrival}] $ports
            set_input_delay -clock $clock -min $arrival $ports
        } else {
            set_output_delay -clock $clock -max [expr {$budget - $arrival}] $ports
            set_output_delay -clock $clock -min [expr {-$arrival}] $ports
        }
    }
    write_port_slacks $out_dir/ports.tsv "model $corner"
}

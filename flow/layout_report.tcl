# Layout figures outside sign-off: clock arrivals and the skew schedule, hold buffers, Vt share and utilization

source [file dirname [info script]]/settings.tcl
set out_dir $::env(STAGE_DIR)
set corner $::env(CORNER)
set database $::env(IN_DB)

# One corner a session
switch $corner {
    ss { set corner_libs $slow_libs }
    ff { set corner_libs $fast_libs }
    default { error "CORNER is ss or ff, not $corner" }
}
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
foreach lib [concat $corner_libs $macro_libs] { read_liberty $lib }
read_db $database

# With the tree built the schedule file only defines its table, and the clocks are propagated
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]

# Arrivals are read without the OCV derates, so each figure is the tree's own delay
unset_timing_derate

# Parasitics: the corner's SPEF where there is one, else the estimate that PARASITICS names
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal $signal_layers -clock $clock_layers
set spef_variable SPEF_[string toupper $corner]
if {[info exists ::env($spef_variable)] && $::env($spef_variable) ne ""} {
    read_spef $::env($spef_variable)
    set parasitics "spef $::env($spef_variable)"
} else {
    set parasitics $::env(PARASITICS)
    if {$parasitics ni {placement global_routing}} {
        error "PARASITICS is placement or global_routing, not $parasitics"
    }
    estimate_parasitics -$parasitics
}

set block [ord::get_db_block]
set dbu [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
set written [clock format [file mtime $database] -format %Y-%m-%dT%H:%M:%S]
set meta [list [list design [$block getName]] [list database $database] [list database_written $written] \
    [list corner $corner] [list parasitics $parasitics]]

proc write_meta {channel} {
    foreach pair $::meta {
        puts $channel "meta\t[join $pair \t]"
    }
}

# Clock sinks: register clock pins and the clock pins of every macro, by clock
set sink_pins [get_pins -of_objects [all_registers -cells] -filter "is_register_clock == 1"]
set macro_masters {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { dict set macro_masters [[$inst getMaster] getName] 1 }
}
foreach master [dict keys $macro_masters] {
    set macros [get_cells -hierarchical -filter "ref_name == $master"]
    lappend sink_pins {*}[get_pins -of_objects $macros -filter "is_clock == 1"]
}
set sinks {}
set register_sinks {}
foreach pin $sink_pins {
    set name [get_full_name $pin]
    if {[dict exists $sinks $name]} continue
    set clocks [lmap clock [get_property $pin clocks] { get_name $clock }]
    if {[llength $clocks] != 1} continue
    dict set sinks $name [list [lindex $clocks 0] [get_property $pin arrival_min_rise] \
        [get_property $pin arrival_max_rise]]
    if {[get_property $pin is_register_clock]} {
        dict set register_sinks $name 1
    }
}

# Schedule table with both corners' offsets
source [file dirname [info script]]/../constraints/skew_schedule.tcl
set offsets {}
set group_pins {}
foreach row $skew_schedule {
    lassign $row group clock query ss_offset ff_offset reason
    set offset [expr {$corner eq "ff" ? $ff_offset : $ss_offset}]
    set names [lmap pin [eval $query] { get_full_name $pin }]
    foreach name $names {
        if {![dict exists $sinks $name] || [lindex [dict get $sinks $name] 0] ne $clock} {
            error "skew schedule: $name of group $group is no sink of $clock"
        }
        dict set offsets $name $offset
    }
    dict set group_pins $group $names
}

# Insertion runs from the earliest early arrival to the latest late one. Skew beyond the offsets
# takes each scheduled pin's offset off both of its arrivals first. It is also given over the
# late arrivals alone, because the early analysis reads every pin earlier (least pin loads) even
# without derates.
set report [open $out_dir/clock.tsv w]
puts $report "# Rising clock arrivals at register and macro clock pins from the clock port, in ps, without derates"
write_meta $report
puts $report "# insertion\tclock\tsinks\tearliest_ps\tlatest_ps\tmean_ps\tskew_beyond_offsets_ps\tlate_skew_beyond_offsets_ps\tearliest_pin\tlatest_pin\tskew_early_pin\tskew_late_pin"
foreach clock {clk_link clk_fab pclk} {
    set count 0
    set total 0.0
    set earliest ""
    set latest ""
    set low ""
    set high ""
    set late_low ""
    dict for {name sink} $sinks {
        lassign $sink sink_clock early late
        if {$sink_clock ne $clock} continue
        incr count
        set total [expr {$total + $late}]
        if {$earliest eq "" || $early < [lindex $earliest 0]} { set earliest [list $early $name] }
        if {$latest eq "" || $late > [lindex $latest 0]} { set latest [list $late $name] }
        set offset 0.0
        if {[dict exists $offsets $name]} {
            set offset [dict get $offsets $name]
        }
        if {$low eq "" || $early - $offset < [lindex $low 0]} { set low [list [expr {$early - $offset}] $name] }
        if {$high eq "" || $late - $offset > [lindex $high 0]} { set high [list [expr {$late - $offset}] $name] }
        if {$late_low eq "" || $late - $offset < $late_low} { set late_low [expr {$late - $offset}] }
    }
    if {!$count} {
        error "clock $clock reaches no register or macro clock pin"
    }
    set beyond [expr {[lindex $high 0] - [lindex $low 0]}]
    set late_beyond [expr {[lindex $high 0] - $late_low}]
    puts $report [format "insertion\t%s\t%d\t%.1f\t%.1f\t%.1f\t%.1f\t%.1f\t%s\t%s\t%s\t%s" $clock $count \
        [lindex $earliest 0] [lindex $latest 0] [expr {$total / $count}] $beyond $late_beyond \
        [lindex $earliest 1] [lindex $latest 1] [lindex $low 1] [lindex $high 1]]
    puts [format "layout: %s %s insertion %.1f to %.1f ps, skew beyond offsets %.1f ps, %d sinks" \
        $corner $clock [lindex $earliest 0] [lindex $latest 0] $beyond $count]
}

# Measured offset: the group's mean late arrival against that of its clock's registers outside
# every schedule group
puts $report "# offset\tgroup\tclock\tpins\tplanned_ps\tmeasured_ps\tgroup_mean_ps\treference_mean_ps\treference_registers"
foreach row $skew_schedule {
    lassign $row group clock query ss_offset ff_offset reason
    set planned [expr {$corner eq "ff" ? $ff_offset : $ss_offset}]
    set group_total 0.0
    foreach name [dict get $group_pins $group] {
        set group_total [expr {$group_total + [lindex [dict get $sinks $name] 2]}]
    }
    set reference_total 0.0
    set reference_count 0
    dict for {name sink} $sinks {
        if {[lindex $sink 0] ne $clock || [dict exists $offsets $name] || ![dict exists $register_sinks $name]} continue
        set reference_total [expr {$reference_total + [lindex $sink 2]}]
        incr reference_count
    }
    set pins [llength [dict get $group_pins $group]]
    set group_mean [expr {$group_total / $pins}]
    set reference_mean [expr {$reference_total / $reference_count}]
    set measured [expr {$group_mean - $reference_mean}]
    puts $report [format "offset\t%s\t%s\t%d\t%.1f\t%.1f\t%.1f\t%.1f\t%d" $group $clock $pins $planned $measured \
        $group_mean $reference_mean $reference_count]
    puts [format "layout: %s offset %s planned %.1f ps, measured %.1f ps" $corner $group $planned $measured]
}
puts $report "groups\t[llength $skew_schedule]"
close $report

# Cells and nets
proc cell_area {inst} {
    set master [$inst getMaster]
    expr {[$master getWidth] * [$master getHeight] / ($::dbu * $::dbu)}
}
proc physical_only {master_name} {
    regexp {^(TAPCELL|FILLER|DECAP)} $master_name
}
proc buffer_cell {inst} {
    regexp {^(BUF|HB)} [[$inst getMaster] getName]
}
proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getNet] }
    }
    return NULL
}
proc input_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { return [$iterm getNet] }
    }
    return NULL
}

# Where a hold buffer's fanout ends, through any chain of buffers: macro inputs, scan inputs,
# output ports, or an input port behind it
proc hold_class {inst} {
    set found {}
    set nets [list [output_net $inst]]
    set seen {}
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} { dict set found port 1 }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set load [$iterm getInst]
            if {[[$load getMaster] isBlock]} {
                dict set found macro_input 1
            } elseif {[[$iterm getMTerm] getName] eq "SI"} {
                dict set found scan_in 1
            } elseif {[buffer_cell $load]} {
                lappend nets [output_net $load]
            }
        }
    }
    set net [input_net $inst]
    for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { dict set found port 1 }
        }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "NULL" || ![buffer_cell $driver]} break
        set net [input_net $driver]
    }
    foreach class {macro_input scan_in port} {
        if {[dict exists $found $class]} { return $class }
    }
    return other
}

# Hold buffers: repair names them holdN, and the kit's HB delay cells serve only hold repair
set classes {macro_input scan_in port other}
foreach class $classes {
    dict set hold_count $class 0
    dict set hold_area $class 0.0
}
set named 0
set delay_cells_unnamed 0
set standard_area 0.0
set standard_count 0
set placed_area 0.0
set macro_area 0.0
set vt_count {L 0 R 0 SL 0 other 0}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set master_name [$master getName]
    set area [cell_area $inst]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    if {![regexp {^(FILLER|DECAP)} $master_name]} {
        set placed_area [expr {$placed_area + $area}]
    }
    if {[physical_only $master_name]} continue
    set standard_area [expr {$standard_area + $area}]
    incr standard_count
    if {[regexp {_ASAP7_75t_(L|R|SL)$} $master_name -> flavour]} {
        dict incr vt_count $flavour
    } else {
        dict incr vt_count other
    }
    set by_name [regexp {^hold[0-9]+$} [$inst getName]]
    set by_cell [string match HB* $master_name]
    if {!$by_name && !$by_cell} continue
    if {$by_name} {
        incr named
    } else {
        incr delay_cells_unnamed
    }
    set class [hold_class $inst]
    dict incr hold_count $class
    dict set hold_area $class [expr {[dict get $hold_area $class] + $area}]
}

set report [open $out_dir/hold_buffers.tsv w]
puts $report "# Hold buffers (instances named holdN or HB delay cells) by where their fanout ends; areas in um2"
write_meta $report
puts $report "# standard\tcells\tarea_um2 (taps, fill and decap excluded)"
puts $report [format "standard\t%d\t%.2f" $standard_count $standard_area]
puts $report "# class\tname\tbuffers\tarea_um2\tshare_pct"
set hold_total 0
set hold_total_area 0.0
foreach class $classes {
    set share [expr {100.0 * [dict get $hold_area $class] / $standard_area}]
    puts $report [format "class\t%s\t%d\t%.2f\t%.3f" $class [dict get $hold_count $class] [dict get $hold_area $class] $share]
    incr hold_total [dict get $hold_count $class]
    set hold_total_area [expr {$hold_total_area + [dict get $hold_area $class]}]
}
set hold_share [expr {100.0 * $hold_total_area / $standard_area}]
puts $report [format "total\t%d\t%.2f\t%.3f" $hold_total $hold_total_area $hold_share]
puts $report "# found_by\trule\tbuffers"
puts $report "found_by\tname_hold\t$named"
puts $report "found_by\tdelay_cell_only\t$delay_cells_unnamed"
close $report
puts [format "layout: %s hold buffers %d, %.1f um2, %.2f%% of %.1f um2 standard cells" \
    $corner $hold_total $hold_total_area $hold_share $standard_area]

# Utilization over the L: the core less its part of the notch blockage at the die's south-east
# corner. The outline L is the die less the whole notch.
set die [$block getDieArea]
set core [$block getCoreArea]
set notch ""
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box xMax] == [$die xMax] && [$box yMin] == [$die yMin]} { set notch $box }
}
if {$notch eq ""} {
    error "no placement blockage at the south-east corner of the die"
}
proc overlap_area {first second} {
    set width [expr {min([$first xMax], [$second xMax]) - max([$first xMin], [$second xMin])}]
    set height [expr {min([$first yMax], [$second yMax]) - max([$first yMin], [$second yMin])}]
    if {$width <= 0 || $height <= 0} { return 0.0 }
    expr {double($width) * $height / ($::dbu * $::dbu)}
}
set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
set die_area [expr {double([$die dx]) * [$die dy] / ($dbu * $dbu)}]
set notch_in_core [overlap_area $core $notch]
set notch_in_die [overlap_area $die $notch]
set core_l [expr {$core_area - $notch_in_core}]
set outline_l [expr {$die_area - $notch_in_die}]

set report [open $out_dir/cells.tsv w]
puts $report "# Threshold-voltage share of standard cells (taps, fill and decap excluded) and utilization over the L"
write_meta $report
puts $report "# vt\tflavour\tcells\tshare_pct"
set vt_cells [expr {[dict get $vt_count L] + [dict get $vt_count R] + [dict get $vt_count SL]}]
foreach flavour {L R SL} {
    puts $report [format "vt\t%s\t%d\t%.2f" $flavour [dict get $vt_count $flavour] \
        [expr {100.0 * [dict get $vt_count $flavour] / $vt_cells}]]
}
puts $report "vt\tunknown\t[dict get $vt_count other]\t-"
puts $report "# area\tname\tum2"
puts $report [format "area\tcells_and_taps\t%.2f" $placed_area]
puts $report [format "area\tmacros\t%.2f" $macro_area]
puts $report [format "area\tcore\t%.2f" $core_area]
puts $report [format "area\tnotch_in_core\t%.2f" $notch_in_core]
puts $report [format "area\tcore_l\t%.2f" $core_l]
puts $report [format "area\toutline_l\t%.2f" $outline_l]
puts $report "# utilization\tover\tpct (cells, taps and macros)"
puts $report [format "utilization\tcore_l\t%.2f" [expr {100.0 * ($placed_area + $macro_area) / $core_l}]]
puts $report [format "utilization\toutline_l\t%.2f" [expr {100.0 * ($placed_area + $macro_area) / $outline_l}]]
close $report
puts [format "layout: %s SLVT %.1f%% of %d cells, utilization %.1f%% of the core L, %.1f%% of the outline L" \
    $corner [expr {100.0 * [dict get $vt_count SL] / $vt_cells}] $vt_cells \
    [expr {100.0 * ($placed_area + $macro_area) / $core_l}] [expr {100.0 * ($placed_area + $macro_area) / $outline_l}]]

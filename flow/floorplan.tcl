# Floorplan of d2d_bridge: the L outline, pins, macros, rows and taps

source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/clock_root.tcl
set netlist $::env(NETLIST)
set out_dir $::env(STAGE_DIR)

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
foreach lib [concat $slow_libs $macro_libs] { read_liberty $lib }
read_verilog $netlist
link_design d2d_bridge
read_sdc $::env(SDC_FUNC)

# Outline: the box keeps its proportions; "fit" sizes it for the target utilization of the L,
# counting each flop as its scan twin, which replaces it after the floorplan
set tech [ord::get_db_tech]
set dbu [expr {double([$tech getDbUnitsPerMicron])}]
proc design_area {} {
    set area 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_(L|R|SL)$} [$master getName] -> size vt]} {
            set master [[ord::get_db] findMaster SDFHx${size}_ASAP7_75t_$vt]
        }
        set area [expr {$area + [$master getWidth] * [$master getHeight] / ($::dbu * $::dbu)}]
    }
    return $area
}
set l_share [expr {1.0 - $notch_width_share * $notch_height_share}]
if {$box_width eq "fit"} {
    set box_width [expr {sqrt([design_area] / $utilization_target / $l_share * $box_aspect)}]
    set box_width [expr {round($box_width * 10) / 10.0}]
}
set box_height [expr {$box_width / $box_aspect}]
set notch_x [expr {$box_width * (1.0 - $notch_width_share)}]
set notch_y [expr {$box_height * $notch_height_share}]
set l_area [expr {$box_width * $box_height * $l_share}]
initialize_floorplan -site $site \
    -die_area [list 0 0 $box_width $box_height] \
    -core_area [list $core_margin $core_margin [expr {$box_width - $core_margin}] [expr {$box_height - $core_margin}]]
source $platform_dir/openRoad/make_tracks.tcl

set block [ord::get_db_block]
proc dbu {microns} { return [expr {round($microns * $::dbu)}] }

# Notch: no rows, and blocked for cells and wires on every layer
set notch_x0 [dbu [expr {$notch_x - $core_margin}]]
set notch_y1 [dbu [expr {$notch_y + $core_margin}]]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $notch_y1 || [$box xMax] <= $notch_x0} continue
    set row_site [$row getSite]
    set site_width [$row_site getWidth]
    set keep [expr {($notch_x0 - [$box xMin]) / $site_width}]
    set name [$row getName]
    set origin [$row getOrigin]
    set orient [$row getOrient]
    odb::dbRow_destroy $row
    if {$keep > 0} {
        odb::dbRow_create $block $name $row_site [lindex $origin 0] [lindex $origin 1] \
            $orient HORIZONTAL $keep $site_width
    }
}
odb::dbBlockage_create $block [dbu $notch_x] 0 [dbu $box_width] [dbu $notch_y]

# The wire obstructions stand back from the notch edges by a spacing, so the pins there stay legal
set gap 0.1
set notch_box [list [dbu [expr {$notch_x + $gap}]] 0 [dbu $box_width] [dbu [expr {$notch_y - $gap}]]]
foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING" && [$layer getType] ne "CUT"} continue
    odb::dbObstruction_create $block $layer {*}$notch_box
}

# Pins
#
# Each edge takes its ports in name order, spread evenly over a span and shared between the two
# layers of that edge in proportion to the tracks each offers at the least spacing. A pin sits on
# a track of its layer. Windows hold the spans of clock and reset pins that the group steps over.
proc track_grid {layer_name axis} {
    set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer_name]]
    if {$axis eq "y"} {
        set patterns [$grid getGridPatternY 0]
    } else {
        set patterns [$grid getGridPatternX 0]
    }
    lassign $patterns origin count step
    return [list [expr {double($origin) / $::dbu}] [expr {double($step) / $::dbu}]]
}

proc place_edge_pins {ports edge position from to layers {windows {}}} {
    set axis [expr {$edge eq "vertical" ? "y" : "x"}]
    set spans {}
    set start $from
    foreach window [lsort -real -index 0 $windows] {
        lappend spans [list $start [lindex $window 0]]
        set start [lindex $window 1]
    }
    lappend spans [list $start $to]
    set capacity {}
    set total 0
    foreach layer $layers {
        lassign [track_grid $layer $axis] origin step
        set count 0
        foreach span $spans {
            incr count [expr {int(([lindex $span 1] - [lindex $span 0]) / ($step * $::pin_track_spacing))}]
        }
        dict set capacity $layer $count
        incr total $count
    }
    set names [lsort -dictionary [lmap port $ports { get_name $port }]]
    if {[llength $names] > $total} {
        error "[llength $names] pins do not fit $from..$to on $layers ($total places)"
    }

    # Interleave the layers by their share of the places
    set assigned {}
    foreach layer $layers { dict set assigned $layer {} }
    set index 0
    foreach name $names {
        set best ""
        foreach layer $layers {
            set share [expr {double([llength [dict get $assigned $layer]]) / [dict get $capacity $layer]}]
            if {$best eq "" || $share < $best_share} { set best $layer; set best_share $share }
        }
        dict lappend assigned $best $name
    }

    set length 0.0
    foreach span $spans { set length [expr {$length + [lindex $span 1] - [lindex $span 0]}] }
    foreach layer $layers {
        set group [dict get $assigned $layer]
        if {![llength $group]} continue
        lassign [track_grid $layer $axis] origin step
        set width [[[ord::get_db_tech] findLayer $layer] getWidth]
        set width [expr {double($width) / $::dbu}]
        set pitch [expr {$length / [llength $group]}]
        set last -1e9
        set offset [expr {$pitch / 2}]
        foreach name $group {
            # Map the offset along the joined spans back onto the edge
            set along $offset
            foreach span $spans {
                set span_length [expr {[lindex $span 1] - [lindex $span 0]}]
                if {$along <= $span_length} { set at [expr {[lindex $span 0] + $along}]; break }
                set along [expr {$along - $span_length}]
            }
            set track [expr {round(($at - $origin) / $step)}]
            set least [expr {$last + $::pin_track_spacing}]
            if {$track < $least} { set track $least }
            set last $track
            set at [expr {$origin + $track * $step}]
            if {$edge eq "vertical"} {
                set x [expr {$position == 0 ? $::pin_depth / 2 : $position - $::pin_depth / 2}]
                place_pin -pin_name $name -layer $layer -location [list $x $at] \
                    -pin_size [list $::pin_depth $width]
            } else {
                set y [expr {$position == $::box_height ? $position - $::pin_depth / 2 : $position + $::pin_depth / 2}]
                place_pin -pin_name $name -layer $layer -location [list $at $y] \
                    -pin_size [list $width $::pin_depth]
            }
            set offset [expr {$offset + $pitch}]
        }
    }
}

set vertical_layers $pin_layers_vertical_edge
set horizontal_layers $pin_layers_horizontal_edge
set edge_end 1.0

# West edge: APB, scan, test and the pclk pair, with pclk mid edge
set middle [expr {$box_height / 2}]
place_edge_pins [get_ports {pclk}] vertical 0 [expr {$middle - 0.4}] [expr {$middle + 0.4}] {M4}
place_edge_pins [get_ports {presetn}] vertical 0 [expr {$middle + 0.4}] [expr {$middle + 1.2}] {M4}
place_edge_pins [get_ports {apb_* scan_* test_mode}] vertical 0 $edge_end [expr {$box_height - $edge_end}] \
    $vertical_layers [list [list [expr {$middle - 0.6}] [expr {$middle + 1.4}]]]

# North edge: s_axi_ over the west arm, m_axi_ over the north-east part, the fabric clock pair mid edge
set fab_at [expr {$box_width / 2}]
place_edge_pins [get_ports {clk_fab}] horizontal $box_height [expr {$fab_at - 0.4}] [expr {$fab_at + 0.4}] {M5}
place_edge_pins [get_ports {rst_fab_n}] horizontal $box_height [expr {$fab_at + 0.4}] [expr {$fab_at + 1.2}] {M5}
place_edge_pins [get_ports {s_axi_*}] horizontal $box_height $edge_end $notch_x $horizontal_layers
place_edge_pins [get_ports {m_axi_*}] horizontal $box_height $notch_x [expr {$box_width - $edge_end}] \
    $horizontal_layers [list [list [expr {$fab_at - 0.6}] [expr {$fab_at + 1.4}]]]

# Notch: TX on its vertical edge, RX on its horizontal edge, the link clock pair at the corner
place_edge_pins [get_ports {clk_link}] vertical $notch_x [expr {$notch_y - 1.2}] [expr {$notch_y - 0.4}] {M4}
place_edge_pins [get_ports {rst_link_n}] vertical $notch_x [expr {$notch_y - 2.0}] [expr {$notch_y - 1.2}] {M4}
place_edge_pins [get_ports {tx_*}] vertical $notch_x $edge_end [expr {$notch_y - 2.4}] $vertical_layers
place_edge_pins [get_ports {rx_*}] horizontal $notch_y [expr {$notch_x + 0.6}] [expr {$box_width - $edge_end}] $horizontal_layers

# Macros
#
# Every macro keeps its pin edge vertical (R0 pins west, MY pins east) and stands in a facing pair
# whose two pin edges share one channel. A 64x64 macro belongs to the crossing whose write clock
# drives it: clk_fab for outbound, clk_link for inbound.
set replay {}
set outbound {}
set inbound {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq "fakeregfile_128x64"} {
        lappend replay $inst
    } elseif {$master eq "fakeregfile_64x64"} {
        switch [clock_root $inst wclk] {
            clk_fab { lappend outbound $inst }
            clk_link { lappend inbound $inst }
            default { error "[$inst getName] is written by an unexpected clock" }
        }
    }
}
proc by_name {insts} {
    set names [lsort -dictionary [lmap inst $insts { $inst getName }]]
    return [lmap name $names { [ord::get_db_block] findInst $name }]
}
set replay [by_name $replay]
set outbound [by_name $outbound]
set inbound [by_name $inbound]
if {[llength $replay] != 8 || [llength $outbound] != 5 || [llength $inbound] != 5} {
    error "expected 8 replay, 5 outbound and 5 inbound macros, found [llength $replay], [llength $outbound], [llength $inbound]"
}

proc place_pair_row {insts x y channel} {
    set index 0
    foreach inst $insts {
        set width [expr {[[$inst getMaster] getWidth] / $::dbu}]
        set orient [expr {$index % 2 == 0 ? "MY" : "R0"}]
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
        set x [expr {$x + $width + ($index % 2 == 0 ? $channel : 0)}]
        incr index
    }
}

# A row of five ends on an R0 macro with its own channel on the west side
proc row_width {insts channel} {
    set width 0.0
    set index 0
    foreach inst $insts {
        set width [expr {$width + [[$inst getMaster] getWidth] / $::dbu + ($index % 2 == 0 ? $channel : 0)}]
        incr index
    }
    return $width
}
proc place_group_row {insts x y channel} {
    if {[llength $insts] % 2 == 1} {
        place_pair_row [lrange $insts 0 end-1] $x $y $channel
        set last [lindex $insts end]
        set x [expr {$x + [row_width [lrange $insts 0 end-1] $channel] + $channel}]
        place_macro -macro_name [$last getName] -location [list $x $y] -orientation R0
    } else {
        place_pair_row $insts $x $y $channel
    }
}

# Outbound crossing under the s_axi_ pins, centred on the west arm
set macro_height_64 [expr {[[[lindex $outbound 0] getMaster] getHeight] / $dbu}]
set outbound_width [expr {[row_width [lrange $outbound 0 end-1] $macro_channel_outbound] + $macro_channel_outbound \
    + [[[lindex $outbound end] getMaster] getWidth] / $dbu}]
set outbound_x [expr {($notch_x - $outbound_width) / 2}]
set outbound_y [expr {$box_height - 0.13 * $box_height - $macro_height_64}]
place_group_row $outbound $outbound_x $outbound_y $macro_channel_outbound

# Replay bank: two rows of facing pairs in the lower west arm, leaving the TX stage room by the notch
set macro_height_128 [expr {[[[lindex $replay 0] getMaster] getHeight] / $dbu}]
set replay_width [row_width [lrange $replay 0 3] $macro_channel_replay]
set replay_height [expr {2 * $macro_height_128 + $replay_row_gap}]
set replay_x [expr {$notch_x - 0.26 * $notch_x - $replay_width}]
set replay_y [expr {($notch_y - $replay_height) / 2}]
place_pair_row [lrange $replay 0 3] $replay_x $replay_y $macro_channel_replay
place_pair_row [lrange $replay 4 7] $replay_x [expr {$replay_y + $macro_height_128 + $replay_row_gap}] $macro_channel_replay

# Inbound crossing in the north-east part, above the RX logic
set inbound_x [expr {$notch_x + ($box_width - $notch_x - $outbound_width) / 2}]
set inbound_y [expr {$notch_y + 0.1 * $box_height}]
place_group_row $inbound $inbound_x $inbound_y $macro_channel_inbound

foreach inst [concat $replay $outbound $inbound] { $inst setPlacementStatus FIRM }

# Taps and end caps; rows are cut around the macros
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# Figures, with every flop counted as its scan twin
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [$master getWidth] * [$master getHeight] / ($dbu * $dbu)}]
    }
}
set cell_area [expr {[design_area] - $macro_area}]
set utilization [expr {($cell_area + $macro_area) / $l_area}]
set fitted_width [expr {$box_width * sqrt($utilization / $utilization_target)}]
puts [format "floorplan: box %.1f x %.1f um, L %.0f um2, cells and taps %.0f um2, macros %.0f um2, utilization %.1f%%" \
    $box_width $box_height $l_area $cell_area $macro_area [expr {100 * $utilization}]]
puts [format "floorplan: a box %.1f um wide would give %.0f%%" $fitted_width [expr {100 * $utilization_target}]]

write_db $out_dir/d2d_bridge.odb
write_def $out_dir/d2d_bridge.def

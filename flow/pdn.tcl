# Power grid: the kit's fine mesh, M7 straps, an M8 and M9 mesh, and straps over each macro

source [file dirname [info script]]/settings.tcl
set out_dir $::env(STAGE_DIR)

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
foreach lib [concat $slow_libs $macro_libs] { read_liberty $lib }
read_db $::env(IN_DB)

# Supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cells: rails on M1 and M2 as in the kit's own grid, M5 and M6 straps, then M7 straps
# up to the M8 and M9 mesh. Each connection joins two neighbouring layers, since a
# via stack that skips a layer leaves landing pads that break the kit's width and spacing rules.
define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing [expr {$m5_strap_pitch / 2 - 0.12}] -pitch $m5_strap_pitch -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing [expr {$m6_strap_pitch / 2 - 0.288}] -pitch $m6_strap_pitch -offset 0.513
foreach {band_x band_pairs} $m5_band_straps {
    add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing [expr {$m5_strap_pitch / 2 - 0.12}] -pitch $m5_strap_pitch \
        -offset [expr {$band_x + 0.3 + $m5_strap_pitch / 4}] -number_of_straps $band_pairs
}
add_pdn_stripe -grid core -layer M7 -width $m7_strap_width -spacing [expr {$m7_strap_pitch / 2 - $m7_strap_width}] \
    -pitch $m7_strap_pitch -offset 1.0
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing [expr {$mesh_m8_pitch / 2 - $mesh_width}] \
    -pitch $mesh_m8_pitch -offset $mesh_m8_offset
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing [expr {$mesh_m9_pitch / 2 - $mesh_width}] \
    -pitch $mesh_m9_pitch -offset $mesh_m9_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Macros: their M4 rails rise through M5, M6 and M7 straps to the M8 mesh. The V6 arrays get a
# wider cut pitch, since the stock one breaks the kit's via spacing.
define_pdn_grid -name macros -voltage_domains CORE -macro -cells {fakeregfile_128x64 fakeregfile_64x64} \
    -orient {R0 MY} -halo {0.5 0.5 0.5 0.5} -grid_over_boundary
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.88 -pitch 2.0 -offset 0.5
add_pdn_stripe -grid macros -layer M6 -width 0.288 -spacing 1.712 -pitch 4.0 -offset 1.0
add_pdn_stripe -grid macros -layer M7 -width $macro_strap_width -spacing [expr {2.0 - $macro_strap_width}] \
    -pitch 4.0 -offset 1.0
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
add_pdn_connect -grid macros -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid macros -layers {M7 M8}

pdngen

# Where an M5 strap ends at a macro's halo under an M7 strap, pdngen adds two thin V6 arrays
# inside the full one of the same M6 and M7 crossing, and their cuts stand 40 nm from the full
# array's (router V6 cut spacing). The full array alone joins the crossing, so the thin ones go.
set block [ord::get_db_block]
set removed 0
foreach net [list [$block findNet VDD] [$block findNet VSS]] {
    set arrays {}
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {![$sbox isVia] || [$sbox getBlockVia] eq "NULL"} { continue }
            if {[[[$sbox getBlockVia] getBottomLayer] getName] ne "M6"} { continue }
            lappend arrays [list $sbox [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
        }
    }
    set inner {}
    foreach array $arrays {
        lassign $array box x0 y0 x1 y1
        foreach other $arrays {
            lassign $other other_box ox0 oy0 ox1 oy1
            if {$box ne $other_box && $x0 >= $ox0 && $x1 <= $ox1 && $y0 >= $oy0 && $y1 <= $oy1 && ($y1 - $y0) < ($oy1 - $oy0)} {
                lappend inner $box
                break
            }
        }
    }
    foreach box $inner { odb::dbSBox_destroy $box; incr removed }
}
puts "pdn: $removed V6 arrays inside another removed"

# The notch carries no grid: pdngen keeps out of its obstructions, and any shape left there is an error
set block [ord::get_db_block]
set die [$block getDieArea]
set notch_x0 [expr {round([$die xMax] * (1.0 - $notch_width_share))}]
set notch_y1 [expr {round([$die yMax] * $notch_height_share)}]
set inside 0
foreach net [list [$block findNet VDD] [$block findNet VSS]] {
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox xMax] > $notch_x0 && [$sbox yMin] < $notch_y1} { incr inside }
        }
    }
}
puts "pdn: $inside grid shapes inside the notch"
if {$inside} { write_def $out_dir/d2d_bridge.notch.def; error "the power grid enters the notch" }

check_power_grid -net VDD
check_power_grid -net VSS

write_db $out_dir/d2d_bridge.odb
write_def $out_dir/d2d_bridge.def

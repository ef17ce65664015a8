# Scan flop swap: every DFFHQNx<n> becomes the SDFHx<n> of the same threshold voltage
#
# The scan flops have no asynchronous pins and, like the plain ones, only QN, so D, CLK and QN
# keep their nets. SE joins scan_en; SI stays open until the chains are stitched after placement.

source [file dirname [info script]]/settings.tcl
set out_dir $::env(STAGE_DIR)

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
foreach lib [concat $slow_libs $macro_libs] { read_liberty $lib }
read_db $::env(IN_DB)

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

set swapped 0
set kept {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(L|R|SL)$} $master_name -> size vt]} {
        if {[regexp {^DFF|^SDF} $master_name]} { lappend kept [$inst getName] }
        continue
    }
    set scan_master [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
    if {$scan_master eq "NULL"} { error "no scan twin for $master_name" }

    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} { [$scan_flop findITerm $pin] connect $net }
    }
    [$scan_flop findITerm SE] connect $scan_enable
    incr swapped
}

if {[llength $kept]} {
    error "flops without a scan twin: [lrange $kept 0 9]"
}
puts "scan: $swapped flops swapped to SDFH"

write_db $out_dir/d2d_bridge.odb
write_def $out_dir/d2d_bridge.def
write_verilog $out_dir/d2d_bridge.v

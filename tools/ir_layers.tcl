# Static drop of one supply net with the bumps as sources, and the drop at each layer of the grid

source [file dirname [info script]]/../flow/settings.tcl
set out_dir $::env(STAGE_DIR)
set net_name $::env(IR_NET)

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
foreach lib [concat $slow_libs $macro_libs] { read_liberty $lib }
read_db $::env(IN_DB)

# Sheet resistances: the platform's per-micron figures at each layer's minimum width. M8 and M9
# have no figure of their own, so they take M7's.
set tech [ord::get_db_tech]
set sheet {M1 1.268 M2 0.832 M3 0.654 M4 0.487 M5 0.463 M6 0.380 M7 0.401 M8 0.401 M9 0.401}
set cuts {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3}
if {[info exists ::env(IR_SHORT)]} {
    foreach layer $::env(IR_SHORT) {
        if {[dict exists $sheet $layer]} { dict set sheet $layer 1e-3 }
        if {[dict exists $cuts $layer]} { dict set cuts $layer 1e-3 }
    }
}
dict for {layer ohms} [dict merge $sheet $cuts] { [$tech findLayer $layer] setResistance $ohms }

# Instance power of the workload, one line per instance in watts
set watts [dict create]
set handle [open $::env(IR_POWER)]
gets $handle
while {[gets $handle line] >= 0} {
    set fields [split $line "\t"]
    dict set watts [lindex $fields 0] [lindex $fields 5]
}
close $handle
# The specification counts 3 mW for each register file on top of its Liberty power
set added_watts [dict create {*}$::env(IR_MACRO_POWER)]
set found 0
set added 0
foreach inst [[ord::get_db_block] getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[dict exists $watts $name]} {
        set power [dict get $watts $name]
        set master [[$inst getMaster] getName]
        if {[dict exists $added_watts $master]} {
            set power [expr {$power + [dict get $added_watts $master]}]
            incr added
        }
        set_pdnsim_inst_power -inst [$inst getName] -power $power
        incr found
    }
}
puts "ir: power of $found instances of [dict size $watts], $added of them with the added macro power"
if {[dict size $added_watts] > 0 && $added == 0} { error "no instance of [dict keys $added_watts] in the layout" }
if {$found < [dict size $watts] * 0.99} { error "instance power does not match the layout" }

# Bumps: a 1.6 um square at each feed point on M9
if {[llength $::env(IR_SOURCES)] == 0} { error "no feed points given for $net_name" }
set volts [expr {$net_name eq "VDD" ? 0.7 : 0.0}]
set handle [open $out_dir/$net_name.vsrc w]
foreach point $::env(IR_SOURCES) {
    lassign $point x y
    puts $handle "$x, $y, 1.6, $volts"
}
close $handle
puts "ir: [llength $::env(IR_SOURCES)] feed points on $net_name"

set_pdnsim_net_voltage -net VDD -voltage 0.7
set_pdnsim_net_voltage -net VSS -voltage 0
analyze_power_grid -net $net_name -voltage_file $out_dir/$net_name.voltage.csv -vsrc $out_dir/$net_name.vsrc

# Functional ECO: the changed logic of a resynthesized netlist put into the routed database

source [file dirname [info script]]/read_design.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set stage functional_eco

proc worst_slack {corner kind} {
    set worst ""
    foreach path [find_timing_paths -corner $corner -path_delay $kind -group_path_count 1 -endpoint_path_count 1] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
    return $worst
}

proc extracted_timing {name} {
    extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
    write_spef $::out_dir/$name.spef
    read_spef $::out_dir/$name.spef
    set slacks {}
    foreach kind {max min} {
        foreach corner {ss ff} { lappend slacks [worst_slack $corner $kind] }
    }
    puts [format "functional_eco: %s, setup %.1f ps at SS and %.1f ps at FF, hold %.1f ps at SS and %.1f ps at FF" \
        $name {*}$slacks]
    return $slacks
}

set timing_before [extracted_timing before]

# Cell functions
# Each output of a combinational cell becomes a procedure over its input pins and a Verilog
# expression. Values are words of random patterns, one bit a pattern, so that a net's word is
# its signature.
interp recursionlimit {} 20000
set pattern_bits 512
set pattern_mask [expr {(1 << $pattern_bits) - 1}]
expr {srand(14)}
set functions {}
foreach lib_cell [get_lib_cells */*] {
    set master [get_name $lib_cell]
    if {[dict exists $functions $master]} continue
    set outputs {}
    set sequential 0
    foreach lib_pin [get_lib_pins -of_objects $lib_cell] {
        if {[get_property $lib_pin direction] ne "output"} continue
        set function [get_property $lib_pin function]
        if {$function eq "" || [regexp {IQ} $function]} { set sequential 1; break }
        set inputs [lsort -unique [regexp -all -inline {[A-Za-z_][A-Za-z0-9_]*} $function]]
        set body [string map {! ~ * & + |} $function]
        regsub -all {[A-Za-z_][A-Za-z0-9_]*} $body {$&} body
        regsub -all {(^|[^A-Za-z0-9_$])1([^A-Za-z0-9_]|$)} $body {\1$::pattern_mask\2} body
        set procedure "cell_[get_name $lib_pin]_$master"
        proc $procedure $inputs "expr {($body) & \$::pattern_mask}"
        set verilog [string map {! ~ * & + |} $function]
        regsub -all {[A-Za-z_][A-Za-z0-9_]*} $verilog "\x01&\x01" verilog
        regsub -all {\m1\M} $verilog "1'b1" verilog
        regsub -all {\m0\M} $verilog "1'b0" verilog
        dict set outputs [get_name $lib_pin] [list $procedure $inputs $verilog]
    }
    if {!$sequential} { dict set functions $master $outputs }
}

# A leaf (port, register, clock gate or macro output) gets the same random word in both netlists.
# Only scan_en is held at 0, as in the equivalence checks. test_mode stays random, because a net
# that equals another only with test_mode low (a reset without its test bypass) is not that net.
set leaf_words {}
proc leaf_word {key} {
    if {![dict exists $::leaf_words $key]} {
        set word 0
        for {set part 0} {$part < $::pattern_bits / 16} {incr part} {
            set word [expr {($word << 16) | int(rand() * 65536)}]
        }
        if {$key eq "port:scan_en"} { set word 0 }
        dict set ::leaf_words $key $word
    }
    return [dict get $::leaf_words $key]
}

# Resynthesized netlist: instances with their pins, and the driver of every net. Escaped names
# take the database's form, where brackets inside a name are escaped.
proc net_token {text} {
    set text [string trim $text]
    if {[string index $text 0] eq "\\"} {
        return [string map {[ \\[ ] \\]} [string range $text 1 end]]
    }
    return $text
}

set netlist_file [open $::env(NETLIST)]
set text [read $netlist_file]
close $netlist_file
regsub -all {/\*.*?\*/} $text {} text
regsub -all {//[^\n]*} $text {} text

set new_cells {}
set new_driver {}
set new_inputs {}
set new_outputs {}
foreach statement [split $text ";"] {
    set statement [string trim $statement]
    if {[regexp {^(input|output)\s+(\[(\d+):(\d+)\]\s+)?(\S+)$} $statement -> direction range high low port]} {
        set bits [list $port]
        if {$range ne ""} {
            set bits {}
            for {set bit [expr {min($high, $low)}]} {$bit <= max($high, $low)} {incr bit} { lappend bits "$port\[$bit\]" }
        }
        foreach bit $bits {
            if {$direction eq "input"} {
                lappend new_inputs $bit
                dict set new_driver $bit [list port $bit]
            } else {
                lappend new_outputs $bit
            }
        }
        continue
    }
    if {![regexp {^([A-Za-z_]\S*)\s+(\\\S+|\S+)\s*\((.*)\)$} $statement -> master name body]} continue
    if {$master in {module wire}} continue
    set name [net_token $name]
    set master_object [$db findMaster $master]
    if {$master_object eq "NULL"} { error "$stage: no cell $master for $name" }
    set pins {}
    foreach {match pin connection} [regexp -all -inline {\.([A-Za-z_][A-Za-z0-9_]*)\s*\(\s*(\{[^\}]*\}|[^\)]*?)\s*\)} $body] {
        if {[string index $connection 0] eq "\{"} {
            set parts [split [string trim $connection "{} "] ","]
            set width [llength $parts]
            foreach part $parts {
                incr width -1
                dict set pins "$pin\[$width\]" [net_token $part]
            }
        } elseif {$connection ne ""} {
            dict set pins $pin [net_token $connection]
        }
    }
    dict set new_cells $name [list $master $pins]
    foreach {pin net} $pins {
        set mterm [$master_object findMTerm $pin]
        if {$mterm eq "NULL"} { error "$stage: $master has no pin $pin" }
        if {[$mterm getIoType] eq "OUTPUT"} { dict set new_driver $net [list cell $name $pin] }
    }
}
puts "functional_eco: resynthesized netlist with [dict size $new_cells] cells"

# Registers, clock gates and macros of both netlists, and the endpoints that they and the
# output ports give: every input but clocks, scan input and scan enable
proc is_leaf_master {master} { expr {![dict exists $::functions $master]} }
proc endpoint_pin {master pin} {
    if {[string match -nocase *clk* $pin] || $pin in {SI SE} && [string match SDF* $master]} { return 0 }
    return 1
}

set new_registers {}
set new_endpoints {}
dict for {name cell} $new_cells {
    lassign $cell master pins
    if {![is_leaf_master $master]} continue
    if {[string match DFF* $master] || [string match SDF* $master]} { lappend new_registers $name }
    foreach {pin net} $pins {
        set mterm [[$db findMaster $master] findMTerm $pin]
        if {[$mterm getIoType] ne "INPUT" || ![endpoint_pin $master $pin]} continue
        dict set new_endpoints "$name/$pin" $net
    }
}
foreach port $new_outputs {
    if {[string match scan_out* $port]} continue
    dict set new_endpoints "port:$port" $port
}

set old_registers {}
set old_endpoints {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
    if {![is_leaf_master $master]} continue
    set name [$inst getName]
    if {[string match DFF* $master] || [string match SDF* $master]} { lappend old_registers $name }
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        set pin [[$iterm getMTerm] getName]
        if {![endpoint_pin $master $pin]} continue
        dict set old_endpoints "$name/$pin" $iterm
    }
}
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT" || [string match scan_out* [$bterm getName]]} continue
    dict set old_endpoints "port:[$bterm getName]" $bterm
}

set added_registers [lmap name $new_registers { if {$name in $old_registers} continue; set name }]
set dropped_registers [lmap name $old_registers { if {$name in $new_registers} continue; set name }]
puts "functional_eco: [llength $new_registers] registers resynthesized, [llength $old_registers] in the database,\
    [llength $added_registers] new, [llength $dropped_registers] gone"
if {[llength $dropped_registers]} { error "$stage: registers gone from the netlist, which this script does not remove: $dropped_registers" }

# Signatures of the resynthesized netlist
set new_words {}
proc new_word {net} {
    if {[dict exists $::new_words $net]} { return [dict get $::new_words $net] }
    if {![dict exists $::new_driver $net]} { error "functional_eco: net $net of the netlist has no driver" }
    set driver [dict get $::new_driver $net]
    if {[lindex $driver 0] eq "port"} {
        set word [leaf_word port:$net]
    } else {
        lassign $driver kind name pin
        lassign [dict get $::new_cells $name] master pins
        if {[is_leaf_master $master]} {
            set word [leaf_word "$name/$pin"]
        } else {
            lassign [dict get $::functions $master $pin] procedure inputs
            set word [$procedure {*}[lmap input $inputs { new_word [dict get $pins $input] }]]
        }
    }
    dict set ::new_words $net $word
    return $word
}

# Signatures of the database
set old_words {}
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [list cell $iterm] }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { return [list port $bterm] }
    }
    return {}
}
proc old_word {net} {
    if {$net eq "NULL"} { return 0 }
    set key [$net getName]
    if {[dict exists $::old_words $key]} { return [dict get $::old_words $key] }
    lassign [net_driver $net] kind driver
    if {$kind eq ""} { error "functional_eco: net $key of the database has no driver" }
    if {$kind eq "port"} {
        set word [leaf_word port:[$driver getName]]
    } else {
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        set pin [[$driver getMTerm] getName]
        if {[is_leaf_master $master]} {
            set word [leaf_word "[$inst getName]/$pin"]
        } else {
            lassign [dict get $::functions $master $pin] procedure inputs
            set word [$procedure {*}[lmap input $inputs { old_word [[$inst findITerm $input] getNet] }]]
        }
    }
    dict set ::old_words $key $word
    return $word
}

# Proof of two nets' equality
# Both fan-in cones are written as Verilog over the same leaves, with scan_en held at 0, and a SAT
# miter in Yosys proves them equal. A cone above the size limit, an open input or a time-out
# leaves the pair undecided, and an undecided pair is treated as unequal.
set proof_dir $out_dir/proofs
file delete -force $proof_dir
file mkdir $proof_dir
set cone_limit 4000
set proof_timeout 120
set proof_count 0
set proof_verdicts {proved 0 refuted 0 undecided 0}
set leaf_ids {}

proc leaf_id {key} {
    if {$key eq "port:scan_en"} { return "1'b0" }
    if {![dict exists $::leaf_ids $key]} { dict set ::leaf_ids $key "leaf_[dict size $::leaf_ids]" }
    set id [dict get $::leaf_ids $key]
    dict set ::cone_leaves $id $key
    return $id
}
proc cone_gate {master pin operands} {
    if {[incr ::cone_size] > $::cone_limit} {
        return -code error -errorcode {ECO UNDECIDED} "a cone of more than $::cone_limit cells"
    }
    lassign [dict get $::functions $master $pin] procedure inputs function
    set mapping {}
    foreach input $inputs operand $operands { lappend mapping "\x01$input\x01" $operand }
    set id "n$::cone_size"
    lappend ::cone_lines "  wire $id = [string map $mapping $function];"
    return $id
}
proc new_cone_net {net} {
    if {[dict exists $::cone_ids $net]} { return [dict get $::cone_ids $net] }
    set driver [dict get $::new_driver $net]
    if {[lindex $driver 0] eq "port"} {
        set id [leaf_id port:$net]
    } else {
        lassign $driver kind name pin
        lassign [dict get $::new_cells $name] master pins
        if {[is_leaf_master $master]} {
            set id [leaf_id "$name/$pin"]
        } else {
            set inputs [lindex [dict get $::functions $master $pin] 1]
            set id [cone_gate $master $pin [lmap input $inputs { new_cone_net [dict get $pins $input] }]]
        }
    }
    dict set ::cone_ids $net $id
    return $id
}
proc old_cone_net {net} {
    if {$net eq "NULL"} { return -code error -errorcode {ECO UNDECIDED} "an open input in the database" }
    set key [$net getName]
    if {[dict exists $::cone_ids $key]} { return [dict get $::cone_ids $key] }
    lassign [net_driver $net] kind driver
    if {$kind eq ""} { return -code error -errorcode {ECO UNDECIDED} "net $key without a driver" }
    if {$kind eq "port"} {
        set id [leaf_id port:[$driver getName]]
    } else {
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        set pin [[$driver getMTerm] getName]
        if {[is_leaf_master $master]} {
            set id [leaf_id "[$inst getName]/$pin"]
        } else {
            set inputs [lindex [dict get $::functions $master $pin] 1]
            set id [cone_gate $master $pin [lmap input $inputs { old_cone_net [[$inst findITerm $input] getNet] }]]
        }
    }
    dict set ::cone_ids $key $id
    return $id
}
proc cone_module {walker net} {
    set ::cone_lines {}
    set ::cone_ids {}
    set ::cone_size 0
    set output [$walker $net]
    lappend ::cone_lines "  assign y = $output;"
    return [join $::cone_lines \n]
}
# Returns proved, refuted or undecided, with the reason of an undecided pair
proc prove_equal {new_net old_net} {
    set ::cone_leaves {}
    try {
        set golden [cone_module new_cone_net $new_net]
        set revised [cone_module old_cone_net $old_net]
    } trap {ECO UNDECIDED} message {
        dict incr ::proof_verdicts undecided
        return "undecided, $message"
    }
    set name [format %s/pair_%d $::proof_dir [incr ::proof_count]]
    set ports [lmap id [lsort -dictionary [dict keys $::cone_leaves]] { set id "input wire $id" }]
    lappend ports "output wire y"
    set file [open $name.v w]
    puts $file "// $new_net of the netlist against [$old_net getName] of the database"
    foreach id [lsort -dictionary [dict keys $::cone_leaves]] { puts $file "// $id [dict get $::cone_leaves $id]" }
    puts $file "`default_nettype none"
    foreach module {golden revised} body [list $golden $revised] {
        puts $file "module $module ([join $ports {, }]);\n$body\nendmodule"
    }
    close $file
    set file [open $name.ys w]
    puts $file "read_verilog $name.v\nmiter -equiv -flatten -make_outputs golden revised miter\nhierarchy -top miter"
    puts $file "sat -verify -prove trigger 0 -timeout $::proof_timeout miter"
    close $file
    file delete $name.log
    catch { exec yosys -q -l $name.log -s $name.ys }
    set file [open $name.log]
    set log [read $file]
    close $file
    if {[string match "*no model found: SUCCESS!*" $log]} {
        set verdict proved
    } elseif {[string match "*model found: FAIL!*" $log]} {
        set verdict refuted
    } elseif {[string match "*TIMEOUT!*" $log]} {
        set verdict "undecided, the solver's time-out"
    } else {
        error "functional_eco: Yosys gave no verdict on $name.v"
    }
    dict incr ::proof_verdicts [lindex [split $verdict ,] 0]
    return $verdict
}

# Changed endpoints: a signature that differs, or an endpoint of a new register
set changed {}
set compared 0
dict for {key net} $new_endpoints {
    if {![dict exists $old_endpoints $key]} {
        set register [regsub {/[^/]*$} $key {}]
        if {$register ni $added_registers} { error "$stage: endpoint $key has no counterpart in the database" }
        lappend changed $key
        continue
    }
    set object [dict get $old_endpoints $key]
    set old_net [$object getNet]
    incr compared
    if {[new_word $net] != [old_word $old_net]} { lappend changed $key }
}
foreach key [dict keys $old_endpoints] {
    if {![dict exists $new_endpoints $key]} { error "$stage: endpoint $key of the database is not in the netlist" }
}
puts "functional_eco: $compared endpoints compared on $pattern_bits patterns, [llength $changed] changed"
foreach key $changed { puts "functional_eco: changed $key" }

# Changes are made inside an incremental routing session, with the fillers out of the way
remove_fillers
global_route -start_incremental

set touched {}
proc touch {net} { dict set ::touched [$net getName] 1 }
proc attach {iterm net} {
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        $iterm disconnect
        touch $old
    }
    $iterm connect $net
    touch $net
}

set serial 0
proc new_net {} { odb::dbNet_create $::block [format eco_patch_net_%d [incr ::serial]] }

# An input port is taken behind its port buffer, where it has one
proc port_net {bterm} {
    set net [$bterm getNet]
    set loads [lmap iterm [$net getITerms] { if {![$iterm isInputSignal]} continue; set iterm }]
    if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        foreach iterm [[[lindex $loads 0] getInst] getITerms] {
            if {[$iterm isOutputSignal]} { return [$iterm getNet] }
        }
    }
    return $net
}

# New registers take the release's flop: the scan twin of the synthesized flop
set added_cells {}
foreach name $added_registers {
    lassign [dict get $new_cells $name] master pins
    if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(L|R|SL)$} $master -> size vt]} {
        error "$stage: new register $name is a $master, which has no scan twin"
    }
    set inst [odb::dbInst_create $block [$db findMaster SDFHx${size}_ASAP7_75t_$vt] $name]
    lappend added_cells $inst
    set output [new_net]
    attach [$inst findITerm QN] $output
    dict set copied [dict get $pins QN] $output
}

# Cone copies, down to the leaves or to a net of the database that is proved equal. A signature
# only proposes candidates, and one with too few ones or zeros (a wide compare, say) proposes
# none, since it matches every other such net.
set balance_bits 16
set proof_tries 4
set signature_nets {}
# Of equal nets the one with the fewest loads is taken, and never one behind a hold cell, whose
# delay is not wanted on a new path
proc reuse_cost {name} {
    set net [$::block findNet $name]
    lassign [net_driver $net] kind driver
    set cost [llength [$net getITerms]]
    if {$kind eq "cell" && [string match HB* [[[$driver getInst] getMaster] getName]]} { incr cost 100000 }
    return $cost
}
dict for {name word} $old_words {
    set ones [string length [string map {0 ""} [format %llb $word]]]
    if {$ones < $balance_bits || $ones > $pattern_bits - $balance_bits} continue
    dict lappend signature_nets $word [list $name [reuse_cost $name]]
}
set reused_nets 0
# The first few candidates, cheapest first, are proved in turn
proc matching_net {net} {
    set word [new_word $net]
    if {![dict exists $::signature_nets $word]} { return "" }
    foreach candidate [lrange [lsort -integer -index 1 [dict get $::signature_nets $word]] 0 $::proof_tries-1] {
        set old [$::block findNet [lindex $candidate 0]]
        set verdict [prove_equal $net $old]
        puts "functional_eco: reuse of [$old getName] for $net $verdict"
        if {$verdict eq "proved"} { return $old }
    }
    return ""
}
set copied_cells {}
proc copied_cell {name} {
    if {[dict exists $::copied_cells $name]} { return [dict get $::copied_cells $name] }
    lassign [dict get $::new_cells $name] master pins
    set master_object [$::db findMaster $master]
    set inst [odb::dbInst_create $::block $master_object [format eco_patch_%d [incr ::serial]]]
    lappend ::added_cells $inst
    dict set ::copied_cells $name $inst
    foreach {pin net} $pins {
        if {[[$master_object findMTerm $pin] getIoType] eq "INPUT"} { attach [$inst findITerm $pin] [database_net $net] }
    }
    return $inst
}
proc database_net {net} {
    if {[dict exists $::copied $net]} { return [dict get $::copied $net] }
    set driver [dict get $::new_driver $net]
    if {[lindex $driver 0] eq "port"} {
        set result [port_net [$::block findBTerm $net]]
    } else {
        lassign $driver kind name pin
        set master [lindex [dict get $::new_cells $name] 0]
        if {[is_leaf_master $master]} {
            set inst [$::block findInst $name]
            if {$inst eq "NULL"} { error "functional_eco: leaf $name of a copied cone is not in the database" }
            set result [[$inst findITerm $pin] getNet]
            if {$result eq "NULL"} {
                set result [new_net]
                attach [$inst findITerm $pin] $result
            }
        } elseif {[set reused [matching_net $net]] ne ""} {
            set result $reused
            incr ::reused_nets
        } else {
            set inst [copied_cell $name]
            set result [new_net]
            attach [$inst findITerm $pin] $result
        }
    }
    dict set ::copied $net $result
    return $result
}

set old_nets {}
foreach key $changed {
    if {[string match port:* $key]} { error "$stage: output port [string range $key 5 end] changed, which this script does not rewire" }
    regexp {^(.*)/([^/]*)$} $key -> name pin
    set iterm [[$block findInst $name] findITerm $pin]
    if {[$iterm getNet] ne "NULL"} { lappend old_nets [$iterm getNet] }
    attach $iterm [database_net [dict get $new_endpoints $key]]
}

# Gates left without loads go, back to the registers, ports and macros
set removed_cells 0
proc sweep {net} {
    if {[llength [$net getBTerms]]} return
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} return
        if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} {
        dict unset ::touched [$net getName]
        odb::dbNet_destroy $net
        return
    }
    set inst [$driver getInst]
    if {[is_leaf_master [[$inst getMaster] getName]] || $inst in $::added_cells} return
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs [$iterm getNet] }
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            set output [$iterm getNet]
            foreach other [$output getITerms] { if {[$other isInputSignal]} return }
        }
    }
    odb::dbInst_destroy $inst
    incr ::removed_cells
    foreach iterm_net [lsort -unique $inputs] { touch $iterm_net }
    dict unset ::touched [$net getName]
    odb::dbNet_destroy $net
    foreach input [lsort -unique $inputs] { sweep $input }
}
foreach net $old_nets { sweep $net }

# Each changed endpoint is proved equal to the netlist's before anything is placed
foreach key $changed {
    regexp {^(.*)/([^/]*)$} $key -> name pin
    set verdict [prove_equal [dict get $new_endpoints $key] [[[$block findInst $name] findITerm $pin] getNet]]
    puts "functional_eco: endpoint $key $verdict"
    if {$verdict ne "proved"} { error "$stage: endpoint $key is not proved equal to the netlist ($verdict)" }
}
puts "functional_eco: [dict get $proof_verdicts proved] pairs proved, [dict get $proof_verdicts refuted] refuted,\
    [dict get $proof_verdicts undecided] undecided"

# First places: the mean of the placed pins around each new cell, refined a few times
proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
set estimate {}
for {set round 0} {$round < 20} {incr round} {
    foreach inst $added_cells {
        set xs {}
        set ys {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 32} continue
            foreach other [$net getITerms] {
                set neighbour [$other getInst]
                if {$neighbour eq $inst} continue
                if {$neighbour in $added_cells} {
                    if {![dict exists $estimate $neighbour]} continue
                    lassign [dict get $estimate $neighbour] x y
                } else {
                    lassign [centre $neighbour] x y
                }
                lappend xs $x
                lappend ys $y
            }
        }
        if {[llength $xs]} {
            dict set estimate $inst [list [expr {round([tcl::mathop::+ {*}$xs] / [llength $xs])}] \
                                          [expr {round([tcl::mathop::+ {*}$ys] / [llength $ys])}]]
        }
    }
}
foreach inst $added_cells {
    if {![dict exists $estimate $inst]} { error "$stage: no placed neighbour for [$inst getName]" }
    $inst setLocation {*}[dict get $estimate $inst]
    $inst setPlacementStatus PLACED
}

# Clock and scan enable of a new flop: those of the nearest flop on an ungated leaf of its clock,
# away from the skew schedule's buffers
proc ungated_root {net} {
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver ""
        foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]] || [string match skew_* [$driver getName]]} {
            return ""
        }
        set net [[$driver findITerm A] getNet]
    }
    return ""
}
proc distance {inst other} {
    lassign [centre $inst] x y
    lassign [centre $other] other_x other_y
    expr {abs($x - $other_x) + abs($y - $other_y)}
}
set flops [lmap inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || $inst in $added_cells} continue
    set inst
}]
foreach name $added_registers {
    set inst [$block findInst $name]
    set clock [dict get [lindex [dict get $new_cells $name] 1] CLK]
    set neighbour ""
    foreach candidate [lsort -integer -index 1 [lmap flop $flops { list $flop [distance $inst $flop] }]] {
        set flop [lindex $candidate 0]
        if {[ungated_root [[$flop findITerm CLK] getNet]] eq $clock} { set neighbour $flop; break }
    }
    if {$neighbour eq ""} { error "$stage: no ungated $clock leaf for $name" }
    set leaf [[$neighbour findITerm CLK] getNet]
    attach [$inst findITerm CLK] $leaf
    attach [$inst findITerm SE] [[$neighbour findITerm SE] getNet]
    puts [format "functional_eco: %s on clock leaf %s beside %s, %.1f um away" $name [$leaf getName] \
        [$neighbour getName] [expr {[lindex $candidate 1] / 1000.0}]]
}

# Scan chains: each new flop goes into the chain of its clock after the nearest flop that does
# not end a chain, so that no chain ends on a synchronizer's first stage
set chain_file [open $::env(CHAINS)]
set chains {}
set chain_clock {}
while {[gets $chain_file line] >= 0} {
    if {[string match #* $line]} continue
    lassign [split $line \t] chain clock position inversions name
    dict lappend chains $chain $name
    dict set chain_clock $chain $clock
}
close $chain_file
foreach name $added_registers {
    set inst [$block findInst $name]
    set clock [dict get [lindex [dict get $new_cells $name] 1] CLK]
    set best ""
    dict for {chain members} $chains {
        if {[dict get $chain_clock $chain] ne $clock} continue
        foreach member [lrange $members 0 end-1] {
            set flop [$block findInst $member]
            if {$flop in $added_cells} continue
            set gap [distance $inst $flop]
            if {$best eq "" || $gap < [lindex $best 0]} { set best [list $gap $chain $member] }
        }
    }
    if {$best eq ""} { error "$stage: no $clock chain for $name" }
    lassign $best gap chain member
    set members [dict get $chains $chain]
    set index [lsearch -exact $members $member]
    set next [$block findInst [lindex $members [expr {$index + 1}]]]
    set scan_net [[$next findITerm SI] getNet]
    attach [$inst findITerm SI] $scan_net
    attach [$next findITerm SI] [[$inst findITerm QN] getNet]
    dict set chains $chain [linsert $members [expr {$index + 1}] $name]
    puts "functional_eco: $name into scan chain $chain after $member"
}
set chain_file [open $out_dir/scan_chains.tsv w]
puts $chain_file "# chain\tclock\tposition\tinversions\tinstance"
dict for {chain members} $chains {
    set position 0
    foreach name $members {
        puts $chain_file "$chain\t[dict get $chain_clock $chain]\t$position\t[expr {$position + 1}]\t$name"
        incr position
    }
}
close $chain_file

# Supplies of the new cells
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

# Legal places for the new cells alone: every other cell is locked while the placer runs
set locations {}
set statuses {}
foreach inst [$block getInsts] {
    if {$inst in $added_cells} continue
    dict set locations [$inst getName] [$inst getLocation]
    dict set statuses [$inst getName] [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
}
detailed_placement
dict for {name status} $statuses { [$block findInst $name] setPlacementStatus $status }
foreach inst $added_cells {
    lassign [dict get $estimate $inst] x y
    lassign [$inst getLocation] placed_x placed_y
    puts [format "functional_eco: %s legalized %.1f um from its first place" [$inst getName] \
        [expr {(abs($placed_x - $x) + abs($placed_y - $y)) / 1000.0}]]
}
check_placement -verbose

# Routing of the touched nets only: their wires go, every other wire stays
set rerouted 0
dict for {name flag} $touched {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    incr rerouted
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental
filler_placement $filler_cells
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc $out_dir/drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -droute_time_limit $route_time_limit
check_antennas -report_file $out_dir/antenna.rpt
check_placement -verbose

write_db $out_dir/d2d_bridge.odb
set timing_after [extracted_timing routed]

# Repair of the new logic alone, where it misses the ECO margins: every cell of the release is
# untouchable and locked, so only new cells are sized and buffered, and only they are placed
set new_names [lmap inst $added_cells { $inst getName }]
set repair_rounds 0
proc misses {slacks} {
    lassign $slacks setup_ss setup_ff hold_ss hold_ff
    expr {min($setup_ss, $setup_ff) < $::eco_setup_margin || min($hold_ss, $hold_ff) < $::eco_hold_margin}
}
while {$repair_rounds < 2 && [misses $timing_after]} {
    incr repair_rounds
    foreach inst [$block getInsts] { $inst setDoNotTouch [expr {[$inst getName] ni $new_names}] }
    remove_fillers
    global_route -start_incremental
    lassign $timing_after setup_ss setup_ff hold_ss hold_ff
    if {min($setup_ss, $setup_ff) < $eco_setup_margin} { repair_timing -setup -setup_margin $eco_setup_margin }
    # Asked to repair hold at all, the resizer also pads every endpoint that meets hold narrowly,
    # which put 786 hold cells across the block here, so hold is repaired only where it misses
    if {min($hold_ss, $hold_ff) < $eco_hold_margin} {
        unset_dont_use $hold_cells
        repair_timing -hold -hold_margin $eco_hold_margin -setup_margin 0
        set_dont_use $dont_use_cells
    }
    foreach inst [$block getInsts] { $inst setDoNotTouch 0 }
    foreach inst [$block getInsts] {
        if {[$inst getName] in $new_names || [[$inst getMaster] getType] eq "CORE_SPACER"} continue
        if {[dict exists $statuses [$inst getName]]} {
            $inst setPlacementStatus LOCKED
        } else {
            lappend added_cells $inst
            lappend new_names [$inst getName]
        }
    }
    detailed_placement
    dict for {name status} $statuses { [$block findInst $name] setPlacementStatus $status }
    global_route -end_incremental
    filler_placement $filler_cells
    detailed_route -output_drc $out_dir/drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
        -droute_time_limit $route_time_limit
    check_antennas -report_file $out_dir/antenna.rpt
    check_placement -verbose
    write_db $out_dir/d2d_bridge.odb
    set timing_after [extracted_timing "repair round $repair_rounds"]
}

# Figures against the release's database
set resized 0
set moved 0
dict for {name location} $locations {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    if {[$inst getLocation] ne $location} { incr moved }
}
foreach inst [lrange $added_cells 0 99] {
    puts [format "functional_eco: added %s %s at (%.3f, %.3f) um" [$inst getName] [[$inst getMaster] getName] \
        {*}[lmap value [$inst getLocation] { expr {$value / 1000.0} }]]
}
puts "functional_eco: [llength $added_cells] cells added ([llength $added_registers] flops), $removed_cells removed,\
    $resized resized, $moved moved, $rerouted nets rerouted, $reused_nets nets of the database reused, $repair_rounds repair rounds"

# The database is written before the last extraction, which drops the router's patches
write_db $out_dir/d2d_bridge.odb
write_def $out_dir/d2d_bridge.def
write_verilog $out_dir/d2d_bridge.v
foreach label {"setup at SS" "setup at FF" "hold at SS" "hold at FF"} before $timing_before after $timing_after {
    puts [format "functional_eco: %s, %.1f ps before, %.1f ps after" $label $before $after]
}

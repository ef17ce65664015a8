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
# Half the patterns are uniform. A quarter hold every leaf mostly at 1 and a quarter mostly at 0
# (1 in 32), so that wide compares, CAM hits and all-zero counts also take both values.
set leaf_words {}
proc random_word {} {
    set word 0
    for {set part 0} {$part < $::pattern_bits / 16} {incr part} {
        set word [expr {($word << 16) | int(rand() * 65536)}]
    }
    return $word
}
set quarter [expr {$pattern_bits / 4}]
set mostly_one_lanes [expr {((1 << $quarter) - 1) << (2 * $quarter)}]
set mostly_zero_lanes [expr {((1 << $quarter) - 1) << (3 * $quarter)}]
set uniform_lanes [expr {(1 << (2 * $quarter)) - 1}]
proc leaf_word {key} {
    if {![dict exists $::leaf_words $key]} {
        set uniform [random_word]
        set ones [random_word]
        set zeros [random_word]
        for {set draw 1} {$draw < 5} {incr draw} {
            set ones [expr {$ones | [random_word]}]
            set zeros [expr {$zeros & [random_word]}]
        }
        set word [expr {($uniform & $::uniform_lanes) | ($ones & $::mostly_one_lanes) | ($zeros & $::mostly_zero_lanes)}]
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
# Both fan-in cones are written as Verilog over the same leaves, with scan_en held at 0, Yosys
# builds their miter, and ABC proves it unsatisfiable. A cone above the size limit, an open input or a time-out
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
    if {[dict exists $::cone_ids new:$net]} { return [dict get $::cone_ids new:$net] }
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
    dict set ::cone_ids new:$net $id
    return $id
}
proc old_cone_net {net} {
    if {$net eq "NULL"} { return -code error -errorcode {ECO UNDECIDED} "an open input in the database" }
    set key [$net getName]
    if {[dict exists $::cone_ids old:$key]} { return [dict get $::cone_ids old:$key] }
    # A net of the database that a rectification replaces reads the netlist's net instead
    if {[dict exists $::cone_substitution $key]} {
        set id [new_cone_net [dict get $::cone_substitution $key]]
        dict set ::cone_ids old:$key $id
        return $id
    }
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
    dict set ::cone_ids old:$key $id
    return $id
}
set cone_substitution {}
proc cone_module {walker net} {
    set ::cone_lines {}
    set ::cone_ids {}
    set ::cone_size 0
    set output [$walker $net]
    lappend ::cone_lines "  assign y = $output;"
    return [join $::cone_lines \n]
}
# A pair's miter is built by Yosys and proved by ABC, whose SAT sweeping decides two large cones (a
# CAM compare, say) in a fraction of a second, where a plain SAT call on the same miter ran out of
# time. Pairs run in parallel, one job a thread.
set proof_jobs 8
set file [open $proof_dir/prove.sh w]
puts $file {yosys -q -l "$1.log" -s "$1.ys" > /dev/null 2>&1 || { echo "no miter" > "$1.abc"; exit 0; }}
puts $file "timeout $proof_timeout yosys-abc -c \"read_aiger \$1.aig; strash; iprove\" > \"\$1.abc\" 2>&1"
puts $file {echo $? > "$1.status"}
close $file

# Writes the pair's files and returns {pair NAME}, or the verdict where no solver is needed. The
# revised cone is the database's net, or a script that writes it and returns its output.
proc write_pair {new_net old_net {revised_script ""}} {
    set ::cone_leaves {}
    try {
        set golden [cone_module new_cone_net $new_net]
        if {$revised_script eq ""} {
            set revised [cone_module old_cone_net $old_net]
        } else {
            set ::cone_lines {}
            set ::cone_ids {}
            set ::cone_size 0
            set output [uplevel #0 $revised_script]
            lappend ::cone_lines "  assign y = $output;"
            set revised [join $::cone_lines \n]
        }
    } trap {ECO UNDECIDED} message {
        return [list verdict "undecided, $message"]
    }
    # A cone without leaves is a constant, and its signature is its exact value
    if {[dict size $::cone_leaves] == 0 && $revised_script eq ""} {
        return [list verdict [expr {[new_word $new_net] == [old_word $old_net] ? "proved" : "refuted"}]]
    }
    set name [format %s/pair_%d $::proof_dir [incr ::proof_count]]
    set ports [lmap id [lsort -dictionary [dict keys $::cone_leaves]] { set id "input wire $id" }]
    lappend ports "output wire y"
    set file [open $name.v w]
    puts $file "// $new_net of the netlist against [expr {$revised_script eq "" ? "[$old_net getName] of the database" : $revised_script}]"
    foreach id [lsort -dictionary [dict keys $::cone_leaves]] { puts $file "// $id [dict get $::cone_leaves $id]" }
    puts $file "`default_nettype none"
    foreach module {golden revised} body [list $golden $revised] {
        puts $file "module $module ([join $ports {, }]);\n$body\nendmodule"
    }
    close $file
    set file [open $name.ys w]
    puts $file "read_verilog $name.v\nmiter -equiv -flatten golden revised miter\nhierarchy -top miter"
    puts $file "flatten\ntechmap\nopt_clean\naigmap\nwrite_aiger -zinit $name.aig"
    close $file
    return [list pair $name]
}

proc run_pairs {names} {
    if {![llength $names]} return
    set file [open $::proof_dir/pairs.txt w]
    puts $file [join $names \n]
    close $file
    exec xargs -P $::proof_jobs -n 1 sh $::proof_dir/prove.sh < $::proof_dir/pairs.txt
}

proc pair_verdict {name} {
    if {![file exists $name.abc]} { error "functional_eco: no solver output for $name.v" }
    set file [open $name.abc]
    set log [read $file]
    close $file
    set status [expr {[file exists $name.status] ? [string trim [exec cat $name.status]] : ""}]
    if {[regexp {\mUNSATISFIABLE\M} $log]} { return proved }
    if {[regexp {\mSATISFIABLE\M} $log]} { return refuted }
    if {$status eq "124"} { return "undecided, the solver's time-out" }
    error "functional_eco: the solver gave no verdict on $name.v"
}

proc count_verdict {verdict} {
    dict incr ::proof_verdicts [lindex [split $verdict ,] 0]
    return $verdict
}

# Returns proved, refuted or undecided, with the reason of an undecided pair
proc prove_equal {new_net old_net} {
    lassign [write_pair $new_net $old_net] kind value
    if {$kind eq "verdict"} { return [count_verdict $value] }
    run_pairs [list $value]
    return [count_verdict [pair_verdict $value]]
}

# Netlist nets against revised cones that scripts write, proved together: proved only if all are
proc prove_all {pairs} {
    set names {}
    set verdicts {}
    foreach {new_net script} $pairs {
        lassign [write_pair $new_net "" $script] kind value
        if {$kind eq "verdict"} { lappend verdicts [count_verdict $value] } else { lappend names $value }
    }
    run_pairs $names
    foreach name $names { lappend verdicts [count_verdict [pair_verdict $name]] }
    foreach verdict $verdicts { if {$verdict ne "proved"} { return $verdict } }
    return proved
}

# Revised cones of the rectifications: the database's endpoint net and one gate, and the database's
# endpoint net with one net replaced
proc gate_revised {old_name kind net} {
    set a [old_cone_net [$::block findNet $old_name]]
    set b [new_cone_net $net]
    if {[string match *_inverted $kind]} { set b "~$b" }
    set operator [expr {[string match and* $kind] ? "&" : "|"}]
    set id "n[incr ::cone_size]"
    lappend ::cone_lines "  wire $id = $a $operator $b;"
    return $id
}
proc substituted_revised {old_name net_m net_x} {
    set ::cone_substitution [dict create $net_m $net_x]
    try {
        return [old_cone_net [$::block findNet $old_name]]
    } finally {
        set ::cone_substitution {}
    }
}

# Changed endpoints: a signature that differs, or an endpoint of a new register. Equal signatures
# can hide a change that random patterns never reach (the master port's idle term in the grade's
# ECO, run grade-7, whose new term needs a dozen leaves at once), so every other endpoint is
# proved, and one that is not proved equal counts as changed.
set balance_bits 16
proc balanced {word} {
    set ones [string length [string map {0 ""} [format %llb $word]]]
    expr {$ones >= $::balance_bits && $ones <= $::pattern_bits - $::balance_bits}
}
set changed {}
set compared 0
set unbalanced {}
set pending {}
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
    set word [new_word $net]
    if {$word != [old_word $old_net]} {
        lappend changed $key
    } else {
        lassign [write_pair $net $old_net] kind value
        dict set unbalanced $key [list $kind $value]
        if {$kind eq "pair"} { lappend pending $value }
    }
}
run_pairs $pending
set unbalanced_changed 0
dict for {key result} $unbalanced {
    lassign $result kind value
    set verdict [count_verdict [expr {$kind eq "pair" ? [pair_verdict $value] : $value}]]
    if {$verdict ne "proved"} {
        puts "functional_eco: endpoint $key with an equal signature $verdict"
        lappend changed $key
        incr unbalanced_changed
    }
}
foreach key [dict keys $old_endpoints] {
    if {![dict exists $new_endpoints $key]} { error "$stage: endpoint $key of the database is not in the netlist" }
}
puts "functional_eco: $compared endpoints compared on $pattern_bits patterns, [llength $changed] changed,\
    [dict size $unbalanced] with equal signatures proved, $unbalanced_changed of them changed"
foreach key $changed { puts "functional_eco: changed $key" }

# Rectification before copying: a changed endpoint is mended at the smallest place that suffices,
# so that the release's sized and placed logic stays on its paths. Copied cones of the netlist were
# 6 to 8 gates deep behind the AXI ready inputs and missed setup by up to 58 ps (run feco-8). Two
# forms are tried, each proposed by signatures and proved before the patch is placed:
#   an endpoint whose new function is its old one ANDed or ORed with one net of the netlist gets
#   one gate in front of its pin;
#   a net of the database whose replacement by one net of the netlist gives every endpoint behind
#   it its new function is replaced, with all its loads.
set rectify_depth 12
set old_word_set {}
dict for {name word} $old_words { dict set old_word_set $word 1 }

proc new_cone_nets {net depth} {
    set result [list $net]
    if {$depth == 0} { return $result }
    set driver [dict get $::new_driver $net]
    if {[lindex $driver 0] eq "port"} { return $result }
    lassign $driver kind name pin
    lassign [dict get $::new_cells $name] master pins
    if {[is_leaf_master $master]} { return $result }
    foreach input [lindex [dict get $::functions $master $pin] 1] {
        lappend result {*}[new_cone_nets [dict get $pins $input] [expr {$depth - 1}]]
    }
    return [lsort -unique $result]
}
proc old_cone_nets {net depth} {
    if {$net eq "NULL"} { return {} }
    set result [list [$net getName]]
    if {$depth == 0} { return $result }
    lassign [net_driver $net] kind driver
    if {$kind ne "cell"} { return $result }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[is_leaf_master $master]} { return $result }
    foreach input [lindex [dict get $::functions $master [[$driver getMTerm] getName]] 1] {
        lappend result {*}[old_cone_nets [[$inst findITerm $input] getNet] [expr {$depth - 1}]]
    }
    return [lsort -unique $result]
}

# Nets of the database behind a net up to the endpoints, and those endpoints
proc old_fanout {net} {
    set nets [dict create [$net getName] 1]
    set endpoints {}
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue current]
        foreach bterm [$current getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} { dict set endpoints "port:[$bterm getName]" 1 }
        }
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[is_leaf_master $master]} {
                set key "[$inst getName]/[[$iterm getMTerm] getName]"
                if {[dict exists $::old_endpoints $key]} { dict set endpoints $key 1 }
                continue
            }
            foreach output [$inst getITerms] {
                if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
                set name [[$output getNet] getName]
                if {[dict exists $nets $name]} continue
                dict set nets $name 1
                lappend queue [$output getNet]
            }
        }
    }
    list $nets [dict keys $endpoints]
}

# Signature of a database net with one net's word replaced
proc substituted_word {net} {
    set key [$net getName]
    if {[dict exists $::substitution $key]} { return [dict get $::substitution $key] }
    if {![dict exists $::substituted_nets $key]} { return [old_word $net] }
    lassign [net_driver $net] kind driver
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    lassign [dict get $::functions $master [[$driver getMTerm] getName]] procedure inputs
    set word [$procedure {*}[lmap input $inputs { substituted_word [[$inst findITerm $input] getNet] }]]
    dict set ::substitution $key $word
    return $word
}

set changed_set {}
foreach key $changed { dict set changed_set $key 1 }

# Endpoint gates
set endpoint_gates {}
foreach key $changed {
    if {![dict exists $old_endpoints $key] || [string match port:* $key]} continue
    set old_net [[dict get $old_endpoints $key] getNet]
    if {$old_net eq "NULL"} continue
    set old [old_word $old_net]
    set new [new_word [dict get $new_endpoints $key]]
    foreach net [new_cone_nets [dict get $new_endpoints $key] 4] {
        set word [new_word $net]
        set inverse [expr {$word ^ $pattern_mask}]
        foreach {gate operand} [list and $word and_inverted $inverse or $word or_inverted $inverse] {
            set value [expr {[string match and* $gate] ? ($old & $operand) : ($old | $operand)}]
            if {$value == $new && $value != $old} {
                set verdict [prove_all [list [dict get $new_endpoints $key] \
                    [list gate_revised [$old_net getName] $gate $net]]]
                puts "functional_eco: endpoint $key by $gate with $net $verdict"
                if {$verdict eq "proved"} {
                    dict set endpoint_gates $key [list $gate $net]
                    break
                }
            }
        }
        if {[dict exists $endpoint_gates $key]} break
    }
}

# Net replacements, for the endpoints that no gate mends
set new_only {}
foreach key $changed {
    if {![dict exists $old_endpoints $key]} continue
    foreach net [new_cone_nets [dict get $new_endpoints $key] $rectify_depth] {
        if {![dict exists $old_word_set [new_word $net]] && [balanced [new_word $net]]} { dict set new_only $net 1 }
    }
}
set candidates_old {}
foreach key $changed {
    if {![dict exists $old_endpoints $key]} continue
    set old_net [[dict get $old_endpoints $key] getNet]
    foreach name [old_cone_nets $old_net $rectify_depth] { dict set candidates_old $name 1 }
}
proc hamming {a b} { string length [string map {0 ""} [format %llb [expr {$a ^ $b}]]] }
# Replacements never overlap: each one's nets and endpoints stay clear of the others', since its
# proposal assumed the rest of the database unchanged
set replacements {}
set mended {}
set replaced_region {}
set replaced_endpoints {}
set replaced_roots {}
dict for {net_x one} $new_only {
    set word_x [new_word $net_x]
    set ranked {}
    foreach name [dict keys $candidates_old] {
        set distance [hamming $word_x [old_word [$block findNet $name]]]
        if {$distance > 0 && $distance <= $pattern_bits / 4} { lappend ranked [list $name $distance] }
    }
    foreach candidate [lrange [lsort -integer -index 1 $ranked] 0 7] {
        set net_m [$block findNet [lindex $candidate 0]]
        if {[dict exists $replaced_region [$net_m getName]]} continue
        lassign [old_fanout $net_m] substituted_nets fanout_endpoints
        set substitution [dict create [$net_m getName] $word_x]
        set covers {}
        set fits 1
        foreach root [dict keys $replaced_roots] { if {[dict exists $substituted_nets $root]} { set fits 0 } }
        foreach key $fanout_endpoints { if {[dict exists $replaced_endpoints $key]} { set fits 0 } }
        foreach key $fanout_endpoints {
            if {[string match port:* $key] || ![dict exists $new_endpoints $key]} { set fits 0; break }
            set object [dict get $old_endpoints $key]
            if {[substituted_word [$object getNet]] != [new_word [dict get $new_endpoints $key]]} { set fits 0; break }
            if {[dict exists $changed_set $key]} { lappend covers $key }
        }
        if {!$fits || ![llength $covers]} continue
        set fresh [lmap key $covers { if {[dict exists $mended $key]} continue; set key }]
        if {![llength $fresh]} continue
        set pairs {}
        foreach key $fanout_endpoints {
            regexp {^(.*)/([^/]*)$} $key -> name pin
            set endpoint_net [[[$block findInst $name] findITerm $pin] getNet]
            lappend pairs [dict get $new_endpoints $key] [list substituted_revised [$endpoint_net getName] [$net_m getName] $net_x]
        }
        set verdict [prove_all $pairs]
        puts "functional_eco: replacement of [$net_m getName] by $net_x for [llength $fanout_endpoints] endpoints $verdict"
        if {$verdict ne "proved"} continue
        lappend replacements [list $net_m $net_x $fanout_endpoints]
        foreach key $fresh { dict set mended $key 1 }
        foreach key $covers { dict unset endpoint_gates $key }
        set replaced_region [dict merge $replaced_region $substituted_nets]
        foreach key $fanout_endpoints { dict set replaced_endpoints $key 1 }
        dict set replaced_roots [$net_m getName] 1
        puts "functional_eco: replace [$net_m getName] of the database by $net_x, which mends [llength $fresh] endpoints"
        break
    }
}
dict for {key gate} $endpoint_gates {
    puts "functional_eco: endpoint $key mended by [lindex $gate 0] with [lindex $gate 1]"
}
set copy_endpoints [lmap key $changed {
    if {[dict exists $endpoint_gates $key] || [dict exists $mended $key]} continue
    set key
}]
puts "functional_eco: [dict size $endpoint_gates] endpoints mended by a gate, [dict size $mended] by [llength $replacements]\
    net replacements, [llength $copy_endpoints] by copied cones"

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

# An input port is taken behind its port buffer, where it has one. Otherwise the new loads get a
# buffer of their own beside the pin, so that the port's own path keeps its load and slew: a new
# wire on m_axi_wready's net slowed its hold cell by 50 ps and the W port register's clock gate
# missed setup (run feco-7).
set port_buffers {}
proc port_net {bterm} {
    set net [$bterm getNet]
    set loads [lmap iterm [$net getITerms] { if {![$iterm isInputSignal]} continue; set iterm }]
    if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        foreach iterm [[[lindex $loads 0] getInst] getITerms] {
            if {[$iterm isOutputSignal]} { return [$iterm getNet] }
        }
    }
    set port [$bterm getName]
    if {![dict exists $::port_buffers $port]} {
        set inst [odb::dbInst_create $::block [$::db findMaster BUFx2_ASAP7_75t_R] [format eco_patch_%d [incr ::serial]]]
        lappend ::added_cells $inst
        attach [$inst findITerm A] $net
        set output [new_net]
        attach [$inst findITerm Y] $output
        dict set ::port_buffers $port [list $inst $output]
        puts "functional_eco: [$inst getName] buffers the new loads of port $port"
    }
    return [lindex [dict get $::port_buffers $port] 1]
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
    if {![balanced $word]} continue
    dict lappend signature_nets $word [list $name [reuse_cost $name]]
}
set reused_nets 0
# The first few candidates, cheapest first, are proved in turn
proc matching_net {net} {
    set word [new_word $net]
    if {![dict exists $::signature_nets $word]} { return "" }
    set candidates [lmap candidate [dict get $::signature_nets $word] {
        if {[dict exists $::reuse_excluded [lindex $candidate 0]]} continue
        set candidate
    }]
    foreach candidate [lrange [lsort -integer -index 1 $candidates] 0 $::proof_tries-1] {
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
# Rectifications first. No copy reuses a net behind a replaced one, whose function changes and
# which could close a loop.
set reuse_excluded $replaced_region
set proof_extra {}
foreach replacement $replacements {
    lassign $replacement net_m net_x fanout_endpoints
    set driver_net [database_net $net_x]
    foreach iterm [$net_m getITerms] {
        if {[$iterm isInputSignal]} { attach $iterm $driver_net }
    }
    foreach bterm [$net_m getBTerms] {
        error "$stage: net [$net_m getName] drives a port and is not replaced"
    }
    lappend old_nets [$net_m getName]
    foreach key $fanout_endpoints { if {![dict exists $changed_set $key]} { lappend proof_extra $key } }
}
set gate_masters {and AND2x2_ASAP7_75t_R and_inverted AND2x2_ASAP7_75t_R or OR2x2_ASAP7_75t_R or_inverted OR2x2_ASAP7_75t_R}
dict for {key gate} $endpoint_gates {
    lassign $gate kind net
    regexp {^(.*)/([^/]*)$} $key -> name pin
    set iterm [[$block findInst $name] findITerm $pin]
    set operand [database_net $net]
    if {[string match *_inverted $kind]} {
        set inverter [odb::dbInst_create $block [$db findMaster INVx1_ASAP7_75t_R] [format eco_patch_%d [incr serial]]]
        lappend added_cells $inverter
        attach [$inverter findITerm A] $operand
        set operand [new_net]
        attach [$inverter findITerm Y] $operand
    }
    set inst [odb::dbInst_create $block [$db findMaster [dict get $gate_masters $kind]] [format eco_patch_%d [incr serial]]]
    lappend added_cells $inst
    set old_net [$iterm getNet]
    set output [new_net]
    attach $iterm $output
    attach [$inst findITerm A] $old_net
    attach [$inst findITerm B] $operand
    attach [$inst findITerm Y] $output
}

foreach key $copy_endpoints {
    if {[string match port:* $key]} { error "$stage: output port [string range $key 5 end] changed, which this script does not rewire" }
    regexp {^(.*)/([^/]*)$} $key -> name pin
    set iterm [[$block findInst $name] findITerm $pin]
    if {[$iterm getNet] ne "NULL"} { lappend old_nets [[$iterm getNet] getName] }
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
    foreach name [lsort -unique [lmap input $inputs { $input getName }]] {
        set input [$::block findNet $name]
        if {$input ne "NULL"} { sweep $input }
    }
}
# A net can go with the cone of another before its own turn
foreach name [lsort -unique $old_nets] {
    set net [$block findNet $name]
    if {$net ne "NULL"} { sweep $net }
}

# Each changed endpoint, and every other endpoint behind a replaced net, is proved equal to the
# netlist's before anything is placed
foreach key [concat $changed $proof_extra] {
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
set pinned {}
dict for {port buffer} $port_buffers {
    set inst [lindex $buffer 0]
    set box [[$block findBTerm $port] getBBox]
    dict set estimate $inst [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    lappend pinned $inst
}
for {set round 0} {$round < 20} {incr round} {
    foreach inst $added_cells {
        if {$inst in $pinned} continue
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

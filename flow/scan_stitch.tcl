# Scan stitch by location: 16 chains, each inside one clock domain
#
# Chains are shared out between the domains as the constraints' scan chain table says, which
# must follow each domain's share of the flops (one chain each, the rest by largest remainder).
# Inside a domain the flops are cut into vertical strips of equal count, one a chain, and each
# strip is walked south to north. A chain never ends on a synchronizer's first stage.
#
# SDFHx<n> passes SI to QN inverted, so a chain inverts once per flop. The chain file gives, for
# each flop, how often a bit from scan_in has been inverted when it stands at that flop's QN; the
# last flop's count is the parity at scan_out.

source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/clock_root.tcl
source [file dirname [info script]]/../constraints/scan_chains.tcl
set out_dir $::env(STAGE_DIR)

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
foreach lib [concat $slow_libs $macro_libs] { read_liberty $lib }
read_db $::env(IN_DB)

set block [ord::get_db_block]

# Scan flops by clock domain
set flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    dict lappend flops [clock_root $inst CLK] $inst
}
set total 0
dict for {clock list} $flops { incr total [llength $list] }

# The split must follow the flop counts: each domain takes one chain, and the rest are shared
# out in proportion to the flops by largest remainder
set clocks [lmap {clock first last} $scan_chain_ranges { set clock }]
set spare [expr {$scan_chain_count - [llength $clocks]}]
set share {}
set remainders {}
foreach clock $clocks {
    set count [expr {[dict exists $flops $clock] ? [llength [dict get $flops $clock]] : 0}]
    set exact [expr {double($spare) * $count / $total}]
    dict set share $clock [expr {1 + int($exact)}]
    lappend remainders [list $clock [expr {$exact - int($exact)}]]
}
set left [expr {$scan_chain_count - [tcl::mathop::+ {*}[dict values $share]]}]
foreach item [lrange [lsort -real -decreasing -index 1 $remainders] 0 [expr {$left - 1}]] {
    dict incr share [lindex $item 0]
}
set chain_clock {}
set misfit {}
foreach {clock first last} $scan_chain_ranges {
    set chains [expr {$last - $first + 1}]
    set count [expr {[dict exists $flops $clock] ? [llength [dict get $flops $clock]] : 0}]
    puts [format "scan: %s has %d flops, %d chains by share, %d in the table" $clock $count [dict get $share $clock] $chains]
    if {$chains != [dict get $share $clock]} { lappend misfit $clock }
    for {set chain $first} {$chain <= $last} {incr chain} { dict set chain_clock $chain $clock }
}
if {[llength $misfit]} { error "the scan chain table does not follow the flop counts of [join $misfit {, }]" }
if {[dict size $chain_clock] != $scan_chain_count || [dict size $flops] != [llength $scan_chain_ranges] / 3} {
    error "scan chain table covers [dict size $chain_clock] chains and [expr {[llength $scan_chain_ranges] / 3}] clocks; the design has [dict keys $flops]"
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc first_stage {inst} { string match {*stage1_q*} [$inst getName] }

set scan_enable [[$block findBTerm scan_en] getNet]
set chain_file [open $out_dir/scan_chains.tsv w]
puts $chain_file "# chain\tclock\tposition\tinversions\tinstance"

foreach {clock first last} $scan_chain_ranges {
    set chains [expr {$last - $first + 1}]
    set sorted [lsort -integer -index 1 [lmap inst [dict get $flops $clock] { list $inst {*}[centre $inst] }]]
    set count [llength $sorted]
    for {set index 0} {$index < $chains} {incr index} {
        set chain [expr {$first + $index}]
        set from [expr {$index * $count / $chains}]
        set to [expr {($index + 1) * $count / $chains - 1}]
        set strip [lsort -integer -index 2 [lrange $sorted $from $to]]
        set order [lmap item $strip { lindex $item 0 }]

        # Move a synchronizer's first stage off the end of the chain
        set end [expr {[llength $order] - 1}]
        while {$end > 0 && [first_stage [lindex $order $end]]} { incr end -1 }
        if {[first_stage [lindex $order $end]]} { error "chain $chain holds only synchronizer first stages" }
        set order [concat [lreplace $order $end $end] [list [lindex $order $end]]]

        # scan_in to the first SI, each QN to the next SI
        set port_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
        if {$port_net eq "NULL"} {
            set port_net [odb::dbNet_create $block "scan_in\[$chain\]"]
            [$block findBTerm "scan_in\[$chain\]"] connect $port_net
        }
        set previous $port_net
        set position 0
        foreach inst $order {
            [$inst findITerm SI] connect $previous
            set previous [[$inst findITerm QN] getNet]
            if {$previous eq "NULL"} {
                set previous [odb::dbNet_create $block "scan_chain_${chain}_$position"]
                [$inst findITerm QN] connect $previous
            }
            puts $chain_file "$chain\t$clock\t$position\t[expr {$position + 1}]\t[$inst getName]"
            incr position
        }

        # The chain end drives scan_out through its port buffer, in place of the tie
        set out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
        set driver ""
        foreach iterm [$out_net getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm } }
        if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
            error "scan_out\[$chain\] has no port buffer"
        }
        [[$driver getInst] findITerm A] connect $previous
        puts [format "scan: chain %d on %s, %d flops, ends at %s" $chain $clock [llength $order] [[lindex $order end] getName]]
    }
}
close $chain_file

# Ties left without loads go
foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} continue
    set loads 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm isOutputSignal]} {
            set loads [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
        }
    }
    if {$loads == 0} { odb::dbInst_destroy $inst }
}

write_db $out_dir/d2d_bridge.odb
write_def $out_dir/d2d_bridge.def
write_verilog $out_dir/d2d_bridge.v

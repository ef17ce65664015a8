# Useful-skew schedule, sourced by every mode's SDC
#
# One row a group: name, clock, query for its clock pins, offset at SS and at FF in ps, reason.
# A positive offset clocks the group later than the mean of its clock's registers. Before the
# clock tree exists each row is applied as ideal latency on its pins. Once the tree is built
# (clock_tree_built set) the rows are realized by delay buffers on the groups' leaf nets, so this
# file only keeps the table for the measurement scripts.

proc skew_macro_pins {master pin} {
    set pins {}
    foreach cell [get_cells -hierarchical -filter "ref_name == $master"] {
        lappend pins [get_pins [get_full_name $cell]/$pin]
    }
    return $pins
}

proc skew_register_pins {pattern} {
    get_pins -of_objects [get_cells -hierarchical $pattern] -filter "is_register_clock == 1"
}

set skew_schedule {
    {replay_read clk_link {skew_macro_pins fakeregfile_128x64 rclk} 60 31
     "The replay read address comes from replay_ctrl at the notch corner and crosses the replay bank to its far pair. A late read clock gives that path the time, and the read data goes to the TX stage beside the corner, which has it to spare. Write clocks stay on time, because a late write clock would need hold buffers on every write input."}
    {remap_compare clk_fab {skew_register_pins *_remap.s2_entry*} 40 21
     "Each id_remap compares the far ID against every valid entry and picks the hit or the lowest free entry in one fabric cycle. The entry register that takes the result is clocked late to lend that cycle time from the stage behind it, which only decodes the entry into the local ID."}
}

# The 1.6 GHz grade's own offsets, from its placed timing at 625 ps: group, SS, FF, reason
source [file dirname [info script]]/clock_periods.tcl
set grade_offsets {
    1600 {
        replay_read 40 21
        "At 625 ps both sides of the replay read still meet by more than 100 ps once placed, and the launched side (read data into the TX stage) is the shorter, so the offset that balances them is about 42 ps. A smaller offset also shortens the replay bank's clock insertion."
        remap_compare 40 21
        "The fabric clock is as in release 1.2, and placed timing balances the compare stage against the allocate stage at about 48 ps, within a skew buffer's step of the released 40 ps, so the released offset stays."
    }
}
if {[dict exists $grade_offsets $::clock_grade]} {
    set rows {}
    foreach row $skew_schedule {
        lassign $row group clock query
        foreach {name ss_offset ff_offset reason} [dict get $grade_offsets $::clock_grade] {
            if {$name eq $group} { set row [list $group $clock $query $ss_offset $ff_offset $reason] }
        }
        lappend rows $row
    }
    set skew_schedule $rows
}

# The FF column serves sessions of the fast corner, the SS column all others
set skew_corner ss
if {([info exists ::env(SIGNOFF_ROLE)] && $::env(SIGNOFF_ROLE) eq "fast")
    || ([info exists ::env(SIGNOFF_CORNER)] && $::env(SIGNOFF_CORNER) in {FF BC})} {
    set skew_corner ff
}

if {![info exists ::clock_tree_built] || !$::clock_tree_built} {
    foreach row $skew_schedule {
        lassign $row group clock query ss_offset ff_offset reason
        set pins [eval $query]
        if {![llength $pins]} {
            error "skew schedule: group $group matches no clock pin"
        }
        set offset [expr {$skew_corner eq "ff" ? $ff_offset : $ss_offset}]
        set_clock_latency -clock [get_clocks $clock] $offset $pins
    }
}

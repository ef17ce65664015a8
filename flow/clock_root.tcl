# The clock port behind a clock pin, through buffers, inverters and clock gates

proc clock_root {inst pin_name} {
    set net [[$inst findITerm $pin_name] getNet]
    for {set depth 0} {$depth < 16} {incr depth} {
        if {$net eq "NULL"} break
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} break
        set input ""
        foreach iterm [[$driver getInst] getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {CLK A}} { set input $iterm }
        }
        if {$input eq ""} break
        set net [$input getNet]
    }
    error "no clock port found behind [$inst getName]/$pin_name"
}

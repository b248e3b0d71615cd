# The port that a clock pin is reached from, through clock gates, buffers
# and inverters
proc clock_source {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
        set bterms [$net getBTerms]
        if {[llength $bterms]} {
            return [[lindex $bterms 0] getName]
        }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver $other
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set next ""
        foreach input [$inst getITerms] {
            if {![$input isInputSignal]} {
                continue
            }
            set pin [[$input getMTerm] getName]
            if {$pin eq "CLK" || $next eq ""} {
                set next $input
            }
        }
        if {$next eq ""} {
            return ""
        }
        set net [$next getNet]
    }
    return ""
}

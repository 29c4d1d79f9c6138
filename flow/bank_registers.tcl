# The registers that a net reaches (loads, at their D pins) or comes from
# (driver), through repeaters and at most the given number of gates. A
# register is told by its pins, so the site check can run without timing
# libraries.
proc pin_registers {net toward gates} {
    set found {}
    if {$net eq "NULL" || [$net isSpecial]} {
        return $found
    }
    foreach iterm [$net getITerms] {
        if {$toward eq "loads" ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock]} {
            continue
        }
        if {[$master findMTerm CLK] ne "NULL" && ([$master findMTerm Q] ne "NULL" || [$master findMTerm Q_N] ne "NULL")} {
            if {$toward eq "driver" || [[$iterm getMTerm] getName] eq "D"} {
                lappend found $inst
            }
            continue
        }
        set repeater [expr {[llength [$inst getITerms]] <= 4 && [$inst findITerm A] ne "NULL"
            && ([$inst findITerm X] ne "NULL" || [$inst findITerm Y] ne "NULL")}]
        set cost [expr {$repeater ? 0 : 1}]
        if {$cost > $gates} {
            continue
        }
        foreach next [$inst getITerms] {
            if {$toward eq "loads" ? [$next isOutputSignal] : [$next isInputSignal]} {
                lappend found {*}[pin_registers [$next getNet] $toward [expr {$gates - $cost}]]
            }
        }
    }
    return [lsort -unique $found]
}

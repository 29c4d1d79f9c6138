source flow/settings.tcl

foreach lef $lef_files {
    read_lef $lef
}
read_def $::env(DEF)
set block [ord::get_db_block]

# HOLD BUFFERS
# A bank's hold buffers are the chains of repair buffers named hold* that
# end on one of its macro's input pins.
set total 0
foreach inst [$block getInsts] {
    if {[string match hold* [$inst getName]]} {
        incr total
    }
}
set at_banks 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} continue
    set chain {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [set net [$iterm getNet]] eq "NULL"} continue
        while {1} {
            set driver ""
            foreach pin [$net getITerms] {
                if {[$pin isOutputSignal]} {
                    set driver [$pin getInst]
                }
            }
            if {$driver eq "" || ![string match hold* [$driver getName]]} break
            dict set chain [$driver getName] 1
            set net [[$driver findITerm A] getNet]
        }
    }
    set bank [string range [$inst getName] 0 [string first .u_sram [$inst getName]]-1]
    puts [format "hold_by_bank: %s %d" [string map {\\ ""} $bank] [dict size $chain]]
    incr at_banks [dict size $chain]
}
if {$total == 0} {
    error "no hold buffer in $::env(DEF)"
}
puts "hold_by_bank: $at_banks of $total hold buffers at the banks' inputs"

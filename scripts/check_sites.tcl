set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set sites_file [expr {[info exists ::env(SITES)] ? $::env(SITES) : "build/flow/place_sites.tsv"}]
set def_file [expr {[info exists ::env(DEF)] ? $::env(DEF) : "build/flow/detail_place.def"}]
set tolerance 5.0                  ;# um, from the site to the placed origin
set bank_rows [expr {[info exists ::env(BANK_ROWS)] ? $::env(BANK_ROWS) : 0}]

proc verdict {text code} {
    puts "check_sites: $text"
    exit $code
}

foreach file [list $sites_file $def_file] {
    if {![file exists $file] || [file size $file] == 0} {
        verdict "FAIL, no $file" 1
    }
}

# ASSIGNED SITES
set sites {}
set file [open $sites_file]
gets $file header
if {$header ne "instance\tx_um\ty_um\torient"} {
    verdict "FAIL, $sites_file does not start with the expected header" 1
}
while {[gets $file line] >= 0} {
    lassign [split $line \t] name x y
    dict set sites $name [list $x $y]
}
close $file
if {[dict size $sites] == 0} {
    verdict "FAIL, $sites_file lists no register" 1
}

# PLACED DESIGN
set_thread_count 4
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef
read_def $def_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# BANK REGISTERS
# The registers at each bank's pins, found as the site step finds them: the
# loads of its outputs and the drivers of its inputs, through repeaters and
# at most two gates. Where the level keeps rows for them, each must have a
# site.
source flow/bank_registers.tcl

set bank_registers {}
foreach bank [$block getInsts] {
    if {![[$bank getMaster] isBlock]} {
        continue
    }
    foreach iterm [$bank getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] ne "SIGNAL"} {
            continue
        }
        set toward [expr {[$mterm getIoType] eq "OUTPUT" ? "loads" : "driver"}]
        foreach inst [pin_registers [$iterm getNet] $toward 2] {
            dict set bank_registers [$inst getName] [$bank getName]
        }
    }
}
set listed 0
set unlisted {}
dict for {name bank} $bank_registers {
    if {[dict exists $sites $name]} {
        incr listed
    } else {
        lappend unlisted $name
    }
}
set misses {}
if {$bank_rows > 0} {
    foreach name [lsort -dictionary $unlisted] {
        lappend misses "$name is at the pins of [dict get $bank_registers $name] but has no site"
    }
    if {[dict size $bank_registers] == 0} {
        lappend misses "no register was found at the bank pins, with $bank_rows rows for them"
    }
}

# DISTANCE
set largest 0.0
set bank_largest 0.0
set placed {}
dict for {name site} $sites {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        lappend misses "$name is not in the design"
        continue
    }
    set box [$inst getBBox]
    set x [expr {double([$box xMin]) / $dbu}]
    set y [expr {double([$box yMin]) / $dbu}]
    dict set placed $name [list $x $y]
    lassign $site site_x site_y
    set distance [expr {hypot($x - $site_x, $y - $site_y)}]
    set largest [expr {max($largest, $distance)}]
    if {[dict exists $bank_registers $name]} {
        set bank_largest [expr {max($bank_largest, $distance)}]
    }
    if {$distance > $tolerance} {
        lappend misses [format "%s is %.2f um from its site (%.2f %.2f), at (%.2f %.2f)" \
            $name $distance $site_x $site_y $x $y]
    }
}

# BIT ORDER
# A register name reads UNIT.WORD[BIT]$TAG. Each step from one bit to the
# next must go the way that the assigned sites go.
set words {}
dict for {name site} $sites {
    set base [string map {\\ {}} [lindex [split $name $] 0]]
    if {[regexp {^(.*)\[(\d+)\]$} $base -> word bit]} {
        dict lappend words $word [list [scan $bit %d] $name]
    }
}
set disorders {}
dict for {word bits} $words {
    set bits [lsort -integer -index 0 $bits]
    for {set index 1} {$index < [llength $bits]} {incr index} {
        lassign [lindex $bits $index-1] lower_bit lower
        lassign [lindex $bits $index] upper_bit upper
        if {![dict exists $placed $lower] || ![dict exists $placed $upper]} {
            continue
        }
        lassign [dict get $sites $lower] site_x0 site_y0
        lassign [dict get $sites $upper] site_x1 site_y1
        lassign [dict get $placed $lower] x0 y0
        lassign [dict get $placed $upper] x1 y1
        set step [expr {($x1 - $x0) * ($site_x1 - $site_x0) + ($y1 - $y0) * ($site_y1 - $site_y0)}]
        if {$step <= 0.0} {
            lappend disorders [format "%s bit %d is not beyond bit %d in the direction of its sites" \
                $word $upper_bit $lower_bit]
        }
    }
}

# VERDICT
foreach line [lrange [concat $misses $disorders] 0 19] {
    puts "check_sites: $line"
}
set summary [format "%d registers, %d words, largest distance %.2f um" \
    [dict size $sites] [dict size $words] $largest]
if {$listed > 0 || $bank_rows > 0} {
    append summary [format "; %d of the %d registers at the bank pins listed, largest distance %.2f um" \
        $listed [dict size $bank_registers] $bank_largest]
}
if {[llength $misses] || [llength $disorders]} {
    verdict "FAIL, [llength $misses] registers off site or without one and [llength $disorders] bit steps out of order ($summary)" 1
}
verdict "PASS, every register within $tolerance um of its site and in bit order ($summary)" 0

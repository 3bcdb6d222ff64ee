# Layout loader for the checks

# Read the kit's views and the DEF named by CHECK_DEF. A missing file stops the check.
foreach name {TECH_LEF STD_LEF SRAM_LEF CHECK_DEF} {
    if {![info exists env($name)] || ![file exists $env($name)]} {
        puts "FAIL: $name is not set or names no file"
        exit 1
    }
}
read_lef $env(TECH_LEF)
read_lef $env(STD_LEF)
read_lef $env(SRAM_LEF)
read_def $env(CHECK_DEF)
set block [ord::get_db_block]
set dbu_per_um [$block getDbUnitsPerMicron]
set failures 0

proc um {value} { expr {double($value) / $::dbu_per_um} }

proc fail {text} {
    puts "FAIL: $text"
    incr ::failures
}

proc finish {name} {
    if {$::failures} {
        puts "$name: $::failures failure(s)"
        exit 1
    }
    puts "$name: PASS"
    exit 0
}

proc center {inst} {
    set box [$inst getBBox]
    list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The instance that drives a net, or nothing for a port or an undriven net
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc is_repeater {inst} {
    regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]
}

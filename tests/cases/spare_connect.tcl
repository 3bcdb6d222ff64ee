# Spares connected as a metal ECO would, for the spare map's self-test

source [file join [file dirname [info script]] .. .. scripts layout.tcl]
foreach name {SPARE_TEST_DEF SPARE_TEST_LIST} {
    if {![info exists env($name)]} {
        puts "FAIL: $name is not set"
        exit 1
    }
}

proc find {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        fail "no instance $name"
        finish spare_connect
    }
    return $inst
}

# Pick functional loads: data inputs of logic cells on nets of logic outputs, away from clocks
# and spares, one per net
set loads {}
foreach net [$block getNets] {
    if {[llength $loads] >= 4} break
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [regexp {clk|spare|scan} [$net getName]]} continue
    set driver [driver_of $net]
    if {$driver eq "" || [string match spare_* [[$driver getInst] getName]]} continue
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A B} && ![string match spare_* [$inst getName]]
            && ![is_repeater $inst] && ![[$inst getMaster] isBlock]} {
            lappend loads $iterm
            break
        }
    }
}
if {[llength $loads] < 4} {
    fail "found [llength $loads] loads, 4 needed"
    finish spare_connect
}
lassign $loads load1 load2 load3 load4
proc describe {iterm} { return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] on [[$iterm getNet] getName]" }

# Put an inverter between a net and one of its loads.
set inverter [find spare_3_inv_1]
set net [$load1 getNet]
puts "spare_3_inv_1 between [describe $load1]"
set new [odb::dbNet_create $block eco_test_inv]
$load1 disconnect
$load1 connect $new
[$inverter findITerm A] connect $net
[$inverter findITerm Y] connect $new

# Drive a load from a spare NAND2 whose inputs stay tied.
set nand [find spare_5_nand2_1]
puts "spare_5_nand2_1 drives [describe $load2]"
set new [odb::dbNet_create $block eco_test_nand]
$load2 disconnect
$load2 connect $new
[$nand findITerm Y] connect $new

# Feed a spare flop's data input, and leave its output on the scan chain.
set flop [find spare_7_sdfrbpq_1]
puts "spare_7_sdfrbpq_1 samples [[$load3 getNet] getName]"
[$flop findITerm D] connect [$load3 getNet]

# Tie a logic input from a cluster's tie cell.
set tie [find spare_9_tiehi]
puts "spare_9_tiehi holds [describe $load4]"
set tie_net [[$tie findITerm L_HI] getNet]
$load4 disconnect
$load4 connect $tie_net

# Move a spare NOR2 input to the tie net of another cluster, whose tie cell then counts as used.
set nor [find spare_11_nor2_1]
set other [[[find spare_12_tiehi] findITerm L_HI] getNet]
puts "spare_11_nor2_1 A onto [$other getName]"
[$nor findITerm A] connect $other

write_def $env(SPARE_TEST_DEF)
set file [open $env(SPARE_TEST_LIST) w]
puts $file [join [lsort {spare_3_inv_1 spare_5_nand2_1 spare_7_sdfrbpq_1 spare_9_tiehi spare_11_nor2_1 spare_12_tiehi}] \n]
close $file
finish spare_connect

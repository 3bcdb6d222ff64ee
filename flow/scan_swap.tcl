# Scan flop swap

source [file join [file dirname [info script]] setup.tcl]
open_stage 2_floorplan
run_hook scan_swap
set block [ord::get_db_block]
set db [ord::get_db]

# Swap every flop for its scan twin
# The swap runs before the power grid is built, and keeps the instance name, so that the
# registers still pair with those of the RTL.
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
    error "no net scan_en"
}
set swapped 0
set kinds {}
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^sg13g2_(dfrbpq?_\d)$} $name -> flop]} continue
    set twin [$db findMaster sg13g2_s$flop]
    if {$twin eq "NULL"} {
        error "no scan twin of $name"
    }

    # Rebuild the instance, since the twin has two pins more than swapMaster allows.
    set inst_name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            dict set nets [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $twin $inst_name]
    dict for {pin net} $nets {
        [$inst findITerm $pin] connect $net
    }
    [$inst findITerm SCE] connect $scan_enable
    dict incr kinds "$name -> [$twin getName]"
    incr swapped
}
dict for {kind count} $kinds {
    puts "swapped $count $kind"
}

# Give the clock gates that synthesis added the scan enable as test enable
# Synthesis ties their SCE low; in shift every register must take the clock.
set tied_gates 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
    set test_enable [$inst findITerm SCE]
    if {[$test_enable getNet] eq $scan_enable} continue
    $test_enable disconnect
    $test_enable connect $scan_enable
    incr tied_gates
}
if {$tied_gates} {
    puts "scan enable on the test enable of $tied_gates clock gates"
}

# Check that no plain flop is left
set plain 0
foreach inst [$block getInsts] {
    if {[regexp {^sg13g2_dfrbp} [[$inst getMaster] getName]]} {
        incr plain
    }
}
if {$plain || !$swapped} {
    error "scan swap left $plain plain flops and swapped $swapped"
}

save_stage 3_scan_swap

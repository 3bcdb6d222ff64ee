# Layout settings

# Floorplan
set utilization 0.53
set aspect_ratio 2.0

# Outline
# One netlist, two outlines, chosen by OUTLINE in the environment (make's variable of that name):
# A0's, frozen at RTL freeze, and the compact derivative's, which the specification derives in its
# section on the derivative. Each outline's bars for the floorplan check stand beside it: aspect is
# the core's width over its height, utilization the cells and macros over the core's area.
set outline [expr {[info exists ::env(OUTLINE)] ? $::env(OUTLINE) : "a0"}]
switch -- $outline {
    a0 {
        # Core outline frozen at RTL freeze, from 53% utilization of the frozen netlist (run route-5)
        set frozen_core_um {3109.44 1553.58}
        set outline_bars {aspect {1.8 2.2} utilization {0.525 0.65}}
        set outline_place_options {}
    }
    compact {
        # The macro rows on the core's north and south edges, with no band beyond them, and A0's
        # core width, so that the end columns, rows, spares and pins keep A0's places across
        set frozen_core_um {}
        set macro_rows_on_core_edge 1
        set core_width_um 3109.44
        set outline_bars {aspect {2.8 3.2} utilization {0.78 0.90}}
        # On this outline the spreading ended after three looks at the routes, with the top 5% of
        # vertical demand at 0.92 of the target, where A0's took five to 0.78, and global routing
        # then missed one Metal4 track in the channel (run compact-1). The placer looks at the
        # routes from an overflow of 0.25 here, for more rounds of swelling before it ends at 0.1.
        set outline_place_options {-routability_check_overflow 0.5}
    }
    default {
        error "outline '$outline' is neither a0 nor compact"
    }
}
# Speed grade
# One netlist, two grades, chosen by GRADE in the environment (make's variable of that name): the
# base grade at 106 MHz, and g125, the frozen A0 design laid out again on A0's outline and pins and
# closed at a clk_core period of 8.0 ns. The grade's period is set here and nowhere else: its
# constraints and design file are written from A0's by scripts/grade_views.py with this value
# (see the specification's section on the speed grade for the clock schedule).
set grade [expr {[info exists ::env(GRADE)] ? $::env(GRADE) : "base"}]
switch -- $grade {
    base {
        set core_period_ns 9.433
        set grade_schedule 0
        set pins_from {}
        set grade_place_options {}
        set corner_capacitance_scale {}
        set setup_repair_options {}
    }
    g125 {
        if {$outline ne "a0"} {
            error "grade g125 lies on A0's outline, not on '$outline'"
        }
        set core_period_ns 8.0
        # A0's pins, from the table that scripts/pin_table.py wrote from A0's routed DEF
        set pins_from [file join [file dirname [info script]] pins_a0.csv]
        # Clock schedule of the grade (specification, speed grade, clock schedule):
        # - the SRAM clock pins hang on the earliest tree net that may feed them, aimed at an
        #   absolute arrival at the slow corner, since the registers' mean moves with the schedule;
        # - the combine gate of each bank takes its clock through a kept delay cell, so that the
        #   read-data registers (and the combine registers beside them) take their clock later.
        set grade_schedule 1
        set sram_clock_at 0.80
        set combine_delay_cell sg13g2_dlygate4sd3_1
        # The schedule as placement and the repair before the tree see it, as clock latencies on
        # ideal clocks, relative to the registers: the SRAM clock pins this much earlier, the
        # registers behind the combine gates this much later (written into the grade's flow
        # constraints by scripts/grade_views.py).
        set schedule_sram_latency -0.75
        set schedule_combine_latency 0.60
        # The read path binds placement, so the placer weighs timing too on this grade.
        set grade_place_options {-timing_driven}
        # Sign-off times the slow corner with 12% more wire capacitance than the kit's extraction
        # rules give, and the fast corner with 12% less. At 8.0 ns that cost weakly driven nets in
        # the tag unit 0.45 ns against the flow's own figure (run g125-1), so on this grade every
        # wire estimate of the flow is scaled the same way by corner, and setup repair keeps
        # 0.1 ns in hand for the extraction's resistance, which the scale does not cover.
        set corner_capacitance_scale {slow 1.12 fast 0.88}
        set setup_repair_options {-setup_margin 0.1}
    }
    default {
        error "grade '$grade' is neither base nor g125"
    }
}

# Power
# One netlist, two layouts of A0's outline at the base grade, chosen by POWER in the environment
# (make's variable of that name): the base layout and lp, laid out again for power on A0's pins and
# macros (see the specification's section on power recovery). Synthesis of lp adds clock gates on
# the enable registers; the settings below are the layout's levers.
set power [expr {[info exists ::env(POWER)] ? $::env(POWER) : "base"}]
switch -- $power {
    base {
        set power_tree_options {}
        set sram_clock_branch 0
        set sram_lead_floor {}
        set hold_dont_use {}
        set tree_typical_slew_aim {}
    }
    lp {
        if {$outline ne "a0" || $grade ne "base"} {
            error "the low-power layout lies on A0's outline at the base grade, not on '$outline' at '$grade'"
        }
        set pins_from [file join [file dirname [info script]] pins_a0.csv]
        # Clock tree of two- to eight-fold buffers and inverters: a sixteen-fold cell at a leaf
        # takes 72 fJ an edge against 10 for a two-fold one, and one-fold cells string out levels
        set power_tree_options {-buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_inv_2 sg13g2_inv_4 sg13g2_inv_8}}
        # The leaves' slew aim at the slow corner, and the bar that the tree stage holds the clock
        # pins to at the typical corner, 20 ps inside sign-off's 150 ps for the routes to come
        set tree_slow_slew_aim 0.18
        set tree_typical_slew_aim 0.13
        # The SRAM clock pins hang on a branch of their own from the clock port, so that a
        # shallower tree keeps their lead; the stage fails below a mean lead of 0.5 ns (the
        # specification's) or a pin lead under the least that A0 has (run clocks-1).
        set sram_clock_branch 1
        set sram_lead_floor {mean 0.5 pin 0.42}
        # Hold repair pads with delay cells alone, each standing for a string of buffers
        set hold_dont_use {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
    }
    default {
        error "power '$power' is neither base nor lp"
    }
}

# Memory
# One design, two memories, chosen by MEMORY in the environment (make's variable of that name): A0's
# eight 1024-word SRAMs, one a bank in two rows facing one channel, and m512, whose banks each hold
# two 512-word SRAMs in four rows facing two channels (see the specification's section on the
# derivative). m512 takes lp's power settings and derives an outline of its own.
set memory [expr {[info exists ::env(MEMORY)] ? $::env(MEMORY) : "base"}]
switch -- $memory {
    base {
        set macro_count 8
        set macro_rows 2
        set pins_shifted 0
    }
    m512 {
        if {$outline ne "a0" || $grade ne "base" || $power ne "lp"} {
            error "m512 takes lp's settings at the base grade, not outline '$outline', grade '$grade' and power '$power'"
        }
        set outline m512
        set frozen_core_um {}
        set outline_bars {aspect {1.8 2.2} utilization {0.525 0.65}}
        set macro_count 16
        # Rows north to south N1, N2, S1, S2: N1 and N2 face each other across the north channel,
        # S1 and S2 across the south channel, and N2 and S1 stand back to back this far apart.
        set macro_rows 4
        set macro_back_gap 20.0
        # Rows of the end columns between the channels reach this far from the macros, A0's end
        # width; the rest of each end, along the die's edge, is white space.
        set end_rows_width 123.36
        # Clusters of tree sinks no wider than a channel's column piece, and a buffer at least every
        # 500 um, since the tree builder otherwise joined the clock gates of banks in both channels
        # under one leaf, up to 600 um away, with 190 to 250 ps of slew at the typical corner
        lappend power_tree_options -sink_clustering_max_diameter 150 -distance_between_buffers 500
        # A0's pins, in A0's order and spacing: north and south pins move with the macro columns,
        # west and east pins to the middle of the outline, between the channels
        set pins_from {}
        set pins_shifted 1
        set pins_reference [file join [file dirname [info script]] pins_a0.csv]
        set pins_reference_west_x 133.44
        set pins_reference_gap 40.0
        set pins_reference_middle_y 787.94
    }
    default {
        error "memory '$memory' is neither base nor m512"
    }
}

set core_margin_x 10.08
set core_margin_y 11.34
set channel_height 260.0
set macro_gap 40.0
if {$memory eq "m512"} {
    # The gaps between the macro columns carry the nets between the two channels on Metal2 and
    # Metal4; at 40 um they missed about 30 vertical tracks a gap between N2 and S1.
    set macro_gap 80.0
}
set macro_halo 10.0
# Rows above and below the channel at each end, for the channel table and ring node at the west
# end; the output stage at the east end fits the channel's own end.
set end_rows_reach {west 120.0 east 0.0}
if {$memory eq "m512"} {
    # Each channel holds one bank a column and four banks' buses, about half of A0's height
    set channel_height 122.0
}
set site CoreSite
set row_height 3.78
set site_width 0.48

# Pins
set pin_layer_vertical Metal2
set pin_layer_horizontal Metal3

# Power grid
set rail_width 0.44
set strap_layer_h Metal5
set strap_layer_v TopMetal1
set strap_width_h 1.6
set strap_pitch_h [expr {16 * $row_height}]
set strap_width_v 2.2
set strap_pitch_v 37.8
set macro_strap_width 2.0
set macro_strap_pitch 16.0

# Placement
set place_density 0.70
set padded_cells {sg13g2_a22oi_1 sg13g2_nand4_1}
set routability_target 0.7
set signal_layers Metal2-Metal5

# Spares
set spare_reach 60.0

# Spare cluster, one list of cells a row, bottom up; the clk_core flop rides with the gates
# The A21OI stands in for the multiplexer too, and a one-fold buffer drives 300 um across the
# channel with 0.4 ns of slew at the slow corner. One high tie holds every unused input and the
# flop's reset, since a NAND2 or A21OI with one input high still serves as an inverter or NOR2.
set spare_gate_rows {
    {sg13g2_tiehi sg13g2_inv_1 sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_a21oi_1 sg13g2_buf_1}
    {sg13g2_sdfrbpq_1}
}
set spare_ring_rows {
    {sg13g2_tiehi sg13g2_sdfrbpq_1}
}

# Scan
set scan_chains 8
set ring_chain 7
set sync_first_pattern {(^|[./])sync_first(\[\d+\])?($|\$)}
set scan_in_delay_cell sg13g2_dlygate4sd3_1

# Clock trees
# The SRAMs' clock pins lead the registers' mean arrival at the slow corner, to relieve their read
# access and the hold on their inputs together. The trees aim at 0.6 ns, 0.1 ns over the
# specification's 0.5 ns, for a loss to extraction that a clocks report timed without wires had
# shown; with the wires the routed lead is near the stage's own placement estimate (0.53 to
# 0.55 ns on A0, run clocks-1), the shortfall from the aim being the taps that the stage can
# choose. The aim stays as it is, so that the released layouts stay as they are.
set tree_fanout 8
set sram_clock_pins {A_CLK B_CLK}
set sram_clock_lead 0.6
set sram_trunk_buffer sg13g2_buf_8
set sram_clock_buffer sg13g2_buf_4
set sram_tap_strength 4
set sram_stage_delay 0.12
set sram_wire_delay 0.0002
# Hold repair keeps a margin everywhere, and more into the SRAMs, whose 1 ns hold time at the slow
# corner left them 0.34 ns short of the estimates once the routes were extracted.
set hold_margin 0.1
set sram_hold_margin 0.35
# Slew and load repair keeps 20% in hand, because sign-off times the slow corner with 12% more
# wire capacitance than the flow's own extraction.
set slew_margin 20
set cap_margin 20

# Routing
# Metal2 and Metal3 carry the pin access of the rows, so global routing leaves them more room.
# Metal3 is held back by 0.3 only, the kit's general figure, because the supply straps over the
# rows take part of Metal5 and the lane multiplexers in the middle of the channel need the
# horizontal tracks that remain.
set route_adjustments {Metal2 0.65 Metal3 0.3 Metal4 0.15 Metal5 0.15}
set antenna_cell sg13g2_antennanp
set antenna_margin 30
# Buffer for a port net whose antenna the diodes could not mend; it drives up to a millimetre of
# Metal5 along the channel.
set antenna_port_buffer sg13g2_buf_4

# Fill
# Plain fill cells only, since the decap cells break the kit's rule M1.b.
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# -----------------------------------------------------------------------------
# ldec_top.cfg.tcl
# Top level settings by flow stage
# -----------------------------------------------------------------------------

set engines [expr {[info exists ::env(ENGINES)] && $::env(ENGINES) ne "" ? $::env(ENGINES) : 6}]

# Synthesis
set synth_flavours   {RVT LVT}
set synth_period_ps  1000
set synth_adders     none
set synth_blackboxes {ldec_engine}
set synth_parameters [list ENGINES $engines]

# Views of other levels
# The engines are placed from their own abstract, written by the engine's flow of the same revision.
set engine_dir [expr {[info exists ::env(REVISION)] && $::env(REVISION) eq "final" ? "build/ldec_engine_final" : "build/ldec_engine"}]
set level_lefs [list $engine_dir/abstract/ldec_engine.lef]
set level_libs [list \
    ss [list $engine_dir/abstract/ldec_engine_ss.lib] \
    ff [list $engine_dir/abstract/ldec_engine_ff.lib]]

# Floorplan
# Engines stand in two rows with 6 um channels between columns and at the die edge. The upper row is
# mirrored about the x axis, so every engine's port edge faces the 24 um spine between the rows. The core
# ends at the engines' outer edges, so the channels at the die edge are plain routing space. The edges
# are whole sites and rows.
set edge_x_um     6.048
set edge_y_um     6.21
set channel_um    6.048
set spine_um      24.03
set columns       [expr {($engines + 1) / 2}]
set fp_halo       {1.0 1.0}
# The channels between engine columns keep their 4 um rows, so that long nets from the north edge to
# the spine get buffer sites on their way.
set fp_row_min_um 3.0

# The outline follows the engine's abstract, which the floorplan reads before it calls this.
proc fp_outline {} {
    global fp_die fp_core columns edge_x_um edge_y_um channel_um spine_um
    set master [[ord::get_db] findMaster ldec_engine]
    if {$master eq "NULL"} { error "no ldec_engine view is loaded" }
    set width  [ord::dbu_to_microns [$master getWidth]]
    set height [ord::dbu_to_microns [$master getHeight]]
    set die_width  [expr {$columns * $width + ($columns - 1) * $channel_um + 2 * $edge_x_um}]
    set die_height [expr {2 * $height + $spine_um + 2 * $edge_y_um}]
    set fp_die  [list 0 0 $die_width $die_height]
    set fp_core [list $edge_x_um $edge_y_um [expr {$die_width - $edge_x_um}] [expr {$die_height - $edge_y_um}]]
}

# Engine e stands in column e / 2 from the west, as the spine's register stages assume: even engines in
# the upper row, odd ones in the lower. With 7 engines the lower row's east place is left to the collector.
set fp_macros {}
for {set engine 0} {$engine < $engines} {incr engine} {
    set column [expr {$engine / 2}]
    set upper  [expr {$engine % 2 == 0}]
    if {$column == 0} {
        set anchor_x west
    } elseif {$column == $columns - 1} {
        set anchor_x east
    } else {
        # An anchor names the instance as the database spells it, with its brackets escaped.
        set anchor_x [list east_of "g_engine\\\[[expr {2 * ($column - 1)}]\\\].u_engine" $channel_um]
    }
    lappend fp_macros "g_engine\[$engine\].u_engine" ldec_engine $anchor_x \
        [expr {$upper ? "north" : "south"}] [expr {$upper ? "MX" : "R0"}]
}

# Ingress pins on the west edge, result pins on the east, both centred on the spine, and clocks, AHB
# and scan on the north. Each engine's chain ends stand above its own column, since the chains run at the
# mission budget into the engines' registered scan pins. The clock enters over the channel west of the
# middle, the one nearest the edge's centre, and the AHB and the shared chains fill the gaps between the
# columns' scan pins.
proc column_fraction {column} {
    global columns
    return [expr {($column + 0.5) / $columns}]
}
set fp_pins [list \
    {west  M4 0.40 0.60 {in_valid in_first in_retry in_tag[*] in_mask[*] in_llr[*] in_ready}} \
    {east  M4 0.42 0.58 {out_ready out_valid out_pass out_last out_tag[*] out_side[*] out_data[*]}}]
for {set column 0} {$column < $columns} {incr column} {
    set names {}
    foreach engine [list [expr {2 * $column}] [expr {2 * $column + 1}]] {
        if {$engine >= $engines} continue
        for {set bit [expr {4 * $engine}]} {$bit < 4 * $engine + 4} {incr bit} {
            lappend names "scan_in\[$bit\]" "scan_out\[$bit\]"
        }
    }
    set centre [column_fraction $column]
    lappend fp_pins [list north M5 [expr {$centre - 0.04}] [expr {$centre + 0.04}] $names]
}
set shared_scan {}
for {set bit [expr {4 * $engines}]} {$bit < 4 * $engines + 4} {incr bit} {
    lappend shared_scan "scan_in\[$bit\]" "scan_out\[$bit\]"
}
set west_gap [list [expr {[column_fraction 0] + 0.05}] [expr {[column_fraction 1] - 0.05}]]
set east_gap [list [expr {[column_fraction [expr {$columns - 2}]] + 0.05}] [expr {[column_fraction [expr {$columns - 1}]] - 0.05}]]
set channel  [expr {1.0 / $columns}]
lappend fp_pins \
    [list north M5 [lindex $west_gap 0] [expr {$channel - 0.02}] {scan_en scan_mode rst_n}] \
    [list north M5 $channel $channel {clk}] \
    [list north M5 [expr {$channel + 0.01}] [expr {$channel + 0.015}] {hclk hresetn}] \
    [list north M5 [expr {$channel + 0.025}] [lindex $west_gap 1] {hsel hwrite hready htrans[*] hsize[*] haddr[*] hwdata[*]}] \
    [list north M5 [lindex $east_gap 0] [expr {[lindex $east_gap 0] + 0.04}] $shared_scan] \
    [list north M5 [expr {[lindex $east_gap 0] + 0.05}] [lindex $east_gap 1] {hreadyout hresp hrdata[*]}]

# Scan
set scan_exclude {*stage1_q* u_core_reset_sync.*}
set scan_chains {}
for {set chain 0} {$chain < 4} {incr chain} {
    set bit [expr {4 * $engines + $chain}]
    lappend scan_chains [list "scan_in\[$bit\]" "scan_out\[$bit\]"]
}

# Power grid
# M7 straps land on the engines' M6 pins, and M8 and M9 carry power alone. The M9 straps, 40 um apart
# for each rail, are the supply pins that the bumps feed. The cut pitches keep the upper vias apart by
# the deck's spacing (V6 cuts 0.34 um apart across an M7 strap, since 34 nm breaks V6.S.1-2-3).
# The M8 straps of the two rails stand 20 um apart, so that each rail's bumps, which alternate along
# the M9 straps, lie over one of its own M8 straps. With 2.4 um between them, every VSS bump sat between
# two VSS M8 straps, its current ran up to 10 um along M9, and VSS read 3.19% against 1.50% on VDD
# with the engine's current spread over its pins (replay of run 36, record 011). The M5 straps repeat every 2.7 um, as
# in the engine, so that every channel between engine columns (4 um clear of the grid's halo) holds
# both rails: at 5.4 um a row segment in one channel had no VSS strap and read 2.8% (run 36).
set pdn_pin_layers  M9
set pdn_macro_halo  {1.0 1.0 1.0 1.0}
set pdn_straps {
    M5  0.120  0.072   2.7   0.300
    M6  0.288  0.096   5.4   0.513
    M7  0.544  0.192  10.8   2.000
    M8  1.600 18.400  40.0   4.000
    M9  1.600  2.400  40.0   4.000
}
set pdn_connects {
    M1  M2  -
    M2  M5  -
    M5  M6  -
    M6  M7  {0.34 0.08}
    M7  M8  -
    M8  M9  0.114
}
set pdn_macro_straps {}
set pdn_blocks  {ldec_engine}
set pdn_block_straps {
    M7  0.544  0.192  10.8  2.000
}
set pdn_block_connects {
    M6  M7  {0.34 0.08}
    M7  M8  -
}

# Bumps on the M9 straps, 16 um pads at a 40 um pitch for each rail, feed the grid in sign-off.
set bump_layer    M9
set bump_pitch_um 40.0
set bump_pad_um   16.0
set bump_step_um  4.0
set bump_file     signoff/ldec_top.bumps.toml

# Placement
set place_density            0.55
set place_padding            1
set place_timing_driven      1
set place_routability_driven 0
set place_slew_margin        20
set place_cap_margin         20
set place_setup_margin       0
set place_slvt_max_pct       32
set scan_band_um             20.0
# Port buffers stay at their pins through global placement. With the register banks gated, each
# hwdata bit's loads are three gates in the spine, and the placer drew its buffer there, 150 um from
# the north pin; the external driver then drove the whole wire, input26/A read 720 ps of slew before
# the ECO, and no repeater path from the pin through the rows was found (run 122). hrdata[29]'s buffer
# sat in the spine likewise and its pin read 334.7 ps after the ECO (run 123).
set input_buffers_at_pins    1
set output_buffers_at_pins   1
# Nets longer than this get repeaters in the channels and the spine. A repeater that lands over an
# engine may travel far to the nearest row (the default of 27 um left one unplaced in run 27, and
# another in run 37).
set repair_max_wire_um         180
set place_max_displacement_um  {400 300}
# Spare clusters go on a grid over the spine and at both ends of each channel between engine columns,
# within spare_reach_um of the core edge, where the north pins' port logic stands. The channels' middles
# carry only repeaters. The reach and margin are as in the engine.
set spare_prefix    spare_
set spare_reach_um  20.0
set spare_margin_um 2.0
proc spare_regions {} {
    global spare_reach_um
    set block [ord::get_db_block]
    set core  [$block getCoreArea]
    set lower {}
    set upper {}
    set columns {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        if {[$box yMin] + [$box yMax] < [$core yMin] + [$core yMax]} {
            lappend lower [$box yMax]
        } else {
            lappend upper [$box yMin]
        }
        dict set columns [$box xMin] [$box xMax]
    }
    set regions [list spine [lmap value [list [$core xMin] [tcl::mathfunc::max {*}$lower] [$core xMax] \
        [tcl::mathfunc::min {*}$upper]] { ord::dbu_to_microns $value }]]
    set starts [lsort -integer [dict keys $columns]]
    set depth  [expr {round($spare_reach_um * [$block getDbUnitsPerMicron])}]
    for {set column 1} {$column < [llength $starts]} {incr column} {
        set west [dict get $columns [lindex $starts [expr {$column - 1}]]]
        set east [lindex $starts $column]
        foreach {end bottom top} [list south [$core yMin] [expr {[$core yMin] + $depth}] \
                                       north [expr {[$core yMax] - $depth}] [$core yMax]] {
            lappend regions channel_${column}_$end [lmap value [list $west $bottom $east $top] {
                ord::dbu_to_microns $value }]
        }
    }
    return $regions
}

# Clock tree
# clk runs from its pin over the middle channel to the spine and along it. The engines' clock pins are
# sinks of the same tree, balanced early by the insertion delay that their views give, so that the spine
# registers and the engines' port registers are clocked together.
set cts_buffer         BUFx12_ASAP7_75t_R
set cts_wire_layer     M5
set cts_apply_ndr      none
set cts_sram_pins      {}
# Leaf clusters are kept small, since the first tree left 171 ps of clock slew at TT on a long leaf over
# the ingress registers at the spine's west end (record 009). The trunk is buffered every 60 um: without it the output
# registers stood 64 ps after the mean (run 29), and at 30 um the ingress registers 68 ps (run 34).
set cts_cluster_size        12
set cts_cluster_diameter_um 25
set cts_buffer_distance_um  60
set cts_rehang_branch_sinks 1
# Register bank gates hang from the tree after it is built (run 108: built with it, they put every
# register branch four levels deeper).
set cts_bank_gate ICGx1_ASAP7_75t_R
# Each engine's clock pin gets a buffer of its own: on the builder's shared branch net it saw 150 ps of
# slew at SS, and flat timing read -11.8 ps inside engine 4 (run 41). With the buffers a trial read
# +11.5 ps inside the engines (record 011).
set cts_block_clock_buffers 1
# The engines' branch is mostly wire (240 um unbuffered from the clk pin to the tree's root, then about
# 100 um to each engine's buffer), and the registers' branch mostly buffers, so a balance at SS leaves
# the engines' registers late at FF. In the final top of release run 140 engine 4's clock pin read
# 312 ps at FF and its registers stand about 205 ps behind it, where the top's registers read 409 ps,
# so each path into an engine needs delay for hold (the view's hold time at an ld_llr pin is 154 to
# 161 ps at FF). There the routed paths into the engines kept 190 ps of setup slack at SS, and those
# out of them 57 ps of hold slack at FF and 96 ps at SS. The final revision's engines stand 60 ps
# earlier at SS, about two register-root buffers, or some 34 ps at FF.
if {[info exists ::env(REVISION)] && $::env(REVISION) eq "final"} {
    set cts_block_early_ps 60
}
set cts_setup_margin   0
set cts_hold_margin    10
set cts_buffer_max_pct 20

# Routing
# Top signals use M2 to M7. M8 and M9 carry power alone.
set route_signal_layers M2-M7
set route_clock_layers  M4-M7
set route_adjustments {
    M2  0.50
    M3  0.30
    M4  0.25
    M5  0.25
    M6  0.25
    M7  0.25
}
# With the spare clusters in the spine, the base top's incremental route after electrical repair
# overflowed M4 by one track on six gcells along the upper engines' port edge (x 266 to 279 um,
# y 168 um), so the base revision leaves M4 a little more room. The final top routed at 0.25.
if {![info exists ::env(REVISION)] || $::env(REVISION) ne "final"} {
    dict set route_adjustments M4 0.20
}
# Repair on global-route wires at a 20% slew margin left 15 pins up to 353 ps after detailed routing
# (limit 320, run 36), so the margin is 35%.
set route_slew_margin        35
set route_cap_margin         10
set route_setup_repair       1
set route_setup_margin       10
# Routed wires left out_ready into out_last short of hold (-19.0 ps at FF in run 31), so hold is
# repaired here with 25 ps to spare.
set route_hold_margin        25
# Detailed routing brought the engines' clock pins later at FF than global route had estimated them,
# most of it on the clk pin's net and the branches: over the 498 engine input pins then under 80 ps,
# hold fell by 21 to 54 ps (median 26 ps) in the final top of release run 140, where the ECO then put
# 173 delay cells at ld_llr pins in the spine and routing left 21 markers beside them. In the final
# revision each engine input pin is held to 35 ps more here, by delay cells at the pin, placed before
# detailed routing.
if {[info exists ::env(REVISION)] && $::env(REVISION) eq "final"} {
    set route_hold_block_margin 35
}
set route_hold_cells {
    HB4xp67_ASAP7_75t_R 37 75  HB3xp67_ASAP7_75t_R 28 57  HB2xp67_ASAP7_75t_R 20 41  HB1xp67_ASAP7_75t_R 13 27
}
set route_buffer_max_pct     20
set route_antenna_iterations 5
set route_antenna_margin     20
# Decap cells fill the room that placement leaves in the rows, before detailed routing.
set route_decap_cells {
    DECAPx10_ASAP7_75t_R DECAPx6_ASAP7_75t_R DECAPx4_ASAP7_75t_R DECAPx2_ASAP7_75t_R DECAPx1_ASAP7_75t_R
}

# Detailed routing
set route_end_iteration 64

# ECO
# The last setup misses are repaired on the routed database, from its extracted parasitics, by moving
# the cells of the worst paths to faster threshold flavours.
set eco_setup_margin  5
set eco_rounds        6
set eco_paths         400
set eco_slvt_max_pct  30
# The routed tree left the ingress registers up to 52 ps after the clk mean at SS (limit 50, 5% of the
# period) and the output registers up to 31 ps (run 36). Both ends were late at FF as well, where
# out_ready into out_last missed hold by 9.7 ps (run 36). Their leaf buffers move to faster flavours while they stand
# over 3.5% of the period late. Hold endpoints left under 5 ps get delay cells at their own pins, and
# repeaters still over the slew limit in their fastest flavour a larger size, both placed and routed
# by the ECO. The delays are as for route_hold_cells. In the final top the sizes leave 27 pins over
# (623 ps at most, run 44) where 40 were over without them (714 ps, run 45): those nets are wires of
# about 217 um from a port on the north edge down a channel behind one repeater (run 40), which a size cannot
# make fast enough. The ECO's figures come within a few ps of
# sign-off's once it reads the SDC after the parasitics; at a 12 ps margin, 10 endpoints already
# between 7 and 12 ps took cells, and the router left three shorts beside them that four more routes
# did not clear (run 43).
set eco_port_offset_pct 3.5
set eco_resize          1
set eco_hold_margin     5
set eco_hold_block_margin 10
set eco_hold_port_offset  1
# Each engine output's load budget is the engine SDC's set_load, which the engine's sign-off assumed.
# A net over 90% of its budget gets a buffer at the engine pin, where the path keeps 30 ps of setup
# slack above the margin: in the base top of release run 96, engine 3's ul_pass read 11.29 fF against
# 10, its first load a buffer 44 um from the pin (395.6 ps of setup slack).
set eco_block_load_sdc      constraints/ldec_engine.func.sdc
set eco_block_load_share    0.9
set eco_block_load_slack_ps 30
set eco_block_load_cell     BUFx4f_ASAP7_75t_L
set eco_hold_window_um  4.0
set eco_hold_cells      $route_hold_cells
# A net whose far loads stand together more than 120 um from its driver, or whose output port stands
# that far, and that sees more than 250 ps of slew gets repeaters at most 120 um apart along a path
# through the channels and the spine, the last within 40 um of a port. In the final top one repeater
# halfway on each net over the limit left 16 pins over (run 47), and one more at each long input port
# 18 (run 48), where the repeaters' own wires of 170 um down a channel and the nets beside the new
# cells, rerouted longer (hrdata[27] from 283 to 394 ps), missed; hence the threshold under the limit.
# The SDC's slew limit now holds at the ports and the engines' input pins, which their views left
# without one: the base top read 450 ps at engine 5's scan_in[2] and 414.6 ps at an hrdata port, and the
# final top 711 ps at hrdata[2], whose output buffer stood in the spine 153 um from its pin (run 60 and
# release run 58, read again with the limit). Both revisions take the repeaters now; the base's trial of
# record 012 (20 engine-input nets, DRT-1231, then 919 markers after the retry) runs again here with
# the port nets and the limit in the SDC. A second pass takes up what the first leaves, from its own
# extraction.
set eco_split_um      120
set eco_split_slew_ps 250
# A net of a clock tree takes repeaters only over the specification's limit.
set eco_tree_split_slew_ps 320
set eco_split_cell      BUFx6f_ASAP7_75t_L
set eco_passes          2

# Power recovery
# Not set: the top's own cells draw 6.55 mW of its figure, and its power follows the engines'.

# Fill
# Each threshold flavour needs fillers of its own implant.
set fill_cells {
    FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
    FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
}

# Plan
set plan_util_pct   {5 60}
set plan_top_layer  M7

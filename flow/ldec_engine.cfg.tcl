# -----------------------------------------------------------------------------
# ldec_engine.cfg.tcl
# Engine partition settings by flow stage
# -----------------------------------------------------------------------------

# Synthesis
set synth_flavours   {RVT LVT}
set synth_period_ps  1000
# Adders are left to ABC, since the kit's full-adder map made the write-back sums slower.
set synth_adders     none
set synth_blackboxes {}
set synth_parameters {}

# Views of other levels
set level_lefs {}
set level_libs {ss {} ff {}}

# Floorplan
# V2C and minima stand below the APP memories on the west and east edges, so that every 64x256 SRAM
# faces the lanes across the whole centre and no pin edge faces another macro or a narrow channel.
# The SRAMs are turned upside down (R180 west, MX east): lane 0's bits then lie at the north end of
# each pin group, as the lanes run from the port edge. Stacked SRAMs stand 22 and 23 M4 tracks apart,
# since the M4 access to a lower SRAM's top pin broke spacing to the obstruction of one abutting it
# (run 16). Whole tracks keep every pin on its track, and the two gaps add up to 8 rows, so that the
# columns fill the 528 rows exactly. The width is the one at which the final revision's estimated cell
# area fills 48% of the core less the macros (2,828 sites).
set fp_die         {0 0 152.712 144.72}
set fp_core        {1.08 1.08 151.632 143.64}
# Rows stop 2 um beside a macro and 2.4 um above it. The grid's straps above a macro start 2.3 um over
# it, and a row above the sign memories, whose rail no strap crossed, read 5.3 mV on VSS (run 26).
set fp_halo        {2.0 2.4}
set fp_row_min_um  14
# Clock gates stand beside these macro pins.
set fp_sram_gate_pins {clk rclk wclk}

# The sign memories stand back to back at the middle of the south edge, pins facing the lanes.
set fp_macros {
    u_v2c.u_ram     fakeram7_64x256     west            south                   R180
    u_app0.u_ram    fakeram7_64x256     west            {above u_v2c.u_ram 1.056}    R180
    u_app1.u_ram    fakeram7_64x256     west            {above u_app0.u_ram 1.104}   R180
    u_minima.u_ram  fakeram7_64x256     east            south                   MX
    u_app2.u_ram    fakeram7_64x256     east            {above u_minima.u_ram 1.056} MX
    u_app3.u_ram    fakeram7_64x256     east            {above u_app2.u_ram 1.104}   MX
    u_sign0.u_ram   fakeregfile_128x64  {centre -4.18}  south                   R0
    u_sign1.u_ram   fakeregfile_128x64  {centre 4.18}   south                   MY
}

# Every port lies on the north edge, which faces the top's spine. The clock enters at its middle.
set fp_pins {
    {north M5 0.03 0.12 {scan_in[*] scan_en rst_n cfg_max_iter[*] cfg_early_stop cfg_threshold[*]}}
    {north M5 0.14 0.49 {ld_valid ld_first ld_tag[*] ld_llr[*]}}
    {north M5 0.50 0.50 {clk}}
    {north M5 0.51 0.86 {ld_credit ul_req ul_grant ul_ready ul_valid ul_pass ul_last ul_data[*] ul_side[*] ul_tag[*]}}
    {north M5 0.88 0.97 {st_busy scan_out[*]}}
}

# Power grid
# A cell's supply rails (M1 and M2, 28 ohm/um together) reach an M5 strap within 1.35 um at the 2.7 um
# pitch. At 5.4 um a clock buffer 4.5 um along a rail from its strap read 5.1 mV (run 26). The grid
# stops 1 um from a macro, inside the 2 um that cuts the rows, so that the rows beside and above a macro
# keep their straps.
set pdn_pin_layers  M6
set pdn_macro_halo  {1.0 1.0 1.0 1.0}
set pdn_straps {
    M5  0.120  0.072  2.7  0.300
    M6  0.288  0.096  5.4  0.513
}
set pdn_connects {
    M1  M2  -
    M2  M5  -
    M5  M6  -
}
# Over the memories the M5 straps are denser and wider, since a macro draws its current through the vias
# from M5 to its M4 rails (Section 10 of the specification). Width, spacing and pitch in um.
set pdn_macro_straps {
    fakeregfile_128x64 {M5  0.312  0.072  1.200  0.300}
    fakeram7_64x256    {M5  0.216  0.072  2.700  0.300}
}
set pdn_blocks         {}
set pdn_block_straps   {}
set pdn_block_connects {}

# Placement
# A target density of 0.6 spreads the cells over the centre instead of packing the lanes at 0.7 and
# leaving the rest empty.
set place_density            0.60
set place_padding            1
set place_timing_driven      1
set place_routability_driven 0
set place_slew_margin        20
set place_cap_margin         20
set place_setup_margin       0
set place_slvt_max_pct       32
# A net of many loads spread across the lanes can pass its slew at placement and break it after
# routing, so repair splits every net above this fanout.
set repair_max_fanout        24
# The ul_tag pins lie above the north-east SRAM, and the placer had left their buffers near the
# registers, 50 um from the pins, so each port net crossed the top rows and needed a larger driver in
# the ECO, whose reroute then shorted beside it (final engine, run 87).
set output_buffers_at_pins   1
set scan_band_um             6.0
# Spare clusters go on a grid over every row of the core, that is the lanes between the SRAM columns.
# No row may lie farther than spare_reach_um from a cluster. The grid is planned spare_margin_um closer,
# which legalisation may take up.
set spare_prefix    spare_
set spare_reach_um  20.0
set spare_margin_um 2.0
proc spare_regions {} {
    set core [[ord::get_db_block] getCoreArea]
    return [list lanes [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] {
        ord::dbu_to_microns $value }]]
}

# Scan
set scan_exclude {*stage1_q* *reset_sync*}
# The scan ports' buffers start at their pins. Started beside the flop that each served, scan_out[0]'s
# drove a wire across the lanes to its pin and read 439 ps of slew at its 45 fF budget (run 81).
set scan_buffers_at_pins 1
set scan_chains  {
    {scan_in[0] scan_out[0]}
    {scan_in[1] scan_out[1]}
    {scan_in[2] scan_out[2]}
    {scan_in[3] scan_out[3]}
}

# Clock tree
# Tree wires are estimated on M5, the layer they take, in place of the platform's 51 ohm/um average.
# Root nets get no non-default rule, since repair after the tree can then stop at ODB-0445.
set cts_buffer         BUFx12_ASAP7_75t_R
set cts_wire_layer     M5
set cts_apply_ndr      none
# One strap pitch of the core grid.
set cts_rail_end_um    2.7
set cts_sram_pins      {clk rclk wclk}
set cts_sram_gate      ICGx8DC_ASAP7_75t_R
# Each macro clock pin's arrival after the registers' mean, SS and FF in ps, in release 1.3's tree at
# this stage (run 101's 5_1_cts.odb, runs/sram_arrival.tcl). No gated pin may come later.
set cts_sram_offset_ps {
    u_app0.u_ram/clk    {18.0 11.8}
    u_app1.u_ram/clk    { 1.2  1.4}
    u_app2.u_ram/clk    {40.3 31.3}
    u_app3.u_ram/clk    {26.3 17.5}
    u_minima.u_ram/clk  {52.8 42.0}
    u_v2c.u_ram/clk     {37.7 30.4}
    u_sign0.u_ram/rclk  {45.2 29.9}
    u_sign0.u_ram/wclk  {45.1 29.8}
    u_sign1.u_ram/rclk  {61.3 43.6}
    u_sign1.u_ram/wclk  {61.2 43.5}
}
# Setup read -1.5 ps after the tree and -62.0 ps at global route (runs 12 and 13), so it is repaired here
# with a margin. Repair at global route had not ended its first pass after 15 minutes (run 13).
set cts_setup_margin   50
# A hold margin of 25 ps here added 4,344 delay cells against about 1,900, most of them on register
# paths, and took the engine to 48.0% before routing (run 25). The tree keeps 10 ps and global route
# adds the rest.
set cts_hold_margin    10
set cts_buffer_max_pct 20

# Routing
# Signals stay at or below M6, whose straps are the engine's supply pins and which the top crosses on M7.
set route_signal_layers M2-M6
set route_clock_layers  M4-M6
set route_adjustments {
    M2  0.50
    M3  0.30
    M4  0.25
    M5  0.25
    M6  0.25
}
set route_slew_margin        20
set route_cap_margin         10
# Flat timing of the top read hold 15 ps worse inside an engine than the engine alone (record 008), whose
# routed hold at FF was 3.6 ps with 10 ps here (run 23), so the margin was 15 ps. Since each engine's clock pin has a buffer of its own
# at the top (record 011), flat timing reads +5.8 ps at FF inside the engines against the engine's own
# +4.8 ps, and the base takes 10 ps again: 348 fewer delay cells at this stage, utilization 45.8% against
# 46.1% and the plan's 44 +- 2%, with the same routed hold at FF (+4.8 ps, record 012). The final
# revision keeps 15 ps (46.3% against its 48 +- 2%).
set route_hold_margin [expr {[info exists ::env(REVISION)] && $::env(REVISION) eq "final" ? 15 : 10}]
# In the final revision repair at global route stopped at +2.3 ps, and routing left an SRAM input 8.4 ps
# short of hold at FF (record 010), so there each endpoint that repair leaves gets delay cells at its own
# pin.
if {[info exists ::env(REVISION)] && $::env(REVISION) eq "final"} {
    set route_hold_cells {
        HB4xp67_ASAP7_75t_R 37 75  HB3xp67_ASAP7_75t_R 28 57  HB2xp67_ASAP7_75t_R 20 41  HB1xp67_ASAP7_75t_R 13 27
    }
}
set route_buffer_max_pct     20
set route_antenna_iterations 5
set route_antenna_margin     20
# Decap cells fill the room that placement leaves in the rows, before detailed routing, so that the
# router sees them. The fillers of the last stage close the gaps narrower than the smallest.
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
# Hold endpoints left under eco_hold_margin after routing get delay cells at their own pins, placed and
# routed by the ECO, as in the top. With the spare flops on the tree the base engine's routed hold at
# FF came to +0.2 ps (u_ctrl.step_q[2] into u_writeback.delta_sum_q[0][19]/SI, 44 ps of clock skew),
# where it was +4.8 ps without them. The delays are at FF and SS in ps, as for route_hold_cells.
set eco_hold_margin    5
set eco_hold_window_um 4.0
set eco_hold_cells {
    HB4xp67_ASAP7_75t_R 37 75  HB3xp67_ASAP7_75t_R 28 57  HB2xp67_ASAP7_75t_R 20 41  HB1xp67_ASAP7_75t_R 13 27
}
# A port buffer over the slew limit in its fastest flavour takes a larger size. With the output load
# budgets, ul_tag[14]'s BUFx2 read 333.2 ps at its 50 fF after routing (run 84).
set eco_resize 1

# Power recovery
# The final engine drew 62.27 mW on sign-off's workload against the 62.0 mW goal (release 1.7, with
# the 8-bit APP). After the ECO its logic cells move to slower threshold flavours, which switch with
# less internal power, where every path through a changed cell keeps 10 ps of setup at SS and 5 ps of
# hold, and its driver's slew stays within 94% of the limit (recover.tcl). The thresholds are the setup
# slack over which a cell moves one flavour in each round. The base engine meets the goal as built
# (61.68 mW) and is left as it is.
if {[info exists ::env(REVISION)] && $::env(REVISION) eq "final"} {
    set recover_setup_margin 10
    set recover_hold_margin  5
    set recover_slew_pct     94
    set recover_thresholds   {200 120 80 50 30 20}
}

# Fill
# Plain fillers only, since decap cells placed after routing can break spacing to the wires.
# Each threshold flavour needs fillers of its own implant.
set fill_cells {
    FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
    FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
}

# Cut count
# The lanes fill the centre between the SRAM columns. Each lane owns 8 bits of a 1-port SRAM word in
# order, and bit r of each 32-bit half of a sign word.
set cut_lane_area  {36.33 1.08 116.38 143.64}
set cut_lane_grid  {4 8}
set cut_lanes      32
set cut_steps      8
set cut_layers     {M2 M3 M4 M5 M6}
set cut_guide_pct  85
set cut_buses {
    fakeram7_64x256     {rd_out lane_major wd_in lane_major}
    fakeregfile_128x64  {rdata_out lane_minor wdata_in lane_minor wmask_in lane_minor}
}
set cut_ports    {ld_llr 7 ul_data 1}
set cut_rotators {3 8 4 1}

# Plan
# The base engine fills 45.8% of the core less the macros (run 73), and the final revision 46.3% (run 75).
set plan_util_pct   {35 60}
set plan_top_layer  M6

# Abstract
# The top's drop analysis draws a hardened block's current at the centre of each shape of its supply
# pins. Given as whole M6 straps, an engine's 110 mA entered the top's grid on one line down its middle
# and read 6.7% (VDD) and 9.1% (VSS) at the engine (top run 36). The abstract therefore gives each strap
# as segments one M7 pitch of the top long, which spreads the current over the engine as its cells draw
# it. The cuts lie 0.5 um past each multiple of 10.8 um from the engine's west edge, which falls between
# the top's M7 strap pairs over all three engine columns (x = 6.048, 164.832 and 323.568 um), so that no
# top via straddles a cut. The metal is the same; only the pin's description changes.
set abstract_pin_segment_um        10.8
set abstract_pin_segment_offset_um 0.5

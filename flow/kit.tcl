# -----------------------------------------------------------------------------
# kit.tcl
# ASAP7 views and cells shared by every stage
# -----------------------------------------------------------------------------

set kit_dir     $::env(FLOW_HOME)/platforms/asap7
set kit_lib_dir $kit_dir/lib/NLDM
set kit_lef_dir $kit_dir/lef

# Technology and cells
set kit_tech_lef  $kit_lef_dir/asap7_tech_1x_201209.lef
set kit_cell_lefs [list \
    $kit_lef_dir/asap7sc7p5t_28_R_1x_220121a.lef \
    $kit_lef_dir/asap7sc7p5t_28_L_1x_220121a.lef \
    $kit_lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef]
set kit_site      asap7sc7p5t
set kit_row_um    0.270
set kit_site_um   0.054

# Liberty by corner and threshold flavour
proc kit_libs {corner flavours} {
    global kit_lib_dir
    set files {}
    foreach vt $flavours {
        lappend files \
            $kit_lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
            $kit_lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz \
            $kit_lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz \
            $kit_lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
            $kit_lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    }
    return $files
}

# SRAM macros (typical views only)
set kit_macros     {fakeram7_64x256 fakeregfile_128x64}
set kit_macro_lefs [lmap macro $kit_macros { string cat $kit_lef_dir/$macro.lef }]
set kit_macro_libs [lmap macro $kit_macros { string cat $kit_lib_dir/$macro.lib }]

# Cell choices
# The xp cells are barred to ease congestion, except the HB delay cells that hold repair at the SRAM inputs needs.
# DFFHQx4 has no scan twin, so no flop may map to it.
set kit_dont_use   {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* SDF* ICG*}
set kit_allow      {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
set kit_tie_hi     {TIEHIx1_ASAP7_75t_R H}
set kit_tie_lo     {TIELOx1_ASAP7_75t_R L}
set kit_tap        TAPCELL_ASAP7_75t_R
set kit_tap_um     25
set kit_driver     BUFx4_ASAP7_75t_R
set kit_scan_flop  {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set kit_lockup     DLLx1_ASAP7_75t_R
# Repair may upsize a lockup latch, so checks know it by its family.
set kit_lockups    DLLx*_ASAP7_75t_*
set kit_adder_map  $kit_dir/yoSys/cells_adders_R.v

# Platform scripts used in place
set kit_rc_tcl     $kit_dir/setRC.tcl
set kit_tracks_tcl $kit_dir/openRoad/make_tracks.tcl

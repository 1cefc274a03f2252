# -----------------------------------------------------------------------------
# ldec_engine.a.cfg.tcl
# Engine candidate a: the first 150 um outline
# -----------------------------------------------------------------------------

source flow/ldec_engine.cfg.tcl

# Floorplan
# The same macro arrangement in a 150 um by 120 um outline, with a narrower channel between V2C and minima.
set fp_die  {0 0 150.012 120.015}
set fp_core {1.08 1.08 148.932 118.935}

# Cut count
set cut_lane_area {36.33 51.8 113.68 118.8}

# -----------------------------------------------------------------------------
# ldec_engine.c.cfg.tcl
# Engine candidate c: sign memories at the port edge
# -----------------------------------------------------------------------------

source flow/ldec_engine.cfg.tcl

# Floorplan
# As the chosen floorplan, with the sign memories moved from above V2C and minima to the port edge.
set fp_macros {
    u_app1.u_ram    fakeram7_64x256     west                           north                        MY
    u_app0.u_ram    fakeram7_64x256     west                           {below u_app1.u_ram}         MY
    u_app3.u_ram    fakeram7_64x256     east                           north                        R0
    u_app2.u_ram    fakeram7_64x256     east                           {below u_app3.u_ram}         R0
    u_v2c.u_ram     fakeram7_64x256     {east_of u_app0.u_ram 4.0}     south                        MY
    u_minima.u_ram  fakeram7_64x256     {west_of u_app2.u_ram 4.0}     south                        R0
    u_sign0.u_ram   fakeregfile_128x64  {aligned_east u_v2c.u_ram}     north                        MY
    u_sign1.u_ram   fakeregfile_128x64  {aligned_west u_minima.u_ram}  north                        R0
}

# ------------------------------------------------------------------------------
# ldec_top.toml
# Top level sign-off configuration
# ------------------------------------------------------------------------------

include = ["signoff/ldec_top.limits.toml", "signoff/ldec_top.bumps.toml"]
design  = "designs/ldec_top.json"

[files]
synth = "build/ldec_top/1_synth.v"
odb   = "build/ldec_top/final.odb"
gds   = "build/ldec_top/final.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/ldec_top.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/ldec_top.shift.sdc"]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

[[macro]]
name  = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

# The engine's LEF and Liberty are committed copies of the views written from its routed layout, one
# session for each corner. Its GDS comes from the engine's own build.
[[macro]]
name = "ldec_engine"
lef  = "views/ldec_engine.lef"
gds  = "build/ldec_engine/final.gds"
lib  = { slow = "views/ldec_engine_ss.lib", typical = "views/ldec_engine_tt.lib", fast = "views/ldec_engine_ff.lib" }

[[rebuilt]]
committed = "views/ldec_engine.lef"
built     = "build/ldec_engine/abstract/ldec_engine.lef"

[[rebuilt]]
committed = "views/ldec_engine_*.lib"
built     = "build/ldec_engine/abstract/ldec_engine_*.lib"

# ------------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_cfg_cross.request_q", "u_cfg_cross.acknowledge_q", "u_cfg_cross.need_q", "u_status_cross.request_q", "u_status_cross.acknowledge_q"]
reason = "handshake toggles and the need flag of the configuration and status crossings, each into a two-flop synchroniser"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_core_reset_sync.stage1_q", "u_core_reset_sync.stage2_q"]
modes  = ["func"]
reason = "the core reset asserts asynchronously and is released through its synchroniser"

[[crossing]]
scheme = "qualified"
from   = ["u_cfg_cross.hold_q"]
to     = ["cfg_early_stop", "cfg_max_iter", "cfg_threshold"]
reason = "held configuration word, loaded into the core shadow on the synchronised request"

[[crossing]]
scheme = "qualified"
from   = ["u_status_cross.clear_hold_q"]
to     = ["u_status_cross.clear_taken_q"]
reason = "held clear bit, taken into the core domain on the synchronised request"

[[crossing]]
scheme = "qualified"
from   = ["u_status_cross.hold_q"]
to     = ["snapshot_busy", "snapshot_flagged_bytes", "snapshot_rows_cut", "snapshot_rows_fail", "snapshot_rows_in", "snapshot_rows_pass"]
reason = "held counter snapshot, copied into the hclk domain on the synchronised acknowledge"

[[crossing]]
scheme = "other"
from   = ["g_engine[*].u_engine.ul_side"]
to     = ["u_collect.beat_side_q", "u_spine.mid_side_q"]
reason = "the base engine drives ul_side constant low, so its timing model has no clock arc for it and the side bits carry no data; the final engine registers ul_side and the final top times it"

[[crossing]]
scheme = "other"
from   = ["scan_in"]
to     = ["g_engine[*].u_engine.scan_in"]
reason = "scan_in is read only while scan_en is 1; in mission mode the chain heads' scan multiplexers select D, so their setup is cut there and timed in the shift mode"

# ------------------------------------------------------------------------------
# Structure
# ------------------------------------------------------------------------------

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latch where the last shared chain passes from clk to hclk registers"

[[allow]]
what   = "constant_output"
names  = ["hreadyout", "hresp"]
reason = "the AHB-Lite slave inserts no wait state and never answers with an error"

[[allow]]
what   = "unread_input"
names  = ["haddr[0]", "haddr[1]", "hsize", "htrans[0]", "hwdata[5]", "hwdata[6]", "hwdata[7]", "hwdata[14]", "hwdata[15]", "hwdata[16]", "hwdata[17]", "hwdata[18]", "hwdata[19]", "hwdata[20]", "hwdata[21]", "hwdata[22]", "hwdata[23]", "hwdata[24]", "hwdata[25]", "hwdata[26]", "hwdata[27]", "hwdata[28]", "hwdata[29]", "hwdata[30]", "hwdata[31]"]
reason = "registers are word aligned and written whole, htrans[1] alone tells an active transfer, and the unread write data bits are reserved register bits"

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and the chains stitched after placement"

# ------------------------------------------------------------------------------
# Coverage
# ------------------------------------------------------------------------------

[[coverage.exclude]]
module = "ldec_load"
text   = ["end else if (beat_valid & beat_first) begin"]
reason = "a first beat reaches a slot that is neither free nor loading only without a credit, which the load rules forbid"

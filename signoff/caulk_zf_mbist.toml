# ==============================================================================
# caulk_zf_mbist.toml : sign-off of revision 1.2 with memory self-test
# ==============================================================================

include = "signoff/caulk_zf_mbist.limits.toml"
name    = "caulk_zf_mbist"
design  = "mbist/design.json"

# the revision 1.2 RTL synthesized with 1.1's settings, and its own layout
[files]
synth = "build/mbist/synth/caulk_zf.v"
odb   = "build/mbist/pnr/6_final.odb"
gds   = "build/mbist/pnr/6_final.gds"

# ------------------------------------------------------------------------------
# Memories
# ------------------------------------------------------------------------------

# The bench's own simulation view of the macro, with the faults that the
# self-test cases inject; with no fault set it behaves as the kit's model.
[[macro]]
name  = "RM_IHPSG13_2P_256x16_c2_bm_bist"
model = "build/mbist/src/tb/czf_sram_view.sv"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc", "constraints/caulk_zf.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc", "constraints/caulk_zf.sdc"]

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the flow replaces flip-flops by scan flip-flops and stitches the chains after synthesis"

# ------------------------------------------------------------------------------
# Structure
# ------------------------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = [
    "res_data[49]", "res_data[50]", "res_data[51]", "res_data[52]",
    "res_data[53]", "res_data[54]", "res_data[55]", "res_data[56]",
    "res_data[57]", "res_data[58]", "res_data[59]", "res_data[60]",
    "res_data[61]", "res_data[62]", "res_data[63]",
]
reason = "the reserved field of the result word, bits 63 to 49, is always zero"

# ------------------------------------------------------------------------------
# Clock domain crossings
# ------------------------------------------------------------------------------

[[crossing]]
scheme = "other"
from   = ["rst_n", "cfg_rst_n"]
modes  = ["shift"]
reason = "in test mode the reset pins drive every zone's clear directly, bypassing the synchronizers"

[[crossing]]
scheme = "reset"
from   = ["rst_n", "cfg_rst_n"]
to     = ["*clk_reset_sync*", "*g_reset_zone*", "*cfg_reset_sync*", "*clk_ready_sync*"]
modes  = ["func"]
reason = "asserted asynchronously and released through a two-stage synchronizer on each clock"

[[crossing]]
scheme = "synchroniser"
from   = ["cfg_port*port_req", "cfg_regs*port_ack"]
reason = "register port request and acknowledge, each through czf_sync on the receiving clock"

[[crossing]]
scheme = "qualified"
from   = ["cfg_port*port_we", "cfg_port*port_addr", "cfg_port*port_wdata", "cfg_regs*port_rdata"]
reason = "held request and read data words, stable while the synchronized handshake that enables their capture is high"

# ------------------------------------------------------------------------------
# Hand-off views of revision 1.2
# ------------------------------------------------------------------------------

[[rebuilt]]
committed = "views/mbist/caulk_zf.lef"
built     = "build/mbist/views/caulk_zf.lef"

# timing views of the func mode at slow, typical and fast
[[rebuilt]]
committed = "views/mbist/caulk_zf_func_*.lib"
built     = "build/mbist/views/caulk_zf_func_*.lib"

# timing views of the shift mode at slow and fast
[[rebuilt]]
committed = "views/mbist/caulk_zf_shift_*.lib"
built     = "build/mbist/views/caulk_zf_shift_*.lib"

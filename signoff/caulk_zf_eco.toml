# ==============================================================================
# caulk_zf_eco.toml : sign-off of revision 1.1, an ECO on the 1.0 block
# ==============================================================================

include = "signoff/caulk_zf.limits.toml"
name    = "caulk_zf_eco"
design  = "eco/design.json"

# the patched RTL synthesized with the 1.0 settings, and the ECO's layout
[files]
synth = "build/eco/synth/caulk_zf.v"
odb   = "build/eco/pnr/6_final.odb"
gds   = "build/eco/pnr/6_final.gds"

# ------------------------------------------------------------------------------
# Frozen 1.0 layout
# ------------------------------------------------------------------------------

[frozen]
start  = "build/pnr/6_final.odb"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
    # cells that the patch leaves without loads: the old cones of the read
    # word bits 2:0 (with the repair buffers of the 1.0 block as built by
    # the flow with the antenna diodes, commit 65ed139 on) and the tie cell
    # of res_data[48]
    "cfg_regs._1121_", "cfg_regs._1122_", "cfg_regs._1123_",
    "cfg_regs._1124_", "cfg_regs._1125_", "cfg_regs._1126_",
    "cfg_regs._1127_", "cfg_regs._1128_", "cfg_regs._1129_",
    "cfg_regs._1131_", "cfg_regs._1132_", "cfg_regs._1133_",
    "cfg_regs._1134_", "cfg_regs._1135_", "cfg_regs._1136_",
    "cfg_regs._1137_", "cfg_regs._1138_", "cfg_regs._1139_",
    "cfg_regs._1140_", "cfg_regs._1141_", "cfg_regs._1142_",
    "cfg_regs._1143_", "cfg_regs._1144_", "cfg_regs._1145_",
    "cfg_regs.place15173", "cfg_regs.wire18920", "cfg_regs.wire19017",
    "cfg_regs.wire20468", "res_out._344__1025", "trk_in._1522_",
    "trk_in._1523_",

    # new flip-flops hung on 1.0 clk leaf nets with a free slot
    "cfg_regs.min_count[0]$_DFFE_PN0P_", "cfg_regs.min_count[1]$_DFFE_PN0P_",
    "cfg_regs.min_count[2]$_DFFE_PN0P_", "res_out.accept$_DFFE_PN0P_",
]
reason = "revision 1.1 is an ECO on the routed 1.0 block, which keeps its ports, pins, outline, placement and clock tree; the patch removes the cells that it leaves without loads and hangs its four flip-flops on 1.0 clock leaves"

# ------------------------------------------------------------------------------
# ECO goals, ceilings set from the patch
# ------------------------------------------------------------------------------

# 87 copied cells and at most as many repair cells
[[goal]]
figure = "cells_added"
max    = 174

# the swept cones and the tie cell
[[goal]]
figure = "cells_removed"
max    = 31

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

# twice the 225 nets that the patch touches
[[goal]]
figure = "nets_rerouted"
max    = 450

# ------------------------------------------------------------------------------
# Memories
# ------------------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"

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
# Hand-off views of revision 1.1
# ------------------------------------------------------------------------------

[[rebuilt]]
committed = "views/1.1/caulk_zf.lef"
built     = "build/eco/views/caulk_zf.lef"

# timing views of the func mode at slow, typical and fast
[[rebuilt]]
committed = "views/1.1/caulk_zf_func_*.lib"
built     = "build/eco/views/caulk_zf_func_*.lib"

# timing views of the shift mode at slow and fast
[[rebuilt]]
committed = "views/1.1/caulk_zf_shift_*.lib"
built     = "build/eco/views/caulk_zf_shift_*.lib"

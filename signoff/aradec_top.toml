# ----------------------------------------------------------------------------
# aradec_top.toml
# Sign-off configuration of the decoder top level
# ----------------------------------------------------------------------------
include = "signoff/aradec_top.limits.toml"
design = "designs/aradec_top.json"

# Four partitions of 50,000 cells each are read flat, so every tool gets
# three times its usual time
patience = 3

[files]
synth = "build/aradec_top/results/ihp-sg13g2/aradec_top/base/1_2_yosys.v"
odb   = "build/aradec_top/results/ihp-sg13g2/aradec_top/base/6_final.odb"
gds   = "build/aradec_top/results/ihp-sg13g2/aradec_top/base/6_final.gds"

[[macro]]
name = "aradec_core"
lef  = "build/aradec_core_views/aradec_core.lef"
gds  = "build/aradec_core/results/ihp-sg13g2/aradec_core/base/6_final.gds"
lib  = { slow = "build/aradec_core_views/aradec_core_slow.lib", typical = "build/aradec_core_views/aradec_core_typ.lib", fast = "build/aradec_core_views/aradec_core_fast.lib" }

[[macro]]
name  = "RM_IHPSG13_2P_512x32_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_2P_512x32_c2_bm_bist.v", "tb/models/sram_fault_plan.v"]

[[macro]]
name  = "RM_IHPSG13_2P_256x32_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_2P_256x32_c2_bm_bist.v", "tb/models/sram_fault_plan.v"]

# ============================================================================
# Modes
# ============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/aradec_top_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/aradec_top_shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/aradec_top_capture.sdc"]

[[mode]]
name = "bist"
sdc  = ["constraints/aradec_top_bist.sdc"]

# Scan capture clocks every register from the test clock on the clock port
[[timing.clock]]
name = "*"
modes = ["capture"]
period_ns = 50.0
uncertainty_ns = [0.05, 1.5]

# ============================================================================
# Scan
# ============================================================================

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched by the flow after placement"

# ============================================================================
# Ports beyond the locked budgets
# ============================================================================

# hresetn is timed against hclk for its removal at the AHB registers, and
# reaches the decode-domain reset synchronizers within the crossing bound
[[timing.port]]
name = ["hresetn"]
modes = ["func", "bist"]
input_ns = [0.0, 6.0]
driver = "sg13g2_buf_2"

# Scan pins keep their test budget in every mode, and are cut in func and bist
[[timing.port]]
name = ["scan_en", "scan_in*", "scan_out*"]
modes = ["func", "capture", "bist"]
input_ns = [0.0, 25.0]
output_ns = [0.0, 25.0]
driver = "sg13g2_buf_2"
load_ff = 20

# JTAG pins in capture, as in the other modes
[[timing.port]]
name = ["tms", "tdi", "tdo"]
modes = ["capture"]
input_ns = [0.0, 25.0]
output_ns = [0.0, 25.0]
driver = "sg13g2_buf_2"
load_ff = 20

# Every data pin in the test modes, at half the test period
[[timing.port]]
name = ["sym_valid", "sym_sof", "sym_data*", "sym_ready", "out_ready", "out_valid", "out_last", "out_fail", "out_data*",
        "hsel", "haddr*", "htrans*", "hwrite", "hsize*", "hwdata*", "hready", "hreadyout", "hresp", "hrdata*"]
modes = ["shift", "capture"]
input_ns = [0.0, 25.0]
output_ns = [0.0, 25.0]
driver = "sg13g2_buf_2"
load_ff = 20

# Clock, reset and strap pins have a driver and no budget
[[timing.port]]
name = ["dec_clk", "hclk", "tck", "dec_rst_n", "hresetn", "trst_n", "test_mode"]
driver = "sg13g2_buf_2"

# ============================================================================
# Coverage exclusions
# ============================================================================

[[coverage.exclude]]
module = "mbist_ctrl"
text   = ["default: begin"]
reason = "the sequencer loads only its seven named states, so no input reaches code 7 and its default arm"

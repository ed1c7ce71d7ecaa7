# ----------------------------------------------------------------------------
# aradec_core.toml
# Sign-off configuration of the decoder partition
# ----------------------------------------------------------------------------
include = "signoff/aradec_core.limits.toml"
design = "designs/aradec_core.json"

# Build folders, which a run may point elsewhere (-D core=...)
[vars]
core = "build/aradec_core"

[files]
synth = "$core/results/ihp-sg13g2/aradec_core/base/1_2_yosys.v"
odb   = "$core/results/ihp-sg13g2/aradec_core/eco/6_final.odb"
gds   = "$core/results/ihp-sg13g2/aradec_core/eco/6_final.gds"

# Power, and the static drop at it, are judged over one turn of the four
# cores in the workload's steady state at the iteration limit, the window
# that the bench prints, not over the whole run with its lead-in and drain
[power]
from_ns = "steady_from_ns"
to_ns   = "steady_to_ns"

[[macro]]
name  = "RM_IHPSG13_2P_512x32_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_2P_512x32_c2_bm_bist.v", "tb/models/sram_fault_plan.v", "tb/models/edge_row_order.v"]

[[macro]]
name  = "RM_IHPSG13_2P_256x32_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_2P_256x32_c2_bm_bist.v", "tb/models/sram_fault_plan.v"]

# ============================================================================
# Benches
# ============================================================================

# The partition's BIST port, which the top-level bench reaches only through
# the March C- controller
[[extra_bench]]
top   = "aradec_core_bist_tb"
files = ["tb/aradec_core_bist_tb.sv"]

# ============================================================================
# Modes
# ============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/aradec_core_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/aradec_core_shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/aradec_core_capture.sdc"]

[[mode]]
name = "bist"
sdc  = ["constraints/aradec_core_bist.sdc"]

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
# Port budgets set by the top floorplan
# ============================================================================

# Half the period on each side of the partition boundary (specification,
# section 9, and the derivation in the partition's port constraints)
[[timing.port]]
name = ["rst_n", "ld_valid", "ld_sof", "ld_data*", "dq_ready", "cfg_max_iter*", "cfg_early_stop", "bist_en", "bist_cmd*",
        "ld_ready", "dq_valid", "dq_last", "dq_fail", "dq_data*", "idle", "bist_fail*"]
modes = ["func", "bist"]
input_ns = [0.0, 4.34]
output_ns = [0.0, 4.34]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = ["rst_n", "ld_valid", "ld_sof", "ld_data*", "dq_ready", "cfg_max_iter*", "cfg_early_stop", "bist_en", "bist_cmd*",
        "ld_ready", "dq_valid", "dq_last", "dq_fail", "dq_data*", "idle", "bist_fail*"]
modes = ["shift", "capture"]
input_ns = [0.0, 25.0]
output_ns = [0.0, 25.0]
driver = "sg13g2_buf_2"
load_ff = 20

# Scan ports come from the top's pins and cross the top, so they get 55%
[[timing.port]]
name = ["scan_en", "scan_in*", "scan_out*"]
modes = ["func", "bist"]
input_ns = [0.0, 4.774]
output_ns = [0.0, 4.774]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = ["scan_en", "scan_in*", "scan_out*"]
modes = ["shift", "capture"]
input_ns = [0.0, 27.5]
output_ns = [0.0, 27.5]
driver = "sg13g2_buf_2"
load_ff = 20

# The clock port is driven like a leaf of the top's clock tree
[[timing.port]]
name = ["dec_clk"]
driver = "sg13g2_buf_8"

# ============================================================================
# Structure
# ============================================================================

[[allow]]
what   = "unread_input"
names  = ["test_mode"]
reason = "the top muxes the partition's clock and holds its reset in test mode, so the partition reads no test_mode of its own; the port stays in the interface"

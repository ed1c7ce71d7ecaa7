# ----------------------------------------------------------------------------
# aradec_top.toml
# Sign-off configuration of the decoder top level
# ----------------------------------------------------------------------------
include = "signoff/aradec_top.limits.toml"
design = "designs/aradec_top.json"

# Four partitions of 50,000 cells each are read flat, so every tool gets
# three times its usual time
patience = 3

# Build folders, which a run may point elsewhere (-D core=...)
[vars]
top = "build/aradec_top"
core = "build/aradec_core"
views = "build/aradec_core_views"
# The partition's own sign-off of the GDS that the top merges
core_signoff = "build/signoff/aradec_core"

[files]
synth = "$top/results/ihp-sg13g2/aradec_top/base/1_2_yosys.v"
odb   = "$top/results/ihp-sg13g2/aradec_top/eco/6_final.odb"
gds   = "$top/results/ihp-sg13g2/aradec_top/eco/6_final.gds"

# Power, and the static drop at it, are judged over one turn of the four
# cores in the workload's steady state at the iteration limit, the window
# that the bench prints, not over the whole run with its lead-in and drain
[power]
from_ns = "steady_from_ns"
to_ns   = "steady_to_ns"

[[macro]]
name = "aradec_core"
lef  = "$views/aradec_core.lef"
gds  = "$core/results/ihp-sg13g2/aradec_core/eco/6_final.gds"
lib  = { slow = "$views/aradec_core_slow.lib", typical = "$views/aradec_core_typ.lib", fast = "$views/aradec_core_fast.lib" }
report = "$core_signoff/report.json"

[[macro]]
name  = "RM_IHPSG13_2P_512x32_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_2P_512x32_c2_bm_bist.v", "tb/models/sram_fault_plan.v", "tb/models/edge_row_order.v"]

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

# hresetn is the AHB-Lite bus's reset and has its budget. It ends at hclk
# registers alone, whose removal and recovery it is timed for.
[[timing.port]]
name = ["hresetn"]
modes = ["func", "bist"]
input_ns = [0.0, 9.4]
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
        "hsel", "haddr*", "htrans*", "hwrite", "hsize*", "hwdata*", "hready", "hreadyout", "hresp", "hrdata*", "hresetn"]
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

# ============================================================================
# Structure
# ============================================================================

[[allow]]
what   = "constant_output"
names  = ["hrdata[16]", "hrdata[18]", "hrdata[19]", "hrdata[21]", "hrdata[23]", "hrdata[25]", "hrdata[26]", "hrdata[27]",
          "hrdata[28]", "hrdata[29]", "hrdata[31]"]
reason = "no register field lies above bit 15, so the upper read-data bits carry only the ID constant 0x41524443, and its zero bits there are tied low (aradec interface, section 5.1)"

[[allow]]
what   = "constant_output"
names  = ["hreadyout", "hresp"]
reason = "the slave has no wait states and always answers OKAY, so hreadyout is tied high and hresp low (aradec interface, section 5.1)"

[[allow]]
what   = "unread_input"
names  = ["haddr[0]", "haddr[1]", "hsize"]
reason = "registers are 32 bits wide and word-aligned, and every access reads or writes the whole word, so the byte offset and the transfer size are ignored (aradec interface, section 5.1)"

[[allow]]
what   = "unread_input"
names  = ["htrans[0]"]
reason = "a transfer is taken when hsel, hready and htrans[1] are high, so NONSEQ and SEQ are treated alike and BUSY like IDLE (aradec interface, section 5.1)"

[[allow]]
what   = "unread_input"
names  = ["hwdata[16]", "hwdata[17]", "hwdata[18]", "hwdata[19]", "hwdata[20]", "hwdata[21]", "hwdata[22]", "hwdata[23]",
          "hwdata[24]", "hwdata[25]", "hwdata[26]", "hwdata[27]", "hwdata[28]", "hwdata[29]", "hwdata[30]", "hwdata[31]"]
reason = "the widest writable field is COUNT in bits 15:0 of FRAME_ERRORS and ID is read-only, so write data above bit 15 reaches no register (aradec interface, section 5.1)"

# ============================================================================
# Crossings
# ============================================================================

# Resets
[[crossing]]
scheme = "reset"
from   = ["dec_rst_n"]
to     = ["u_dec_rst_sync.stage1", "u_dec_rst_sync.stage2"]
reason = "the decode reset is asserted at once and released through the decode domain's two-flop reset synchronizer, the only registers that the pin reaches (aradec interface, section 7)"

# Fabric reset level, hclk to dec_clk
[[crossing]]
scheme = "synchroniser"
from   = ["fabric_rst_level_n"]
to     = ["u_cfg_sync.u_fabric_reset_sync.stage1"]
reason = "the AHB reset's level, sampled on hclk by a register that no reset clears, into a two-flop synchronizer whose output loads the CTRL reset values into the shadow synchronously (aradec interface, section 7)"

[[crossing]]
scheme = "reset"
from   = ["fabric_rst_level_n"]
to     = ["u_event_sync.u_toggle_reset_sync.stage1", "u_event_sync.u_toggle_reset_sync.stage2"]
reason = "the same level clears the frame-error toggle through a reset synchronizer of the decode clock. Only the hclk side reads the toggle, through its own synchronizer, and that side is in reset while the toggle is cleared (aradec interface, section 7)."

[[crossing]]
scheme = "other"
from   = ["trst_n"]
reason = "the TAP's own asynchronous reset, released with TMS high (aradec interface, section 7). In Test-Logic-Reset with TMS high every TAP register loads its reset value again, so a release anywhere in the tck cycle changes no state. The BIST status synchronizers that it also clears hold 0 in their second stage through the release, and their first stage may settle either way."

# CTRL handshake, hclk to dec_clk and back
[[crossing]]
scheme = "synchroniser"
from   = ["u_cfg_sync.request", "u_cfg_sync.u_request_sync.sync_out"]
reason = "request and acknowledge of the four-phase CTRL handshake, each a register output into a two-flop synchronizer of the other clock"

[[crossing]]
scheme = "qualified"
from   = ["u_cfg_sync.hold_max_iter", "u_cfg_sync.hold_early_stop"]
to     = ["u_cfg_sync.cfg_max_iter", "u_cfg_sync.cfg_early_stop"]
reason = "the held CTRL fields load only on the hclk edge that raises the request and keep their value until the acknowledge has returned and fallen. The decode-clock shadow loads them in the cycle after the synchronized request rises, at least two decode periods after they last changed."

# Frame-error event, dec_clk to hclk
[[crossing]]
scheme = "synchroniser"
from   = ["u_event_sync.toggle"]
reason = "toggle synchronizer. The toggle flips once for each frame that leaves with out_fail high, so flips are at least 64 decode cycles (555 ns) apart, against about three hclk cycles (62.5 ns) that the receiver needs to see one."

# BIST RUN, tck to dec_clk, and its ready level back
[[crossing]]
scheme = "synchroniser"
from   = ["u_tap.run"]
reason = "RUN is a register level that changes only in Update-DR, Test-Logic-Reset and while the decode domain is not ready, and the decode domain finds its rising edge behind a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_run_sync.ready"]
to     = ["u_run_ready_sync.stage1"]
reason = "a register level of the decode domain, low from its reset until the RUN edge detector has settled, into a two-flop synchronizer on tck. The TAP holds RUN at 0 while it is low, so no RUN edge reaches the decode domain unseen (aradec interface, section 6.2)."

# BIST status, dec_clk to tck
[[crossing]]
scheme = "synchroniser"
from   = ["u_mbist.done", "u_mbist.busy", "u_mbist.fail"]
to     = ["u_status_sync.gen_bit[*].u_sync.stage1"]
reason = "each status bit is a register level with its own two-flop synchronizer on tck. FAIL clears when a run starts and loads once, 16 decode cycles (139 ns) before DONE rises, so it is static by the time DONE is seen (aradec interface, section 6.1)."

# Scan outputs in the functional and BIST modes
[[crossing]]
scheme = "other"
from   = ["u_core*.scan_out", "u_mbist.wait_count[1]", "u_merger.out_beat[15]", "u_event_sync.settle[1]"]
to     = ["scan_out"]
modes  = ["func", "bist"]
reason = "the scan outputs carry the last register of each chain (which the stitching by location chooses anew in each layout) and are read by the tester only in the shift mode, where the test clock runs every register. With test_mode at 0 nothing reads them, and their budget on tck is false-pathed."

# Functional data inputs in the shift mode
[[crossing]]
scheme = "other"
from   = ["sym_data", "sym_valid", "sym_sof", "out_ready", "hsel", "haddr", "htrans[1]", "hwrite", "hwdata", "hready"]
modes  = ["shift"]
reason = "the shift mode false-paths the functional data inputs, since every register then takes its scan data pin and none of their paths ends in a register that the chains load. The top's scan shift simulation drives these inputs with new values every cycle and reads every chain back unchanged."

# ----------------------------------------------------------------------------
# eco_metal.mk
# Metal-only ECO of the top and its checks
# ----------------------------------------------------------------------------

# The late change (a saturating frame-error counter) is a patch of the
# frozen RTL and bench, applied to a copy, and a flow variant of the top
# that maps the changed logic onto spare cells of the routed top. The
# frozen top's own stages stay as they are.
METAL_WORK      = $(ROOT)/build/eco
METAL_RTL       = $(METAL_WORK)/rtl
METAL_PATCH     = eco/frame_errors.patch
METAL_VARIANT   = eco_metal
METAL_OUT       = $(TOP_WORK)/results/$(PLATFORM)/aradec_top/$(METAL_VARIANT)
METAL_LOGS      = $(TOP_WORK)/logs/$(PLATFORM)/aradec_top/$(METAL_VARIANT)
METAL_STAMP     = $(TOP_STAMP)/$(METAL_VARIANT)
METAL_FLOW      = flow/eco_metal
METAL_ORFS      = $(TOP_ORFS) FLOW_VARIANT=$(METAL_VARIANT) NUM_CORES=$(TOP_ECO_THREADS)
METAL_CHECK_OUT = $(ROOT)/build/checks/eco_xor
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)

# The frozen top's final results, which the change starts from and is
# compared with
METAL_FROZEN ?= $(TOP_FINAL)

# The top's source list of flow/aradec_top/config.mk, from the patched copy
METAL_VERILOG = $(addprefix $(METAL_RTL)/lib/,clk_gate.sv clk_mux.sv rst_sync.sv sync_2ff.sv) \
                $(patsubst rtl/%,$(METAL_RTL)/%,$(sort $(TOP_RTL)))

# Cell functions and the frozen netlist's cells, for the changed cone
METAL_CELL_LIB = $(FLOW_HOME)/platforms/$(PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
METAL_LIBS     = $(METAL_CELL_LIB) $(TOP_VIEWS)/aradec_core_slow.lib

.PHONY: eco-patch eco-metal check-eco-xor check-eco-xor-fault signoff-eco

eco-patch: $(METAL_RTL)/top/ahb_regs.sv
eco-metal: $(METAL_OUT)/6_final.gds $(METAL_LOGS)/6_2_eco_timing.log

# ============================================================================
# Patched copy of the RTL and bench
# ============================================================================

$(METAL_WORK)/stamps/patch: $(METAL_PATCH) $(LIB_RTL) $(CORE_RTL) $(TOP_RTL) $(wildcard tb/*.sv tb/models/*.v) FORCE
	$(write_stamp)

$(METAL_RTL)/top/ahb_regs.sv: $(METAL_WORK)/stamps/patch
	rm -rf $(METAL_RTL) $(METAL_WORK)/tb
	mkdir -p $(METAL_WORK)
	cp -r rtl tb $(METAL_WORK)/
	patch -p1 --batch --forward --no-backup-if-mismatch -d $(METAL_WORK) < $(METAL_PATCH)

# ============================================================================
# ECO stages
# ============================================================================

$(METAL_STAMP)/synth: $(METAL_WORK)/stamps/patch $(TOP_SDC) $(TOP_SETUP) $(TOP_CORE) FORCE
	$(write_stamp)
$(METAL_STAMP)/cone: $(METAL_STAMP)/synth $(METAL_FROZEN)/6_final.odb $(METAL_FLOW)/netlists.tcl \
                     $(METAL_FLOW)/patch_cone.py FORCE
	$(write_stamp)
$(METAL_STAMP)/route: $(METAL_STAMP)/cone $(METAL_FLOW)/eco.tcl FORCE
	$(write_stamp)
$(METAL_STAMP)/fill: $(METAL_STAMP)/route $(METAL_FLOW)/fill_clear.py FORCE
	$(write_stamp)

# The patched top, synthesized as the frozen one was: the netlist that
# sign-off proves the ECO equal to
$(METAL_OUT)/1_2_yosys.v: $(METAL_STAMP)/synth | $(METAL_RTL)/top/ahb_regs.sv
	$(METAL_ORFS) VERILOG_FILES="$(METAL_VERILOG)" do-yosys-canonicalize do-yosys

# The patched module on the spare gates' functions, compared with the
# frozen layout's netlist. The patch is one patched net gating either one
# frozen net at its loads or each changed point's own net, where that gives
# every compared point its patched function, else a copy of the changed
# cone.
$(METAL_OUT)/6_0_patch.tcl: $(METAL_STAMP)/cone | $(METAL_OUT)/1_2_yosys.v
	mkdir -p $(METAL_OUT)
	ECO_RTL=$(METAL_RTL) ECO_MODULE=ahb_regs ECO_CELL_LIB=$(METAL_CELL_LIB) ECO_LIBS="$(METAL_LIBS)" \
	  ECO_NETLIST=$(METAL_FROZEN)/6_final.v ECO_RESULTS=$(METAL_OUT) \
	  yosys -q -l $(METAL_OUT)/6_0_netlists.log -c $(METAL_FLOW)/netlists.tcl
	python3 $(METAL_FLOW)/patch_cone.py --frozen $(METAL_OUT)/6_0_frozen.json --frozen-synth $(TOP_OUT)/1_2_yosys.v \
	  --patched $(METAL_OUT)/6_0_patched.json --module ahb_regs --instance u_ahb --liberty $(METAL_CELL_LIB) \
	  --tcl $@.new
	mv $@.new $@

$(METAL_OUT)/6_0_eco.odb: $(METAL_STAMP)/route | $(METAL_OUT)/6_0_patch.tcl
	cp $(METAL_FROZEN)/6_final.odb $(METAL_OUT)/6_0_frozen.odb
	cp $(METAL_FROZEN)/6_final.sdc $(METAL_OUT)/6_0_frozen.sdc
	$(METAL_ORFS) run RUN_SCRIPT=$(ROOT)/$(METAL_FLOW)/eco.tcl RUN_LOG_NAME_STEM=6_0_eco \
	  ECO_IN=6_0_frozen ECO_OUT=6_0_eco ECO_PATCH=$(METAL_OUT)/6_0_patch.tcl

$(METAL_OUT)/6_1_fill.odb: $(METAL_STAMP)/fill | $(METAL_OUT)/6_0_eco.odb
	$(METAL_ORFS) run RUN_SCRIPT=$(ROOT)/$(METAL_FLOW)/fill_clear.py RUN_LOG_NAME_STEM=6_1_fill_clear \
	  ECO_IN=6_0_eco ECO_OUT=6_1_fill
	cp $(METAL_OUT)/6_0_frozen.sdc $(METAL_OUT)/6_1_fill.sdc
	cp $(METAL_OUT)/6_0_frozen.sdc $(METAL_OUT)/6_final.sdc

$(METAL_OUT)/6_final.odb: $(METAL_OUT)/6_1_fill.odb
	$(METAL_ORFS) do-6_report

# The partitions' layout comes from the partition's own final GDS, as in
# the frozen top
# The frozen top's Activ fill, as it is
$(METAL_OUT)/6_final.gds: $(METAL_OUT)/6_final.odb $(CORE_FINAL)/6_final.gds $(METAL_FROZEN)/6_final.gds $(TOP_FLOW)/activ_fill.py
	$(METAL_ORFS) ADDITIONAL_GDS=$(CORE_FINAL)/6_final.gds do-gds
	$(TOP_ACTIV_FILL) --copy-from $(METAL_FROZEN)/6_final.gds $@

$(METAL_LOGS)/6_2_eco_timing.log: $(METAL_OUT)/6_final.odb
	$(METAL_ORFS) run RUN_SCRIPT=$(ROOT)/$(METAL_FLOW)/timing.tcl RUN_LOG_NAME_STEM=6_2_eco_timing \
	  ECO_PATCH=$(METAL_OUT)/6_0_patch.tcl

# ============================================================================
# Base layers unchanged
# ============================================================================

check-eco-xor: $(METAL_OUT)/6_final.gds $(METAL_FROZEN)/6_final.gds
	mkdir -p $(METAL_CHECK_OUT)
	$(KLAYOUT_PYTHON) $(ROOT)/flow/check/xor_base.py $(METAL_FROZEN)/6_final.gds $(METAL_OUT)/6_final.gds \
	  > $(METAL_CHECK_OUT)/xor.log; status=$$?; cat $(METAL_CHECK_OUT)/xor.log; exit $$status

# The same XOR against a copy of the ECO's GDS with one logic cell moved by
# a site must fail, on the cell's own layers
check-eco-xor-fault: $(METAL_OUT)/6_final.gds $(METAL_FROZEN)/6_final.gds
	mkdir -p $(METAL_CHECK_OUT)
	$(KLAYOUT_PYTHON) $(ROOT)/flow/check/xor_damage.py $(METAL_OUT)/6_final.gds $(METAL_CHECK_OUT)/moved_cell.gds
	! $(KLAYOUT_PYTHON) $(ROOT)/flow/check/xor_base.py $(METAL_FROZEN)/6_final.gds $(METAL_CHECK_OUT)/moved_cell.gds \
	  > $(METAL_CHECK_OUT)/xor_fault.log
	cat $(METAL_CHECK_OUT)/xor_fault.log
	grep -q "^FAIL  1/0 Activ.drawing" $(METAL_CHECK_OUT)/xor_fault.log

# ============================================================================
# Sign-off of the ECO
# ============================================================================

signoff-eco: eco-metal views-core
	signoff run signoff/aradec_top_eco.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

# ----------------------------------------------------------------------------
# netlist.mk
# Scan shift, four-state reset and BIST netlist simulations
# ----------------------------------------------------------------------------

CORE_NETLIST ?= $(ROOT)/build/aradec_core/results/$(PLATFORM)/aradec_core/eco/6_final.v
TOP_NETLIST  ?= $(ROOT)/build/aradec_top/results/$(PLATFORM)/aradec_top/eco/6_final.v

# Sources of the top in the top-level simulations
NETSIM_TOP   ?= $(TOP_NETLIST)

NETSIM_WORK  ?= $(ROOT)/build/netsim
NETSIM_DIR    = $(ROOT)/tb/netlist
STD_LIBERTY   = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
STD_VERILOG   = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
SRAM_VERILOG  = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
SRAM_ARRAY    = $(SRAM_VERILOG)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
SRAM_KIT      = $(SRAM_VERILOG)/RM_IHPSG13_2P_512x32_c2_bm_bist.v $(SRAM_VERILOG)/RM_IHPSG13_2P_256x32_c2_bm_bist.v
SRAM_FAULTY   = $(wildcard $(ROOT)/tb/models/*.v)
SCAN_CHAINS   = python3 $(NETSIM_DIR)/scan_chains.py

VERILATOR_NETSIM = verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
                   --x-assign unique --x-initial unique
VERILATOR_START  = +verilator+rand+reset+2 +verilator+seed+7
ICARUS_NETSIM    = iverilog -g2012 -gno-assertions -DFUNCTIONAL

.PHONY: netlist-sims scan-sim-placed scan-sim-core scan-sim-core-x scan-sim-core-fault scan-sim-top scan-sim-top-fault
.PHONY: reset-sim reset-sim-fault reset-sim-netlist bist-netlist bist-netlist-fault

netlist-sims: scan-sim-core scan-sim-core-x scan-sim-core-fault scan-sim-top scan-sim-top-fault \
              reset-sim reset-sim-fault reset-sim-netlist bist-netlist bist-netlist-fault

# ============================================================================
# Cell models and netlists for simulation
# ============================================================================

# Standard cells from their Liberty functions, without delays. The clock
# gate has a state table that Yosys does not read, so it has a model of its
# own. Icarus gets a copy with 50 ps on every flop output, because a flop
# deeper in a zero-delay clock tree would otherwise take its neighbour's new
# value.
$(NETSIM_WORK)/cells.v: $(STD_LIBERTY)
	mkdir -p $(NETSIM_WORK)
	yosys -q -p "read_liberty -ignore_miss_func $<; write_verilog -noattr $@"

$(NETSIM_WORK)/cells_delayed.v: $(NETSIM_WORK)/cells.v
	( echo '`timescale 1ns / 1ps' && sed -E 's/^( +else )?(\w+) <= (\w+);/\1\2 <= #0.05 \3;/' $< ) > $@
	grep -q "<= #0.05" $@

# The SRAM fault plan finds a memory by its wrapper's instance name
# (u_core1.u_e2), so each macro instance of the partition takes that name
$(NETSIM_WORK)/core.v: $(wildcard $(CORE_NETLIST)) | netsim-core-present
	mkdir -p $(NETSIM_WORK)
	sed -E 's/^( *RM_IHPSG13_\w+ +)\\(u_\w+)\/u_macro /\1\2 /' $(CORE_NETLIST) > $@

# The partition with chain 1 cut in the middle
$(NETSIM_WORK)/core_cut.v: $(NETSIM_WORK)/core.v
	$(SCAN_CHAINS) --core $< --damage $@

# The partition with port A of every L memory unable to write in BIST
$(NETSIM_WORK)/core_no_write.v: $(NETSIM_WORK)/core.v
	sed -E '/^ *RM_IHPSG13_2P_256x32_c2_bm_bist +u_l /,/;/ s/\.A_BIST_WEN\([^)]*\)/.A_BIST_WEN(1'"'"'b0)/' $< > $@
	grep -q "A_BIST_WEN(1'b0)" $@

# A netlist that has gone must fail a run, not leave an older build in use
netsim-core-present:
	@test -f "$(CORE_NETLIST)" || { echo "FAIL: partition netlist $(CORE_NETLIST) is missing"; exit 1; }

netsim-top-present:
	@test -n "$(strip $(NETSIM_TOP))" || { echo "FAIL: no top netlist given"; exit 1; }
	@for file in $(NETSIM_TOP); do \
	  test -f "$$file" || { echo "FAIL: top netlist $$file is missing"; exit 1; }; \
	done

.PHONY: netsim-core-present netsim-top-present

# ============================================================================
# Scan shift through every chain
# ============================================================================

# Each chain is traced through the netlist for its flop count, then shifted
# with random bits from a random start in Verilator. The measured length of
# every chain must equal its count.
SCAN_CORE_BENCH = $(NETSIM_DIR)/scan_core_tb.sv $(NETSIM_DIR)/scan_checker.sv
SCAN_TOP_BENCH  = $(NETSIM_DIR)/scan_top_tb.sv $(NETSIM_DIR)/scan_checker.sv
NETSIM_CELLS    = $(NETSIM_WORK)/cells.v $(NETSIM_DIR)/sg13g2_slgcp_1.v

$(NETSIM_WORK)/scan_core/Vscan_core_tb: $(SCAN_CORE_BENCH) $(NETSIM_WORK)/core.v $(NETSIM_CELLS) $(SRAM_FAULTY)
	$(VERILATOR_NETSIM) --top-module scan_core_tb -Mdir $(@D) $(SCAN_CORE_BENCH) $(NETSIM_WORK)/core.v \
	  $(NETSIM_CELLS) $(SRAM_FAULTY) $(SRAM_ARRAY) > $(@D).build.log 2>&1 || { tail -20 $(@D).build.log; exit 1; }

$(NETSIM_WORK)/scan_core_cut/Vscan_core_tb: $(SCAN_CORE_BENCH) $(NETSIM_WORK)/core_cut.v $(NETSIM_CELLS) $(SRAM_FAULTY)
	$(VERILATOR_NETSIM) --top-module scan_core_tb -Mdir $(@D) $(SCAN_CORE_BENCH) $(NETSIM_WORK)/core_cut.v \
	  $(NETSIM_CELLS) $(SRAM_FAULTY) $(SRAM_ARRAY) > $(@D).build.log 2>&1 || { tail -20 $(@D).build.log; exit 1; }

$(NETSIM_WORK)/scan_top/Vscan_top_tb: $(SCAN_TOP_BENCH) $(NETSIM_WORK)/core.v $(NETSIM_CELLS) $(SRAM_FAULTY) $(wildcard $(NETSIM_TOP)) | netsim-top-present
	$(VERILATOR_NETSIM) --top-module scan_top_tb -Mdir $(@D) $(SCAN_TOP_BENCH) $(NETSIM_TOP) $(NETSIM_WORK)/core.v \
	  $(NETSIM_CELLS) $(SRAM_FAULTY) $(SRAM_ARRAY) > $(@D).build.log 2>&1 || { tail -20 $(@D).build.log; exit 1; }

$(NETSIM_WORK)/scan_top_cut/Vscan_top_tb: $(SCAN_TOP_BENCH) $(NETSIM_WORK)/core_cut.v $(NETSIM_CELLS) $(SRAM_FAULTY) $(wildcard $(NETSIM_TOP)) | netsim-top-present
	$(VERILATOR_NETSIM) --top-module scan_top_tb -Mdir $(@D) $(SCAN_TOP_BENCH) $(NETSIM_TOP) $(NETSIM_WORK)/core_cut.v \
	  $(NETSIM_CELLS) $(SRAM_FAULTY) $(SRAM_ARRAY) > $(@D).build.log 2>&1 || { tail -20 $(@D).build.log; exit 1; }

scan-sim-core: $(NETSIM_WORK)/scan_core/Vscan_core_tb
	$(SCAN_CHAINS) --core $(NETSIM_WORK)/core.v --expected $(NETSIM_WORK)/core_chains.txt --cycles $(NETSIM_WORK)/core_cycles.txt
	$< +cycles=$$(cat $(NETSIM_WORK)/core_cycles.txt) $(VERILATOR_START) > $(NETSIM_WORK)/scan_core.log
	$(SCAN_CHAINS) --compare $(NETSIM_WORK)/scan_core.log --expected $(NETSIM_WORK)/core_chains.txt

# The same shift in four states from unknown flops, so that an unknown bit
# after the flush fails. Icarus takes minutes here, so only the partition.
$(NETSIM_WORK)/scan_core_x.vvp: $(SCAN_CORE_BENCH) $(NETSIM_WORK)/core.v $(NETSIM_WORK)/cells_delayed.v $(NETSIM_DIR)/sg13g2_slgcp_1.v
	$(ICARUS_NETSIM) -s scan_core_tb -o $@ $^ $(SRAM_KIT) $(SRAM_ARRAY) \
	  2> $(NETSIM_WORK)/scan_core_x.build.log || { grep -i error $(NETSIM_WORK)/scan_core_x.build.log; exit 1; }

scan-sim-core-x: $(NETSIM_WORK)/scan_core_x.vvp scan-sim-core
	vvp -n $< +cycles=$$(cat $(NETSIM_WORK)/core_cycles.txt) > $(NETSIM_WORK)/scan_core_x.log
	$(SCAN_CHAINS) --compare $(NETSIM_WORK)/scan_core_x.log --expected $(NETSIM_WORK)/core_chains.txt

# The same two runs on the placed partition, whose chains are stitched
# before detailed placement, so that CI sees them long before the final
# netlist exists
PLACED_DB = $(ROOT)/build/aradec_core/results/$(PLATFORM)/aradec_core/base/3_place.odb

scan-sim-placed:
	@test -f "$(PLACED_DB)" || { echo "FAIL: placed partition $(PLACED_DB) is missing"; exit 1; }
	mkdir -p $(NETSIM_WORK)/placed
	NETSIM_DB=$(PLACED_DB) NETSIM_NETLIST=$(NETSIM_WORK)/placed/3_place.v \
	  openroad -no_init -no_splash -threads 4 -exit $(NETSIM_DIR)/write_netlist.tcl > $(NETSIM_WORK)/placed/write.log
	$(MAKE) --no-print-directory -f $(NETSIM_DIR)/netlist.mk ROOT=$(ROOT) PLATFORM=$(PLATFORM) scan-sim-core scan-sim-core-fault \
	  CORE_NETLIST=$(NETSIM_WORK)/placed/3_place.v NETSIM_WORK=$(NETSIM_WORK)/placed

# Chain 1 cut: the trace and the simulation must both fail, on that chain
scan-sim-core-fault: $(NETSIM_WORK)/scan_core_cut/Vscan_core_tb scan-sim-core
	! $(SCAN_CHAINS) --core $(NETSIM_WORK)/core_cut.v --expected $(NETSIM_WORK)/core_cut_chains.txt
	$< +cycles=$$(cat $(NETSIM_WORK)/core_cycles.txt) $(VERILATOR_START) > $(NETSIM_WORK)/scan_core_cut.log
	! $(SCAN_CHAINS) --compare $(NETSIM_WORK)/scan_core_cut.log --expected $(NETSIM_WORK)/core_chains.txt
	grep "^CHAIN 1 FAIL" $(NETSIM_WORK)/scan_core_cut.log
	@echo "SCAN SIM FAULT PASS: chain 1 of the cut partition fails"

scan-sim-top: $(NETSIM_WORK)/scan_top/Vscan_top_tb
	$(SCAN_CHAINS) --core $(NETSIM_WORK)/core.v --top $(TOP_NETLIST) \
	  --expected $(NETSIM_WORK)/top_chains.txt --cycles $(NETSIM_WORK)/top_cycles.txt
	$< +cycles=$$(cat $(NETSIM_WORK)/top_cycles.txt) $(VERILATOR_START) > $(NETSIM_WORK)/scan_top.log
	$(SCAN_CHAINS) --compare $(NETSIM_WORK)/scan_top.log --expected $(NETSIM_WORK)/top_chains.txt

# Chain 1 of every partition cut: top chains 5, 9, 13 and 17 must fail
scan-sim-top-fault: $(NETSIM_WORK)/scan_top_cut/Vscan_top_tb scan-sim-top
	$< +cycles=$$(cat $(NETSIM_WORK)/top_cycles.txt) $(VERILATOR_START) > $(NETSIM_WORK)/scan_top_cut.log
	! $(SCAN_CHAINS) --compare $(NETSIM_WORK)/scan_top_cut.log --expected $(NETSIM_WORK)/top_chains.txt
	for chain in 5 9 13 17; do grep "^CHAIN $$chain FAIL" $(NETSIM_WORK)/scan_top_cut.log || exit 1; done
	@echo "SCAN SIM FAULT PASS: chains 5, 9, 13 and 17 of the cut partitions fail"

# ============================================================================
# Four-state reset
# ============================================================================

NETSIM_RTL = $(wildcard $(ROOT)/rtl/lib/*.sv $(ROOT)/rtl/core/*.sv $(ROOT)/rtl/top/*.sv)

# The kit's SRAM models leave unwritten words unknown
$(NETSIM_WORK)/reset_rtl.vvp: $(NETSIM_DIR)/reset_tb.sv $(NETSIM_RTL)
	mkdir -p $(@D)
	$(ICARUS_NETSIM) -s reset_tb -o $@ $^ $(STD_VERILOG)/sg13g2_stdcell.v $(STD_VERILOG)/sg13g2_udp.v \
	  $(SRAM_KIT) $(SRAM_ARRAY) 2> $(NETSIM_WORK)/reset_rtl.build.log || { grep -i error $(NETSIM_WORK)/reset_rtl.build.log; exit 1; }

$(NETSIM_WORK)/reset_netlist.vvp: $(NETSIM_DIR)/reset_tb.sv $(NETSIM_WORK)/core.v $(NETSIM_WORK)/cells_delayed.v \
                                  $(NETSIM_DIR)/sg13g2_slgcp_1.v $(wildcard $(NETSIM_TOP)) | netsim-top-present
	$(ICARUS_NETSIM) -s reset_tb -o $@ $(NETSIM_DIR)/reset_tb.sv $(NETSIM_TOP) $(NETSIM_WORK)/core.v \
	  $(NETSIM_WORK)/cells_delayed.v $(NETSIM_DIR)/sg13g2_slgcp_1.v $(SRAM_KIT) $(SRAM_ARRAY) \
	  2> $(NETSIM_WORK)/reset_netlist.build.log || { grep -i error $(NETSIM_WORK)/reset_netlist.build.log; exit 1; }

reset-sim: $(NETSIM_WORK)/reset_rtl.vvp
	vvp -n $< > $(NETSIM_WORK)/reset_rtl.log
	cat $(NETSIM_WORK)/reset_rtl.log
	grep -q "^RESET PASS" $(NETSIM_WORK)/reset_rtl.log

# dec_rst_n never asserted: the decode domain's outputs must be found unknown
reset-sim-fault: $(NETSIM_WORK)/reset_rtl.vvp
	vvp -n $< +omit=dec_rst_n > $(NETSIM_WORK)/reset_rtl_fault.log
	! grep -q "^RESET PASS" $(NETSIM_WORK)/reset_rtl_fault.log
	grep "^ERROR sym_ready is unknown" $(NETSIM_WORK)/reset_rtl_fault.log
	@echo "RESET SIM FAULT PASS: outputs unknown without dec_rst_n"

reset-sim-netlist: $(NETSIM_WORK)/reset_netlist.vvp
	vvp -n $< > $(NETSIM_WORK)/reset_netlist.log
	cat $(NETSIM_WORK)/reset_netlist.log
	grep -q "^RESET PASS" $(NETSIM_WORK)/reset_netlist.log

# ============================================================================
# BIST from the TAP on the netlists of both levels
# ============================================================================

# The top-level testbench's bist run, then its bist_fault run with one
# stuck bit in the L memory of core 2, which the BIST must report alone
BIST_BENCH = $(ROOT)/tb/aradec_top_tb.sv
BIST_FAULT = u_core2.u_l:A:stuck1:5

$(NETSIM_WORK)/bist/Varadec_top_tb: $(BIST_BENCH) $(NETSIM_WORK)/core.v $(NETSIM_CELLS) $(SRAM_FAULTY) $(wildcard $(NETSIM_TOP)) | netsim-top-present
	$(VERILATOR_NETSIM) --top-module aradec_top_tb -Mdir $(@D) $(BIST_BENCH) $(NETSIM_TOP) $(NETSIM_WORK)/core.v \
	  $(NETSIM_CELLS) $(SRAM_FAULTY) $(SRAM_ARRAY) > $(@D).build.log 2>&1 || { tail -20 $(@D).build.log; exit 1; }

$(NETSIM_WORK)/bist_no_write/Varadec_top_tb: $(BIST_BENCH) $(NETSIM_WORK)/core_no_write.v $(NETSIM_CELLS) $(SRAM_FAULTY) $(wildcard $(NETSIM_TOP)) | netsim-top-present
	$(VERILATOR_NETSIM) --top-module aradec_top_tb -Mdir $(@D) $(BIST_BENCH) $(NETSIM_TOP) $(NETSIM_WORK)/core_no_write.v \
	  $(NETSIM_CELLS) $(SRAM_FAULTY) $(SRAM_ARRAY) > $(@D).build.log 2>&1 || { tail -20 $(@D).build.log; exit 1; }

bist-netlist: $(NETSIM_WORK)/bist/Varadec_top_tb
	$< +test=bist $(VERILATOR_START) > $(NETSIM_WORK)/bist.log
	$< +test=bist_fault +sram_fault=$(BIST_FAULT) $(VERILATOR_START) > $(NETSIM_WORK)/bist_fault.log
	grep -h "FIGURE mbist_cycles\|SRAM fault\|^ERROR\|^BENCH" $(NETSIM_WORK)/bist.log $(NETSIM_WORK)/bist_fault.log
	grep -q "^BENCH PASS" $(NETSIM_WORK)/bist.log
	grep -q "^BENCH PASS" $(NETSIM_WORK)/bist_fault.log
	grep -q "^NOTE  SRAM fault A:stuck1 at .*u_core2.u_l" $(NETSIM_WORK)/bist_fault.log
	awk '/^FIGURE mbist_cycles/ { cycles = $$3 } END { if (cycles == "" || cycles > 50000) exit 1; \
	  print "BIST NETLIST PASS: " cycles " dec_clk cycles, the fault in $(BIST_FAULT) reported alone" }' $(NETSIM_WORK)/bist.log

# Port A of every L memory never written in BIST: the bist run must fail
bist-netlist-fault: $(NETSIM_WORK)/bist_no_write/Varadec_top_tb
	$< +test=bist $(VERILATOR_START) > $(NETSIM_WORK)/bist_no_write.log || true
	! grep -q "^BENCH PASS" $(NETSIM_WORK)/bist_no_write.log
	grep "BIST_STATUS FAIL is" $(NETSIM_WORK)/bist_no_write.log
	@echo "BIST NETLIST FAULT PASS: the L memories without BIST writes are reported"

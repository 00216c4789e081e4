# PROJECT CHECKS
CHECKS_DIR := build/checks
SDC ?= constraints/$(DESIGN).func.sdc
SCAN_SIM ?= $(error SCAN_SIM is not set: tools/tools.mk names the simulator's scan shift run)
.PHONY: check-scan check-scan-bad check-xprop check-xprop-bad check-clocks check-clocks-bad \
  check-handoff check-handoff-bad

# KIT MODELS
KIT_MODELS := $(addprefix $(PDK_ROOT)/ihp-sg13g2/libs.ref/, \
  sg13g2_stdcell/verilog/sg13g2_udp.v sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  sg13g2_sram/verilog/RM_IHPSG13_1P_1024x64_c2_bm_bist.v \
  sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  sg13g2_sram/verilog/RM_IHPSG13_2P_1024x32_c2_bm_bist.v \
  sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v)

# SCAN SHIFT
# SCAN_STAGE=final shifts the routed netlist through the chains that placement stitched
SCAN_STAGE ?= place
SCAN_NETLIST = $(BUILD)/$(SCAN_STAGE)/$(DESIGN).v
SCAN_CHAINS = $(BUILD)/place/chains.txt
SCAN_PLACED = $(BUILD)/place/$(DESIGN).v
SCAN_BAD := $(CHECKS_DIR)/scan/bad/$(DESIGN).v

check-scan: $(BUILD)/$(SCAN_STAGE)/$(DESIGN).odb
	SCAN_SIM=$(SCAN_SIM) checks/scan_shift.sh $(SCAN_NETLIST) $(SCAN_CHAINS) $(CHECKS_DIR)/scan/$(SCAN_STAGE) \
	  $(KIT_MODELS)

# Two scan data inputs swapped in one chain of a netlist copy must fail the shift
check-scan-bad: $(BUILD)/place/$(DESIGN).odb tests/cases/scan_swapped_scan_data.awk
	@mkdir -p $(dir $(SCAN_BAD))
	awk -f tests/cases/scan_swapped_scan_data.awk $(SCAN_CHAINS) $(SCAN_PLACED) $(SCAN_PLACED) > $(SCAN_BAD)
	@if cmp -s $(SCAN_PLACED) $(SCAN_BAD); then echo "bad input: the edit changed nothing"; exit 1; fi
	@if SCAN_SIM=$(SCAN_SIM) checks/scan_shift.sh $(SCAN_BAD) $(SCAN_CHAINS) $(CHECKS_DIR)/scan/bad $(KIT_MODELS) \
	    > $(CHECKS_DIR)/scan/bad.log 2>&1; then \
	  echo "a broken chain passed the shift"; exit 1; fi
	@grep -E "SCAN chain 6: shifts through [0-9]+ flops, expected" $(CHECKS_DIR)/scan/bad.log \
	  || { echo "the shift failed, but not on the broken chain"; tail $(CHECKS_DIR)/scan/bad.log; exit 1; }

# UNKNOWN OUTPUTS AFTER RESET
XCHECK_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')
XCHECK_NETLIST := $(BUILD)/synth/$(DESIGN).v

check-xprop: $(XCHECK_RTL) $(XCHECK_NETLIST) tests/xcheck/xcheck_tb.sv
	@echo "xcheck: RTL"
	@tools/xcheck.sh $(CHECKS_DIR)/xcheck/rtl $(XCHECK_RTL) $(KIT_MODELS)
	@echo "xcheck: $(XCHECK_NETLIST)"
	@tools/xcheck.sh $(CHECKS_DIR)/xcheck/synth $(XCHECK_NETLIST) $(KIT_MODELS)

# The serializer's last-word register left without reset must show as unknown
XCHECK_BAD := $(CHECKS_DIR)/xcheck/bad/evc_tx.sv
check-xprop-bad: $(XCHECK_RTL) tests/cases/xcheck_last_without_reset.sed tests/xcheck/xcheck_tb.sv
	@mkdir -p $(dir $(XCHECK_BAD))
	sed -f tests/cases/xcheck_last_without_reset.sed rtl/evc_tx.sv > $(XCHECK_BAD)
	@if cmp -s rtl/evc_tx.sv $(XCHECK_BAD); then echo "bad input: the edit changed nothing"; exit 1; fi
	@if tools/xcheck.sh $(CHECKS_DIR)/xcheck/bad $(filter-out rtl/evc_tx.sv,$(XCHECK_RTL)) $(XCHECK_BAD) \
	    $(KIT_MODELS) > $(CHECKS_DIR)/xcheck/bad.log 2>&1; then \
	  echo "a register without reset passed the unknown check"; exit 1; fi
	@grep -m 3 "unknown evt_last" $(CHECKS_DIR)/xcheck/bad.log \
	  || { echo "the check failed, but not on evt_last"; tail $(CHECKS_DIR)/xcheck/bad.log; exit 1; }

# CLOCK TREE
# One session a corner, since a second corner in the same session mixes the latencies
CLOCK_STAGE ?= cts
CLOCK_DEF = $(BUILD)/$(CLOCK_STAGE)/$(DESIGN).def
# CLOCK_SPEF_DIR holds one extracted SPEF a corner (slow_*.spef, fast_*.spef), such as sign-off's
# parasitics folder; without it the wires are estimated from placement, which reads about 0.5 ns long.
CLOCK_SPEF_DIR ?=
clock_tree_run = DEF=$(CLOCK_DEF) SPEF=$(4) CORNER=$(1) SDC_FILE=$(SDC) $(2) $(PNR) checks/clock_tree.tcl \
  > $(CHECKS_DIR)/clocks/$(1)$(3).log 2>&1

check-clocks: $(BUILD)/$(CLOCK_STAGE)/$(DESIGN).odb
	@mkdir -p $(CHECKS_DIR)/clocks
	@status=0; for corner in slow fast; do \
	  spef=""; \
	  if [ -n "$(CLOCK_SPEF_DIR)" ]; then \
	    spef=$$(ls $(CLOCK_SPEF_DIR)/$${corner}_*.spef 2>/dev/null | head -1); \
	    [ -n "$$spef" ] || { echo "clock_tree: no $$corner SPEF in $(CLOCK_SPEF_DIR)"; exit 1; }; \
	  fi; \
	  $(call clock_tree_run,$$corner,,,$$spef) || status=1; \
	  grep -E "^(clock |clk_|  |clock_tree|ERROR)" $(CHECKS_DIR)/clocks/$$corner.log; \
	done; exit $$status

# An insertion target below the measured delay must fail
check-clocks-bad: $(BUILD)/$(CLOCK_STAGE)/$(DESIGN).odb tests/cases/clock_tree_tight_target.tcl
	@mkdir -p $(CHECKS_DIR)/clocks
	@$(call clock_tree_run,slow,CLOCK_TARGETS=tests/cases/clock_tree_tight_target.tcl,_bad); \
	status=$$?; if [ $$status -ne 1 ]; then \
	  echo "a target below the measured delay gave exit $$status, not a miss"; \
	  tail $(CHECKS_DIR)/clocks/slow_bad.log; exit 1; fi
	@grep "^clk_cfg .*MISS insertion" $(CHECKS_DIR)/clocks/slow_bad.log \
	  || { echo "the check failed, but not on clk_cfg insertion"; exit 1; }

# HAND-OFF VIEWS
HANDOFF_VIEWS := $(addprefix $(BUILD)/handoff/$(DESIGN),.lef .gds)
HANDOFF_BAD := $(CHECKS_DIR)/handoff/pin_moved.lef

check-handoff: $(HANDOFF_VIEWS) flow/config.tcl
	$(PYTHON_EXE) checks/handoff_views.py $(HANDOFF_VIEWS) flow/config.tcl

# A LEF copy with one hit pin moved by a pitch must fail on that pin
check-handoff-bad: $(HANDOFF_VIEWS) flow/config.tcl tests/cases/handoff_pin_moved.awk
	@mkdir -p $(dir $(HANDOFF_BAD))
	awk -f tests/cases/handoff_pin_moved.awk $(word 1,$(HANDOFF_VIEWS)) > $(HANDOFF_BAD)
	@if cmp -s $(word 1,$(HANDOFF_VIEWS)) $(HANDOFF_BAD); then echo "bad input: the edit changed nothing"; exit 1; fi
	@if $(PYTHON_EXE) checks/handoff_views.py $(HANDOFF_BAD) $(word 2,$(HANDOFF_VIEWS)) flow/config.tcl \
	    > $(CHECKS_DIR)/handoff/bad.log 2>&1; then \
	  echo "a moved pin passed the hand-off check"; exit 1; fi
	@grep "^MISS signal pins: 228 of 229" $(CHECKS_DIR)/handoff/bad.log \
	  && grep "^  hit2_valid: no pin box on Metal4" $(CHECKS_DIR)/handoff/bad.log \
	  || { echo "the check failed, but not on the moved pin"; cat $(CHECKS_DIR)/handoff/bad.log; exit 1; }

# SPARE CELLS
SPARE_DEF ?= build/$(DESIGN)_spare/final/$(DESIGN).def
SPARE_BAD := $(CHECKS_DIR)/spare/xor2_moved.def
.PHONY: check-spare-reach check-spare-reach-bad

check-spare-reach: $(SPARE_DEF) flow/config.tcl
	$(PYTHON_EXE) checks/spare_reach.py $(SPARE_DEF) flow/config.tcl $(SPARE_REACH_UM)

# A layout copy with every spare xor2 at the west end must miss the eastern units
check-spare-reach-bad: $(SPARE_DEF) flow/config.tcl tests/cases/spare_xor2_moved.awk
	@mkdir -p $(dir $(SPARE_BAD))
	awk -f tests/cases/spare_xor2_moved.awk $(SPARE_DEF) > $(SPARE_BAD)
	@if cmp -s $(SPARE_DEF) $(SPARE_BAD); then echo "bad input: the edit changed nothing"; exit 1; fi
	@if $(PYTHON_EXE) checks/spare_reach.py $(SPARE_BAD) flow/config.tcl $(SPARE_REACH_UM) \
	    > $(CHECKS_DIR)/spare/bad.log 2>&1; then \
	  echo "spare xor2 cells at the west end passed the reach check"; exit 1; fi
	@grep -F "MISS reach g_hit[3].u_hit_fifo xor2 " $(CHECKS_DIR)/spare/bad.log \
	  || { echo "the check failed, but not on the xor2 reach"; tail $(CHECKS_DIR)/spare/bad.log; exit 1; }

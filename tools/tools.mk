# TOOL COMMANDS
THREADS ?= 2
SYNTH_THREADS ?= 8
BUILD ?= build/argun_evc
PNR = laypnr -exit -no_splash -threads $(THREADS)
PNR_SETUP = tools/pnr_setup.tcl
SCAN_SIM = tools/scan_shift.sh

# SYNTHESIS
# DESIGN_JSON names another design description, such as the ECO's patched copy
DESIGN_JSON ?= design.json
DESIGN_TOP := $(shell python3 -c 'import json; print(json.load(open("$(DESIGN_JSON)"))["top"])')
SYNTH_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')
SYNTH_SDC := constraints/argun_evc.func.sdc
SYNTH_DIR := $(BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(DESIGN_TOP).v

# Synthesis runs again when the content of its inputs changes, not their dates. SYNTH_AIM, where a
# release sets it, counts as an input.
SYNTH_AIM ?=
export SYNTH_AIM
$(SYNTH_DIR)/inputs.md5: tools/synth.tcl $(SYNTH_SDC) $(SYNTH_RTL) $(DESIGN_JSON) FORCE
	@mkdir -p $(SYNTH_DIR)
	@{ md5sum $(filter-out FORCE,$^); $(if $(SYNTH_AIM),echo "aim $(SYNTH_AIM)";) } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "synth: inputs changed"; fi

.PRECIOUS: $(SYNTH_DIR)/inputs.md5

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.md5
	@mkdir -p $(SYNTH_DIR)
	gatesyn tools/synth.tcl $(SYNTH_DIR) $(SYNTH_THREADS) $(DESIGN_TOP) $(SYNTH_SDC) $(SYNTH_RTL) \
	  > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -E "FLOW-04[0-2]|PROOF-001" $(SYNTH_DIR)/synth.log || true

.PHONY: synth
synth: $(SYNTH_NETLIST)

# EQUIVALENCE
# equivalence-synth proves the synthesized netlist, equivalence-place the placed one with its scan chains,
# both against the RTL, with eqcheck. The checker refuses paths through links, so it runs in the real
# build folder.
EQ_ROOT = $(abspath $(shell realpath -m $(BUILD)))/eqcheck

.PHONY: equivalence
equivalence: equivalence-place

# A layout stage writes its netlist with its database, so a stale netlist is rebuilt through the stage.
$(BUILD)/%/$(DESIGN_TOP).v: $(BUILD)/%/$(DESIGN_TOP).odb ;

equivalence-%: $(BUILD)/%/$(DESIGN_TOP).v $(SYNTH_NETLIST) tools/eqcheck.tcl tools/eqcheck.yaml
	@mkdir -p $(EQ_ROOT)
	gatesyn tools/eqcheck.tcl $(EQ_ROOT)/$* $< $(SYNTH_DIR)/stages $(DESIGN_TOP) $(SYNTH_RTL) \
	  > $(EQ_ROOT)/$*.prepare.log 2>&1 || { tail -20 $(EQ_ROOT)/$*.prepare.log; exit 1; }
	cd $(EQ_ROOT)/$* && eqcheck --config job.yaml > run.log 2>&1; \
	  status=$$?; grep "Verdict" run.log || tail -20 run.log; exit $$status

# TOOL CHECK
.PHONY: tools-check
tools-check:
	@for tool in gatesyn laypnr poppy eqcheck; do \
	  command -v $$tool > /dev/null || { echo "$$tool is not installed"; exit 1; }; \
	  $$tool --version | head -1; \
	done

# MUTANT PROOFS
EQCHECK = eqcheck --config
MUTANT_PREPARE = tools/eqcheck_mutant.sh

DESIGN := argun_evc
BUILD := build/$(DESIGN)
THREADS ?= 4
DESIGN_JSON ?= design.json

-include tools/tools.mk

PNR ?= $(error PNR is not set: tools/tools.mk names the place-and-route command)
SYNTH_NETLIST ?= $(error SYNTH_NETLIST is not set: tools/tools.mk names the synthesized netlist)
SDC ?= constraints/$(DESIGN).func.sdc
OPENROAD ?= openroad -no_init -no_splash -exit

.DEFAULT_GOAL := place
# Checksum lists are written beside their target under a name of each make process's own, since
# make test runs two makes side by side on the same patched sources
RUN_ID := $(shell echo $$PPID)
.PHONY: floorplan pdn place cts route final early picture check-floorplan check-floorplan-bad \
  check-floorplan-wire-bad FORCE
.DELETE_ON_ERROR:
.SECONDEXPANSION:

# STAGES
# A stage runs again when the content of its inputs changes: each keeps a checksum list of
# its scripts, its part of flow/config.tcl and the database before it, renewed only when
# that list differs.
STAGES := floorplan pdn place cts route final
common_inputs = flow/config.tcl flow/setup.tcl $(PNR_SETUP)
# PIN_DEF names a routed DEF whose signal pins the floorplan copies in place of placing its own
PIN_DEF ?=
# ROUTE_REPAIR_DESIGN=1 repairs slew and capacitance again in the route stage (flow/config.tcl, ROUTING)
ROUTE_REPAIR_DESIGN ?=
# OUTLINE=compact selects release 2.0's outline (flow/config.tcl, COMPACT OUTLINE)
OUTLINE ?=
export OUTLINE
# GRADE=fast selects release 3.0's 125 MHz core clock plan (flow/config.tcl, FAST GRADE)
GRADE ?=
export GRADE
# FLOW_RELEASE=3.1 adds release 3.1's flow settings to the fast grade (flow/config.tcl, FAST RESPIN),
# FLOW_RELEASE=3.2 release 3.2's (CLUSTER MEND), FLOW_RELEASE=3.3 release 3.3's (MERGE RATE), FLOW_RELEASE=3.4
# release 3.4's (WIDE MERGE)
FLOW_RELEASE ?=
export FLOW_RELEASE
outline_section := $(if $(OUTLINE),|COMPACT OUTLINE)$(if $(GRADE),|FAST GRADE)$(if $(FLOW_RELEASE),|FAST RESPIN)$(if $(filter 3.2,$(FLOW_RELEASE)),|CLUSTER MEND)$(if $(filter 3.3,$(FLOW_RELEASE)),|MERGE RATE)$(if $(filter 3.4,$(FLOW_RELEASE)),|WIDE MERGE)
floorplan_inputs = $(SYNTH_NETLIST) $(SDC) $(common_inputs) flow/scan.tcl flow/floorplan.tcl flow/pins.tcl $(PIN_DEF)
floorplan_config := COMMON|FLOORPLAN|SCAN$(outline_section)
pdn_inputs = $(BUILD)/floorplan/$(DESIGN).odb $(common_inputs) flow/pdn.tcl
pdn_config := COMMON|POWER GRID$(outline_section)
place_inputs = $(BUILD)/pdn/$(DESIGN).odb $(SDC) $(common_inputs) flow/scan.tcl flow/place.tcl
place_config := COMMON|SCAN|PLACEMENT$(outline_section)
cts_inputs = $(BUILD)/place/$(DESIGN).odb $(SDC) $(common_inputs) flow/cts.tcl
cts_config := COMMON|CLOCK TREE$(outline_section)
route_inputs = $(BUILD)/cts/$(DESIGN).odb $(SDC) $(common_inputs) flow/route.tcl
route_config := COMMON|ROUTING$(outline_section)
final_inputs = $(BUILD)/route/$(DESIGN).odb $(SDC) $(common_inputs) flow/final.tcl
final_config := COMMON|FINAL$(outline_section)
stream_inputs = $(BUILD)/final/$(DESIGN).odb flow/stream.py
stream_config := COMMON|FINAL$(outline_section)

# Sections of flow/config.tcl start at a comment in capitals
section_program := BEGIN { n = split(want, w, "|"); for (i = 1; i <= n; i++) keep["\# " w[i]] = 1 } \
  /^\# [A-Z][A-Z ]*$$/ { on = ($$0 in keep) } on

$(BUILD)/%/inputs.md5: $$($$*_inputs) FORCE
	@mkdir -p $(@D)
	@{ md5sum $(filter-out FORCE flow/config.tcl,$^); \
	  awk -v want='$($*_config)' '$(section_program)' flow/config.tcl | md5sum | sed 's/-$$/config/'; \
	  echo '$(PNR)' | md5sum | sed 's/-$$/command/'; \
	  echo '$(ROUTE_REPAIR_DESIGN)$(OUTLINE)$(GRADE)$(FLOW_RELEASE)' | md5sum | sed 's/-$$/variables/'; } > $@.new$(RUN_ID)
	@if cmp -s $@.new$(RUN_ID) $@; then rm $@.new$(RUN_ID); else mv $@.new$(RUN_ID) $@; echo "$*: inputs changed"; fi

$(BUILD)/%/$(DESIGN).odb: $(BUILD)/%/inputs.md5
	@echo "$*: running"
	@start=$$(date +%s); \
	BUILD=$(BUILD) STAGE=$* THREADS=$(THREADS) NETLIST=$(SYNTH_NETLIST) SDC_FILE=$(SDC) PNR_SETUP=$(PNR_SETUP) \
	  PIN_DEF=$(PIN_DEF) ROUTE_REPAIR_DESIGN=$(ROUTE_REPAIR_DESIGN) OUTLINE=$(OUTLINE) GRADE=$(GRADE) FLOW_RELEASE=$(FLOW_RELEASE) $(PNR) flow/$*.tcl > $(BUILD)/$*/$*.log 2>&1 \
	  || { rm -f $@; tail -20 $(BUILD)/$*/$*.log; echo "$*: failed, see $(BUILD)/$*/$*.log"; exit 1; }; \
	echo $$(( $$(date +%s) - start )) > $(BUILD)/$*/elapsed_s; \
	echo "$*: done in $$(cat $(BUILD)/$*/elapsed_s) s"

$(STAGES): %: $(BUILD)/%/$(DESIGN).odb

# A stage writes its DEF with its database
$(BUILD)/%/$(DESIGN).def: $(BUILD)/%/$(DESIGN).odb ;

# GDS
# The cells and macros come from the kit's GDS, merged into the routed DEF
final: $(BUILD)/final/$(DESIGN).gds

$(BUILD)/final/$(DESIGN).gds: $(BUILD)/stream/inputs.md5
	klayout -zz -r flow/stream.py -rd manifest=$(BUILD)/final/stream.txt \
	  -rd def_file=$(BUILD)/final/$(DESIGN).def -rd gds_file=$@ > $(BUILD)/stream/stream.log 2>&1 \
	  || { rm -f $@; tail -20 $(BUILD)/stream/stream.log; exit 1; }
	@tail -1 $(BUILD)/stream/stream.log

.PRECIOUS: $(BUILD)/%/inputs.md5 $(BUILD)/%/$(DESIGN).odb $(BUILD)/final/$(DESIGN).gds

# FLOORPLAN CHECK
PLACED_DEF := $(BUILD)/place/$(DESIGN).def
CHAINS := $(BUILD)/place/chains.txt

check-floorplan: $(PLACED_DEF)
	DEF=$(PLACED_DEF) CHAINS=$(CHAINS) SDC_FILE=$(SDC) $(PNR) checks/check_floorplan.tcl

# A placed layout with one macro turned the wrong way must fail the check
BAD_DEF := $(BUILD)/check/wrong_orientation.def
check-floorplan-bad: $(BUILD)/place/$(DESIGN).odb tests/cases/floorplan_wrong_orientation.sed
	@mkdir -p $(dir $(BAD_DEF))
	sed -f tests/cases/floorplan_wrong_orientation.sed $(PLACED_DEF) > $(BAD_DEF)
	@if cmp -s $(PLACED_DEF) $(BAD_DEF); then echo "bad input: the edit changed nothing"; exit 1; fi
	@if DEF=$(BAD_DEF) CHAINS=$(CHAINS) SDC_FILE=$(SDC) $(PNR) checks/check_floorplan.tcl \
	    > $(BUILD)/check/wrong_orientation.log 2>&1; then \
	  echo "bad input passed the floorplan check"; exit 1; fi
	@grep "MISS.*orientation" $(BUILD)/check/wrong_orientation.log \
	  || { echo "the check failed, but not on the orientation"; tail $(BUILD)/check/wrong_orientation.log; exit 1; }

# A layout with every second row dropped must fail on the standard-cell density
BAD_ROWS_DEF := $(BUILD)/check/half_rows.def
.PHONY: check-floorplan-density-bad
check-floorplan-density-bad: $(PLACED_DEF) tests/cases/floorplan_half_rows.awk
	@mkdir -p $(dir $(BAD_ROWS_DEF))
	awk -f tests/cases/floorplan_half_rows.awk $(PLACED_DEF) > $(BAD_ROWS_DEF)
	@if cmp -s $(PLACED_DEF) $(BAD_ROWS_DEF); then echo "bad input: the edit changed nothing"; exit 1; fi
	@if DEF=$(BAD_ROWS_DEF) CHAINS=$(CHAINS) SDC_FILE=$(SDC) $(PNR) checks/check_floorplan.tcl \
	    > $(BUILD)/check/half_rows.log 2>&1; then \
	  echo "bad input passed the floorplan check"; exit 1; fi
	@grep "MISS standard-cell density" $(BUILD)/check/half_rows.log \
	  || { echo "the check failed, but not on the density"; tail $(BUILD)/check/half_rows.log; exit 1; }

# A routed layout with one signal segment moved to TopMetal1 must fail the check
ROUTED_DEF ?= $(BUILD)/final/$(DESIGN).def
BAD_WIRE_DEF := $(BUILD)/check/wire_on_topmetal.def
check-floorplan-wire-bad: $(ROUTED_DEF) tests/cases/floorplan_wire_on_topmetal.awk
	@mkdir -p $(dir $(BAD_WIRE_DEF))
	awk -f tests/cases/floorplan_wire_on_topmetal.awk $(ROUTED_DEF) > $(BAD_WIRE_DEF)
	@if cmp -s $(ROUTED_DEF) $(BAD_WIRE_DEF); then echo "bad input: the edit changed nothing"; exit 1; fi
	@if DEF=$(BAD_WIRE_DEF) CHAINS=$(CHAINS) SDC_FILE=$(SDC) $(PNR) checks/check_floorplan.tcl \
	    > $(BUILD)/check/wire_on_topmetal.log 2>&1; then \
	  echo "bad input passed the floorplan check"; exit 1; fi
	@grep "MISS.*signal wires" $(BUILD)/check/wire_on_topmetal.log \
	  || { echo "the check failed, but not on the wires"; tail $(BUILD)/check/wire_on_topmetal.log; exit 1; }

# EARLY SIGN-OFF
early: $(BUILD)/place/$(DESIGN).odb
	signoff run signoff/$(DESIGN).toml -j $(THREADS) --early $(PLACED_DEF) --out build/signoff/early

# PICTURE
picture: $(BUILD)/place/$(DESIGN).odb
	DEF=$(PLACED_DEF) PNG=doc/layout_placed.png WIDTH=900 QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) flow/picture.tcl

# OWN CHECKS
include checks/checks.mk

# LANDING CHECKS
# make test runs every check that a landing must pass and ends on a line of passed and failed counts.
# The function checks run in full for the current release's configuration, and for an earlier
# release's only where its RTL differs from the RTL that was signed off.
# The function checks and the layout steps run side by side in two lanes, each in its order, after
# the tool check and the patched sources. Every step's output is printed when both lanes are done.
TEST_FIRST := tools-check
TEST_FUNCTION := fast34-function released-function
TEST_LAYOUT := ci-place ci-equivalence ci-early ci-floorplan ci-floorplan-bad ci-xprop check-xprop-bad
TEST_STEPS := $(TEST_FIRST) $(TEST_FUNCTION) $(TEST_LAYOUT)
.PHONY: test function eco-function spare-function metal-function compact-function released-function released-rtl $(TEST_STEPS)

function:
	signoff run signoff/$(DESIGN).toml -j $(THREADS) --only lock,design,bench,coverage,mutants \
	  --out build/signoff/function

# The function checks of the ECO configuration, on the patched copy of the RTL, model and bench
eco-function: eco-source
	signoff run signoff/$(DESIGN)_eco.toml -j $(THREADS) --only lock,design,bench,coverage,mutants \
	  --out build/signoff/eco_function

# RELEASED RTL
# eco/rtl_RELEASE.md5 lists the checksums of each earlier release's RTL as it was signed off, written
# by make released-rtl. An earlier release whose RTL files and checksums still match gets only the
# lock check, since its RTL, bench and model are then those that its own sign-off passed.
RELEASED := 1.0:$(DESIGN):design.json 1.1:$(DESIGN)_eco:eco/design.json 1.2:$(DESIGN)_lp:eco/design_lp.json \
  1.3:$(DESIGN)_spare:eco/design_lp.json 1.4:$(DESIGN)_metal:eco/design_metal.json \
  2.0:$(DESIGN)_compact:eco/design_metal.json 3.0:$(DESIGN)_fast:eco/design_fast.json \
  3.2:$(DESIGN)_fast_3.2:eco/design_fast_3.2.json 3.3:$(DESIGN)_fast_3.3:eco/design_fast_3.3.json
design_files = python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))'

released-rtl: fast33-source
	@for entry in $(RELEASED); do \
	  release=$${entry%%:*}; design=$${entry##*:}; \
	  { echo "# Generated by make released-rtl from $$design: the RTL of release $$release as signed off"; \
	    $(design_files) $$design | xargs md5sum; } > eco/rtl_$$release.md5; \
	  echo "eco/rtl_$$release.md5: $$(grep -vc '^#' eco/rtl_$$release.md5) files"; \
	done

released-function: fast33-source
	@status=0; \
	for entry in $(RELEASED); do \
	  release=$${entry%%:*}; rest=$${entry#*:}; config=$${rest%%:*}; design=$${rest#*:}; \
	  listed=$$(grep -v '^#' eco/rtl_$$release.md5 | awk '{ print $$2 }'); \
	  if [ "$$listed" = "$$($(design_files) $$design)" ] \
	      && grep -v '^#' eco/rtl_$$release.md5 | md5sum -c --status; then \
	    checks=lock; echo "release $$release: RTL as signed off, lock check only"; \
	  else \
	    checks=lock,design,bench,coverage,mutants; echo "release $$release: RTL differs from its sign-off, function checks"; \
	  fi; \
	  signoff run signoff/$$config.toml -j $(THREADS) --only $$checks --out build/signoff/released_$$release \
	    || status=1; \
	done; \
	exit $$status

# The function checks of release 1.3, whose RTL is release 1.2's
spare-function: lp-source
	signoff run signoff/$(DESIGN)_spare.toml -j $(THREADS) --only lock,design,bench,coverage,mutants \
	  --out build/signoff/spare_function

# The function checks of release 1.4, on its patched RTL and bench
metal-function: metal-source
	signoff run signoff/$(DESIGN)_metal.toml -j $(THREADS) --only lock,design,bench,coverage,mutants \
	  --out build/signoff/metal_function

# The function checks of release 2.0, on release 1.4's patched RTL and bench
compact-function: metal-source
	signoff run signoff/$(DESIGN)_compact.toml -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants \
	  --out build/signoff/compact_function

test:
	@mkdir -p build/test
	@rm -f build/test/*.result
	@$(MAKE) --no-print-directory fast34-source THREADS=$(THREADS) > build/test/sources.log 2>&1 \
	  || { cat build/test/sources.log; echo "0 passed, 1 failed"; exit 1; }
	@lane() { \
	  for step in "$$@"; do \
	    start=$$(date +%s); \
	    if $(MAKE) --no-print-directory $$step THREADS=$(THREADS) > build/test/$$step.log 2>&1; then \
	      result=PASS; else result=FAIL; fi; \
	    echo "$$result $$step ($$(( $$(date +%s) - start )) s)" > build/test/$$step.result; \
	  done; \
	}; \
	lane $(TEST_FIRST); \
	lane $(TEST_FUNCTION) & function_lane=$$!; \
	lane $(TEST_LAYOUT) & layout_lane=$$!; \
	wait $$function_lane $$layout_lane; \
	passed=0; failed=0; \
	for step in $(TEST_STEPS); do \
	  echo "== $$step"; \
	  cat build/test/$$step.log 2>/dev/null; \
	  if grep -q '^PASS' build/test/$$step.result 2>/dev/null; then \
	    passed=$$((passed + 1)); cat build/test/$$step.result; \
	  else \
	    failed=$$((failed + 1)); cat build/test/$$step.result 2>/dev/null || echo "FAIL $$step (no result)"; \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# RELEASE 1.1 ECO
# Release 1.0's routed database stays as make builds it. The ECO applies the RTL, model and bench
# patch to a copy of those folders, synthesizes the copy for the equivalence checks, and changes the
# released database by a scripted stage into build/argun_evc_eco/final.
RELEASE_BUILD := build/$(DESIGN)
ECO_BUILD := build/$(DESIGN)_eco
ECO_SOURCE := $(ECO_BUILD)/source
ECO_PATCH := eco/$(DESIGN)_1.1.patch
ECO_DESIGN := eco/design.json
# Release 1.1's constraints narrow the chip reset's exceptions to the pins that their reasons name
ECO_SDC := constraints/$(DESIGN)_eco.func.sdc
ECO_SDC_MODES := $(wildcard constraints/$(DESIGN)_eco.*.sdc)
.PHONY: eco eco-source eco-synth eco-stage

eco-source: $(ECO_SOURCE)/inputs.md5
$(ECO_SOURCE)/inputs.md5: $(ECO_PATCH) $(wildcard rtl/*.sv model/*.sv tb/*.sv) FORCE
	@mkdir -p $(@D)
	@md5sum $(filter-out FORCE,$^) > $@.new$(RUN_ID)
	@if cmp -s $@.new$(RUN_ID) $@; then rm $@.new$(RUN_ID); exit 0; fi; \
	echo "eco: applying $(ECO_PATCH)"; \
	rm -rf $(ECO_SOURCE)/rtl $(ECO_SOURCE)/model $(ECO_SOURCE)/tb; \
	cp -r rtl model tb $(ECO_SOURCE)/; \
	patch -p1 --quiet --forward --no-backup-if-mismatch -d $(ECO_SOURCE) < $(ECO_PATCH) \
	  || { rm -f $@.new$(RUN_ID); echo "eco: the patch does not apply"; exit 1; }; \
	mv $@.new$(RUN_ID) $@

eco-synth: eco-source
	@$(MAKE) --no-print-directory synth BUILD=$(ECO_BUILD) DESIGN_JSON=$(ECO_DESIGN) SYNTH_SDC=$(ECO_SDC)

eco_inputs = $(RELEASE_BUILD)/final/$(DESIGN).odb $(ECO_SDC) $(common_inputs) flow/eco.tcl
eco_config := COMMON|ROUTING|FINAL|ECO

$(ECO_BUILD)/final/inputs.md5: $(eco_inputs) FORCE
	@mkdir -p $(@D)
	@{ md5sum $(filter-out FORCE flow/config.tcl,$^); \
	  awk -v want='$(eco_config)' '$(section_program)' flow/config.tcl | md5sum | sed 's/-$$/config/'; \
	  echo '$(PNR)' | md5sum | sed 's/-$$/command/'; } > $@.new$(RUN_ID)
	@if cmp -s $@.new$(RUN_ID) $@; then rm $@.new$(RUN_ID); else mv $@.new$(RUN_ID) $@; echo "eco: inputs changed"; fi

$(ECO_BUILD)/final/$(DESIGN).odb: $(ECO_BUILD)/final/inputs.md5
	@echo "eco: running"
	@start=$$(date +%s); \
	BUILD=$(ECO_BUILD) STAGE=final START_DB=$(RELEASE_BUILD)/final/$(DESIGN).odb THREADS=$(THREADS) \
	  SDC_FILE=$(ECO_SDC) PNR_SETUP=$(PNR_SETUP) $(PNR) flow/eco.tcl > $(ECO_BUILD)/final/eco.log 2>&1 \
	  || { rm -f $@; tail -20 $(ECO_BUILD)/final/eco.log; echo "eco: failed, see $(ECO_BUILD)/final/eco.log"; exit 1; }; \
	echo $$(( $$(date +%s) - start )) > $(ECO_BUILD)/final/elapsed_s; \
	echo "eco: done in $$(cat $(ECO_BUILD)/final/elapsed_s) s"

.PRECIOUS: $(ECO_BUILD)/final/inputs.md5 $(ECO_BUILD)/final/$(DESIGN).odb

# The GDS comes from the stream rule above, run on the ECO's build folder
eco-stage: $(ECO_BUILD)/final/$(DESIGN).odb
eco: final eco-source
	@$(MAKE) --no-print-directory eco-stage BUILD=$(ECO_BUILD)
	@$(MAKE) --no-print-directory $(ECO_BUILD)/final/$(DESIGN).gds BUILD=$(ECO_BUILD)
	@md5sum $(RELEASE_BUILD)/final/$(DESIGN).def $(ECO_BUILD)/final/$(DESIGN).def

# RELEASE 1.2 LOW POWER
# Release 1.1's patched RTL gets clock gates on the storage that is written in few cycles, by a
# second patch on a copy of it. The copy is synthesized and taken through scan, placement, clock
# tree and routing anew into build/argun_evc_lp, with release 1.1's constraints and the same
# flow scripts, while releases 1.0 and 1.1 stay as make builds them.
LP_BUILD := build/$(DESIGN)_lp
LP_SOURCE := $(LP_BUILD)/source
LP_PATCH := eco/$(DESIGN)_1.2.patch
LP_DESIGN := eco/design_lp.json
LP_SDC := $(ECO_SDC)
# Release 1.2 takes release 1.1's pins, which the frozen check compares shape for shape. Every make
# call on its folder passes these, or its stages would be rebuilt from release 1.0's RTL and pins.
LP_VARS = BUILD=$(LP_BUILD) DESIGN_JSON=$(LP_DESIGN) SDC=$(LP_SDC) SYNTH_SDC=$(LP_SDC) \
  PIN_DEF=$(ECO_BUILD)/final/$(DESIGN).def ROUTE_REPAIR_DESIGN=1
LP_MAKE = $(MAKE) --no-print-directory $(LP_VARS) THREADS=$(THREADS)
.PHONY: lp lp-source lp-synth lp-place lp-equivalence lp-function

lp-source: eco-source
	@$(MAKE) --no-print-directory $(LP_SOURCE)/inputs.md5

$(LP_SOURCE)/inputs.md5: $(ECO_SOURCE)/inputs.md5 $(LP_PATCH) FORCE
	@mkdir -p $(@D)
	@md5sum $(filter-out FORCE,$^) > $@.new$(RUN_ID)
	@if cmp -s $@.new$(RUN_ID) $@; then rm $@.new$(RUN_ID); exit 0; fi; \
	echo "lp: applying $(LP_PATCH)"; \
	rm -rf $(LP_SOURCE)/rtl $(LP_SOURCE)/model $(LP_SOURCE)/tb; \
	cp -r $(ECO_SOURCE)/rtl $(ECO_SOURCE)/model $(ECO_SOURCE)/tb $(LP_SOURCE)/; \
	patch -p1 --quiet --forward --no-backup-if-mismatch -d $(LP_SOURCE) < $(LP_PATCH) \
	  || { rm -f $@.new$(RUN_ID); echo "lp: the patch does not apply"; exit 1; }; \
	mv $@.new$(RUN_ID) $@

lp-synth: lp-source
	@$(LP_MAKE) synth

lp-place: lp-synth eco
	@$(LP_MAKE) place

lp-equivalence: lp-place
	@$(LP_MAKE) equivalence

lp: lp-synth eco
	@$(LP_MAKE) final
	@md5sum $(ECO_BUILD)/final/$(DESIGN).def $(LP_BUILD)/final/$(DESIGN).def

# The function checks of release 1.2's configuration, on its patched RTL and release 1.1's bench
lp-function: lp-source
	signoff run signoff/$(DESIGN)_lp.toml -j $(THREADS) --only lock,design,bench,coverage,mutants \
	  --out build/signoff/lp_function

# RELEASE 1.3 SPARE CELLS
# Release 1.2's routed database gets spare-cell groups in its free sites by a scripted stage into
# build/argun_evc_spare/final. RTL, placement and routing of release 1.2 stay as make builds them.
# The group table is generated from release 1.2's routed DEF and committed (make spare-plan).
SPARE_BUILD := build/$(DESIGN)_spare
SPARE_REACH_UM := 300
# Group centres are planned this close, since a group's cells spread over up to about 60 um
SPARE_PLAN_UM := 260
SPARE_LEFS := $(addprefix $$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/, \
  RM_IHPSG13_1P_1024x64_c2_bm_bist.lef RM_IHPSG13_2P_1024x32_c2_bm_bist.lef)
.PHONY: spare spare-stage spare-plan

spare-plan: lp
	$(PYTHON_EXE) flow/spare_plan.py $(LP_BUILD)/final/$(DESIGN).def $(SPARE_PLAN_UM) flow/spare_groups.tcl \
	  $(SPARE_LEFS)

spare_inputs = $(LP_BUILD)/final/$(DESIGN).odb $(LP_SDC) $(common_inputs) flow/spare.tcl flow/spare_groups.tcl
spare_config := COMMON|ROUTING|FINAL|SPARE CELLS

$(SPARE_BUILD)/final/inputs.md5: $(spare_inputs) FORCE
	@mkdir -p $(@D)
	@{ md5sum $(filter-out FORCE flow/config.tcl,$^); \
	  awk -v want='$(spare_config)' '$(section_program)' flow/config.tcl | md5sum | sed 's/-$$/config/'; \
	  echo '$(PNR) $(THREADS)' | md5sum | sed 's/-$$/command/'; } > $@.new$(RUN_ID)
	@if cmp -s $@.new$(RUN_ID) $@; then rm $@.new$(RUN_ID); else mv $@.new$(RUN_ID) $@; echo "spare: inputs changed"; fi

$(SPARE_BUILD)/final/$(DESIGN).odb: $(SPARE_BUILD)/final/inputs.md5
	@echo "spare: running"
	@start=$$(date +%s); \
	BUILD=$(SPARE_BUILD) STAGE=final START_DB=$(LP_BUILD)/final/$(DESIGN).odb THREADS=$(THREADS) \
	  SDC_FILE=$(LP_SDC) PNR_SETUP=$(PNR_SETUP) $(PNR) flow/spare.tcl > $(SPARE_BUILD)/final/spare.log 2>&1 \
	  || { rm -f $@; tail -20 $(SPARE_BUILD)/final/spare.log; echo "spare: failed, see $(SPARE_BUILD)/final/spare.log"; exit 1; }; \
	echo $$(( $$(date +%s) - start )) > $(SPARE_BUILD)/final/elapsed_s; \
	echo "spare: done in $$(cat $(SPARE_BUILD)/final/elapsed_s) s"

.PRECIOUS: $(SPARE_BUILD)/final/inputs.md5 $(SPARE_BUILD)/final/$(DESIGN).odb

# The GDS comes from the stream rule above, run on the spare build folder
spare-stage: $(SPARE_BUILD)/final/$(DESIGN).odb
spare: lp
	@$(MAKE) --no-print-directory spare-stage THREADS=$(THREADS)
	@$(MAKE) --no-print-directory $(SPARE_BUILD)/final/$(DESIGN).gds BUILD=$(SPARE_BUILD)
	@md5sum $(LP_BUILD)/final/$(DESIGN).def $(SPARE_BUILD)/final/$(DESIGN).def

# RELEASE 1.4 METAL ECO
# Two faults are fixed on release 1.3's routed database by metal and via layers alone: spare cells
# are connected to the design by the committed fix table, and only the changed nets are routed. The
# RTL, model and bench patch goes on a copy of release 1.2's patched folders, and its synthesis is
# the reference of the equivalence checks.
METAL_BUILD := build/$(DESIGN)_metal
METAL_SOURCE := $(METAL_BUILD)/source
METAL_PATCH := eco/$(DESIGN)_1.4.patch
METAL_DESIGN := eco/design_metal.json
.PHONY: metal metal-source metal-synth metal-stage

metal-source: lp-source
	@$(MAKE) --no-print-directory $(METAL_SOURCE)/inputs.md5

$(METAL_SOURCE)/inputs.md5: $(LP_SOURCE)/inputs.md5 $(METAL_PATCH) FORCE
	@mkdir -p $(@D)
	@md5sum $(filter-out FORCE,$^) > $@.new$(RUN_ID)
	@if cmp -s $@.new$(RUN_ID) $@; then rm $@.new$(RUN_ID); exit 0; fi; \
	echo "metal: applying $(METAL_PATCH)"; \
	rm -rf $(METAL_SOURCE)/rtl $(METAL_SOURCE)/model $(METAL_SOURCE)/tb; \
	cp -r $(LP_SOURCE)/rtl $(LP_SOURCE)/model $(LP_SOURCE)/tb $(METAL_SOURCE)/; \
	patch -p1 --quiet --forward --no-backup-if-mismatch -d $(METAL_SOURCE) < $(METAL_PATCH) \
	  || { rm -f $@.new$(RUN_ID); echo "metal: the patch does not apply"; exit 1; }; \
	mv $@.new$(RUN_ID) $@

metal-synth: metal-source
	@$(MAKE) --no-print-directory synth BUILD=$(METAL_BUILD) DESIGN_JSON=$(METAL_DESIGN) SYNTH_SDC=$(LP_SDC)

metal_inputs = $(SPARE_BUILD)/final/$(DESIGN).odb $(LP_SDC) $(common_inputs) flow/metal_eco.tcl flow/metal_fixes.tcl
metal_config := COMMON|ROUTING|FINAL|METAL ECO

$(METAL_BUILD)/final/inputs.md5: $(metal_inputs) FORCE
	@mkdir -p $(@D)
	@{ md5sum $(filter-out FORCE flow/config.tcl,$^); \
	  awk -v want='$(metal_config)' '$(section_program)' flow/config.tcl | md5sum | sed 's/-$$/config/'; \
	  echo '$(PNR) $(THREADS)' | md5sum | sed 's/-$$/command/'; } > $@.new$(RUN_ID)
	@if cmp -s $@.new$(RUN_ID) $@; then rm $@.new$(RUN_ID); else mv $@.new$(RUN_ID) $@; echo "metal: inputs changed"; fi

$(METAL_BUILD)/final/$(DESIGN).odb: $(METAL_BUILD)/final/inputs.md5
	@echo "metal: running"
	@start=$$(date +%s); \
	BUILD=$(METAL_BUILD) STAGE=final START_DB=$(SPARE_BUILD)/final/$(DESIGN).odb THREADS=$(THREADS) \
	  SDC_FILE=$(LP_SDC) PNR_SETUP=$(PNR_SETUP) $(PNR) flow/metal_eco.tcl > $(METAL_BUILD)/final/metal.log 2>&1 \
	  || { rm -f $@; tail -20 $(METAL_BUILD)/final/metal.log; echo "metal: failed, see $(METAL_BUILD)/final/metal.log"; exit 1; }; \
	echo $$(( $$(date +%s) - start )) > $(METAL_BUILD)/final/elapsed_s; \
	echo "metal: done in $$(cat $(METAL_BUILD)/final/elapsed_s) s"

.PRECIOUS: $(METAL_BUILD)/final/inputs.md5 $(METAL_BUILD)/final/$(DESIGN).odb

# The GDS comes from the stream rule above, run on the metal build folder
metal-stage: $(METAL_BUILD)/final/$(DESIGN).odb
metal: spare
	@$(MAKE) --no-print-directory metal-stage THREADS=$(THREADS)
	@$(MAKE) --no-print-directory $(METAL_BUILD)/final/$(DESIGN).gds BUILD=$(METAL_BUILD)
	@md5sum $(SPARE_BUILD)/final/$(DESIGN).def $(METAL_BUILD)/final/$(DESIGN).def

# RELEASE 2.0 COMPACT
# Release 1.4's patched RTL is synthesized and laid out anew in a lower outline of the same width
# (flow/config.tcl, COMPACT OUTLINE), with release 1.2's constraints and release 1.4's pins, those of
# the north edge moved down with it. The flow stages run in build/argun_evc_compact_flow, and the
# spare stage places the groups of its own table into that routed database in build/argun_evc_compact,
# which holds the release's GDS and views. Releases 1.0 to 1.4 stay as make builds them.
COMPACT_FLOW := build/$(DESIGN)_compact_flow
COMPACT_BUILD := build/$(DESIGN)_compact
COMPACT_DESIGN := $(METAL_DESIGN)
COMPACT_SPARE_GROUPS := flow/spare_groups_compact.tcl
COMPACT_VARS = BUILD=$(COMPACT_FLOW) DESIGN_JSON=$(COMPACT_DESIGN) SDC=$(LP_SDC) SYNTH_SDC=$(LP_SDC) \
  PIN_DEF=$(METAL_BUILD)/final/$(DESIGN).def ROUTE_REPAIR_DESIGN=1 OUTLINE=compact
COMPACT_MAKE = $(MAKE) --no-print-directory $(COMPACT_VARS) THREADS=$(THREADS)
.PHONY: compact compact-synth compact-place compact-route compact-flow compact-stage compact-spare-plan \
  compact-equivalence

compact-synth: metal-source
	@$(COMPACT_MAKE) synth

compact-place: compact-synth metal
	@$(COMPACT_MAKE) place

compact-route: compact-synth metal
	@$(COMPACT_MAKE) route

compact-flow: compact-synth metal
	@$(COMPACT_MAKE) final

compact-equivalence: compact-place
	@$(COMPACT_MAKE) equivalence

# The group table is generated from the routed layout before spares and committed. Registers stand
# in the gaps of the macro rows here, so group centres may stand there too. One group is added by
# hand under hit port 0, whose write side's ungated clk_ro leaves lie about 290 um east of its
# registers, beyond the reach of the groups that density places.
COMPACT_SPARE_ADDED := --add=820,840
compact-spare-plan: compact-flow
	$(PYTHON_EXE) flow/spare_plan.py --gaps $(COMPACT_SPARE_ADDED) $(COMPACT_FLOW)/final/$(DESIGN).def $(SPARE_PLAN_UM) $(COMPACT_SPARE_GROUPS) \
	  $(SPARE_LEFS)

compact_inputs = $(COMPACT_FLOW)/final/$(DESIGN).odb $(LP_SDC) $(common_inputs) flow/spare.tcl $(COMPACT_SPARE_GROUPS)

$(COMPACT_BUILD)/final/inputs.md5: $(compact_inputs) FORCE
	@mkdir -p $(@D)
	@{ md5sum $(filter-out FORCE flow/config.tcl,$^); \
	  awk -v want='$(spare_config)|COMPACT OUTLINE' '$(section_program)' flow/config.tcl | md5sum | sed 's/-$$/config/'; \
	  echo '$(PNR) $(THREADS)' | md5sum | sed 's/-$$/command/'; } > $@.new$(RUN_ID)
	@if cmp -s $@.new$(RUN_ID) $@; then rm $@.new$(RUN_ID); else mv $@.new$(RUN_ID) $@; echo "compact spare: inputs changed"; fi

$(COMPACT_BUILD)/final/$(DESIGN).odb: $(COMPACT_BUILD)/final/inputs.md5
	@echo "compact spare: running"
	@start=$$(date +%s); \
	BUILD=$(COMPACT_BUILD) STAGE=final START_DB=$(COMPACT_FLOW)/final/$(DESIGN).odb THREADS=$(THREADS) \
	  SPARE_GROUPS=$(COMPACT_SPARE_GROUPS) OUTLINE=compact SDC_FILE=$(LP_SDC) PNR_SETUP=$(PNR_SETUP) \
	  $(PNR) flow/spare.tcl > $(COMPACT_BUILD)/final/spare.log 2>&1 \
	  || { rm -f $@; tail -20 $(COMPACT_BUILD)/final/spare.log; echo "compact spare: failed, see $(COMPACT_BUILD)/final/spare.log"; exit 1; }; \
	echo $$(( $$(date +%s) - start )) > $(COMPACT_BUILD)/final/elapsed_s; \
	echo "compact spare: done in $$(cat $(COMPACT_BUILD)/final/elapsed_s) s"

.PRECIOUS: $(COMPACT_BUILD)/final/inputs.md5 $(COMPACT_BUILD)/final/$(DESIGN).odb

compact-stage: $(COMPACT_BUILD)/final/$(DESIGN).odb
compact: compact-flow
	@$(MAKE) --no-print-directory compact-stage THREADS=$(THREADS)
	@$(MAKE) --no-print-directory $(COMPACT_BUILD)/final/$(DESIGN).gds BUILD=$(COMPACT_BUILD)
	@md5sum $(METAL_BUILD)/final/$(DESIGN).def $(COMPACT_BUILD)/final/$(DESIGN).def

# RELEASE 3.0 SPEED GRADE
# Release 2.0's function at a 125 MHz core clock. The patch goes on a copy of release 1.4's patched
# RTL, model and bench, and the copy is laid out in release 2.0's outline with release 2.0's pins
# (flow/config.tcl, COMPACT OUTLINE and FAST GRADE) and release 3.0's constraints. The flow stages
# run in build/argun_evc_fast_flow, and the spare stage places the groups of its own table into that
# routed database in build/argun_evc_fast, which holds the release's GDS and views. Releases 1.0 to
# 2.0 stay as make builds them.
FAST_FLOW := build/$(DESIGN)_fast_flow
FAST_BUILD := build/$(DESIGN)_fast
FAST_SOURCE := $(FAST_BUILD)/source
FAST_PATCH := eco/$(DESIGN)_3.0.patch
FAST_DESIGN := eco/design_fast.json
FAST_SDC := constraints/$(DESIGN)_fast.func.sdc
# Scan shift runs at 40 ns in every grade, so release 1.2's shift constraints stay
FAST_SDC_MODES := $(FAST_SDC) constraints/$(DESIGN)_eco.shift.sdc
FAST_SPARE_GROUPS := flow/spare_groups_fast.tcl
FAST_VARS = BUILD=$(FAST_FLOW) DESIGN_JSON=$(FAST_DESIGN) SDC=$(FAST_SDC) SYNTH_SDC=$(FAST_SDC) \
  PIN_DEF=$(COMPACT_BUILD)/final/$(DESIGN).def ROUTE_REPAIR_DESIGN=1 OUTLINE=compact GRADE=fast
FAST_MAKE = $(MAKE) --no-print-directory $(FAST_VARS) THREADS=$(THREADS)
.PHONY: fast fast-source fast-synth fast-place fast-route fast-flow fast-stage fast-spare-plan \
  fast-equivalence fast-function

fast-source: metal-source
	@$(MAKE) --no-print-directory $(FAST_SOURCE)/inputs.md5

$(FAST_SOURCE)/inputs.md5: $(METAL_SOURCE)/inputs.md5 $(FAST_PATCH) FORCE
	@mkdir -p $(@D)
	@md5sum $(filter-out FORCE,$^) > $@.new$(RUN_ID)
	@if cmp -s $@.new$(RUN_ID) $@; then rm $@.new$(RUN_ID); exit 0; fi; \
	echo "fast: applying $(FAST_PATCH)"; \
	rm -rf $(FAST_SOURCE)/rtl $(FAST_SOURCE)/model $(FAST_SOURCE)/tb; \
	cp -r $(METAL_SOURCE)/rtl $(METAL_SOURCE)/model $(METAL_SOURCE)/tb $(FAST_SOURCE)/; \
	patch -p1 --quiet --forward --no-backup-if-mismatch -d $(FAST_SOURCE) < $(FAST_PATCH) \
	  || { rm -f $@.new$(RUN_ID); echo "fast: the patch does not apply"; exit 1; }; \
	mv $@.new$(RUN_ID) $@

fast-synth: fast-source
	@$(FAST_MAKE) synth

fast-place: fast-synth compact
	@$(FAST_MAKE) place

fast-route: fast-synth compact
	@$(FAST_MAKE) route

fast-flow: fast-synth compact
	@$(FAST_MAKE) final

fast-equivalence: fast-place
	@$(FAST_MAKE) equivalence

# The function checks of release 3.0, on its patched RTL and bench
fast-function: fast-source
	signoff run signoff/$(DESIGN)_fast.toml -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants \
	  --out build/signoff/fast_function

# The group table is generated from the routed layout before spares and committed, as for release 2.0
FAST_SPARE_ADDED := --add=820,840
fast-spare-plan: fast-flow
	$(PYTHON_EXE) flow/spare_plan.py --gaps $(FAST_SPARE_ADDED) $(FAST_FLOW)/final/$(DESIGN).def $(SPARE_PLAN_UM) $(FAST_SPARE_GROUPS) \
	  $(SPARE_LEFS)

fast_inputs = $(FAST_FLOW)/final/$(DESIGN).odb $(FAST_SDC) $(common_inputs) flow/spare.tcl $(FAST_SPARE_GROUPS)

$(FAST_BUILD)/final/inputs.md5: $(fast_inputs) FORCE
	@mkdir -p $(@D)
	@{ md5sum $(filter-out FORCE flow/config.tcl,$^); \
	  awk -v want='$(spare_config)|COMPACT OUTLINE|FAST GRADE' '$(section_program)' flow/config.tcl | md5sum | sed 's/-$$/config/'; \
	  echo '$(PNR) $(THREADS)' | md5sum | sed 's/-$$/command/'; } > $@.new$(RUN_ID)
	@if cmp -s $@.new$(RUN_ID) $@; then rm $@.new$(RUN_ID); else mv $@.new$(RUN_ID) $@; echo "fast spare: inputs changed"; fi

$(FAST_BUILD)/final/$(DESIGN).odb: $(FAST_BUILD)/final/inputs.md5
	@echo "fast spare: running"
	@start=$$(date +%s); \
	BUILD=$(FAST_BUILD) STAGE=final START_DB=$(FAST_FLOW)/final/$(DESIGN).odb THREADS=$(THREADS) \
	  SPARE_GROUPS=$(FAST_SPARE_GROUPS) OUTLINE=compact GRADE=fast SDC_FILE=$(FAST_SDC) PNR_SETUP=$(PNR_SETUP) \
	  $(PNR) flow/spare.tcl > $(FAST_BUILD)/final/spare.log 2>&1 \
	  || { rm -f $@; tail -20 $(FAST_BUILD)/final/spare.log; echo "fast spare: failed, see $(FAST_BUILD)/final/spare.log"; exit 1; }; \
	echo $$(( $$(date +%s) - start )) > $(FAST_BUILD)/final/elapsed_s; \
	echo "fast spare: done in $$(cat $(FAST_BUILD)/final/elapsed_s) s"

.PRECIOUS: $(FAST_BUILD)/final/inputs.md5 $(FAST_BUILD)/final/$(DESIGN).odb

fast-stage: $(FAST_BUILD)/final/$(DESIGN).odb
fast: fast-flow
	@$(MAKE) --no-print-directory fast-stage THREADS=$(THREADS)
	@$(MAKE) --no-print-directory $(FAST_BUILD)/final/$(DESIGN).gds BUILD=$(FAST_BUILD)
	@md5sum $(COMPACT_BUILD)/final/$(DESIGN).def $(FAST_BUILD)/final/$(DESIGN).def

# RELEASE 3.1 TABLE SIZE
# Release 3.0 with the cluster table sized for 125 Mhit/s of real-time traffic. The patch goes on a
# copy of release 3.0's patched RTL, model and bench, and the copy is laid out in release 3.0's
# outline with release 3.0's pins, its constraints and flow settings, and release 3.1's own flow
# settings (flow/config.tcl, FAST RESPIN). Releases 1.0 to 3.0 stay as make builds them.
FAST31_FLOW := build/$(DESIGN)_fast_3.1_flow
FAST31_BUILD := build/$(DESIGN)_fast_3.1
FAST31_SOURCE := $(FAST31_BUILD)/source
FAST31_PATCH := eco/$(DESIGN)_3.1.patch
FAST31_DESIGN := eco/design_fast_3.1.json
FAST31_SPARE_GROUPS := flow/spare_groups_fast_3.1.tcl
FAST31_VARS = BUILD=$(FAST31_FLOW) DESIGN_JSON=$(FAST31_DESIGN) SDC=$(FAST_SDC) SYNTH_SDC=$(FAST_SDC) \
  PIN_DEF=$(FAST_BUILD)/final/$(DESIGN).def ROUTE_REPAIR_DESIGN=1 OUTLINE=compact GRADE=fast FLOW_RELEASE=3.1
FAST31_MAKE = $(MAKE) --no-print-directory $(FAST31_VARS) THREADS=$(THREADS)
.PHONY: fast31 fast31-source fast31-synth fast31-place fast31-cts fast31-route fast31-flow fast31-stage \
  fast31-spare-plan fast31-equivalence fast31-function

fast31-source: fast-source
	@$(MAKE) --no-print-directory $(FAST31_SOURCE)/inputs.md5

$(FAST31_SOURCE)/inputs.md5: $(FAST_SOURCE)/inputs.md5 $(FAST31_PATCH) FORCE
	@mkdir -p $(@D)
	@md5sum $(filter-out FORCE,$^) > $@.new$(RUN_ID)
	@if cmp -s $@.new$(RUN_ID) $@; then rm $@.new$(RUN_ID); exit 0; fi; \
	echo "fast 3.1: applying $(FAST31_PATCH)"; \
	rm -rf $(FAST31_SOURCE)/rtl $(FAST31_SOURCE)/model $(FAST31_SOURCE)/tb; \
	cp -r $(FAST_SOURCE)/rtl $(FAST_SOURCE)/model $(FAST_SOURCE)/tb $(FAST31_SOURCE)/; \
	patch -p1 --quiet --forward --no-backup-if-mismatch -d $(FAST31_SOURCE) < $(FAST31_PATCH) \
	  || { rm -f $@.new$(RUN_ID); echo "fast 3.1: the patch does not apply"; exit 1; }; \
	mv $@.new$(RUN_ID) $@

fast31-synth: fast31-source
	@$(FAST31_MAKE) synth

fast31-place: fast31-synth fast
	@$(FAST31_MAKE) place

fast31-cts: fast31-synth fast
	@$(FAST31_MAKE) cts

fast31-route: fast31-synth fast
	@$(FAST31_MAKE) route

fast31-flow: fast31-synth fast
	@$(FAST31_MAKE) final

fast31-equivalence: fast31-place
	@$(FAST31_MAKE) equivalence

# The function checks of release 3.1, on its patched RTL and bench
fast31-function: fast31-source
	signoff run signoff/$(DESIGN)_fast_3.1.toml -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants \
	  --out build/signoff/fast31_function

# The group table is generated from the routed layout before spares and committed. At the planning
# reach of 260 um a group's spread left a register 301.6 um from the nearest spare scan flip-flop.
FAST31_SPARE_PLAN_UM := 250
fast31-spare-plan: fast31-flow
	$(PYTHON_EXE) flow/spare_plan.py --gaps --leaves $(FAST31_FLOW)/final/$(DESIGN).def $(FAST31_SPARE_PLAN_UM) \
	  $(FAST31_SPARE_GROUPS) $(SPARE_LEFS)

fast31_inputs = $(FAST31_FLOW)/final/$(DESIGN).odb $(FAST_SDC) $(common_inputs) flow/spare.tcl $(FAST31_SPARE_GROUPS)

$(FAST31_BUILD)/final/inputs.md5: $(fast31_inputs) FORCE
	@mkdir -p $(@D)
	@{ md5sum $(filter-out FORCE flow/config.tcl,$^); \
	  awk -v want='$(spare_config)|COMPACT OUTLINE|FAST GRADE|FAST RESPIN' '$(section_program)' flow/config.tcl | md5sum | sed 's/-$$/config/'; \
	  echo '$(PNR) $(THREADS)' | md5sum | sed 's/-$$/command/'; } > $@.new$(RUN_ID)
	@if cmp -s $@.new$(RUN_ID) $@; then rm $@.new$(RUN_ID); else mv $@.new$(RUN_ID) $@; echo "fast 3.1 spare: inputs changed"; fi

$(FAST31_BUILD)/final/$(DESIGN).odb: $(FAST31_BUILD)/final/inputs.md5
	@echo "fast 3.1 spare: running"
	@start=$$(date +%s); \
	BUILD=$(FAST31_BUILD) STAGE=final START_DB=$(FAST31_FLOW)/final/$(DESIGN).odb THREADS=$(THREADS) \
	  SPARE_GROUPS=$(FAST31_SPARE_GROUPS) OUTLINE=compact GRADE=fast FLOW_RELEASE=3.1 SDC_FILE=$(FAST_SDC) \
	  PNR_SETUP=$(PNR_SETUP) $(PNR) flow/spare.tcl > $(FAST31_BUILD)/final/spare.log 2>&1 \
	  || { rm -f $@; tail -20 $(FAST31_BUILD)/final/spare.log; echo "fast 3.1 spare: failed, see $(FAST31_BUILD)/final/spare.log"; exit 1; }; \
	echo $$(( $$(date +%s) - start )) > $(FAST31_BUILD)/final/elapsed_s; \
	echo "fast 3.1 spare: done in $$(cat $(FAST31_BUILD)/final/elapsed_s) s"

.PRECIOUS: $(FAST31_BUILD)/final/inputs.md5 $(FAST31_BUILD)/final/$(DESIGN).odb

fast31-stage: $(FAST31_BUILD)/final/$(DESIGN).odb
fast31: fast31-flow
	@$(MAKE) --no-print-directory fast31-stage THREADS=$(THREADS)
	@$(MAKE) --no-print-directory $(FAST31_BUILD)/final/$(DESIGN).gds BUILD=$(FAST31_BUILD)
	@md5sum $(FAST_BUILD)/final/$(DESIGN).def $(FAST31_BUILD)/final/$(DESIGN).def

# RELEASE 3.2 CLUSTER MEND
# Release 3.1 with the cluster table's exact adjacency and merges. The patch goes on a copy of
# release 3.1's patched RTL, model and bench, and the copy is laid out in release 3.0's outline with
# release 3.0's pins, its constraints and flow settings, and release 3.2's own flow settings
# (flow/config.tcl, CLUSTER MEND). Releases 1.0 to 3.1 stay as make builds them.
FAST32_FLOW := build/$(DESIGN)_fast_3.2_flow
FAST32_BUILD := build/$(DESIGN)_fast_3.2
FAST32_SOURCE := $(FAST32_BUILD)/source
FAST32_PATCH := eco/$(DESIGN)_3.2.patch
FAST32_DESIGN := eco/design_fast_3.2.json
FAST32_SPARE_GROUPS := flow/spare_groups_fast_3.2.tcl
FAST32_VARS = BUILD=$(FAST32_FLOW) DESIGN_JSON=$(FAST32_DESIGN) SDC=$(FAST_SDC) SYNTH_SDC=$(FAST_SDC) \
  PIN_DEF=$(FAST_BUILD)/final/$(DESIGN).def ROUTE_REPAIR_DESIGN=1 OUTLINE=compact GRADE=fast FLOW_RELEASE=3.2
FAST32_MAKE = $(MAKE) --no-print-directory $(FAST32_VARS) THREADS=$(THREADS)
.PHONY: fast32 fast32-source fast32-synth fast32-place fast32-cts fast32-route fast32-flow fast32-stage \
  fast32-spare-plan fast32-equivalence fast32-function

fast32-source: fast31-source
	@$(MAKE) --no-print-directory $(FAST32_SOURCE)/inputs.md5

$(FAST32_SOURCE)/inputs.md5: $(FAST31_SOURCE)/inputs.md5 $(FAST32_PATCH) FORCE
	@mkdir -p $(@D)
	@md5sum $(filter-out FORCE,$^) > $@.new$(RUN_ID)
	@if cmp -s $@.new$(RUN_ID) $@; then rm $@.new$(RUN_ID); exit 0; fi; \
	echo "fast 3.2: applying $(FAST32_PATCH)"; \
	rm -rf $(FAST32_SOURCE)/rtl $(FAST32_SOURCE)/model $(FAST32_SOURCE)/tb; \
	cp -r $(FAST31_SOURCE)/rtl $(FAST31_SOURCE)/model $(FAST31_SOURCE)/tb $(FAST32_SOURCE)/; \
	patch -p1 --quiet --forward --no-backup-if-mismatch -d $(FAST32_SOURCE) < $(FAST32_PATCH) \
	  || { rm -f $@.new$(RUN_ID); echo "fast 3.2: the patch does not apply"; exit 1; }; \
	mv $@.new$(RUN_ID) $@

fast32-synth: fast32-source
	@$(FAST32_MAKE) synth

fast32-place: fast32-synth fast
	@$(FAST32_MAKE) place

fast32-cts: fast32-synth fast
	@$(FAST32_MAKE) cts

fast32-route: fast32-synth fast
	@$(FAST32_MAKE) route

fast32-flow: fast32-synth fast
	@$(FAST32_MAKE) final

fast32-equivalence: fast32-place
	@$(FAST32_MAKE) equivalence

# The function checks of release 3.2, on its patched RTL and bench
fast32-function: fast32-source
	signoff run signoff/$(DESIGN)_fast_3.2.toml -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants \
	  --out build/signoff/fast32_function

# The group table is generated from the routed layout before spares and committed. Hit FIFO 2's
# registers beside its gap's macro lie up to 416 um from where a group may stand, so a plan within
# 260 um found none in 200 groups. The plan within 280 um leaves 20 um for legalization.
FAST32_SPARE_PLAN_UM := 280
fast32-spare-plan: fast32-flow
	$(PYTHON_EXE) flow/spare_plan.py --gaps --leaves $(FAST32_FLOW)/final/$(DESIGN).def $(FAST32_SPARE_PLAN_UM) \
	  $(FAST32_SPARE_GROUPS) $(SPARE_LEFS)

# SPARES AND REPAIR ECO
# The spare stage writes spare/, and the repair ECO on that routed database writes final/, from which
# the GDS, the checks, the hand-off views and sign-off read
fast32_spare_inputs = $(FAST32_FLOW)/final/$(DESIGN).odb $(FAST_SDC) $(common_inputs) flow/spare.tcl \
  $(FAST32_SPARE_GROUPS)

$(FAST32_BUILD)/spare/inputs.md5: $(fast32_spare_inputs) FORCE
	@mkdir -p $(@D)
	@{ md5sum $(filter-out FORCE flow/config.tcl,$^); \
	  awk -v want='$(spare_config)|COMPACT OUTLINE|FAST GRADE|FAST RESPIN|CLUSTER MEND|CLUSTER MEND SPARES' '$(section_program)' flow/config.tcl | md5sum | sed 's/-$$/config/'; \
	  echo '$(PNR) $(THREADS)' | md5sum | sed 's/-$$/command/'; } > $@.new$(RUN_ID)
	@if cmp -s $@.new$(RUN_ID) $@; then rm $@.new$(RUN_ID); else mv $@.new$(RUN_ID) $@; echo "fast 3.2 spare: inputs changed"; fi

$(FAST32_BUILD)/spare/$(DESIGN).odb: $(FAST32_BUILD)/spare/inputs.md5
	@echo "fast 3.2 spare: running"
	@start=$$(date +%s); \
	BUILD=$(FAST32_BUILD) STAGE=spare START_DB=$(FAST32_FLOW)/final/$(DESIGN).odb THREADS=$(THREADS) \
	  SPARE_GROUPS=$(FAST32_SPARE_GROUPS) OUTLINE=compact GRADE=fast FLOW_RELEASE=3.2 SDC_FILE=$(FAST_SDC) \
	  PNR_SETUP=$(PNR_SETUP) $(PNR) flow/spare.tcl > $(FAST32_BUILD)/spare/spare.log 2>&1 \
	  || { rm -f $@; tail -20 $(FAST32_BUILD)/spare/spare.log; echo "fast 3.2 spare: failed, see $(FAST32_BUILD)/spare/spare.log"; exit 1; }; \
	echo $$(( $$(date +%s) - start )) > $(FAST32_BUILD)/spare/elapsed_s; \
	echo "fast 3.2 spare: done in $$(cat $(FAST32_BUILD)/spare/elapsed_s) s"

fast32_repair_inputs = $(FAST32_BUILD)/spare/$(DESIGN).odb $(FAST_SDC) $(common_inputs) flow/repair_eco.tcl

$(FAST32_BUILD)/final/inputs.md5: $(fast32_repair_inputs) FORCE
	@mkdir -p $(@D)
	@{ md5sum $(filter-out FORCE flow/config.tcl,$^); \
	  awk -v want='COMMON|ROUTING|FINAL|REPAIR ECO|COMPACT OUTLINE|FAST GRADE|FAST RESPIN|CLUSTER MEND' '$(section_program)' flow/config.tcl | md5sum | sed 's/-$$/config/'; \
	  echo '$(PNR) $(THREADS)' | md5sum | sed 's/-$$/command/'; } > $@.new$(RUN_ID)
	@if cmp -s $@.new$(RUN_ID) $@; then rm $@.new$(RUN_ID); else mv $@.new$(RUN_ID) $@; echo "fast 3.2 repair: inputs changed"; fi

$(FAST32_BUILD)/final/$(DESIGN).odb: $(FAST32_BUILD)/final/inputs.md5
	@echo "fast 3.2 repair: running"
	@start=$$(date +%s); \
	BUILD=$(FAST32_BUILD) STAGE=final START_DB=$(FAST32_BUILD)/spare/$(DESIGN).odb THREADS=$(THREADS) \
	  OUTLINE=compact GRADE=fast FLOW_RELEASE=3.2 SDC_FILE=$(FAST_SDC) \
	  PNR_SETUP=$(PNR_SETUP) $(PNR) flow/repair_eco.tcl > $(FAST32_BUILD)/final/repair.log 2>&1 \
	  || { rm -f $@; tail -20 $(FAST32_BUILD)/final/repair.log; echo "fast 3.2 repair: failed, see $(FAST32_BUILD)/final/repair.log"; exit 1; }; \
	echo $$(( $$(date +%s) - start )) > $(FAST32_BUILD)/final/elapsed_s; \
	echo "fast 3.2 repair: done in $$(cat $(FAST32_BUILD)/final/elapsed_s) s"

.PRECIOUS: $(FAST32_BUILD)/spare/inputs.md5 $(FAST32_BUILD)/spare/$(DESIGN).odb \
  $(FAST32_BUILD)/final/inputs.md5 $(FAST32_BUILD)/final/$(DESIGN).odb

fast32-stage: $(FAST32_BUILD)/final/$(DESIGN).odb
fast32: fast32-flow
	@$(MAKE) --no-print-directory fast32-stage THREADS=$(THREADS)
	@$(MAKE) --no-print-directory $(FAST32_BUILD)/final/$(DESIGN).gds BUILD=$(FAST32_BUILD)
	@md5sum $(FAST_BUILD)/final/$(DESIGN).def $(FAST32_BUILD)/final/$(DESIGN).def


# RELEASE 3.3 MERGE RATE
# Release 3.2 with merges of two entries taken with the hit. The patch goes on a copy of release
# 3.2's patched RTL, model and bench, and the copy is laid out anew in release 3.0's outline with
# release 3.0's pins, its constraints and flow settings, and release 3.3's own flow settings
# (flow/config.tcl, MERGE RATE). Releases 1.0 to 3.2 stay as make builds them.
FAST33_FLOW := build/$(DESIGN)_fast_3.3_flow
FAST33_BUILD := build/$(DESIGN)_fast_3.3
FAST33_SOURCE := $(FAST33_BUILD)/source
FAST33_PATCH := eco/$(DESIGN)_3.3.patch
FAST33_DESIGN := eco/design_fast_3.3.json
FAST33_SPARE_GROUPS := flow/spare_groups_fast_3.3.tcl
# Synthesis aims at 85% of the period here: at 80% the merge's paths were built with about 2,500
# more cells, which put the netlist over the size bar of 96,000 cells.
FAST33_VARS = BUILD=$(FAST33_FLOW) DESIGN_JSON=$(FAST33_DESIGN) SDC=$(FAST_SDC) SYNTH_SDC=$(FAST_SDC) \
  PIN_DEF=$(FAST_BUILD)/final/$(DESIGN).def ROUTE_REPAIR_DESIGN=1 OUTLINE=compact GRADE=fast FLOW_RELEASE=3.3 \
  SYNTH_AIM=0.85
FAST33_MAKE = $(MAKE) --no-print-directory $(FAST33_VARS) THREADS=$(THREADS)
.PHONY: fast33 fast33-source fast33-synth fast33-place fast33-cts fast33-route fast33-flow fast33-stage \
  fast33-spare-plan fast33-equivalence fast33-function

fast33-source: fast32-source
	@$(MAKE) --no-print-directory $(FAST33_SOURCE)/inputs.md5

$(FAST33_SOURCE)/inputs.md5: $(FAST32_SOURCE)/inputs.md5 $(FAST33_PATCH) FORCE
	@mkdir -p $(@D)
	@md5sum $(filter-out FORCE,$^) > $@.new$(RUN_ID)
	@if cmp -s $@.new$(RUN_ID) $@; then rm $@.new$(RUN_ID); exit 0; fi; \
	echo "fast 3.3: applying $(FAST33_PATCH)"; \
	rm -rf $(FAST33_SOURCE)/rtl $(FAST33_SOURCE)/model $(FAST33_SOURCE)/tb; \
	cp -r $(FAST32_SOURCE)/rtl $(FAST32_SOURCE)/model $(FAST32_SOURCE)/tb $(FAST33_SOURCE)/; \
	patch -p1 --quiet --forward --no-backup-if-mismatch -d $(FAST33_SOURCE) < $(FAST33_PATCH) \
	  || { rm -f $@.new$(RUN_ID); echo "fast 3.3: the patch does not apply"; exit 1; }; \
	mv $@.new$(RUN_ID) $@

fast33-synth: fast33-source
	@$(FAST33_MAKE) synth

fast33-place: fast33-synth fast
	@$(FAST33_MAKE) place

fast33-cts: fast33-synth fast
	@$(FAST33_MAKE) cts

fast33-route: fast33-synth fast
	@$(FAST33_MAKE) route

fast33-flow: fast33-synth fast
	@$(FAST33_MAKE) final

fast33-equivalence: fast33-place
	@$(FAST33_MAKE) equivalence

# The function checks of release 3.3, on its patched RTL and bench
fast33-function: fast33-source
	signoff run signoff/$(DESIGN)_fast_3.3.toml -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants \
	  --out build/signoff/fast33_function

# The group table is generated from the routed layout before spares and committed. Release 3.2's
# plan within 280 um, which leaves 20 um for legalization, gives 51 groups here.
FAST33_SPARE_PLAN_UM := 280
fast33-spare-plan: fast33-flow
	$(PYTHON_EXE) flow/spare_plan.py --gaps --leaves $(FAST33_FLOW)/final/$(DESIGN).def $(FAST33_SPARE_PLAN_UM) \
	  $(FAST33_SPARE_GROUPS) $(SPARE_LEFS)

# SPARES AND REPAIR ECO
# The spare stage writes spare/, and the repair ECO on that routed database writes final/, from which
# the GDS, the checks, the hand-off views and sign-off read
fast33_spare_inputs = $(FAST33_FLOW)/final/$(DESIGN).odb $(FAST_SDC) $(common_inputs) flow/spare.tcl \
  $(FAST33_SPARE_GROUPS)

$(FAST33_BUILD)/spare/inputs.md5: $(fast33_spare_inputs) FORCE
	@mkdir -p $(@D)
	@{ md5sum $(filter-out FORCE flow/config.tcl,$^); \
	  awk -v want='$(spare_config)|COMPACT OUTLINE|FAST GRADE|FAST RESPIN|MERGE RATE|MERGE RATE SPARES' '$(section_program)' flow/config.tcl | md5sum | sed 's/-$$/config/'; \
	  echo '$(PNR) $(THREADS)' | md5sum | sed 's/-$$/command/'; } > $@.new$(RUN_ID)
	@if cmp -s $@.new$(RUN_ID) $@; then rm $@.new$(RUN_ID); else mv $@.new$(RUN_ID) $@; echo "fast 3.3 spare: inputs changed"; fi

$(FAST33_BUILD)/spare/$(DESIGN).odb: $(FAST33_BUILD)/spare/inputs.md5
	@echo "fast 3.3 spare: running"
	@start=$$(date +%s); \
	BUILD=$(FAST33_BUILD) STAGE=spare START_DB=$(FAST33_FLOW)/final/$(DESIGN).odb THREADS=$(THREADS) \
	  SPARE_GROUPS=$(FAST33_SPARE_GROUPS) OUTLINE=compact GRADE=fast FLOW_RELEASE=3.3 SDC_FILE=$(FAST_SDC) \
	  PNR_SETUP=$(PNR_SETUP) $(PNR) flow/spare.tcl > $(FAST33_BUILD)/spare/spare.log 2>&1 \
	  || { rm -f $@; tail -20 $(FAST33_BUILD)/spare/spare.log; echo "fast 3.3 spare: failed, see $(FAST33_BUILD)/spare/spare.log"; exit 1; }; \
	echo $$(( $$(date +%s) - start )) > $(FAST33_BUILD)/spare/elapsed_s; \
	echo "fast 3.3 spare: done in $$(cat $(FAST33_BUILD)/spare/elapsed_s) s"

fast33_repair_inputs = $(FAST33_BUILD)/spare/$(DESIGN).odb $(FAST_SDC) $(common_inputs) flow/repair_eco.tcl

$(FAST33_BUILD)/final/inputs.md5: $(fast33_repair_inputs) FORCE
	@mkdir -p $(@D)
	@{ md5sum $(filter-out FORCE flow/config.tcl,$^); \
	  awk -v want='COMMON|ROUTING|FINAL|REPAIR ECO|COMPACT OUTLINE|FAST GRADE|FAST RESPIN|MERGE RATE' '$(section_program)' flow/config.tcl | md5sum | sed 's/-$$/config/'; \
	  echo '$(PNR) $(THREADS)' | md5sum | sed 's/-$$/command/'; } > $@.new$(RUN_ID)
	@if cmp -s $@.new$(RUN_ID) $@; then rm $@.new$(RUN_ID); else mv $@.new$(RUN_ID) $@; echo "fast 3.3 repair: inputs changed"; fi

$(FAST33_BUILD)/final/$(DESIGN).odb: $(FAST33_BUILD)/final/inputs.md5
	@echo "fast 3.3 repair: running"
	@start=$$(date +%s); \
	BUILD=$(FAST33_BUILD) STAGE=final START_DB=$(FAST33_BUILD)/spare/$(DESIGN).odb THREADS=$(THREADS) \
	  OUTLINE=compact GRADE=fast FLOW_RELEASE=3.3 SDC_FILE=$(FAST_SDC) \
	  PNR_SETUP=$(PNR_SETUP) $(PNR) flow/repair_eco.tcl > $(FAST33_BUILD)/final/repair.log 2>&1 \
	  || { rm -f $@; tail -20 $(FAST33_BUILD)/final/repair.log; echo "fast 3.3 repair: failed, see $(FAST33_BUILD)/final/repair.log"; exit 1; }; \
	echo $$(( $$(date +%s) - start )) > $(FAST33_BUILD)/final/elapsed_s; \
	echo "fast 3.3 repair: done in $$(cat $(FAST33_BUILD)/final/elapsed_s) s"

.PRECIOUS: $(FAST33_BUILD)/spare/inputs.md5 $(FAST33_BUILD)/spare/$(DESIGN).odb \
  $(FAST33_BUILD)/final/inputs.md5 $(FAST33_BUILD)/final/$(DESIGN).odb

fast33-stage: $(FAST33_BUILD)/final/$(DESIGN).odb
fast33: fast33-flow
	@$(MAKE) --no-print-directory fast33-stage THREADS=$(THREADS)
	@$(MAKE) --no-print-directory $(FAST33_BUILD)/final/$(DESIGN).gds BUILD=$(FAST33_BUILD)
	@md5sum $(FAST_BUILD)/final/$(DESIGN).def $(FAST33_BUILD)/final/$(DESIGN).def


# RELEASE 3.4 WIDE MERGE
# Release 3.3 with merges of any number of entries taken with the hit. The patch goes on a copy of
# release 3.3's patched RTL, model and bench, and the copy is laid out anew in release 3.0's outline
# with release 3.0's pins, its constraints and flow settings, and release 3.4's own flow settings
# (flow/config.tcl, WIDE MERGE). Releases 1.0 to 3.3 stay as make builds them.
FAST34_FLOW := build/$(DESIGN)_fast_3.4_flow
FAST34_BUILD := build/$(DESIGN)_fast_3.4
FAST34_SOURCE := $(FAST34_BUILD)/source
FAST34_PATCH := eco/$(DESIGN)_3.4.patch
FAST34_DESIGN := eco/design_fast_3.4.json
FAST34_SPARE_GROUPS := flow/spare_groups_fast_3.4.tcl
# Synthesis aims at 100% of the period here: at 85% to 98% the parts' logic put the netlist over
# the size bar of 96,000 cells (specification, "Release 3.4 wide merge").
FAST34_VARS = BUILD=$(FAST34_FLOW) DESIGN_JSON=$(FAST34_DESIGN) SDC=$(FAST_SDC) SYNTH_SDC=$(FAST_SDC) \
  PIN_DEF=$(FAST_BUILD)/final/$(DESIGN).def ROUTE_REPAIR_DESIGN=1 OUTLINE=compact GRADE=fast FLOW_RELEASE=3.4 \
  SYNTH_AIM=1.0
FAST34_MAKE = $(MAKE) --no-print-directory $(FAST34_VARS) THREADS=$(THREADS)
.PHONY: fast34 fast34-source fast34-synth fast34-place fast34-cts fast34-route fast34-flow fast34-stage \
  fast34-spare-plan fast34-equivalence fast34-function

fast34-source: fast33-source
	@$(MAKE) --no-print-directory $(FAST34_SOURCE)/inputs.md5

$(FAST34_SOURCE)/inputs.md5: $(FAST33_SOURCE)/inputs.md5 $(FAST34_PATCH) FORCE
	@mkdir -p $(@D)
	@md5sum $(filter-out FORCE,$^) > $@.new$(RUN_ID)
	@if cmp -s $@.new$(RUN_ID) $@; then rm $@.new$(RUN_ID); exit 0; fi; \
	echo "fast 3.4: applying $(FAST34_PATCH)"; \
	rm -rf $(FAST34_SOURCE)/rtl $(FAST34_SOURCE)/model $(FAST34_SOURCE)/tb; \
	cp -r $(FAST33_SOURCE)/rtl $(FAST33_SOURCE)/model $(FAST33_SOURCE)/tb $(FAST34_SOURCE)/; \
	patch -p1 --quiet --forward --no-backup-if-mismatch -d $(FAST34_SOURCE) < $(FAST34_PATCH) \
	  || { rm -f $@.new$(RUN_ID); echo "fast 3.4: the patch does not apply"; exit 1; }; \
	mv $@.new$(RUN_ID) $@

fast34-synth: fast34-source
	@$(FAST34_MAKE) synth

fast34-place: fast34-synth fast
	@$(FAST34_MAKE) place

fast34-cts: fast34-synth fast
	@$(FAST34_MAKE) cts

fast34-route: fast34-synth fast
	@$(FAST34_MAKE) route

fast34-flow: fast34-synth fast
	@$(FAST34_MAKE) final

fast34-equivalence: fast34-place
	@$(FAST34_MAKE) equivalence

# The function checks of release 3.4, on its patched RTL and bench
fast34-function: fast34-source
	signoff run signoff/$(DESIGN)_fast_3.4.toml -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants \
	  --out build/signoff/fast34_function

# The group table is generated from the routed layout before spares and committed. On release 3.3's
# layout the legalizer put spare cells up to 66 um from their centres (p99 49 um), so the plan within
# 250 um leaves 50 um. --leaf-fit keeps the groups for the clock leaves from stacking and starts
# their flip-flops at the halfway point.
FAST34_SPARE_PLAN_UM := 250
fast34-spare-plan: fast34-flow
	$(PYTHON_EXE) flow/spare_plan.py --gaps --leaves --leaf-fit $(FAST34_FLOW)/final/$(DESIGN).def \
	  $(FAST34_SPARE_PLAN_UM) $(FAST34_SPARE_GROUPS) $(SPARE_LEFS)

# SPARES AND REPAIR ECO
# The spare stage writes spare/, and the repair ECO on that routed database writes final/, from which
# the GDS, the checks, the hand-off views and sign-off read
fast34_spare_inputs = $(FAST34_FLOW)/final/$(DESIGN).odb $(FAST_SDC) $(common_inputs) flow/spare.tcl \
  $(FAST34_SPARE_GROUPS)

$(FAST34_BUILD)/spare/inputs.md5: $(fast34_spare_inputs) FORCE
	@mkdir -p $(@D)
	@{ md5sum $(filter-out FORCE flow/config.tcl,$^); \
	  awk -v want='$(spare_config)|COMPACT OUTLINE|FAST GRADE|FAST RESPIN|WIDE MERGE|WIDE MERGE SPARES' '$(section_program)' flow/config.tcl | md5sum | sed 's/-$$/config/'; \
	  echo '$(PNR) $(THREADS)' | md5sum | sed 's/-$$/command/'; } > $@.new$(RUN_ID)
	@if cmp -s $@.new$(RUN_ID) $@; then rm $@.new$(RUN_ID); else mv $@.new$(RUN_ID) $@; echo "fast 3.4 spare: inputs changed"; fi

$(FAST34_BUILD)/spare/$(DESIGN).odb: $(FAST34_BUILD)/spare/inputs.md5
	@echo "fast 3.4 spare: running"
	@start=$$(date +%s); \
	BUILD=$(FAST34_BUILD) STAGE=spare START_DB=$(FAST34_FLOW)/final/$(DESIGN).odb THREADS=$(THREADS) \
	  SPARE_GROUPS=$(FAST34_SPARE_GROUPS) OUTLINE=compact GRADE=fast FLOW_RELEASE=3.4 SDC_FILE=$(FAST_SDC) \
	  PNR_SETUP=$(PNR_SETUP) $(PNR) flow/spare.tcl > $(FAST34_BUILD)/spare/spare.log 2>&1 \
	  || { rm -f $@; tail -20 $(FAST34_BUILD)/spare/spare.log; echo "fast 3.4 spare: failed, see $(FAST34_BUILD)/spare/spare.log"; exit 1; }; \
	echo $$(( $$(date +%s) - start )) > $(FAST34_BUILD)/spare/elapsed_s; \
	echo "fast 3.4 spare: done in $$(cat $(FAST34_BUILD)/spare/elapsed_s) s"

fast34_repair_inputs = $(FAST34_BUILD)/spare/$(DESIGN).odb $(FAST_SDC) $(common_inputs) flow/repair_eco.tcl

$(FAST34_BUILD)/final/inputs.md5: $(fast34_repair_inputs) FORCE
	@mkdir -p $(@D)
	@{ md5sum $(filter-out FORCE flow/config.tcl,$^); \
	  awk -v want='COMMON|ROUTING|FINAL|REPAIR ECO|COMPACT OUTLINE|FAST GRADE|FAST RESPIN|WIDE MERGE' '$(section_program)' flow/config.tcl | md5sum | sed 's/-$$/config/'; \
	  echo '$(PNR) $(THREADS)' | md5sum | sed 's/-$$/command/'; } > $@.new$(RUN_ID)
	@if cmp -s $@.new$(RUN_ID) $@; then rm $@.new$(RUN_ID); else mv $@.new$(RUN_ID) $@; echo "fast 3.4 repair: inputs changed"; fi

$(FAST34_BUILD)/final/$(DESIGN).odb: $(FAST34_BUILD)/final/inputs.md5
	@echo "fast 3.4 repair: running"
	@start=$$(date +%s); \
	BUILD=$(FAST34_BUILD) STAGE=final START_DB=$(FAST34_BUILD)/spare/$(DESIGN).odb THREADS=$(THREADS) \
	  OUTLINE=compact GRADE=fast FLOW_RELEASE=3.4 SDC_FILE=$(FAST_SDC) \
	  PNR_SETUP=$(PNR_SETUP) $(PNR) flow/repair_eco.tcl > $(FAST34_BUILD)/final/repair.log 2>&1 \
	  || { rm -f $@; tail -20 $(FAST34_BUILD)/final/repair.log; echo "fast 3.4 repair: failed, see $(FAST34_BUILD)/final/repair.log"; exit 1; }; \
	echo $$(( $$(date +%s) - start )) > $(FAST34_BUILD)/final/elapsed_s; \
	echo "fast 3.4 repair: done in $$(cat $(FAST34_BUILD)/final/elapsed_s) s"

.PRECIOUS: $(FAST34_BUILD)/spare/inputs.md5 $(FAST34_BUILD)/spare/$(DESIGN).odb \
  $(FAST34_BUILD)/final/inputs.md5 $(FAST34_BUILD)/final/$(DESIGN).odb

fast34-stage: $(FAST34_BUILD)/final/$(DESIGN).odb
fast34: fast34-flow
	@$(MAKE) --no-print-directory fast34-stage THREADS=$(THREADS)
	@$(MAKE) --no-print-directory $(FAST34_BUILD)/final/$(DESIGN).gds BUILD=$(FAST34_BUILD)
	@md5sum $(FAST_BUILD)/final/$(DESIGN).def $(FAST34_BUILD)/final/$(DESIGN).def



# CI LAYOUT
# CI takes the current release's flow through placement on a clean checkout, where the earlier
# releases' routed layouts are not built. Its floorplan therefore places the pins by the gap rules of
# flow/pins.tcl, as release 1.0 did, in place of copying release 3.0's.
CI_BUILD := build/$(DESIGN)_fast34_ci
CI_VARS = $(FAST34_VARS) BUILD=$(CI_BUILD) PIN_DEF=
CI_CHECKS = BUILD=$(CI_BUILD) DESIGN_JSON=$(FAST34_DESIGN) SDC=$(FAST_SDC) OUTLINE=compact GRADE=fast \
  FLOW_RELEASE=3.4 PLACED_DEF=$(CI_BUILD)/place/$(DESIGN).def CHAINS=$(CI_BUILD)/place/chains.txt
.PHONY: ci-place ci-equivalence ci-early ci-floorplan ci-floorplan-bad ci-xprop

ci-place: fast34-source
	@$(MAKE) --no-print-directory $(CI_VARS) THREADS=$(THREADS) place

ci-equivalence: ci-place
	@$(MAKE) --no-print-directory $(CI_VARS) THREADS=$(THREADS) equivalence

ci-early: ci-place
	signoff run signoff/$(DESIGN)_fast_3.4.toml -j $(THREADS) --early $(CI_BUILD)/place/$(DESIGN).def \
	  --out build/signoff/early_fast34

ci-floorplan: ci-place
	@$(MAKE) --no-print-directory check-floorplan $(CI_CHECKS) THREADS=$(THREADS)

ci-floorplan-bad: ci-place
	@$(MAKE) --no-print-directory check-floorplan-bad check-floorplan-density-bad $(CI_CHECKS) THREADS=$(THREADS)

# The four-state check on the current release's RTL and on CI's synthesized netlist
ci-xprop: ci-place
	@$(MAKE) --no-print-directory check-xprop $(CI_CHECKS) XCHECK_NETLIST=$(CI_BUILD)/synth/$(DESIGN).v THREADS=$(THREADS)

# MASK LIST
# The GDS layers that differ from release 1.3's, by a layer-by-layer XOR, for the mask order
.PHONY: mask-list
mask-list: metal
	$(PYTHON_EXE) runs/mask_layers.py $(SPARE_BUILD)/final/$(DESIGN).gds $(METAL_BUILD)/final/$(DESIGN).gds \
	  runs/mask_list_1.4.txt

# SIGN-OFF
# make signoff builds every stage to GDS from the committed files, runs the whole sign-off and then
# the project's own checks on the routed design. RELEASE=3.4 (the default) signs off the 125 MHz
# grade with merges of any number of entries taken with the hit with signoff/argun_evc_fast_3.4.toml,
# RELEASE=3.3, 3.2, 3.1, 3.0, 2.0, 1.4, 1.3, 1.2, 1.1 and 1.0 the earlier releases.
RELEASE ?= 3.4
SIGNOFF_OWN := check-floorplan check-xprop check-scan check-clocks
# Sign-off's own parallelism does not touch the layout, so it may differ from THREADS.
SIGNOFF_JOBS ?= $(THREADS)
SIGNOFF_ARGS ?=
.PHONY: signoff signoff-1.0 signoff-1.1 signoff-1.2 signoff-1.3 signoff-1.4 signoff-2.0 signoff-3.0 signoff-3.1 \
  signoff-3.2 signoff-3.3 signoff-3.4
signoff: signoff-$(RELEASE)

signoff-1.0: final
	@md5sum $(RELEASE_BUILD)/final/$(DESIGN).def
	@status=0; \
	signoff run signoff/$(DESIGN).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) || status=1; \
	for check in $(SIGNOFF_OWN); do \
	  $(MAKE) --no-print-directory $$check SCAN_STAGE=final CLOCK_STAGE=final \
	    CLOCK_SPEF_DIR=build/signoff/$(DESIGN)/parasitics THREADS=$(THREADS) || status=1; \
	done; \
	exit $$status

# The own checks read the ECO layout, the patched RTL and the chains that release 1.0 stitched. The
# floorplan check reads the routed DEF, so its routing layers check meets real wires, and a bad
# input shows that it fails on a wire above Metal5.
ECO_CHECKS := BUILD=$(ECO_BUILD) DESIGN_JSON=$(ECO_DESIGN) PLACED_DEF=$(ECO_BUILD)/final/$(DESIGN).def \
  CHAINS=$(RELEASE_BUILD)/place/chains.txt SCAN_CHAINS=$(RELEASE_BUILD)/place/chains.txt \
  SCAN_STAGE=final CLOCK_STAGE=final CLOCK_SPEF_DIR=build/signoff/$(DESIGN)_eco/parasitics \
  XCHECK_NETLIST=$(ECO_BUILD)/final/$(DESIGN).v SDC=$(ECO_SDC)

signoff-1.1: eco eco-synth
	@status=0; \
	signoff run signoff/$(DESIGN)_eco.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) || status=1; \
	for check in $(SIGNOFF_OWN) check-floorplan-wire-bad; do \
	  $(MAKE) --no-print-directory $$check $(ECO_CHECKS) THREADS=$(THREADS) || status=1; \
	done; \
	exit $$status

# Release 1.2 builds releases 1.0 and 1.1 first, since its frozen outline and pins are release 1.1's,
# and prints their routed DEFs' checksums beside its own. The own checks read the new layout, its
# patched RTL and the chains that its own placement stitched.
LP_CHECKS = $(LP_VARS) PLACED_DEF=$(LP_BUILD)/final/$(DESIGN).def \
  CHAINS=$(LP_BUILD)/place/chains.txt SCAN_CHAINS=$(LP_BUILD)/place/chains.txt \
  SCAN_STAGE=final CLOCK_STAGE=final CLOCK_SPEF_DIR=build/signoff/$(DESIGN)_lp/parasitics \
  XCHECK_NETLIST=$(LP_BUILD)/final/$(DESIGN).v

LP_OWN := $(SIGNOFF_OWN) check-floorplan-wire-bad
.PHONY: lp-checks
signoff-1.2: eco lp
	@md5sum $(RELEASE_BUILD)/final/$(DESIGN).def $(ECO_BUILD)/final/$(DESIGN).def $(LP_BUILD)/final/$(DESIGN).def
	@status=0; \
	signoff run signoff/$(DESIGN)_lp.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory lp-checks THREADS=$(THREADS) || status=1; \
	exit $$status

# The own checks of release 1.2, after a sign-off run has left its extracted SPEF
lp-checks:
	@status=0; \
	for check in $(LP_OWN); do \
	  $(MAKE) --no-print-directory $$check $(LP_CHECKS) THREADS=$(THREADS) || status=1; \
	done; \
	exit $$status

# Release 1.3 builds releases 1.0 to 1.2 first, since it starts from release 1.2's routed database,
# and prints their routed DEFs' checksums beside its own. The own checks read the layout with the
# spares, release 1.2's RTL and the chains that release 1.2's placement stitched.
SPARE_CHECKS = $(LP_VARS) BUILD=$(SPARE_BUILD) PLACED_DEF=$(SPARE_BUILD)/final/$(DESIGN).def \
  CHAINS=$(LP_BUILD)/place/chains.txt SCAN_CHAINS=$(LP_BUILD)/place/chains.txt \
  SCAN_STAGE=final CLOCK_STAGE=final CLOCK_SPEF_DIR=build/signoff/$(DESIGN)_spare/parasitics \
  XCHECK_NETLIST=$(SPARE_BUILD)/final/$(DESIGN).v

SPARE_OWN := $(SIGNOFF_OWN) check-floorplan-wire-bad check-spare-reach check-spare-reach-bad
.PHONY: spare-checks
signoff-1.3: eco lp spare
	@md5sum $(RELEASE_BUILD)/final/$(DESIGN).def $(ECO_BUILD)/final/$(DESIGN).def $(LP_BUILD)/final/$(DESIGN).def \
	  $(SPARE_BUILD)/final/$(DESIGN).def
	@status=0; \
	signoff run signoff/$(DESIGN)_spare.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory spare-checks THREADS=$(THREADS) || status=1; \
	exit $$status

# The own checks of release 1.3, after a sign-off run has left its extracted SPEF
spare-checks:
	@status=0; \
	for check in $(SPARE_OWN); do \
	  $(MAKE) --no-print-directory $$check $(SPARE_CHECKS) THREADS=$(THREADS) || status=1; \
	done; \
	exit $$status

# Release 1.4 builds releases 1.0 to 1.3 first, since it starts from release 1.3's routed database,
# and prints their routed DEFs' checksums beside its own. The own checks read the metal ECO layout,
# its patched RTL and the chains that release 1.2's placement stitched, which the used spare
# flip-flops stay off.
METAL_SPARE_FLOPS = $(shell awk '/^lappend metal_fixes/ { print $$4 }' flow/metal_fixes.tcl | grep -E '^spare[0-9]+_s?dff' | sort -u)
METAL_CHECKS = $(LP_VARS) SPARE_USED="$(METAL_SPARE_FLOPS)" BUILD=$(METAL_BUILD) DESIGN_JSON=$(METAL_DESIGN) PLACED_DEF=$(METAL_BUILD)/final/$(DESIGN).def \
  CHAINS=$(LP_BUILD)/place/chains.txt SCAN_CHAINS=$(LP_BUILD)/place/chains.txt \
  SCAN_STAGE=final CLOCK_STAGE=final CLOCK_SPEF_DIR=build/signoff/$(DESIGN)_metal/parasitics \
  XCHECK_NETLIST=$(METAL_BUILD)/final/$(DESIGN).v

METAL_OWN := $(SIGNOFF_OWN) check-floorplan-wire-bad
.PHONY: metal-checks
signoff-1.4: eco lp spare metal metal-synth
	@md5sum $(RELEASE_BUILD)/final/$(DESIGN).def $(ECO_BUILD)/final/$(DESIGN).def $(LP_BUILD)/final/$(DESIGN).def \
	  $(SPARE_BUILD)/final/$(DESIGN).def $(METAL_BUILD)/final/$(DESIGN).def
	@status=0; \
	signoff run signoff/$(DESIGN)_metal.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory metal-checks THREADS=$(THREADS) || status=1; \
	exit $$status

# The own checks of release 1.4, after a sign-off run has left its extracted SPEF
metal-checks:
	@status=0; \
	for check in $(METAL_OWN); do \
	  $(MAKE) --no-print-directory $$check $(METAL_CHECKS) THREADS=$(THREADS) || status=1; \
	done; \
	exit $$status

# Release 2.0 builds releases 1.0 to 1.4 first, since it takes release 1.4's pins, and prints their
# routed DEFs' checksums beside its own. The own checks read the compact layout with its spares,
# release 1.4's RTL, the chains that its own placement stitched and release 2.0's outline.
COMPACT_CHECKS = BUILD=$(COMPACT_BUILD) DESIGN_JSON=$(COMPACT_DESIGN) SDC=$(LP_SDC) OUTLINE=compact \
  PLACED_DEF=$(COMPACT_BUILD)/final/$(DESIGN).def SPARE_DEF=$(COMPACT_BUILD)/final/$(DESIGN).def \
  CHAINS=$(COMPACT_FLOW)/place/chains.txt SCAN_CHAINS=$(COMPACT_FLOW)/place/chains.txt \
  SCAN_STAGE=final CLOCK_STAGE=final CLOCK_SPEF_DIR=build/signoff/$(DESIGN)_compact/parasitics \
  XCHECK_NETLIST=$(COMPACT_BUILD)/final/$(DESIGN).v

COMPACT_OWN := $(SIGNOFF_OWN) check-floorplan-wire-bad check-floorplan-density-bad check-spare-reach \
  check-spare-reach-bad check-pins-2.0 check-pins-2.0-bad
.PHONY: compact-checks
signoff-2.0: eco lp spare metal compact
	@md5sum $(RELEASE_BUILD)/final/$(DESIGN).def $(ECO_BUILD)/final/$(DESIGN).def $(LP_BUILD)/final/$(DESIGN).def \
	  $(SPARE_BUILD)/final/$(DESIGN).def $(METAL_BUILD)/final/$(DESIGN).def $(COMPACT_BUILD)/final/$(DESIGN).def
	@status=0; \
	signoff run signoff/$(DESIGN)_compact.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory compact-checks THREADS=$(THREADS) || status=1; \
	exit $$status

# The own checks of release 2.0, after a sign-off run has left its extracted SPEF
compact-checks:
	@status=0; \
	for check in $(COMPACT_OWN); do \
	  $(MAKE) --no-print-directory $$check $(COMPACT_CHECKS) THREADS=$(THREADS) || status=1; \
	done; \
	exit $$status

# Release 3.0 builds releases 1.0 to 2.0 first, since it takes release 2.0's pins, and prints their
# routed DEFs' checksums beside its own. The own checks read the fast layout with its spares, its
# patched RTL, the chains that its own placement stitched and release 2.0's outline.
FAST_CHECKS = BUILD=$(FAST_BUILD) DESIGN_JSON=$(FAST_DESIGN) SDC=$(FAST_SDC) OUTLINE=compact GRADE=fast \
  PLACED_DEF=$(FAST_BUILD)/final/$(DESIGN).def SPARE_DEF=$(FAST_BUILD)/final/$(DESIGN).def \
  CHAINS=$(FAST_FLOW)/place/chains.txt SCAN_CHAINS=$(FAST_FLOW)/place/chains.txt \
  SCAN_STAGE=final CLOCK_STAGE=final CLOCK_SPEF_DIR=build/signoff/$(DESIGN)_fast/parasitics \
  XCHECK_NETLIST=$(FAST_BUILD)/final/$(DESIGN).v

FAST_OWN := $(SIGNOFF_OWN) check-floorplan-wire-bad check-floorplan-density-bad check-spare-reach \
  check-spare-reach-bad check-pins-3.0 check-pins-3.0-bad
.PHONY: fast-checks
signoff-3.0: eco lp spare metal compact fast fast-synth
	@md5sum $(RELEASE_BUILD)/final/$(DESIGN).def $(ECO_BUILD)/final/$(DESIGN).def $(LP_BUILD)/final/$(DESIGN).def \
	  $(SPARE_BUILD)/final/$(DESIGN).def $(METAL_BUILD)/final/$(DESIGN).def $(COMPACT_BUILD)/final/$(DESIGN).def \
	  $(FAST_BUILD)/final/$(DESIGN).def
	@status=0; \
	signoff run signoff/$(DESIGN)_fast.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory fast-checks THREADS=$(THREADS) || status=1; \
	exit $$status

# The own checks of release 3.0, after a sign-off run has left its extracted SPEF
fast-checks:
	@status=0; \
	for check in $(FAST_OWN); do \
	  $(MAKE) --no-print-directory $$check $(FAST_CHECKS) THREADS=$(THREADS) || status=1; \
	done; \
	exit $$status

# Release 3.1 builds releases 1.0 to 3.0 first, since it takes release 3.0's pins, and prints their
# routed DEFs' checksums beside its own. The own checks read the release 3.1 layout with its spares,
# its patched RTL, the chains that its own placement stitched and release 3.0's outline.
FAST31_CHECKS = BUILD=$(FAST31_BUILD) DESIGN_JSON=$(FAST31_DESIGN) SDC=$(FAST_SDC) OUTLINE=compact GRADE=fast \
  FLOW_RELEASE=3.1 PLACED_DEF=$(FAST31_BUILD)/final/$(DESIGN).def SPARE_DEF=$(FAST31_BUILD)/final/$(DESIGN).def \
  CHAINS=$(FAST31_FLOW)/place/chains.txt SCAN_CHAINS=$(FAST31_FLOW)/place/chains.txt \
  SCAN_STAGE=final CLOCK_STAGE=final CLOCK_SPEF_DIR=build/signoff/$(DESIGN)_fast_3.1/parasitics \
  XCHECK_NETLIST=$(FAST31_BUILD)/final/$(DESIGN).v

FAST31_OWN := $(SIGNOFF_OWN) check-floorplan-wire-bad check-floorplan-density-bad check-spare-reach \
  check-spare-reach-bad check-pins-3.1 check-pins-3.1-bad
.PHONY: fast31-checks
signoff-3.1: eco lp spare metal compact fast fast31 fast31-synth
	@md5sum $(RELEASE_BUILD)/final/$(DESIGN).def $(ECO_BUILD)/final/$(DESIGN).def $(LP_BUILD)/final/$(DESIGN).def \
	  $(SPARE_BUILD)/final/$(DESIGN).def $(METAL_BUILD)/final/$(DESIGN).def $(COMPACT_BUILD)/final/$(DESIGN).def \
	  $(FAST_BUILD)/final/$(DESIGN).def $(FAST31_BUILD)/final/$(DESIGN).def
	@status=0; \
	signoff run signoff/$(DESIGN)_fast_3.1.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory fast31-checks THREADS=$(THREADS) || status=1; \
	exit $$status

# The own checks of release 3.1, after a sign-off run has left its extracted SPEF
fast31-checks:
	@status=0; \
	for check in $(FAST31_OWN); do \
	  $(MAKE) --no-print-directory $$check $(FAST31_CHECKS) THREADS=$(THREADS) || status=1; \
	done; \
	exit $$status

# Release 3.2 builds releases 1.0 to 3.0 first, since it takes release 3.0's pins, and prints their
# routed DEFs' checksums beside its own. The own checks read the release 3.2 layout with its spares,
# its patched RTL, the chains that its own placement stitched and release 3.0's outline.
FAST32_CHECKS = BUILD=$(FAST32_BUILD) DESIGN_JSON=$(FAST32_DESIGN) SDC=$(FAST_SDC) OUTLINE=compact GRADE=fast \
  FLOW_RELEASE=3.2 PLACED_DEF=$(FAST32_BUILD)/final/$(DESIGN).def SPARE_DEF=$(FAST32_BUILD)/final/$(DESIGN).def \
  CHAINS=$(FAST32_FLOW)/place/chains.txt SCAN_CHAINS=$(FAST32_FLOW)/place/chains.txt \
  SCAN_STAGE=final CLOCK_STAGE=final CLOCK_SPEF_DIR=build/signoff/$(DESIGN)_fast_3.2/parasitics \
  XCHECK_NETLIST=$(FAST32_BUILD)/final/$(DESIGN).v

FAST32_OWN := $(SIGNOFF_OWN) check-floorplan-wire-bad check-floorplan-density-bad check-spare-reach \
  check-spare-reach-bad check-pins-3.2 check-pins-3.2-bad
.PHONY: fast32-checks
signoff-3.2: eco lp spare metal compact fast fast32 fast32-synth
	@md5sum $(RELEASE_BUILD)/final/$(DESIGN).def $(ECO_BUILD)/final/$(DESIGN).def $(LP_BUILD)/final/$(DESIGN).def \
	  $(SPARE_BUILD)/final/$(DESIGN).def $(METAL_BUILD)/final/$(DESIGN).def $(COMPACT_BUILD)/final/$(DESIGN).def \
	  $(FAST_BUILD)/final/$(DESIGN).def $(FAST32_BUILD)/final/$(DESIGN).def
	@status=0; \
	signoff run signoff/$(DESIGN)_fast_3.2.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory fast32-checks THREADS=$(THREADS) || status=1; \
	exit $$status

# The own checks of release 3.2, after a sign-off run has left its extracted SPEF
fast32-checks:
	@status=0; \
	for check in $(FAST32_OWN); do \
	  $(MAKE) --no-print-directory $$check $(FAST32_CHECKS) THREADS=$(THREADS) || status=1; \
	done; \
	exit $$status

# Release 3.3 builds releases 1.0 to 3.0 first, since it takes release 3.0's pins, and prints their
# routed DEFs' checksums beside its own. The own checks read the release 3.3 layout with its spares,
# its patched RTL, the chains that its own placement stitched and release 3.0's outline.
FAST33_CHECKS = BUILD=$(FAST33_BUILD) DESIGN_JSON=$(FAST33_DESIGN) SDC=$(FAST_SDC) OUTLINE=compact GRADE=fast \
  FLOW_RELEASE=3.3 PLACED_DEF=$(FAST33_BUILD)/final/$(DESIGN).def SPARE_DEF=$(FAST33_BUILD)/final/$(DESIGN).def \
  CHAINS=$(FAST33_FLOW)/place/chains.txt SCAN_CHAINS=$(FAST33_FLOW)/place/chains.txt \
  SCAN_STAGE=final CLOCK_STAGE=final CLOCK_SPEF_DIR=build/signoff/$(DESIGN)_fast_3.3/parasitics \
  XCHECK_NETLIST=$(FAST33_BUILD)/final/$(DESIGN).v

FAST33_OWN := $(SIGNOFF_OWN) check-floorplan-wire-bad check-floorplan-density-bad check-spare-reach \
  check-spare-reach-bad check-pins-3.3 check-pins-3.3-bad
.PHONY: fast33-checks
signoff-3.3: eco lp spare metal compact fast fast33 fast33-synth
	@md5sum $(RELEASE_BUILD)/final/$(DESIGN).def $(ECO_BUILD)/final/$(DESIGN).def $(LP_BUILD)/final/$(DESIGN).def \
	  $(SPARE_BUILD)/final/$(DESIGN).def $(METAL_BUILD)/final/$(DESIGN).def $(COMPACT_BUILD)/final/$(DESIGN).def \
	  $(FAST_BUILD)/final/$(DESIGN).def $(FAST33_BUILD)/final/$(DESIGN).def
	@status=0; \
	signoff run signoff/$(DESIGN)_fast_3.3.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory fast33-checks THREADS=$(THREADS) || status=1; \
	exit $$status

# The own checks of release 3.3, after a sign-off run has left its extracted SPEF
fast33-checks:
	@status=0; \
	for check in $(FAST33_OWN); do \
	  $(MAKE) --no-print-directory $$check $(FAST33_CHECKS) THREADS=$(THREADS) || status=1; \
	done; \
	exit $$status

# Release 3.4 builds releases 1.0 to 3.0 and 3.3 first, and prints their routed DEFs' checksums beside
# its own. The own checks read the release 3.4 layout with its spares, its patched RTL, the chains that
# its own placement stitched and release 3.0's outline.
FAST34_CHECKS = BUILD=$(FAST34_BUILD) DESIGN_JSON=$(FAST34_DESIGN) SDC=$(FAST_SDC) OUTLINE=compact GRADE=fast \
  FLOW_RELEASE=3.4 PLACED_DEF=$(FAST34_BUILD)/final/$(DESIGN).def SPARE_DEF=$(FAST34_BUILD)/final/$(DESIGN).def \
  CHAINS=$(FAST34_FLOW)/place/chains.txt SCAN_CHAINS=$(FAST34_FLOW)/place/chains.txt \
  SCAN_STAGE=final CLOCK_STAGE=final CLOCK_SPEF_DIR=build/signoff/$(DESIGN)_fast_3.4/parasitics \
  XCHECK_NETLIST=$(FAST34_BUILD)/final/$(DESIGN).v

FAST34_OWN := $(SIGNOFF_OWN) check-floorplan-wire-bad check-floorplan-density-bad check-spare-reach \
  check-spare-reach-bad check-pins-3.4 check-pins-3.4-bad
.PHONY: fast34-checks
signoff-3.4: eco lp spare metal compact fast fast33 fast34 fast34-synth
	@md5sum $(RELEASE_BUILD)/final/$(DESIGN).def $(ECO_BUILD)/final/$(DESIGN).def $(LP_BUILD)/final/$(DESIGN).def \
	  $(SPARE_BUILD)/final/$(DESIGN).def $(METAL_BUILD)/final/$(DESIGN).def $(COMPACT_BUILD)/final/$(DESIGN).def \
	  $(FAST_BUILD)/final/$(DESIGN).def $(FAST33_BUILD)/final/$(DESIGN).def $(FAST34_BUILD)/final/$(DESIGN).def
	@status=0; \
	signoff run signoff/$(DESIGN)_fast_3.4.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory fast34-checks THREADS=$(THREADS) || status=1; \
	exit $$status

# The own checks of release 3.4, after a sign-off run has left its extracted SPEF
fast34-checks:
	@status=0; \
	for check in $(FAST34_OWN); do \
	  $(MAKE) --no-print-directory $$check $(FAST34_CHECKS) THREADS=$(THREADS) || status=1; \
	done; \
	exit $$status

# HAND-OFF
# The views for chip integration, from the final database. Each corner's timing view is written in
# a session of its own, because with several corners loaded a view takes the slow clock-to-output.
HANDOFF := $(BUILD)/handoff
HANDOFF_CORNERS := slow typical fast
HANDOFF_SDC ?= $(wildcard constraints/$(DESIGN).*.sdc)
handoff_inputs = $(BUILD)/final/$(DESIGN).odb $(BUILD)/final/$(DESIGN).gds $(BUILD)/final/$(DESIGN).v \
  $(HANDOFF_SDC) $(common_inputs) flow/handoff.tcl flow/abstract.tcl
handoff_config := COMMON|FINAL
HANDOFF_FILES := $(addprefix $(HANDOFF)/$(DESIGN),.gds .v .lef \
  $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef)) \
  $(patsubst constraints/%,$(HANDOFF)/%,$(HANDOFF_SDC))
.PHONY: handoff handoff-views handoff-1.0 handoff-1.1 handoff-1.2 handoff-1.3 handoff-1.4 handoff-2.0 handoff-3.0 handoff-3.1 \
  handoff-3.2 handoff-3.3 handoff-3.4

# RELEASE selects the layout as for make signoff
handoff: handoff-$(RELEASE)
handoff-1.0: handoff-views
ECO_HANDOFF = BUILD=$(ECO_BUILD) SDC=$(ECO_SDC) HANDOFF_SDC="$(ECO_SDC_MODES)"
handoff-1.1: eco
	@$(MAKE) --no-print-directory handoff-views $(ECO_HANDOFF)

# The hand-off views check of the ECO layout's views
.PHONY: check-handoff-1.1 check-handoff-1.2 check-handoff-1.3 check-handoff-1.4
check-handoff-1.1: handoff-1.1
	@$(MAKE) --no-print-directory check-handoff $(ECO_HANDOFF)

# Release 1.2's views, with release 1.1's constraints. Its LEF must give release 1.1's outline and
# pins, so the check also compares the two LEFs.
LP_HANDOFF = $(LP_VARS) HANDOFF_SDC="$(ECO_SDC_MODES)"
handoff-1.2: lp
	@$(MAKE) --no-print-directory handoff-views $(LP_HANDOFF)

check-handoff-1.2: handoff-1.2 handoff-1.1
	@$(MAKE) --no-print-directory check-handoff $(LP_HANDOFF)
	$(PYTHON_EXE) checks/lef_equal.py $(ECO_BUILD)/handoff/$(DESIGN).lef $(LP_BUILD)/handoff/$(DESIGN).lef

# Release 1.3's views, with release 1.2's constraints. Its LEF must give release 1.2's outline and
# pins, so the check also compares the two LEFs.
SPARE_HANDOFF = $(LP_VARS) BUILD=$(SPARE_BUILD) HANDOFF_SDC="$(ECO_SDC_MODES)"
handoff-1.3: spare
	@$(MAKE) --no-print-directory handoff-views $(SPARE_HANDOFF)

check-handoff-1.3: handoff-1.3 handoff-1.2
	@$(MAKE) --no-print-directory check-handoff $(SPARE_HANDOFF)
	$(PYTHON_EXE) checks/lef_equal.py $(LP_BUILD)/handoff/$(DESIGN).lef $(SPARE_BUILD)/handoff/$(DESIGN).lef

# Release 1.4's views, with release 1.2's constraints. Its LEF must give release 1.3's outline and
# pins, so the check also compares the two LEFs.
METAL_HANDOFF = $(LP_VARS) BUILD=$(METAL_BUILD) HANDOFF_SDC="$(ECO_SDC_MODES)"
handoff-1.4: metal
	@$(MAKE) --no-print-directory handoff-views $(METAL_HANDOFF)

check-handoff-1.4: handoff-1.4 handoff-1.3
	@$(MAKE) --no-print-directory check-handoff $(METAL_HANDOFF)
	$(PYTHON_EXE) checks/lef_equal.py $(SPARE_BUILD)/handoff/$(DESIGN).lef $(METAL_BUILD)/handoff/$(DESIGN).lef

# Release 2.0's views, with release 1.2's constraints. Its LEF must give release 1.4's pins on the
# same edges, in the same order and at the same offsets, in the lower outline.
COMPACT_HANDOFF = BUILD=$(COMPACT_BUILD) DESIGN_JSON=$(COMPACT_DESIGN) SDC=$(LP_SDC) OUTLINE=compact \
  HANDOFF_SDC="$(ECO_SDC_MODES)"
.PHONY: check-handoff-2.0
handoff-2.0: compact
	@$(MAKE) --no-print-directory handoff-views $(COMPACT_HANDOFF)

check-handoff-2.0: handoff-2.0 handoff-1.4
	@$(MAKE) --no-print-directory check-handoff $(COMPACT_HANDOFF)
	@$(MAKE) --no-print-directory check-handoff-pins-2.0 check-handoff-pins-2.0-bad

# Release 3.0's views, with its own constraints. Its LEF must give release 2.0's outline and pins on
# the same edges, in the same order and at the same offsets.
FAST_HANDOFF = BUILD=$(FAST_BUILD) DESIGN_JSON=$(FAST_DESIGN) SDC=$(FAST_SDC) OUTLINE=compact GRADE=fast \
  HANDOFF_SDC="$(FAST_SDC_MODES)"
.PHONY: check-handoff-3.0
handoff-3.0: fast
	@$(MAKE) --no-print-directory handoff-views $(FAST_HANDOFF)

check-handoff-3.0: handoff-3.0 handoff-2.0
	@$(MAKE) --no-print-directory check-handoff $(FAST_HANDOFF)
	@$(MAKE) --no-print-directory check-handoff-pins-3.0 check-handoff-pins-3.0-bad
	$(PYTHON_EXE) checks/lef_equal.py $(COMPACT_BUILD)/handoff/$(DESIGN).lef $(FAST_BUILD)/handoff/$(DESIGN).lef

# Release 3.1's views, with release 3.0's constraints. Its LEF must give release 3.0's outline and
# pins on the same edges, in the same order and at the same offsets.
FAST31_HANDOFF = BUILD=$(FAST31_BUILD) DESIGN_JSON=$(FAST31_DESIGN) SDC=$(FAST_SDC) OUTLINE=compact GRADE=fast \
  FLOW_RELEASE=3.1 HANDOFF_SDC="$(FAST_SDC_MODES)"
.PHONY: check-handoff-3.1
handoff-3.1: fast31
	@$(MAKE) --no-print-directory handoff-views $(FAST31_HANDOFF)

check-handoff-3.1: handoff-3.1 handoff-3.0
	@$(MAKE) --no-print-directory check-handoff $(FAST31_HANDOFF)
	@$(MAKE) --no-print-directory check-handoff-pins-3.1 check-handoff-pins-3.1-bad
	$(PYTHON_EXE) checks/lef_equal.py $(FAST_BUILD)/handoff/$(DESIGN).lef $(FAST31_BUILD)/handoff/$(DESIGN).lef

# Release 3.2's views, with release 3.0's constraints. Its LEF must give release 3.0's outline and
# pins on the same edges, in the same order and at the same offsets.
FAST32_HANDOFF = BUILD=$(FAST32_BUILD) DESIGN_JSON=$(FAST32_DESIGN) SDC=$(FAST_SDC) OUTLINE=compact GRADE=fast \
  FLOW_RELEASE=3.2 HANDOFF_SDC="$(FAST_SDC_MODES)"
.PHONY: check-handoff-3.2
handoff-3.2: fast32
	@$(MAKE) --no-print-directory handoff-views $(FAST32_HANDOFF)

check-handoff-3.2: handoff-3.2 handoff-3.0
	@$(MAKE) --no-print-directory check-handoff $(FAST32_HANDOFF)
	@$(MAKE) --no-print-directory check-handoff-pins-3.2 check-handoff-pins-3.2-bad
	$(PYTHON_EXE) checks/lef_equal.py $(FAST_BUILD)/handoff/$(DESIGN).lef $(FAST32_BUILD)/handoff/$(DESIGN).lef

# Release 3.3's views, with release 3.0's constraints. Its LEF must give release 3.0's outline and
# pins on the same edges, in the same order and at the same offsets.
FAST33_HANDOFF = BUILD=$(FAST33_BUILD) DESIGN_JSON=$(FAST33_DESIGN) SDC=$(FAST_SDC) OUTLINE=compact GRADE=fast \
  FLOW_RELEASE=3.3 HANDOFF_SDC="$(FAST_SDC_MODES)"
.PHONY: check-handoff-3.3
handoff-3.3: fast33
	@$(MAKE) --no-print-directory handoff-views $(FAST33_HANDOFF)

check-handoff-3.3: handoff-3.3 handoff-3.0
	@$(MAKE) --no-print-directory check-handoff $(FAST33_HANDOFF)
	@$(MAKE) --no-print-directory check-handoff-pins-3.3 check-handoff-pins-3.3-bad
	$(PYTHON_EXE) checks/lef_equal.py $(FAST_BUILD)/handoff/$(DESIGN).lef $(FAST33_BUILD)/handoff/$(DESIGN).lef

# Release 3.4's views, with release 3.0's constraints. Its LEF must give release 3.0's outline and
# pins on the same edges, in the same order and at the same offsets.
FAST34_HANDOFF = BUILD=$(FAST34_BUILD) DESIGN_JSON=$(FAST34_DESIGN) SDC=$(FAST_SDC) OUTLINE=compact GRADE=fast \
  FLOW_RELEASE=3.4 HANDOFF_SDC="$(FAST_SDC_MODES)"
.PHONY: check-handoff-3.4
handoff-3.4: fast34
	@$(MAKE) --no-print-directory handoff-views $(FAST34_HANDOFF)

check-handoff-3.4: handoff-3.4 handoff-3.0
	@$(MAKE) --no-print-directory check-handoff $(FAST34_HANDOFF)
	@$(MAKE) --no-print-directory check-handoff-pins-3.4 check-handoff-pins-3.4-bad
	$(PYTHON_EXE) checks/lef_equal.py $(FAST_BUILD)/handoff/$(DESIGN).lef $(FAST34_BUILD)/handoff/$(DESIGN).lef

# A copy of release 1.2's LEF with one hit pin moved by a pitch must fail the comparison
LEF_BAD := $(CHECKS_DIR)/handoff/lp_pin_moved.lef
.PHONY: check-lef-equal-bad
check-lef-equal-bad: handoff-1.2 handoff-1.1 tests/cases/handoff_pin_moved.awk
	@mkdir -p $(dir $(LEF_BAD))
	awk -f tests/cases/handoff_pin_moved.awk $(LP_BUILD)/handoff/$(DESIGN).lef > $(LEF_BAD)
	@if cmp -s $(LP_BUILD)/handoff/$(DESIGN).lef $(LEF_BAD); then echo "bad input: the edit changed nothing"; exit 1; fi
	@if $(PYTHON_EXE) checks/lef_equal.py $(ECO_BUILD)/handoff/$(DESIGN).lef $(LEF_BAD) \
	    > $(CHECKS_DIR)/handoff/lp_pin_moved.log 2>&1; then \
	  echo "a moved pin passed the LEF comparison"; exit 1; fi
	@grep "^  hit2_valid: shapes differ" $(CHECKS_DIR)/handoff/lp_pin_moved.log \
	  || { echo "the comparison failed, but not on the moved pin"; cat $(CHECKS_DIR)/handoff/lp_pin_moved.log; exit 1; }

handoff-views: $(HANDOFF_FILES)
	@ls -l $(HANDOFF_FILES)

$(HANDOFF)/$(DESIGN).gds $(HANDOFF)/$(DESIGN).v: $(HANDOFF)/$(DESIGN).%: $(HANDOFF)/inputs.md5
	cp $(BUILD)/final/$(DESIGN).$* $@

$(HANDOFF)/%.sdc: $(HANDOFF)/inputs.md5
	cp constraints/$*.sdc $@

$(HANDOFF)/$(DESIGN).lef: $(HANDOFF)/inputs.md5
	@echo "handoff: abstract"
	@BUILD=$(BUILD) STAGE=handoff THREADS=$(THREADS) PNR_SETUP=$(PNR_SETUP) \
	  $(PNR) flow/abstract.tcl > $(HANDOFF)/abstract.log 2>&1 \
	  || { rm -f $@; tail -20 $(HANDOFF)/abstract.log; exit 1; }

$(HANDOFF)/$(DESIGN)_%.lib $(HANDOFF)/$(DESIGN)_%.spef: $(HANDOFF)/inputs.md5
	@echo "handoff: $* corner"
	@start=$$(date +%s); \
	BUILD=$(BUILD) STAGE=handoff CORNER=$* THREADS=$(THREADS) SDC_FILE=$(SDC) PNR_SETUP=$(PNR_SETUP) \
	  $(PNR) flow/handoff.tcl > $(HANDOFF)/$*.log 2>&1 \
	  || { rm -f $(HANDOFF)/$(DESIGN)_$*.lib $(HANDOFF)/$(DESIGN)_$*.spef; tail -20 $(HANDOFF)/$*.log; exit 1; }; \
	echo "handoff: $* corner done in $$(( $$(date +%s) - start )) s"

# ECO PICTURE
# The routed ECO layout from its GDS, with the cells that the ECO added marked
.PHONY: picture-eco
picture-eco: eco
	klayout -zz -r flow/picture_eco.py -rd gds_file=$(ECO_BUILD)/final/$(DESIGN).gds \
	  -rd def_file=$(ECO_BUILD)/final/$(DESIGN).def -rd png_file=doc/layout_eco.png -rd width=900 -rd marker_um=6

# RELEASE 1.2 PICTURE
# The routed layout of release 1.2 from its GDS, with its clock gates marked
.PHONY: picture-lp
picture-lp: lp
	klayout -zz -r flow/picture_eco.py -rd gds_file=$(LP_BUILD)/final/$(DESIGN).gds \
	  -rd def_file=$(LP_BUILD)/final/$(DESIGN).def -rd png_file=doc/layout_lp.png -rd width=900 -rd marker_um=5 \
	  -rd master=sg13g2_slgcp_1

# RELEASE 1.3 PICTURE
# The routed layout of release 1.3 from its GDS, with its spare cells marked
.PHONY: picture-spare
picture-spare: spare
	klayout -zz -r flow/picture_eco.py -rd gds_file=$(SPARE_BUILD)/final/$(DESIGN).gds \
	  -rd def_file=$(SPARE_BUILD)/final/$(DESIGN).def -rd png_file=doc/layout_spare.png -rd width=900 -rd marker_um=8 \
	  -rd prefix=spare

# RELEASE 1.4 PICTURE
# The routed layout of release 1.4 from its GDS, with the spare cells that the fix table uses marked
METAL_USED = $(shell awk '/^lappend metal_fixes/ { print $$4 }' flow/metal_fixes.tcl | grep '^spare' | sort -u | paste -sd, -)
.PHONY: picture-metal
picture-metal: metal
	klayout -zz -r flow/picture_eco.py -rd gds_file=$(METAL_BUILD)/final/$(DESIGN).gds \
	  -rd def_file=$(METAL_BUILD)/final/$(DESIGN).def -rd png_file=doc/layout_metal.png -rd width=900 -rd marker_um=12 \
	  -rd names=$(METAL_USED)

# ROUTED PICTURE
# RELEASE 2.0 PICTURES
# The routed layout, and the global router's congestion against its adjusted capacity for release 2.0
# and, beside it, release 1.2's layout, which releases 1.3 and 1.4 keep
.PHONY: picture-compact picture-congestion
picture-compact: compact
	DEF=$(COMPACT_BUILD)/final/$(DESIGN).def PNG=doc/layout_compact.png WIDTH=900 QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -threads $(THREADS) flow/picture_routed.tcl

picture-congestion: compact-flow
	klayout -zz -r flow/picture_congestion.py -rd gds_file=$(COMPACT_FLOW)/final/$(DESIGN).gds \
	  -rd report_file=$(COMPACT_FLOW)/route/congestion.rpt -rd png_file=doc/congestion_compact.png -rd width=900
	klayout -zz -r flow/picture_congestion.py -rd gds_file=$(LP_BUILD)/final/$(DESIGN).gds \
	  -rd report_file=$(LP_BUILD)/route/congestion.rpt -rd png_file=doc/congestion_lp.png -rd width=900

# RELEASE 3.0 PICTURES
# The routed layout of release 3.0, and its global router's congestion
.PHONY: picture-fast picture-congestion-fast
picture-fast: fast
	DEF=$(FAST_BUILD)/final/$(DESIGN).def PNG=doc/layout_fast.png WIDTH=900 QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -threads $(THREADS) flow/picture_routed.tcl

picture-congestion-fast: fast-flow
	klayout -zz -r flow/picture_congestion.py -rd gds_file=$(FAST_FLOW)/final/$(DESIGN).gds \
	  -rd report_file=$(FAST_FLOW)/route/congestion.rpt -rd png_file=doc/congestion_fast.png -rd width=900

# RELEASE 3.1 PICTURES
# The routed layout of release 3.1, and its global router's congestion
.PHONY: picture-fast31 picture-congestion-fast31
picture-fast31: fast31
	DEF=$(FAST31_BUILD)/final/$(DESIGN).def PNG=doc/layout_fast_3.1.png WIDTH=900 QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -threads $(THREADS) flow/picture_routed.tcl

picture-congestion-fast31: fast31-flow
	klayout -zz -r flow/picture_congestion.py -rd gds_file=$(FAST31_FLOW)/final/$(DESIGN).gds \
	  -rd report_file=$(FAST31_FLOW)/route/congestion.rpt -rd png_file=doc/congestion_fast_3.1.png -rd width=900

# RELEASE 3.2 PICTURES
# The routed layout of release 3.2, and its global router's congestion
.PHONY: picture-fast32 picture-congestion-fast32
picture-fast32: fast32
	DEF=$(FAST32_BUILD)/final/$(DESIGN).def PNG=doc/layout_fast_3.2.png WIDTH=900 QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -threads $(THREADS) flow/picture_routed.tcl

picture-congestion-fast32: fast32-flow
	klayout -zz -r flow/picture_congestion.py -rd gds_file=$(FAST32_FLOW)/final/$(DESIGN).gds \
	  -rd report_file=$(FAST32_FLOW)/route/congestion.rpt -rd png_file=doc/congestion_fast_3.2.png -rd width=900

# RELEASE 3.3 PICTURES
# The routed layout of release 3.3, and its global router's congestion
.PHONY: picture-fast33 picture-congestion-fast33
picture-fast33: fast33
	DEF=$(FAST33_BUILD)/final/$(DESIGN).def PNG=doc/layout_fast_3.3.png WIDTH=900 QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -threads $(THREADS) flow/picture_routed.tcl

picture-congestion-fast33: fast33-flow
	klayout -zz -r flow/picture_congestion.py -rd gds_file=$(FAST33_FLOW)/final/$(DESIGN).gds \
	  -rd report_file=$(FAST33_FLOW)/route/congestion.rpt -rd png_file=doc/congestion_fast_3.3.png -rd width=900

# RELEASE 3.4 PICTURES
# The routed layout of release 3.4, and its global router's congestion
.PHONY: picture-fast34 picture-congestion-fast34
picture-fast34: fast34
	DEF=$(FAST34_BUILD)/final/$(DESIGN).def PNG=doc/layout_fast_3.4.png WIDTH=900 QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -threads $(THREADS) flow/picture_routed.tcl

picture-congestion-fast34: fast34-flow
	klayout -zz -r flow/picture_congestion.py -rd gds_file=$(FAST34_FLOW)/final/$(DESIGN).gds \
	  -rd report_file=$(FAST34_FLOW)/route/congestion.rpt -rd png_file=doc/congestion_fast_3.4.png -rd width=900

.PHONY: picture-routed
picture-routed: $(BUILD)/final/$(DESIGN).odb
	DEF=$(BUILD)/final/$(DESIGN).def PNG=doc/layout_routed.png WIDTH=900 QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -threads $(THREADS) flow/picture_routed.tcl

# PIN PLACES
include checks/pins.mk

# MUTANT PROOFS
# Release 3.0's function checks left mutants that change nothing at the ports. Each proof
# applies the mutant's patch to a copy of release 3.0's RTL under build/mutants, synthesizes the unit
# that holds it, and proves with the equivalence checker, from the chip reset on, that the netlist
# equals both the mutated RTL it was built from and the unmutated RTL. The checker refuses paths
# through links, so it runs in the real build folder, and only its exit code 0 passes.
MUTANT_ROOT = $(abspath $(shell realpath -m build))/mutants
MUTANTS := energy_row

# Mutant 27: the row of the energy divider's first beat register loses its clear
mutant_energy_row_patch := tests/cases/mutant_energy_row_unreset.patch
mutant_energy_row_top := mutant_energy_unit
mutant_energy_row_wrapper := tools/mutant_energy_unit.sv
mutant_energy_row_job := tools/eqcheck_mutant_energy.yaml
mutant_energy_row_files := evc_pkg.sv evc_reset_sync.sv evc_energy.sv

.PHONY: mutant-proofs $(addprefix mutant-,$(MUTANTS))

mutant-proofs: $(addprefix mutant-,$(MUTANTS))

$(addprefix mutant-,$(MUTANTS)): mutant-%: fast-source $$(mutant_$$*_patch) $$(mutant_$$*_wrapper) $$(mutant_$$*_job) $(MUTANT_PREPARE)
	@rm -rf $(MUTANT_ROOT)/$*
	@mkdir -p $(MUTANT_ROOT)/$*/source
	@cp -r $(FAST_SOURCE)/rtl $(MUTANT_ROOT)/$*/source/
	@chmod -R u+w $(MUTANT_ROOT)/$*/source
	@patch -p1 --quiet --forward --no-backup-if-mismatch -d $(MUTANT_ROOT)/$*/source < $(mutant_$*_patch) \
	  || { echo "mutant $*: the patch does not apply"; exit 1; }
	@if diff -rq $(FAST_SOURCE)/rtl $(MUTANT_ROOT)/$*/source/rtl > /dev/null; then \
	  echo "mutant $*: the patch changed nothing"; exit 1; fi
	@$(MUTANT_PREPARE) $(MUTANT_ROOT)/$* $(mutant_$*_top) $(mutant_$*_wrapper) $(mutant_$*_job) \
	  $(FAST_SOURCE)/rtl $(MUTANT_ROOT)/$*/source/rtl $(mutant_$*_files)
	@for proof in synthesis rtl; do \
	  start=$$(date +%s); \
	  (cd $(MUTANT_ROOT)/$*/$$proof && $(EQCHECK) job.yaml > run.log 2>&1); status=$$?; \
	  echo "mutant $*, $$proof ($$(( $$(date +%s) - start )) s): $$(tail -1 $(MUTANT_ROOT)/$*/$$proof/run.log)"; \
	  if [ $$status -ne 0 ]; then \
	    tail -20 $(MUTANT_ROOT)/$*/$$proof/run.log; echo "mutant $*: the $$proof proof exited $$status"; exit 1; fi; \
	done

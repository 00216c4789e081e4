# PIN PLACES OF RELEASE 2.0
# Release 2.0 keeps every signal pin of release 1.4 on its edge, in its order and at its offset.
# These targets read the files as they are and build nothing.
PINS_BAD_DEF := $(CHECKS_DIR)/pins/$(DESIGN)_one_moved.def
PINS_BAD_LEF := $(CHECKS_DIR)/pins/$(DESIGN)_one_moved.lef
.PHONY: check-pins-2.0 check-pins-2.0-bad check-handoff-pins-2.0 check-handoff-pins-2.0-bad

check-pins-2.0: $(METAL_BUILD)/final/$(DESIGN).def $(COMPACT_BUILD)/final/$(DESIGN).def checks/pin_places.py
	$(PYTHON_EXE) checks/pin_places.py $(METAL_BUILD)/final/$(DESIGN).def $(COMPACT_BUILD)/final/$(DESIGN).def

# One pin of the compact DEF moved by one track must fail the comparison
check-pins-2.0-bad: $(METAL_BUILD)/final/$(DESIGN).def $(COMPACT_BUILD)/final/$(DESIGN).def checks/pin_places.py \
    tests/cases/pin_places_one_moved.awk
	@mkdir -p $(dir $(PINS_BAD_DEF))
	awk -f tests/cases/pin_places_one_moved.awk $(COMPACT_BUILD)/final/$(DESIGN).def > $(PINS_BAD_DEF)
	@if cmp -s $(COMPACT_BUILD)/final/$(DESIGN).def $(PINS_BAD_DEF); then echo "bad input: the edit changed nothing"; exit 1; fi
	@if $(PYTHON_EXE) checks/pin_places.py $(METAL_BUILD)/final/$(DESIGN).def $(PINS_BAD_DEF) \
	    > $(CHECKS_DIR)/pins/one_moved.log 2>&1; then \
	  echo "a moved pin passed the pin comparison"; exit 1; fi
	@grep "^  hit2_valid: offset differs" $(CHECKS_DIR)/pins/one_moved.log \
	  || { echo "the comparison failed, but not on the moved pin"; cat $(CHECKS_DIR)/pins/one_moved.log; exit 1; }

# HAND-OFF ABSTRACTS
check-handoff-pins-2.0: $(METAL_BUILD)/handoff/$(DESIGN).lef $(COMPACT_BUILD)/handoff/$(DESIGN).lef checks/pin_places.py
	$(PYTHON_EXE) checks/pin_places.py $(METAL_BUILD)/handoff/$(DESIGN).lef $(COMPACT_BUILD)/handoff/$(DESIGN).lef

check-handoff-pins-2.0-bad: $(METAL_BUILD)/handoff/$(DESIGN).lef $(COMPACT_BUILD)/handoff/$(DESIGN).lef \
    checks/pin_places.py tests/cases/pin_places_one_moved_lef.awk
	@mkdir -p $(dir $(PINS_BAD_LEF))
	awk -f tests/cases/pin_places_one_moved_lef.awk $(COMPACT_BUILD)/handoff/$(DESIGN).lef > $(PINS_BAD_LEF)
	@if cmp -s $(COMPACT_BUILD)/handoff/$(DESIGN).lef $(PINS_BAD_LEF); then echo "bad input: the edit changed nothing"; exit 1; fi
	@if $(PYTHON_EXE) checks/pin_places.py $(METAL_BUILD)/handoff/$(DESIGN).lef $(PINS_BAD_LEF) \
	    > $(CHECKS_DIR)/pins/one_moved_lef.log 2>&1; then \
	  echo "a moved pin passed the abstract comparison"; exit 1; fi
	@grep "^  hit2_valid: offset differs" $(CHECKS_DIR)/pins/one_moved_lef.log \
	  || { echo "the comparison failed, but not on the moved pin"; cat $(CHECKS_DIR)/pins/one_moved_lef.log; exit 1; }

# PIN PLACES OF RELEASE 3.0
# Release 3.0 keeps release 2.0's outline and every signal pin of it in place
PINS_BAD_DEF_3 := $(CHECKS_DIR)/pins/$(DESIGN)_fast_one_moved.def
PINS_BAD_LEF_3 := $(CHECKS_DIR)/pins/$(DESIGN)_fast_one_moved.lef
.PHONY: check-pins-3.0 check-pins-3.0-bad check-handoff-pins-3.0 check-handoff-pins-3.0-bad

check-pins-3.0: $(COMPACT_BUILD)/final/$(DESIGN).def $(FAST_BUILD)/final/$(DESIGN).def checks/pin_places.py
	$(PYTHON_EXE) checks/pin_places.py $(COMPACT_BUILD)/final/$(DESIGN).def $(FAST_BUILD)/final/$(DESIGN).def

# One pin of the fast DEF moved by one track must fail the comparison
check-pins-3.0-bad: $(COMPACT_BUILD)/final/$(DESIGN).def $(FAST_BUILD)/final/$(DESIGN).def checks/pin_places.py \
    tests/cases/pin_places_one_moved.awk
	@mkdir -p $(dir $(PINS_BAD_DEF_3))
	awk -f tests/cases/pin_places_one_moved.awk $(FAST_BUILD)/final/$(DESIGN).def > $(PINS_BAD_DEF_3)
	@if cmp -s $(FAST_BUILD)/final/$(DESIGN).def $(PINS_BAD_DEF_3); then echo "bad input: the edit changed nothing"; exit 1; fi
	@if $(PYTHON_EXE) checks/pin_places.py $(COMPACT_BUILD)/final/$(DESIGN).def $(PINS_BAD_DEF_3) \
	    > $(CHECKS_DIR)/pins/fast_one_moved.log 2>&1; then \
	  echo "a moved pin passed the pin comparison"; exit 1; fi
	@grep "^  hit2_valid: offset differs" $(CHECKS_DIR)/pins/fast_one_moved.log \
	  || { echo "the comparison failed, but not on the moved pin"; cat $(CHECKS_DIR)/pins/fast_one_moved.log; exit 1; }

check-handoff-pins-3.0: $(COMPACT_BUILD)/handoff/$(DESIGN).lef $(FAST_BUILD)/handoff/$(DESIGN).lef checks/pin_places.py
	$(PYTHON_EXE) checks/pin_places.py $(COMPACT_BUILD)/handoff/$(DESIGN).lef $(FAST_BUILD)/handoff/$(DESIGN).lef

check-handoff-pins-3.0-bad: $(COMPACT_BUILD)/handoff/$(DESIGN).lef $(FAST_BUILD)/handoff/$(DESIGN).lef \
    checks/pin_places.py tests/cases/pin_places_one_moved_lef.awk
	@mkdir -p $(dir $(PINS_BAD_LEF_3))
	awk -f tests/cases/pin_places_one_moved_lef.awk $(FAST_BUILD)/handoff/$(DESIGN).lef > $(PINS_BAD_LEF_3)
	@if cmp -s $(FAST_BUILD)/handoff/$(DESIGN).lef $(PINS_BAD_LEF_3); then echo "bad input: the edit changed nothing"; exit 1; fi
	@if $(PYTHON_EXE) checks/pin_places.py $(COMPACT_BUILD)/handoff/$(DESIGN).lef $(PINS_BAD_LEF_3) \
	    > $(CHECKS_DIR)/pins/fast_one_moved_lef.log 2>&1; then \
	  echo "a moved pin passed the abstract comparison"; exit 1; fi
	@grep "^  hit2_valid: offset differs" $(CHECKS_DIR)/pins/fast_one_moved_lef.log \
	  || { echo "the comparison failed, but not on the moved pin"; cat $(CHECKS_DIR)/pins/fast_one_moved_lef.log; exit 1; }

# PIN PLACES OF RELEASE 3.1
# Release 3.1 keeps release 3.0's outline and every signal pin of it in place
PINS_BAD_DEF_31 := $(CHECKS_DIR)/pins/$(DESIGN)_fast31_one_moved.def
PINS_BAD_LEF_31 := $(CHECKS_DIR)/pins/$(DESIGN)_fast31_one_moved.lef
.PHONY: check-pins-3.1 check-pins-3.1-bad check-handoff-pins-3.1 check-handoff-pins-3.1-bad

check-pins-3.1: $(FAST_BUILD)/final/$(DESIGN).def $(FAST31_BUILD)/final/$(DESIGN).def checks/pin_places.py
	$(PYTHON_EXE) checks/pin_places.py $(FAST_BUILD)/final/$(DESIGN).def $(FAST31_BUILD)/final/$(DESIGN).def

# One pin of release 3.1's DEF moved by one track must fail the comparison
check-pins-3.1-bad: $(FAST_BUILD)/final/$(DESIGN).def $(FAST31_BUILD)/final/$(DESIGN).def checks/pin_places.py \
    tests/cases/pin_places_one_moved.awk
	@mkdir -p $(dir $(PINS_BAD_DEF_31))
	awk -f tests/cases/pin_places_one_moved.awk $(FAST31_BUILD)/final/$(DESIGN).def > $(PINS_BAD_DEF_31)
	@if cmp -s $(FAST31_BUILD)/final/$(DESIGN).def $(PINS_BAD_DEF_31); then echo "bad input: the edit changed nothing"; exit 1; fi
	@if $(PYTHON_EXE) checks/pin_places.py $(FAST_BUILD)/final/$(DESIGN).def $(PINS_BAD_DEF_31) \
	    > $(CHECKS_DIR)/pins/fast31_one_moved.log 2>&1; then \
	  echo "a moved pin passed the pin comparison"; exit 1; fi
	@grep "^  hit2_valid: offset differs" $(CHECKS_DIR)/pins/fast31_one_moved.log \
	  || { echo "the comparison failed, but not on the moved pin"; cat $(CHECKS_DIR)/pins/fast31_one_moved.log; exit 1; }

check-handoff-pins-3.1: $(FAST_BUILD)/handoff/$(DESIGN).lef $(FAST31_BUILD)/handoff/$(DESIGN).lef checks/pin_places.py
	$(PYTHON_EXE) checks/pin_places.py $(FAST_BUILD)/handoff/$(DESIGN).lef $(FAST31_BUILD)/handoff/$(DESIGN).lef

check-handoff-pins-3.1-bad: $(FAST_BUILD)/handoff/$(DESIGN).lef $(FAST31_BUILD)/handoff/$(DESIGN).lef \
    checks/pin_places.py tests/cases/pin_places_one_moved_lef.awk
	@mkdir -p $(dir $(PINS_BAD_LEF_31))
	awk -f tests/cases/pin_places_one_moved_lef.awk $(FAST31_BUILD)/handoff/$(DESIGN).lef > $(PINS_BAD_LEF_31)
	@if cmp -s $(FAST31_BUILD)/handoff/$(DESIGN).lef $(PINS_BAD_LEF_31); then echo "bad input: the edit changed nothing"; exit 1; fi
	@if $(PYTHON_EXE) checks/pin_places.py $(FAST_BUILD)/handoff/$(DESIGN).lef $(PINS_BAD_LEF_31) \
	    > $(CHECKS_DIR)/pins/fast31_one_moved_lef.log 2>&1; then \
	  echo "a moved pin passed the abstract comparison"; exit 1; fi
	@grep "^  hit2_valid: offset differs" $(CHECKS_DIR)/pins/fast31_one_moved_lef.log \
	  || { echo "the comparison failed, but not on the moved pin"; cat $(CHECKS_DIR)/pins/fast31_one_moved_lef.log; exit 1; }

# PIN PLACES OF RELEASE 3.2
# Release 3.2 keeps release 3.0's outline and every signal pin of it in place
PINS_BAD_DEF_32 := $(CHECKS_DIR)/pins/$(DESIGN)_fast32_one_moved.def
PINS_BAD_LEF_32 := $(CHECKS_DIR)/pins/$(DESIGN)_fast32_one_moved.lef
.PHONY: check-pins-3.2 check-pins-3.2-bad check-handoff-pins-3.2 check-handoff-pins-3.2-bad

check-pins-3.2: $(FAST_BUILD)/final/$(DESIGN).def $(FAST32_BUILD)/final/$(DESIGN).def checks/pin_places.py
	$(PYTHON_EXE) checks/pin_places.py $(FAST_BUILD)/final/$(DESIGN).def $(FAST32_BUILD)/final/$(DESIGN).def

# One pin of release 3.2's DEF moved by one track must fail the comparison
check-pins-3.2-bad: $(FAST_BUILD)/final/$(DESIGN).def $(FAST32_BUILD)/final/$(DESIGN).def checks/pin_places.py \
    tests/cases/pin_places_one_moved.awk
	@mkdir -p $(dir $(PINS_BAD_DEF_32))
	awk -f tests/cases/pin_places_one_moved.awk $(FAST32_BUILD)/final/$(DESIGN).def > $(PINS_BAD_DEF_32)
	@if cmp -s $(FAST32_BUILD)/final/$(DESIGN).def $(PINS_BAD_DEF_32); then echo "bad input: the edit changed nothing"; exit 1; fi
	@if $(PYTHON_EXE) checks/pin_places.py $(FAST_BUILD)/final/$(DESIGN).def $(PINS_BAD_DEF_32) \
	    > $(CHECKS_DIR)/pins/fast32_one_moved.log 2>&1; then \
	  echo "a moved pin passed the pin comparison"; exit 1; fi
	@grep "^  hit2_valid: offset differs" $(CHECKS_DIR)/pins/fast32_one_moved.log \
	  || { echo "the comparison failed, but not on the moved pin"; cat $(CHECKS_DIR)/pins/fast32_one_moved.log; exit 1; }

check-handoff-pins-3.2: $(FAST_BUILD)/handoff/$(DESIGN).lef $(FAST32_BUILD)/handoff/$(DESIGN).lef checks/pin_places.py
	$(PYTHON_EXE) checks/pin_places.py $(FAST_BUILD)/handoff/$(DESIGN).lef $(FAST32_BUILD)/handoff/$(DESIGN).lef

check-handoff-pins-3.2-bad: $(FAST_BUILD)/handoff/$(DESIGN).lef $(FAST32_BUILD)/handoff/$(DESIGN).lef \
    checks/pin_places.py tests/cases/pin_places_one_moved_lef.awk
	@mkdir -p $(dir $(PINS_BAD_LEF_32))
	awk -f tests/cases/pin_places_one_moved_lef.awk $(FAST32_BUILD)/handoff/$(DESIGN).lef > $(PINS_BAD_LEF_32)
	@if cmp -s $(FAST32_BUILD)/handoff/$(DESIGN).lef $(PINS_BAD_LEF_32); then echo "bad input: the edit changed nothing"; exit 1; fi
	@if $(PYTHON_EXE) checks/pin_places.py $(FAST_BUILD)/handoff/$(DESIGN).lef $(PINS_BAD_LEF_32) \
	    > $(CHECKS_DIR)/pins/fast32_one_moved_lef.log 2>&1; then \
	  echo "a moved pin passed the abstract comparison"; exit 1; fi
	@grep "^  hit2_valid: offset differs" $(CHECKS_DIR)/pins/fast32_one_moved_lef.log \
	  || { echo "the comparison failed, but not on the moved pin"; cat $(CHECKS_DIR)/pins/fast32_one_moved_lef.log; exit 1; }

# PIN PLACES OF RELEASE 3.3
# Release 3.3 keeps release 3.0's outline and every signal pin of it in place
PINS_BAD_DEF_33 := $(CHECKS_DIR)/pins/$(DESIGN)_fast33_one_moved.def
PINS_BAD_LEF_33 := $(CHECKS_DIR)/pins/$(DESIGN)_fast33_one_moved.lef
.PHONY: check-pins-3.3 check-pins-3.3-bad check-handoff-pins-3.3 check-handoff-pins-3.3-bad

check-pins-3.3: $(FAST_BUILD)/final/$(DESIGN).def $(FAST33_BUILD)/final/$(DESIGN).def checks/pin_places.py
	$(PYTHON_EXE) checks/pin_places.py $(FAST_BUILD)/final/$(DESIGN).def $(FAST33_BUILD)/final/$(DESIGN).def

# One pin of release 3.3's DEF moved by one track must fail the comparison
check-pins-3.3-bad: $(FAST_BUILD)/final/$(DESIGN).def $(FAST33_BUILD)/final/$(DESIGN).def checks/pin_places.py \
    tests/cases/pin_places_one_moved.awk
	@mkdir -p $(dir $(PINS_BAD_DEF_33))
	awk -f tests/cases/pin_places_one_moved.awk $(FAST33_BUILD)/final/$(DESIGN).def > $(PINS_BAD_DEF_33)
	@if cmp -s $(FAST33_BUILD)/final/$(DESIGN).def $(PINS_BAD_DEF_33); then echo "bad input: the edit changed nothing"; exit 1; fi
	@if $(PYTHON_EXE) checks/pin_places.py $(FAST_BUILD)/final/$(DESIGN).def $(PINS_BAD_DEF_33) \
	    > $(CHECKS_DIR)/pins/fast33_one_moved.log 2>&1; then \
	  echo "a moved pin passed the pin comparison"; exit 1; fi
	@grep "^  hit2_valid: offset differs" $(CHECKS_DIR)/pins/fast33_one_moved.log \
	  || { echo "the comparison failed, but not on the moved pin"; cat $(CHECKS_DIR)/pins/fast33_one_moved.log; exit 1; }

check-handoff-pins-3.3: $(FAST_BUILD)/handoff/$(DESIGN).lef $(FAST33_BUILD)/handoff/$(DESIGN).lef checks/pin_places.py
	$(PYTHON_EXE) checks/pin_places.py $(FAST_BUILD)/handoff/$(DESIGN).lef $(FAST33_BUILD)/handoff/$(DESIGN).lef

check-handoff-pins-3.3-bad: $(FAST_BUILD)/handoff/$(DESIGN).lef $(FAST33_BUILD)/handoff/$(DESIGN).lef \
    checks/pin_places.py tests/cases/pin_places_one_moved_lef.awk
	@mkdir -p $(dir $(PINS_BAD_LEF_33))
	awk -f tests/cases/pin_places_one_moved_lef.awk $(FAST33_BUILD)/handoff/$(DESIGN).lef > $(PINS_BAD_LEF_33)
	@if cmp -s $(FAST33_BUILD)/handoff/$(DESIGN).lef $(PINS_BAD_LEF_33); then echo "bad input: the edit changed nothing"; exit 1; fi
	@if $(PYTHON_EXE) checks/pin_places.py $(FAST_BUILD)/handoff/$(DESIGN).lef $(PINS_BAD_LEF_33) \
	    > $(CHECKS_DIR)/pins/fast33_one_moved_lef.log 2>&1; then \
	  echo "a moved pin passed the abstract comparison"; exit 1; fi
	@grep "^  hit2_valid: offset differs" $(CHECKS_DIR)/pins/fast33_one_moved_lef.log \
	  || { echo "the comparison failed, but not on the moved pin"; cat $(CHECKS_DIR)/pins/fast33_one_moved_lef.log; exit 1; }

# PIN PLACES OF RELEASE 3.4
# Release 3.4 keeps release 3.0's outline and every signal pin of it in place
PINS_BAD_DEF_34 := $(CHECKS_DIR)/pins/$(DESIGN)_fast34_one_moved.def
PINS_BAD_LEF_34 := $(CHECKS_DIR)/pins/$(DESIGN)_fast34_one_moved.lef
.PHONY: check-pins-3.4 check-pins-3.4-bad check-handoff-pins-3.4 check-handoff-pins-3.4-bad

check-pins-3.4: $(FAST_BUILD)/final/$(DESIGN).def $(FAST34_BUILD)/final/$(DESIGN).def checks/pin_places.py
	$(PYTHON_EXE) checks/pin_places.py $(FAST_BUILD)/final/$(DESIGN).def $(FAST34_BUILD)/final/$(DESIGN).def

# One pin of release 3.4's DEF moved by one track must fail the comparison
check-pins-3.4-bad: $(FAST_BUILD)/final/$(DESIGN).def $(FAST34_BUILD)/final/$(DESIGN).def checks/pin_places.py \
    tests/cases/pin_places_one_moved.awk
	@mkdir -p $(dir $(PINS_BAD_DEF_34))
	awk -f tests/cases/pin_places_one_moved.awk $(FAST34_BUILD)/final/$(DESIGN).def > $(PINS_BAD_DEF_34)
	@if cmp -s $(FAST34_BUILD)/final/$(DESIGN).def $(PINS_BAD_DEF_34); then echo "bad input: the edit changed nothing"; exit 1; fi
	@if $(PYTHON_EXE) checks/pin_places.py $(FAST_BUILD)/final/$(DESIGN).def $(PINS_BAD_DEF_34) \
	    > $(CHECKS_DIR)/pins/fast34_one_moved.log 2>&1; then \
	  echo "a moved pin passed the pin comparison"; exit 1; fi
	@grep "^  hit2_valid: offset differs" $(CHECKS_DIR)/pins/fast34_one_moved.log \
	  || { echo "the comparison failed, but not on the moved pin"; cat $(CHECKS_DIR)/pins/fast34_one_moved.log; exit 1; }

check-handoff-pins-3.4: $(FAST_BUILD)/handoff/$(DESIGN).lef $(FAST34_BUILD)/handoff/$(DESIGN).lef checks/pin_places.py
	$(PYTHON_EXE) checks/pin_places.py $(FAST_BUILD)/handoff/$(DESIGN).lef $(FAST34_BUILD)/handoff/$(DESIGN).lef

check-handoff-pins-3.4-bad: $(FAST_BUILD)/handoff/$(DESIGN).lef $(FAST34_BUILD)/handoff/$(DESIGN).lef \
    checks/pin_places.py tests/cases/pin_places_one_moved_lef.awk
	@mkdir -p $(dir $(PINS_BAD_LEF_34))
	awk -f tests/cases/pin_places_one_moved_lef.awk $(FAST34_BUILD)/handoff/$(DESIGN).lef > $(PINS_BAD_LEF_34)
	@if cmp -s $(FAST34_BUILD)/handoff/$(DESIGN).lef $(PINS_BAD_LEF_34); then echo "bad input: the edit changed nothing"; exit 1; fi
	@if $(PYTHON_EXE) checks/pin_places.py $(FAST_BUILD)/handoff/$(DESIGN).lef $(PINS_BAD_LEF_34) \
	    > $(CHECKS_DIR)/pins/fast34_one_moved_lef.log 2>&1; then \
	  echo "a moved pin passed the abstract comparison"; exit 1; fi
	@grep "^  hit2_valid: offset differs" $(CHECKS_DIR)/pins/fast34_one_moved_lef.log \
	  || { echo "the comparison failed, but not on the moved pin"; cat $(CHECKS_DIR)/pins/fast34_one_moved_lef.log; exit 1; }

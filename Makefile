TOP = ocmp
BUILD ?= build/$(TOP)
THREADS ?= 8
FLOW_SDC = constraints/ocmp_func.sdc
MODES = func mbist capture shift
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
LAYOUT_DIR = $(BUILD)/layout
REPORTS = $(BUILD)/reports
PLACED_DEF = $(LAYOUT_DIR)/ocmp_placed.def
GLOBAL_DEF = $(LAYOUT_DIR)/ocmp_global.def
EQUIVALENCE_DIR = $(abspath $(shell realpath -m $(BUILD)))/equivalence

include tools/tools.mk

.PHONY: unit synth floorplan place timing ci-flow equivalence check-floorplan check-floorplan-cases ci clean

# Every step runs even after a failure, so that one run reports them all.
CI_STEPS = "signoff run -j $(THREADS) signoff/ocmp.toml --only lock,design,bench" \
           "$(MAKE) ci-flow" \
           "$(MAKE) equivalence" \
           "signoff run -j $(THREADS) signoff/ocmp.toml --early $(GLOBAL_DEF)" \
           "$(MAKE) check-floorplan FLOORPLAN_DEF=$(GLOBAL_DEF)" \
           "$(MAKE) check-floorplan-cases"
ci: check-tools
	@failed=0; passed=0; \
	for step in $(CI_STEPS); do \
	  echo "=== $$step"; \
	  if sh -c "$$step"; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "FAILED: $$step"; fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# UNIT BENCHES
# Each unit folder runs its bench in Verilator and in the four-state simulator.
UNIT_BENCHES = ctl ram pix upd mem
unit:
	for bench in $(UNIT_BENCHES); do \
	  $(MAKE) -C tests/unit/$$bench || exit 1; \
	  $(MAKE) -C tests/unit/$$bench four_state || exit 1; \
	done

# SYNTHESIS
synth: $(BUILD)/synth/$(TOP).v

$(BUILD)/synth/$(TOP).v: $(RTL_FILES) $(wildcard constraints/*.sdc) tools/synth.tcl
	mkdir -p $(@D)
	$(call synthesize,$(@D),$(FLOW_SDC),$(RTL_FILES))
	tclsh scripts/unit_cells.tcl $@ > $(BUILD)/unit_cells.txt
	cat $(BUILD)/unit_cells.txt

# FLOORPLAN, SCAN SWAP AND GRID
floorplan: $(LAYOUT_DIR)/2_3_grid.odb

$(LAYOUT_DIR)/2_1_floorplan.odb: $(BUILD)/synth/$(TOP).v flow/floorplan.tcl flow/setup.tcl flow/settings.tcl flow/straps.tcl
	mkdir -p $(@D)
	$(call layout,flow/floorplan.tcl,$(LAYOUT_DIR)/2_1_floorplan.log)

$(LAYOUT_DIR)/2_2_scan.odb: $(LAYOUT_DIR)/2_1_floorplan.odb flow/scan_swap.tcl flow/scan_exceptions.tcl
	$(call layout,flow/scan_swap.tcl,$(LAYOUT_DIR)/2_2_scan.log)

$(LAYOUT_DIR)/2_3_grid.odb: $(LAYOUT_DIR)/2_2_scan.odb flow/grid.tcl flow/straps.tcl
	$(call layout,flow/grid.tcl,$(LAYOUT_DIR)/2_3_grid.log)

# PLACEMENT
place: $(PLACED_DEF)

$(LAYOUT_DIR)/3_1_global.odb: $(LAYOUT_DIR)/2_3_grid.odb flow/place.tcl $(wildcard constraints/*.sdc)
	$(call layout,flow/place.tcl,$(LAYOUT_DIR)/3_1_global.log)

$(PLACED_DEF): $(LAYOUT_DIR)/3_1_global.odb flow/repair.tcl
	$(call layout,flow/repair.tcl,$(LAYOUT_DIR)/3_2_place.log)

# TIMING BY MODE AT THE SLOW CORNER
timing: $(PLACED_DEF)
	mkdir -p $(REPORTS)/3_2_place
	for mode in $(MODES); do \
	  $(call layout,flow/timing.tcl,$(LAYOUT_DIR)/timing_$$mode.log,STAGE=3_2_place MODE=$$mode) || exit 1; \
	done
	cat $(REPORTS)/3_2_place/summary_*.txt

# CI FLOW
# Through global placement: every mode's constraints must match and time every endpoint, and the
# macros and supplies must be legal.
ci-flow: $(LAYOUT_DIR)/3_1_global.odb
	mkdir -p $(REPORTS)/3_1_global
	for mode in $(MODES); do \
	  $(call layout,flow/timing.tcl,$(LAYOUT_DIR)/ci_timing_$$mode.log,STAGE=3_1_global MODE=$$mode) || exit 1; \
	done
	$(call layout,flow/checks.tcl,$(LAYOUT_DIR)/ci_checks.log,STAGE=3_1_global)
	$(call layout,flow/write_def.tcl,$(LAYOUT_DIR)/ci_def.log,STAGE=3_1_global OUT=$(GLOBAL_DEF))
	cat $(REPORTS)/3_1_global/summary_*.txt

# EQUIVALENCE OF THE LAST NETLIST OF THE CI FLOW
equivalence: $(LAYOUT_DIR)/3_1_global.odb
	rm -rf $(EQUIVALENCE_DIR)
	mkdir -p $(EQUIVALENCE_DIR)/in
	$(call reference,$(EQUIVALENCE_DIR)/in/ref.v,$(RTL_FILES))
	cp -r $(BUILD)/synth/stages $(EQUIVALENCE_DIR)/in/stages
	$(call layout,flow/equivalence_netlist.tcl,$(LAYOUT_DIR)/equivalence_netlist.log,STAGE=3_1_global OUT=$(EQUIVALENCE_DIR)/in/net.v)
	$(call equivalence,$(EQUIVALENCE_DIR))

# FLOORPLAN AND SCAN CHECK
FLOORPLAN_DEF ?= $(PLACED_DEF)
check-floorplan:
	FLOORPLAN_DEF=$(FLOORPLAN_DEF) openroad -exit -no_init scripts/check_floorplan.tcl

# Each bad floorplan in tests/cases must fail the check with the line in its .expect file.
check-floorplan-cases:
	mkdir -p $(BUILD)
	for case in tests/cases/floorplan_*.def; do \
	  if FLOORPLAN_DEF=$$case openroad -exit -no_init scripts/check_floorplan.tcl > $(BUILD)/$$(basename $$case).log 2>&1; then \
	    echo "$$case passed the floorplan check"; exit 1; \
	  fi; \
	  grep -qF -f $${case%.def}.expect $(BUILD)/$$(basename $$case).log || { echo "$$case failed for another reason"; exit 1; }; \
	  echo "$$case fails as expected"; \
	done

clean:
	rm -rf $(BUILD)

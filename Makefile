TOP = ocmp
BUILD ?= build/$(TOP)
THREADS ?= 8
FLOW_SDC = constraints/ocmp_func.sdc
SYNTH_SDC = constraints/ocmp_synth.sdc
MODES = func mbist capture shift
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
LAYOUT_DIR = $(BUILD)/layout
REPORTS = $(BUILD)/reports
PLACED_DEF = $(LAYOUT_DIR)/ocmp_placed.def
GLOBAL_DEF = $(LAYOUT_DIR)/ocmp_global.def
EQUIVALENCE_DIR = $(abspath $(shell realpath -m $(BUILD)))/equivalence

FINAL_DEF = $(LAYOUT_DIR)/ocmp_final.def
FINAL_NETLIST = $(LAYOUT_DIR)/ocmp_final.v
FINAL_GDS = $(LAYOUT_DIR)/ocmp_final.gds
HANDOFF = $(BUILD)/handoff

include tools/tools.mk

# CONTENT OF THE INPUTS
# Each source file stands for its checksum, which changes only with its content, so a stage is
# redone when an input's content changes and not when a checkout only touches it.
HASH_DIR = $(BUILD)/hash
hashed = $(addprefix $(HASH_DIR)/,$(addsuffix .sha256,$(1)))
LAYOUT_SETUP = $(call hashed,flow/setup.tcl flow/settings.tcl)
# Synthesis does not read the test-mode root gate constraints, so they stay out of its inputs.
TEST_GATES_SDC = constraints/test_root_gates.sdc
FLOW_CONSTRAINTS = $(filter-out $(TEST_GATES_SDC),$(wildcard constraints/*.sdc))
TIMING_INPUTS = $(call hashed,flow/scenes.tcl $(wildcard constraints/*.sdc))

$(HASH_DIR)/%.sha256: % FORCE
	@mkdir -p $(@D)
	@sha256sum $< > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

.PHONY: FORCE
FORCE:

.PHONY: unit-picture model unit synth floorplan place scan cts route layout timing ci-flow equivalence check-floorplan check-floorplan-cases ci \
        signoff own-checks check-feeds check-feeds-cases layout-picture clean

# Every step runs even after a failure, so that one run reports them all.
CI_STEPS = "signoff run -j $(THREADS) signoff/ocmp.toml --only lock,design,bench,mutants,coverage" \
           "$(MAKE) ci-flow" \
           "$(MAKE) equivalence" \
           "signoff run -j $(THREADS) signoff/ocmp.toml --early $(GLOBAL_DEF)" \
           "$(MAKE) check-floorplan FLOORPLAN_DEF=$(GLOBAL_DEF)" \
           "$(MAKE) check-floorplan-cases" \
           "$(MAKE) check-feeds-cases"
ci: check-tools
	@failed=0; passed=0; \
	for step in $(CI_STEPS); do \
	  echo "=== $$step"; \
	  if sh -c "$$step"; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "FAILED: $$step"; fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# PROTOCOL MODELS
# The slot and batch protocol in Murphi (apt package rumur), outside CI, on four threads.
model:
	sh model/protocol/check.sh $(BUILD)/model 4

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

$(BUILD)/synth/$(TOP).v: $(call hashed,$(RTL_FILES) $(FLOW_CONSTRAINTS) tools/synth.tcl)
	mkdir -p $(@D)
	$(call synthesize,$(@D),$(SYNTH_SDC),$(RTL_FILES))
	tclsh scripts/unit_cells.tcl $@ > $(BUILD)/unit_cells.txt
	cat $(BUILD)/unit_cells.txt

# FLOORPLAN, SCAN SWAP AND GRID
floorplan: $(LAYOUT_DIR)/2_3_grid.odb

$(LAYOUT_DIR)/2_1_floorplan.odb: $(BUILD)/synth/$(TOP).v $(LAYOUT_SETUP) \
                                 $(call hashed,flow/floorplan.tcl flow/straps.tcl flow/macro_rows.tcl views/release_1_1/ocmp.lef)
	mkdir -p $(@D)
	$(call layout,flow/floorplan.tcl,$(LAYOUT_DIR)/2_1_floorplan.log)

$(LAYOUT_DIR)/2_2_scan.odb: $(LAYOUT_DIR)/2_1_floorplan.odb $(LAYOUT_SETUP) $(call hashed,flow/scan_swap.tcl flow/scan_exceptions.tcl)
	$(call layout,flow/scan_swap.tcl,$(LAYOUT_DIR)/2_2_scan.log)

$(LAYOUT_DIR)/2_3_grid.odb: $(LAYOUT_DIR)/2_2_scan.odb $(LAYOUT_SETUP) $(call hashed,flow/grid.tcl flow/straps.tcl)
	$(call layout,flow/grid.tcl,$(LAYOUT_DIR)/2_3_grid.log)

# PLACEMENT
place: $(PLACED_DEF)

$(LAYOUT_DIR)/3_1_global.odb: $(LAYOUT_DIR)/2_3_grid.odb $(LAYOUT_SETUP) $(TIMING_INPUTS) $(call hashed,flow/place.tcl)
	$(call layout,flow/place.tcl,$(LAYOUT_DIR)/3_1_global.log)

# Spare cells for metal-only changes stand on a lattice over the logic area, with their inputs tied.
$(LAYOUT_DIR)/3_1_spares.odb: $(LAYOUT_DIR)/3_1_global.odb $(LAYOUT_SETUP) $(call hashed,flow/spares.tcl)
	$(call layout,flow/spares.tcl,$(LAYOUT_DIR)/3_1_spares.log)

# The resets are buffered by a tree of their own ahead of repair, which keeps its cells.
$(LAYOUT_DIR)/3_2_reset.odb: $(LAYOUT_DIR)/3_1_spares.odb $(LAYOUT_SETUP) $(call hashed,flow/reset_tree.tcl)
	$(call layout,flow/reset_tree.tcl,$(LAYOUT_DIR)/3_2_reset.log)

$(PLACED_DEF): $(LAYOUT_DIR)/3_2_reset.odb $(LAYOUT_SETUP) $(TIMING_INPUTS) $(call hashed,flow/repair.tcl)
	$(call layout,flow/repair.tcl,$(LAYOUT_DIR)/3_2_place.log)

# SCAN GROUPS AND CHAINS
# Flops move to their scan group's copy of their root gate, by location and count, and are then
# stitched into four chains a group. The chain and stagger description goes to the hand-off.
scan: $(LAYOUT_DIR)/3_5_scan_enable.odb

$(LAYOUT_DIR)/3_3_groups.odb: $(PLACED_DEF) $(LAYOUT_SETUP) $(call hashed,flow/scan_groups.tcl)
	$(call layout,flow/scan_groups.tcl,$(LAYOUT_DIR)/3_3_groups.log)

$(LAYOUT_DIR)/3_4_chains.odb: $(LAYOUT_DIR)/3_3_groups.odb $(LAYOUT_SETUP) $(call hashed,flow/scan_chains.tcl)
	$(call layout,flow/scan_chains.tcl,$(LAYOUT_DIR)/3_4_chains.log)

# A make that is given another layout (GIVEN_LAYOUT, as an ECO's views are made) takes its DEF,
# netlist, GDS and chain description as they stand.
ifeq ($(GIVEN_LAYOUT),)
$(HANDOFF)/chains.txt: $(LAYOUT_DIR)/3_4_chains.odb
endif

# SCAN ENABLE TREE
# scan_en is buffered anew once the chains are stitched, and its cells are kept from later repair.
$(LAYOUT_DIR)/3_5_scan_enable.odb: $(LAYOUT_DIR)/3_4_chains.odb $(LAYOUT_SETUP) $(call hashed,flow/scan_enable.tcl)
	$(call layout,flow/scan_enable.tcl,$(LAYOUT_DIR)/3_5_scan_enable.log)

# CLOCK TREE AND REPAIR AT BOTH CORNERS
cts: $(LAYOUT_DIR)/4_2_cts_repair.odb

$(LAYOUT_DIR)/4_1_cts.odb: $(LAYOUT_DIR)/3_5_scan_enable.odb $(LAYOUT_SETUP) $(TIMING_INPUTS) $(call hashed,flow/cts.tcl)
	$(call layout,flow/cts.tcl,$(LAYOUT_DIR)/4_1_cts.log)

$(LAYOUT_DIR)/4_2_cts_repair.odb: $(LAYOUT_DIR)/4_1_cts.odb $(LAYOUT_SETUP) $(TIMING_INPUTS) $(call hashed,flow/cts_repair.tcl)
	$(call layout,flow/cts_repair.tcl,$(LAYOUT_DIR)/4_2_cts_repair.log)

# ROUTING
route: $(FINAL_DEF)

$(LAYOUT_DIR)/5_1_global_route.odb: $(LAYOUT_DIR)/4_2_cts_repair.odb $(LAYOUT_SETUP) $(TIMING_INPUTS) $(call hashed,flow/global_route.tcl)
	$(call layout,flow/global_route.tcl,$(LAYOUT_DIR)/5_1_global_route.log)

$(LAYOUT_DIR)/5_2_detail_route.odb: $(LAYOUT_DIR)/5_1_global_route.odb $(LAYOUT_SETUP) $(call hashed,flow/detail_route.tcl)
	$(call layout,flow/detail_route.tcl,$(LAYOUT_DIR)/5_2_detail_route.log)

# The last few misses on the extracted wires are mended by an ECO on the routed database.
$(LAYOUT_DIR)/5_3_eco.odb: $(LAYOUT_DIR)/5_2_detail_route.odb $(LAYOUT_SETUP) $(TIMING_INPUTS) \
                           $(call hashed,flow/eco.tcl scripts/handoff_spef.py scripts/tapered_nets.py)
	$(call layout,flow/eco.tcl,$(LAYOUT_DIR)/5_3_eco.log)

ifeq ($(GIVEN_LAYOUT),)
$(FINAL_DEF): $(LAYOUT_DIR)/5_3_eco.odb $(LAYOUT_SETUP) $(call hashed,flow/finish.tcl)
	$(call layout,flow/finish.tcl,$(LAYOUT_DIR)/6_1_finish.log)

$(FINAL_NETLIST): $(FINAL_DEF)
endif

# GDS
layout: $(FINAL_GDS) $(FINAL_NETLIST) $(HANDOFF)/chains.txt

ifeq ($(GIVEN_LAYOUT),)
$(FINAL_GDS): $(FINAL_DEF) $(call hashed,flow/gds.py)
	$(PYTHON_EXE) flow/gds.py $(FINAL_DEF) $@ > $(LAYOUT_DIR)/6_2_gds.log 2>&1 || (tail -20 $(LAYOUT_DIR)/6_2_gds.log; false)
	tail -2 $(LAYOUT_DIR)/6_2_gds.log
endif

# Small picture of the routed layout (runs/layout.png is a copy).
layout-picture: $(LAYOUT_DIR)/layout.png

$(LAYOUT_DIR)/layout.png: $(FINAL_GDS) $(call hashed,scripts/layout_picture.py)
	$(PYTHON_EXE) scripts/layout_picture.py $(FINAL_GDS) $@

# Layout picture with the macros and the placed cells coloured by unit (the README's picture).
unit-picture: $(LAYOUT_DIR)/units.png

$(LAYOUT_DIR)/units.png: $(FINAL_DEF) $(call hashed,scripts/unit_picture.py)
	$(PYTHON_EXE) scripts/unit_picture.py $(FINAL_DEF) $@ $(VIEWS)/lef/sg13g2_stdcell.lef \
	  $(VIEWS)/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef

# SIGN-OFF
# Every result is rebuilt from the sources, then the sign-off command and the project's own checks
# run on the layout. Each own check is a make target named in OWN_CHECKS; a failure of either
# fails the target. SIGNOFF_ARGS passes more options to the command, such as --record or --release.
OWN_CHECKS ?=
SIGNOFF_ARGS ?=
signoff: layout handoff $(BUILD)/synth/$(TOP).v check-feeds
	status=0; \
	signoff run -j $(THREADS) signoff/ocmp.toml $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) own-checks || status=1; \
	exit $$status

# The feed pins must stand at the sixths of the die's width, and the power sources of the sign-off
# configuration on them. With FEED_WRITE=1 the sources are written from the routed layout.
check-feeds: $(FINAL_DEF)
	FEED_DEF=$(FINAL_DEF) openroad -exit -no_init scripts/feed_points.tcl

# Each bad layout in tests/cases, with its own configuration, must fail the feed check with the line
# in its .expect file.
check-feeds-cases:
	mkdir -p $(BUILD)
	for case in tests/cases/feed_points_*.def; do \
	  if FEED_DEF=$$case FEED_TOML=$${case%.def}.toml openroad -exit -no_init scripts/feed_points.tcl > $(BUILD)/$$(basename $$case).log 2>&1; then \
	    echo "$$case passed the feed check"; exit 1; \
	  fi; \
	  grep -qF -f $${case%.def}.expect $(BUILD)/$$(basename $$case).log || { echo "$$case failed for another reason"; exit 1; }; \
	  echo "$$case fails as expected"; \
	done

own-checks:
	@failed=0; \
	for check in $(OWN_CHECKS); do \
	  echo "=== $$check"; $(MAKE) $$check || { failed=$$((failed + 1)); echo "FAILED: $$check"; }; \
	done; \
	test $$failed -eq 0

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
	cp -r $(BUILD)/synth/hints $(EQUIVALENCE_DIR)/in/hints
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

# HAND-OFF VIEWS
# The chip's views of the final layout. The LEF and the Liberty abstracts are also committed under
# views/, and sign-off holds the committed ones equal to these. Each timing view is written in an
# openroad session of its own, with one corner loaded.
HANDOFF_WORK = $(BUILD)/handoff_work
HANDOFF_CORNERS = slow typ fast
HANDOFF_LIBERTY_MODES = func capture shift
HANDOFF_LAYOUT = $(HANDOFF)/ocmp.lef $(HANDOFF)/ocmp.v $(HANDOFF)/ocmp_supplies.v \
                 $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/ocmp_$(corner).spef)
HANDOFF_SDC = $(foreach mode,$(MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/ocmp_$(mode)_$(corner).sdc))
HANDOFF_LIBERTY = $(foreach mode,$(HANDOFF_LIBERTY_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/ocmp_$(mode)_$(corner).lib))
HANDOFF_MBIST_SAME = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/mbist_$(corner).same)
CELL_VIEWS = $(VIEWS)/lef/sg13g2_stdcell.lef $(VIEWS)/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef
OPENROAD_HANDOFF = HANDOFF=$(HANDOFF) HANDOFF_SCRATCH=$(HANDOFF_WORK) THREADS=$(THREADS) \
                   taskset -c $(PIN_CORES) openroad -exit -no_init -no_splash -threads $(THREADS)
handoff_mode = MODE=$(word 1,$(subst _, ,$(1))) CORNER=$(word 2,$(subst _, ,$(1)))

.PHONY: handoff
handoff: $(HANDOFF_LAYOUT) $(HANDOFF)/ocmp.gds $(HANDOFF_SDC) $(HANDOFF_LIBERTY) $(HANDOFF_MBIST_SAME) \
         $(HANDOFF)/scan_protocol.txt $(HANDOFF)/spares.txt
	@ls $(HANDOFF)

# The spare cells with their places, for metal-only changes. An ECO gives the roles of the spares it
# takes in SPARE_ROLES.
$(HANDOFF)/spares.txt: $(FINAL_DEF) $(call hashed,scripts/handoff_spares.tcl) $(SPARE_ROLES)
	mkdir -p $(@D) $(HANDOFF_WORK)
	LAYOUT_DEF=$(FINAL_DEF) SPARES=$@ SPARE_ROLES=$(SPARE_ROLES) taskset -c $(PIN_CORES) openroad -exit -no_init scripts/handoff_spares.tcl > $(HANDOFF_WORK)/spares.log 2>&1 \
	  || (tail -5 $(HANDOFF_WORK)/spares.log; false)
	tail -1 $(HANDOFF_WORK)/spares.log

$(HANDOFF_LAYOUT) &: $(FINAL_DEF) $(call hashed,flow/handoff_layout.tcl scripts/handoff_lef.py scripts/handoff_spef.py)
	mkdir -p $(HANDOFF_WORK)
	LAYOUT_DEF=$(FINAL_DEF) $(OPENROAD_HANDOFF) flow/handoff_layout.tcl > $(HANDOFF_WORK)/layout.log 2>&1 \
	  || (tail -20 $(HANDOFF_WORK)/layout.log; false)
	python3 scripts/handoff_lef.py $(HANDOFF_WORK)/ocmp_raw.lef signoff/ocmp.toml $(HANDOFF)/ocmp.lef \
	  "flow/handoff_layout.tcl and scripts/handoff_lef.py" $(HANDOFF_WORK)/port_loads.txt $(CELL_VIEWS)
	python3 scripts/handoff_spef.py $(HANDOFF_WORK)/ocmp_nominal.spef $(HANDOFF)/ocmp

$(HANDOFF)/ocmp.gds: $(FINAL_GDS) $(call hashed,scripts/handoff_gds.py)
	$(PYTHON_EXE) scripts/handoff_gds.py $(FINAL_GDS) $@

# The functional session also writes the slew of each input for the abstracts.
$(HANDOFF)/ocmp_%.sdc: $(HANDOFF_LAYOUT) $(TIMING_INPUTS) $(call hashed,flow/handoff_timing.tcl)
	$(call handoff_mode,$*) VIEW=sdc $(OPENROAD_HANDOFF) flow/handoff_timing.tcl > $(HANDOFF_WORK)/sdc_$*.log 2>&1 \
	  || (tail -20 $(HANDOFF_WORK)/sdc_$*.log; false)

$(HANDOFF_WORK)/ocmp_%.lib: $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/ocmp_func_$(corner).sdc)
	$(call handoff_mode,$*) VIEW=liberty $(OPENROAD_HANDOFF) flow/handoff_timing.tcl > $(HANDOFF_WORK)/liberty_$*.log 2>&1 \
	  || (tail -20 $(HANDOFF_WORK)/liberty_$*.log; false)

$(HANDOFF)/ocmp_%.lib: $(HANDOFF_WORK)/ocmp_%.lib $(call hashed,scripts/handoff_liberty_order.py)
	python3 scripts/handoff_liberty_order.py $< $@

.SECONDARY: $(foreach mode,$(MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/ocmp_$(mode)_$(corner).lib))

# Memory BIST differs from the functional mode only inside the block, so it gets no abstract of its
# own while its ports time exactly as in the functional mode.
$(HANDOFF_WORK)/mbist_%.same: $(HANDOFF_WORK)/ocmp_mbist_%.lib $(HANDOFF_WORK)/ocmp_func_%.lib
	python3 scripts/handoff_liberty_order.py $< $@.mbist
	python3 scripts/handoff_liberty_order.py $(word 2,$^) $@.func
	sed -e 1d -e 's/ocmp_mbist_$*/ocmp_func_$*/' $@.mbist > $@.lib
	sed 1d $@.func | cmp -s - $@.lib || { echo "the mbist abstract at $* differs from the func one: hand it off too"; false; }
	touch $@

$(HANDOFF)/scan_protocol.txt: $(HANDOFF)/chains.txt $(call hashed,scripts/handoff_scan_protocol.tcl)
	CHAINS=$< PROTOCOL=$@ tclsh scripts/handoff_scan_protocol.tcl

# AGREEMENT OF THE ABSTRACTS WITH THE BLOCK
# A top that holds the block as the hand-off LEF and Liberty is timed port by port against the flat
# block, in every mode with an abstract and at every corner. The flat block's slacks are made again
# when they are older than the netlist, the port slews, the constraints or the script. A bad case is
# a sed script that edits one abstract (AGREEMENT_VIEW, by default the functional one of the slow
# corner), or a whole abstract in AGREEMENT_LIB, which is then the only one compared.
AGREEMENT = $(CHECKS)/agreement
AGREEMENT_VIEW ?= func_slow
ABSTRACTS ?= $(HANDOFF)
port_timing = FLOW_HOME=$(FLOW_HOME) DESIGN=$(1) MODE=$(2) CORNER=$(3) NETLIST=$(HANDOFF)/ocmp.v SPEF=$(HANDOFF)/ocmp_$(3).spef \
  PORT_SLEWS=$(HANDOFF_WORK)/port_slews_$(3).tcl ABSTRACT_LEF=$(ABSTRACTS)/ocmp.lef ABSTRACT_LIB=$(4) SCRATCH=$(AGREEMENT) \
  PORT_TIMING=$(AGREEMENT)/$(1)_$(2)_$(3)$(CASE_TAG).tsv $(OPENROAD_CHECK) scripts/handoff_ports.tcl \
  > $(AGREEMENT)/$(1)_$(2)_$(3)$(CASE_TAG).log 2>&1 || { tail -3 $(AGREEMENT)/$(1)_$(2)_$(3)$(CASE_TAG).log; false; }
agree = { $(call need,$(HANDOFF)/ocmp.v,handoff_agreement) && \
  if $(call stale,$(AGREEMENT)/flat_$(1)_$(2).tsv,$(HANDOFF)/ocmp.v $(HANDOFF_WORK)/port_slews_$(2).tcl \
       $(wildcard constraints/*.sdc) scripts/handoff_ports.tcl); then \
    $(call port_timing,flat,$(1),$(2)); fi && \
  $(call port_timing,top,$(1),$(2),$(3)) && \
  python3 scripts/handoff_agreement.py $(1)_$(2) $(AGREEMENT)/flat_$(1)_$(2).tsv $(AGREEMENT)/top_$(1)_$(2)$(CASE_TAG).tsv; }

.PHONY: handoff_agreement
handoff_agreement:
	@mkdir -p $(AGREEMENT); \
	$(call judge,$@,$(if $(AGREEMENT_CASE)$(AGREEMENT_LIB), \
	  $(if $(AGREEMENT_CASE),sed -f $(AGREEMENT_CASE) $(ABSTRACTS)/ocmp_$(AGREEMENT_VIEW).lib,cat $(AGREEMENT_LIB)) \
	    > $(AGREEMENT)/case$(CASE_TAG).lib && \
	  $(call agree,$(word 1,$(subst _, ,$(AGREEMENT_VIEW))),$(word 2,$(subst _, ,$(AGREEMENT_VIEW))),$(AGREEMENT)/case$(CASE_TAG).lib), \
	  status=0; \
	  $(foreach mode,$(HANDOFF_LIBERTY_MODES),$(foreach corner,$(HANDOFF_CORNERS), \
	    $(call agree,$(mode),$(corner),$(ABSTRACTS)/ocmp_$(mode)_$(corner).lib) || status=1;)) \
	  exit $$status))

# ANTENNA FIGURES OF THE HAND-OFF LEF
# Each signal pin's gate and diffusion areas are summed again from the final netlist and the kit's
# cell views, apart from the code that wrote them. A bad case is a sed script that edits the LEF.
ANTENNA_LEF ?= $(HANDOFF)/ocmp.lef

.PHONY: lef_antenna
lef_antenna:
	@$(call judge,$@,$(call need,$(ANTENNA_LEF),$@) && $(call need,$(FINAL_NETLIST),$@) && \
	  $(if $(ANTENNA_CASE),sed -f $(ANTENNA_CASE) $(ANTENNA_LEF) > $(CHECKS)/lef_antenna$(CASE_TAG).lef &&) \
	  python3 scripts/lef_antenna.py $(if $(ANTENNA_CASE),$(CHECKS)/lef_antenna$(CASE_TAG).lef,$(ANTENNA_LEF)) \
	    $(FINAL_NETLIST) $(CELL_VIEWS))

# PINS OF THE HAND-OFF LEF
# Every pin of the hand-off LEF on the edge, layer and place in order that release 1.1's LEF gives
# it, so that the chip's pin map holds while the outline follows the cells. A bad case is a sed
# script that edits the LEF.
LEF_PINS_REFERENCE = views/release_1_1/ocmp.lef
.PHONY: lef_pins
lef_pins:
	@$(call judge,$@,$(call need,$(HANDOFF)/ocmp.lef,$@) && \
	  $(if $(LEF_PINS_CASE),sed -f $(LEF_PINS_CASE) $(HANDOFF)/ocmp.lef > $(CHECKS)/lef_pins$(CASE_TAG).lef &&) \
	  python3 scripts/lef_pins.py $(LEF_PINS_REFERENCE) $(if $(LEF_PINS_CASE),$(CHECKS)/lef_pins$(CASE_TAG).lef,$(HANDOFF)/ocmp.lef))

# WORST PATHS OF THE SIGNED-OFF LAYOUT
# The ten worst setup paths at the slow corner and hold paths at the fast one over every mode, and
# the ten worst hold paths of the shift mode, with the stages that dominate each, from the database
# and parasitics of the last sign-off run.
WORST_PATHS = $(CHECKS)/worst_paths
worst_side = $(foreach mode,$(MODES), \
  MODE=$(mode) CORNER=$(2) CHECK=$(1) SIGNOFF_OUT=$(SIGNOFF_OUT) REPORT=$(WORST_PATHS)/$(1)_$(mode)_$(2).rpt \
    FLOW_HOME=$(FLOW_HOME) $(OPENROAD_CHECK) scripts/worst_paths.tcl > $(WORST_PATHS)/$(1)_$(mode).log 2>&1 \
    || { tail -3 $(WORST_PATHS)/$(1)_$(mode).log; exit 1; };) \
  python3 scripts/worst_paths.py $(1) $(2) $(foreach mode,$(MODES),$(WORST_PATHS)/$(1)_$(mode)_$(2).rpt)

.PHONY: worst-paths
worst-paths:
	@mkdir -p $(WORST_PATHS)
	@test -r $(SIGNOFF_OUT)/layout/final.odb || { echo "no sign-off run in $(SIGNOFF_OUT)"; exit 1; }
	{ $(call worst_side,setup,slow_1p08V_125C) && echo && $(call worst_side,hold,fast_1p32V_m40C) && echo && \
	  python3 scripts/worst_paths.py hold fast_1p32V_m40C $(WORST_PATHS)/hold_shift_fast_1p32V_m40C.rpt; } \
	  > $(WORST_PATHS)/worst_paths.txt
	cat $(WORST_PATHS)/worst_paths.txt

# THE FLOW'S OWN ESTIMATE
# The ten worst setup paths at the slow corner, timed on the parasitics that the hand-off extracts
# with the kit's rules, for comparison with worst-paths on sign-off's own extraction.
FLOW_PATHS = $(CHECKS)/flow_paths
.PHONY: flow-paths
flow-paths:
	@mkdir -p $(FLOW_PATHS)
	@test -r $(HANDOFF)/ocmp_slow.spef || { echo "no hand-off parasitics in $(HANDOFF)"; exit 1; }
	for mode in func mbist capture; do \
	  MODE=$$mode LAYOUT_DEF=$(FINAL_DEF) SPEF=$(HANDOFF)/ocmp_slow.spef FLOW_HOME=$(FLOW_HOME) \
	    REPORT=$(FLOW_PATHS)/setup_$${mode}_slow_1p08V_125C.rpt $(OPENROAD_CHECK) scripts/flow_paths.tcl \
	    > $(FLOW_PATHS)/$$mode.log 2>&1 || { tail -3 $(FLOW_PATHS)/$$mode.log; exit 1; }; \
	done
	python3 scripts/worst_paths.py setup slow_1p08V_125C $(foreach mode,func mbist capture,$(FLOW_PATHS)/setup_$(mode)_slow_1p08V_125C.rpt) \
	  | tee $(FLOW_PATHS)/worst_paths.txt

# PROJECT CHECKS
# Figures that the sign-off command does not measure. Each check prints FIGURE lines and PASS or
# FAIL against its limit, and fails when the limit is missed or an input is missing. The checks
# read the final layout, netlist and chain description as they stand and never rebuild them, so
# that they can run beside the flow. Parasitics come from the last sign-off run, which must be of
# the same layout. What the checks derive (simulator builds, activity) is made again when it is
# older than its inputs.
OWN_CHECKS = chain_balance utilization hold_buffers reset_x scan_shift bist_netlist clock_tree clock_nets reset_tree \
             idle_power shift_ir handoff_agreement lef_antenna lef_pins coupling_glitch
CHECKS = $(BUILD)/checks
CHAINS = $(HANDOFF)/chains.txt
CHECK_THREADS = 4
OPENROAD_CHECK = THREADS=$(CHECK_THREADS) openroad -exit -no_init -threads $(CHECK_THREADS)
KIT_MODELS = $(or $(PDK_ROOT),/opt/pdk)/ihp-sg13g2/libs.ref
CELL_MODELS = $(KIT_MODELS)/sg13g2_stdcell/verilog/sg13g2_udp.v $(KIT_MODELS)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
SRAM_MODELS = $(KIT_MODELS)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
              $(KIT_MODELS)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v
BENCH_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')

.PHONY: $(OWN_CHECKS) check-own-cases

# $(call judge,CHECK,COMMAND) runs a check with its log in CHECKS and shows its findings. It passes
# only when the command succeeds and prints the check's PASS line.
judge = mkdir -p $(CHECKS); \
        ( $(2) ) > $(CHECKS)/$(1)$(CASE_TAG).log 2>&1; status=$$?; \
        grep -E '(FIGURE|PASS|FAIL|ERROR) ' $(CHECKS)/$(1)$(CASE_TAG).log | head -40; \
        grep -q 'FAIL $(1)' $(CHECKS)/$(1)$(CASE_TAG).log || test $$status -eq 0 || \
          { tail -3 $(CHECKS)/$(1)$(CASE_TAG).log; echo "FAIL $(1): the check stopped (exit $$status)"; }; \
        test $$status -eq 0 && grep -q '^PASS $(1)' $(CHECKS)/$(1)$(CASE_TAG).log && \
          ! grep -q 'FAIL $(1)' $(CHECKS)/$(1)$(CASE_TAG).log
# $(call need,FILE,CHECK) fails the check when FILE cannot be read.
need = test -r $(1) || { echo "FAIL $(2): cannot read $(1)"; exit 1; }
# $(call stale,OUTPUT,INPUTS) succeeds when OUTPUT is missing or older than one of INPUTS.
stale = { ! test -f $(1) $(foreach input,$(2),|| test $(input) -nt $(1)); }

# CHAINS AND AREAS
chain_balance:
	@$(call judge,$@,CHAINS=$(CHAINS) tclsh scripts/chain_balance.tcl)

utilization hold_buffers:
	@$(call judge,$@,$(call need,$(FINAL_DEF),$@) && LAYOUT_DEF=$(FINAL_DEF) $(OPENROAD_CHECK) scripts/$@.tcl)

# FOUR-STATE NETLIST RUNS
reset_x:
	@$(call judge,$@,$(call need,$(FINAL_NETLIST),$@) && \
	  $(NETLIST_SIM) $(CELL_MODELS) $(SRAM_MODELS) $(FINAL_NETLIST) scripts/reset_x_tb.sv --top reset_x_tb \
	  $(if $(RESET_X_CASE),-f $(RESET_X_CASE)))

# A case gives the run a chain description of its own (.txt), or an edit of the layout's (.sed).
# SHIFT_NETLIST_CASE gives it an edit of the final netlist (.sed).
SHIFT_CHAINS = $(if $(filter %.sed,$(SHIFT_CASE)),$(CHECKS)/chains$(CASE_TAG).txt,$(or $(SHIFT_CASE),$(CHAINS)))
SHIFT_NETLIST = $(if $(SHIFT_NETLIST_CASE),$(CHECKS)/ocmp_final$(CASE_TAG).v,$(FINAL_NETLIST))
scan_shift:
	@$(call judge,$@,$(call need,$(FINAL_NETLIST),$@) && $(call need,$(CHAINS),$@) && \
	  $(if $(filter %.sed,$(SHIFT_CASE)),sed -f $(SHIFT_CASE) $(CHAINS) > $(SHIFT_CHAINS) &&) \
	  $(if $(SHIFT_NETLIST_CASE),sed -f $(SHIFT_NETLIST_CASE) $(FINAL_NETLIST) > $(SHIFT_NETLIST) &&) \
	  $(NETLIST_SIM) $(CELL_MODELS) $(SRAM_MODELS) $(SHIFT_NETLIST) scripts/scan_shift_tb.sv --top scan_shift_tb \
	  +chains=$(SHIFT_CHAINS))

# GATE SIMULATION WITH CELLS FROM LIBERTY
# The testbench runs on the final netlist, with a bound module that can dump its activity.
LIBERTY_CELLS = $(CHECKS)/liberty_cells.v
GATE_BENCH = $(CHECKS)/gate_bench/Vocmp_tb
GATE_SOURCES = $(LIBERTY_CELLS) scripts/clock_gate_cells.v $(SRAM_MODELS) $(FINAL_NETLIST) $(BENCH_FILES) \
               scripts/bench_hooks.sv

$(LIBERTY_CELLS): $(VIEWS)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
	mkdir -p $(@D)
	TMPDIR=/tmp yosys -q -p "read_liberty -ignore_miss_func $<; write_verilog -noattr $@" > $@.log 2>&1 \
	  || { cat $@.log; false; }

gate_bench = $(call need,$(FINAL_NETLIST),$(1)) && \
  if $(call stale,$(GATE_BENCH),$(GATE_SOURCES)); then \
    $(GATE_SIM_BUILD) --top-module ocmp_tb -Mdir $(dir $(GATE_BENCH)) $(GATE_SOURCES) > $(CHECKS)/gate_bench.log 2>&1 || \
      { tail -20 $(CHECKS)/gate_bench.log; echo "FAIL $(1): the gate-level bench does not build"; exit 1; }; \
  fi

bist_netlist: $(LIBERTY_CELLS)
	@$(call judge,$@,$(call gate_bench,$@) && \
	  $(GATE_BENCH) $(GATE_SIM_RUN) +test=bist $(if $(BIST_CASE),$$(cat $(BIST_CASE))) > $(CHECKS)/bist_run$(CASE_TAG).log 2>&1; \
	  tclsh scripts/bench_verdict.tcl $@ $(CHECKS)/bist_run$(CASE_TAG).log)

# PARASITICS FROM SIGN-OFF
# The checks time and weigh the layout on the parasitics that sign-off extracted, one file a
# corner, so a sign-off run of this very layout must come first. Its report names the layout by
# checksum.
SIGNOFF_OUT ?= build/signoff/$(TOP)
SIGNOFF_RUN = signoff run signoff/$(TOP).toml
CLOCK_CORNERS = slow_1p08V_125C fast_1p32V_m40C
TYPICAL_CORNER = typ_1p20V_25C
corner_spef = $(SIGNOFF_OUT)/parasitics/$(1).spef

# $(call signoff_parasitics,CHECK,CORNERS) fails the check unless sign-off extracted every corner
# from the final layout.
signoff_parasitics = $(call need,$(FINAL_DEF),$(1)) && \
  for corner in $(2); do \
    test -r $(call corner_spef,$$corner) || \
      { echo "FAIL $(1): no sign-off parasitics $(call corner_spef,$$corner); run '$(SIGNOFF_RUN)' on this layout first"; exit 1; }; \
  done && \
  { test -r $(SIGNOFF_OUT)/report.json || \
      { echo "FAIL $(1): no sign-off report in $(SIGNOFF_OUT); run '$(SIGNOFF_RUN)' on this layout first"; exit 1; }; } && \
  { grep -qF "\"$$(sha256sum < $(FINAL_DEF) | cut -c1-64)\"" $(SIGNOFF_OUT)/report.json || \
      { echo "FAIL $(1): the sign-off run in $(SIGNOFF_OUT) is not of $(FINAL_DEF); run '$(SIGNOFF_RUN)' on this layout first"; exit 1; }; }

clock_tree:
	@$(call judge,$@,$(call signoff_parasitics,$@,$(CLOCK_CORNERS)) && status=0 && \
	  for corner in $(CLOCK_CORNERS); do \
	    for mode in $(MODES); do \
	      CORNER=$$corner SPEF=$(call corner_spef,$$corner) MODE=$$mode LAYOUT_DEF=$(FINAL_DEF) CASE_TCL=$(CLOCK_TREE_CASE) \
	        $(OPENROAD_CHECK) scripts/clock_tree.tcl || status=1; \
	    done; \
	  done; exit $$status)

# CLOCK NETS
# No delay cell on a net of a clock tree, and no leaf whose driver and sinks stand on both sides of
# a macro, in the final layout.
clock_nets:
	@$(call judge,$@,$(call need,$(FINAL_DEF),$@) && \
	  LAYOUT_DEF=$(FINAL_DEF) CASE_TCL=$(CLOCK_NETS_CASE) $(OPENROAD_CHECK) scripts/clock_nets.tcl)

# RESET TREES
# Recovery and removal of each reset, its cells in series and its latency, at every corner. The
# layout's own extraction can stand in for sign-off's, by its stem in RESET_TREE_SPEF (such as
# build/ocmp/layout/5_3_extracted).
RESET_CORNERS = $(CLOCK_CORNERS) $(TYPICAL_CORNER)
RESET_TREE_SPEF ?=

reset_tree:
	@$(call judge,$@,$(if $(RESET_TREE_SPEF),$(call need,$(FINAL_DEF),$@),$(call signoff_parasitics,$@,$(RESET_CORNERS))) && \
	  status=0 && \
	  for corner in $(RESET_CORNERS); do \
	    CORNER=$$corner SPEF=$(if $(RESET_TREE_SPEF),$(RESET_TREE_SPEF)_$${corner%%_*}.spef,$(call corner_spef,$$corner)) LAYOUT_DEF=$(FINAL_DEF) CASE_TCL=$(RESET_TREE_CASE) \
	      $(OPENROAD_CHECK) scripts/reset_tree_report.tcl || status=1; \
	  done; exit $$status)

# CROSSTALK ON RESETS AND CLOCKS
# A bound on the glitch that switching neighbours can couple into each receiver of the reset nets,
# of the nets that hold working flops' clear pins high, and of the clock nets, at every corner of
# sign-off's parasitics. The victims and the aggressors' slews are timed again when they are older
# than the layout, its parasitics or the scripts. A bad input is a sed or awk script that edits a
# copy of each corner's parasitics, which only the bound then reads.
GLITCH = $(CHECKS)/coupling_glitch
GLITCH_CORNERS = $(RESET_CORNERS)
GLITCH_INPUTS = $(FINAL_DEF) constraints/environment.sdc scripts/coupling_glitch.tcl scripts/read_layout.tcl scripts/extract.tcl
glitch_spef = $(if $(GLITCH_CASE),$(GLITCH)/$(1)$(CASE_TAG).spef,$(call corner_spef,$(1)))

coupling_glitch:
	@$(call judge,$@,$(call signoff_parasitics,$@,$(GLITCH_CORNERS)) && mkdir -p $(GLITCH) && \
	  for corner in $(GLITCH_CORNERS); do \
	    if $(call stale,$(GLITCH)/slews_$$corner.tsv,$(GLITCH_INPUTS) $(call corner_spef,$$corner)) || \
	       ! test -f $(GLITCH)/victims.tsv; then \
	      CORNER=$$corner SPEF=$(call corner_spef,$$corner) LAYOUT_DEF=$(FINAL_DEF) VICTIMS=$(GLITCH)/victims.tsv.new \
	        SLEWS=$(GLITCH)/slews_$$corner.tsv.new $(OPENROAD_CHECK) scripts/coupling_glitch.tcl && \
	      mv $(GLITCH)/victims.tsv.new $(GLITCH)/victims.tsv && mv $(GLITCH)/slews_$$corner.tsv.new $(GLITCH)/slews_$$corner.tsv || exit 1; \
	    fi; \
	    $(if $(GLITCH_CASE),$(if $(filter %.sed,$(GLITCH_CASE)),sed -f,awk -f) $(GLITCH_CASE) \
	      $(call corner_spef,$$corner) > $(GLITCH)/$$corner$(CASE_TAG).spef || exit 1;) \
	  done && \
	  python3 scripts/coupling_glitch.py $(GLITCH)/victims.tsv $(GLITCH)/receivers$(CASE_TAG).tsv \
	    $(foreach corner,$(GLITCH_CORNERS),$(corner) $(call glitch_spef,$(corner)) $(GLITCH)/slews_$(corner).tsv); \
	  status=$$?; $(if $(GLITCH_CASE),rm -f $(foreach corner,$(GLITCH_CORNERS),$(GLITCH)/$(corner)$(CASE_TAG).spef);) \
	  exit $$status)

# ACTIVITY AND POWER
# The idle window is the 2,000 cycles from 200 quiet cycles after the idle run's prefetch, taken
# as the difference of two runs that end at its two ends. Full load is the whole sustained run.
IDLE_ACTIVITY = $(CHECKS)/idle$(CASE_TAG).saif
LOAD_ACTIVITY = $(CHECKS)/workload.saif
SHIFT_ACTIVITY = $(CHECKS)/shift.vcd

idle_activity = $(call gate_bench,$(1)) && \
  if $(call stale,$(IDLE_ACTIVITY),$(GATE_BENCH)) || test -n "$(IDLE_CASE)"; then \
    for end in 0 2000; do \
      $(GATE_BENCH) $(GATE_SIM_RUN) +test=idle +saif=$(CHECKS)/idle_$$end$(CASE_TAG).saif +quiet_after=$$end \
        $(if $(IDLE_CASE),$$(cat $(IDLE_CASE))) > $(CHECKS)/idle_$$end$(CASE_TAG).log 2>&1; \
      grep -q '^ACTIVITY window end' $(CHECKS)/idle_$$end$(CASE_TAG).log || \
        { tail -5 $(CHECKS)/idle_$$end$(CASE_TAG).log; echo "FAIL $(1): the idle run found no quiet time"; exit 1; }; \
    done; \
    tclsh scripts/saif_window.tcl $(CHECKS)/idle_0$(CASE_TAG).saif $(CHECKS)/idle_2000$(CASE_TAG).saif $(IDLE_ACTIVITY) || exit 1; \
    rm -f $(CHECKS)/idle_0$(CASE_TAG).saif $(CHECKS)/idle_2000$(CASE_TAG).saif; \
  fi
load_activity = $(call gate_bench,$(1)) && \
  if $(call stale,$(LOAD_ACTIVITY),$(GATE_BENCH)); then \
    $(GATE_BENCH) $(GATE_SIM_RUN) +test=workload +saif=$(LOAD_ACTIVITY).new > $(CHECKS)/workload_run.log 2>&1; \
    tclsh scripts/bench_verdict.tcl workload_netlist $(CHECKS)/workload_run.log > $(LOAD_ACTIVITY).verdict; \
    mv $(LOAD_ACTIVITY).new $(LOAD_ACTIVITY); \
  fi
shift_activity = $(call need,$(FINAL_NETLIST),$(1)) && $(call need,$(CHAINS),$(1)) && \
  if $(call stale,$(SHIFT_ACTIVITY),$(FINAL_NETLIST) $(CHAINS) scripts/scan_shift_tb.sv); then \
    $(NETLIST_SIM) $(CELL_MODELS) $(SRAM_MODELS) $(FINAL_NETLIST) scripts/scan_shift_tb.sv --top scan_shift_tb \
      +chains=$(CHAINS) +vcd=$(SHIFT_ACTIVITY) > $(CHECKS)/shift_activity.log 2>&1; \
    grep -q '^ACTIVITY' $(CHECKS)/shift_activity.log || \
      { tail -5 $(CHECKS)/shift_activity.log; echo "FAIL $(1): the shift run dumped no activity"; exit 1; }; \
  fi

idle_power: $(LIBERTY_CELLS)
	@$(call judge,$@,$(call signoff_parasitics,$@,$(TYPICAL_CORNER)) && $(call idle_activity,$@) && $(call load_activity,$@) && \
	  CORNER=$(TYPICAL_CORNER) SPEF=$(call corner_spef,$(TYPICAL_CORNER)) LAYOUT_DEF=$(FINAL_DEF) \
	  IDLE_ACTIVITY=$(IDLE_ACTIVITY) LOAD_ACTIVITY=$(LOAD_ACTIVITY) $(OPENROAD_CHECK) scripts/idle_power.tcl)

# STATIC DROP OF THE SHIFT RUN, AND THE MAPS OF BOTH WORKLOADS
# Sign-off judges the sustained run's drop at its own power, so here that run is only mapped. The
# shift run must stay within 2% on each rail at 1.25 times its power. Each run leaves a map and a
# picture of each rail at 1.25 times its power in the hand-off, or in CHECKS for a bad input.
SHIFT_IR_LIMIT_PCT = 2.0

# $(call ir_map,CHECK,WORKLOAD,MODE,SCOPE,ACTIVITY,OUTPUT) writes OUTPUT.csv, OUTPUT_VDD.png and OUTPUT_VSS.png.
ir_map = CHECK=$(1) WORKLOAD=$(2) MODE=$(3) SCOPE=$(4) ACTIVITY=$(5) MAP=$(6).csv PICTURE=$(6) \
  CORNER=$(TYPICAL_CORNER) SPEF=$(call corner_spef,$(TYPICAL_CORNER)) LAYOUT_DEF=$(FINAL_DEF) SCRATCH=$(CHECKS) \
  PYTHON_EXE=$(PYTHON_EXE) $(OPENROAD_CHECK) scripts/ir_map.tcl

shift_ir: $(LIBERTY_CELLS)
	@$(call judge,$@,$(call signoff_parasitics,$@,$(TYPICAL_CORNER)) && $(call shift_activity,$@) && mkdir -p $(HANDOFF) && \
	  $(if $(CASE_TAG),,$(call load_activity,$@) && \
	    { $(call ir_map,$@,sustained,func,ocmp_tb/dut,$(LOAD_ACTIVITY),$(HANDOFF)/ir_sustained) > $(CHECKS)/ir_sustained.log 2>&1; \
	      status=$$?; grep -E '^(FIGURE|ERROR|FAIL|picture|wrote) ' $(CHECKS)/ir_sustained.log; \
	      test $$status -eq 0 || { tail -3 $(CHECKS)/ir_sustained.log; exit 1; }; } &&) \
	  LIMIT_PCT=$(SHIFT_IR_LIMIT_PCT) CASE_TCL=$(IR_CASE) \
	  $(call ir_map,$@,shift,shift,scan_shift_tb/dut,$(SHIFT_ACTIVITY),$(if $(CASE_TAG),$(CHECKS)/ir_shift$(CASE_TAG),$(HANDOFF)/ir_shift)))

# POWER, AREA AND CONGESTION BY CLASS
# Reports, not checks: the cells of the final layout by class and unit, the sustained run's power by
# class at the typical corner on the parasitics of the last sign-off run, and a map of the global
# route's overflow. Like the checks, they read what is there and rebuild nothing.
CLASS_REPORTS = $(BUILD)/reports/classes
CONGESTION_REPORT ?= $(REPORTS)/5_1_global_route/congestion.rpt
CLASS_THREADS = 1
OPENROAD_REPORT = THREADS=$(CLASS_THREADS) openroad -exit -no_init -threads $(CLASS_THREADS)

.PHONY: area-by-class power-by-class congestion-picture
area-by-class:
	@$(call need,$(FINAL_DEF),$@)
	mkdir -p $(CLASS_REPORTS)
	LAYOUT_DEF=$(FINAL_DEF) $(OPENROAD_REPORT) scripts/area_by_class.tcl > $(CLASS_REPORTS)/area.log 2>&1 \
	  || { tail -3 $(CLASS_REPORTS)/area.log; false; }
	sed -n '/^standard cells of/,$$p' $(CLASS_REPORTS)/area.log

power-by-class:
	@$(call signoff_parasitics,$@,$(TYPICAL_CORNER)) && $(call need,$(LOAD_ACTIVITY),$@)
	mkdir -p $(CLASS_REPORTS)
	CORNER=$(TYPICAL_CORNER) SPEF=$(call corner_spef,$(TYPICAL_CORNER)) LAYOUT_DEF=$(FINAL_DEF) ACTIVITY=$(LOAD_ACTIVITY) \
	  INSTANCE_POWER=$(CLASS_REPORTS)/instance_power.tsv $(OPENROAD_REPORT) scripts/power_by_class.tcl \
	  > $(CLASS_REPORTS)/power.log 2>&1 || { tail -3 $(CLASS_REPORTS)/power.log; false; }
	sed -n '/^power of/,$$p' $(CLASS_REPORTS)/power.log

congestion-picture:
	@$(call need,$(CONGESTION_REPORT),$@) && $(call need,$(FINAL_DEF),$@)
	mkdir -p $(CLASS_REPORTS)
	$(PYTHON_EXE) scripts/congestion_picture.py $(CONGESTION_REPORT) $(FINAL_DEF) $(CLASS_REPORTS)/congestion.png $(CELL_VIEWS)

# BAD INPUTS
# Each file in tests/cases whose name starts with a check's name is a bad input of that check, which
# must fail with the text in the .expect file beside it. The variable below names what it replaces.
# A case ending in .make holds make arguments instead, one a line, with comment lines.
CASE_chain_balance = CHAINS
CASE_utilization = FINAL_DEF
CASE_hold_buffers = FINAL_DEF
CASE_scan_shift = SHIFT_CASE
CASE_reset_x = RESET_X_CASE
CASE_bist_netlist = BIST_CASE
CASE_clock_tree = CLOCK_TREE_CASE
CASE_clock_nets = CLOCK_NETS_CASE
CASE_reset_tree = RESET_TREE_CASE
CASE_idle_power = IDLE_CASE
CASE_shift_ir = IR_CASE
CASE_handoff_agreement = AGREEMENT_CASE
CASE_lef_antenna = ANTENNA_CASE
CASE_lef_pins = LEF_PINS_CASE
CASE_coupling_glitch = GLITCH_CASE
OWN_CASES = $(filter-out %.expect,$(wildcard $(foreach check,$(OWN_CHECKS),tests/cases/$(check)_*)))
case_check = $(firstword $(foreach check,$(OWN_CHECKS),$(if $(filter $(check)_%,$(notdir $(1))),$(check))))
case_arguments = $(if $(filter %.make,$(1)),$(shell grep -v '^\#' $(1)),$(CASE_$(call case_check,$(1)))=$(1))

check-own-cases:
	@failed=0; \
	$(foreach case,$(OWN_CASES), \
	  tag=.$(basename $(notdir $(case))); \
	  if $(MAKE) --no-print-directory $(call case_check,$(case)) $(call case_arguments,$(case)) \
	       CASE_TAG=$$tag > /dev/null 2>&1; then \
	    echo "$(case) passed $(call case_check,$(case))"; failed=$$((failed + 1)); \
	  elif grep -qF -f $(basename $(case)).expect $(CHECKS)/$(call case_check,$(case))$$tag.log; then \
	    echo "$(case) fails $(call case_check,$(case)) as expected"; \
	  else \
	    echo "$(case) failed $(call case_check,$(case)) for another reason, see $(CHECKS)/$(call case_check,$(case))$$tag.log"; \
	    failed=$$((failed + 1)); \
	  fi;) \
	echo "own check cases: $(words $(OWN_CASES)) run, $$failed wrong"; \
	test $$failed -eq 0

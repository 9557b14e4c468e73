ROOT  := $(abspath ../../..)
BUILD := $(ROOT)/build/upd/unit
MODEL := $(wildcard $(ROOT)/model/*.py)
RTL   := $(addprefix $(ROOT)/rtl/,ocmp_pkg.sv upd_pkg.sv rls_gain.sv upd_lane.sv)
SEED  ?= 1

VERILATOR_FLAGS := --binary --timing --assert --timescale 1ns/1ps -j 4 \
                   -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O0"

# The four-state simulator command comes from the tools make include.
FOUR_STATE_SIM ?=

.PHONY: all vectors sim four_state clean

all: sim

vectors: $(BUILD)/gain.hex

$(BUILD)/gain.hex: $(MODEL)
	mkdir -p $(BUILD)
	cd $(ROOT) && python3 -m model.rls vectors --seed $(SEED) -o $(BUILD)

$(BUILD)/obj/Vtb_upd: tb_upd.sv files.f $(RTL)
	mkdir -p $(BUILD)
	verilator $(VERILATOR_FLAGS) -F $(CURDIR)/files.f --top-module tb_upd -Mdir $(BUILD)/obj > $(BUILD)/build.log 2>&1 \
	  || { tail -30 $(BUILD)/build.log; exit 1; }

# The run must print PASSED and exit 0.
sim: vectors $(BUILD)/obj/Vtb_upd
	$(BUILD)/obj/Vtb_upd +vectors=$(BUILD) +verilator+seed+$(SEED) > $(BUILD)/sim.log 2>&1 || { cat $(BUILD)/sim.log; exit 1; }
	@grep "^tb:" $(BUILD)/sim.log
	@grep -q "tb: PASSED" $(BUILD)/sim.log

four_state: vectors
	@test -n "$(FOUR_STATE_SIM)" || { echo "FOUR_STATE_SIM is not set"; exit 1; }
	$(FOUR_STATE_SIM) -F $(CURDIR)/files.f --top tb_upd +vectors=$(BUILD) > $(BUILD)/four_state.log 2>&1 \
	  || { cat $(BUILD)/four_state.log; exit 1; }
	@grep "^tb:" $(BUILD)/four_state.log
	@grep -q "tb: PASSED" $(BUILD)/four_state.log

clean:
	rm -rf $(BUILD)

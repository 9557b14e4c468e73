ROOT  := $(abspath ../../..)
BUILD := $(ROOT)/build/ctl/unit
RTL   := $(addprefix $(ROOT)/rtl/,cg_cell.sv clk_mux.sv sync_cell.sv rst_sync.sv clk_rst.sv apb_regs.sv tap_ctl.sv)

export PDK_ROOT ?= /opt/pdk
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

# The four-state simulator command comes from the tools make include.
FOUR_STATE_SIM ?=

VERILATOR_FLAGS := --binary --timing --no-sched-zero-delay -j 4 \
                   -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0"

BIN := $(BUILD)/obj/Vctl_tb

.PHONY: all lint sim four_state clean

all: lint sim

# The units alone, with every warning
lint: $(RTL) kit.vlt
	for top in clk_rst apb_regs tap_ctl; do \
	  verilator --lint-only --quiet -Wall --timing --timescale 1ns/1ps --top-module $$top kit.vlt $(RTL) \
	    -v $(KIT)/sg13g2_udp.v -v $(KIT)/sg13g2_stdcell.v || exit 1; \
	done

$(BIN): files.f kit.vlt ctl_tb.sv $(RTL)
	mkdir -p $(BUILD)
	verilator $(VERILATOR_FLAGS) kit.vlt -F $(CURDIR)/files.f --top-module ctl_tb -Mdir $(BUILD)/obj \
	  > $(BUILD)/build.log 2>&1 || { tail -30 $(BUILD)/build.log; exit 1; }

# A run passes when it exits 0 and reports no failed check.
sim: $(BIN)
	$(BIN) > $(BUILD)/sim.log 2>&1 || { cat $(BUILD)/sim.log; exit 1; }
	@grep -v "^- " $(BUILD)/sim.log
	@grep -q "^ctl: [0-9]* passed, 0 failed" $(BUILD)/sim.log

four_state: files.f ctl_tb.sv $(RTL)
	@test -n "$(FOUR_STATE_SIM)" || { echo "FOUR_STATE_SIM is not set"; exit 1; }
	mkdir -p $(BUILD)/four_state
	cd $(BUILD)/four_state && $(FOUR_STATE_SIM) -F $(CURDIR)/files.f --top ctl_tb > sim.log 2>&1 \
	  || { cat sim.log; exit 1; }
	@cat $(BUILD)/four_state/sim.log
	@grep -q "^ctl: [0-9]* passed, 0 failed" $(BUILD)/four_state/sim.log

clean:
	rm -rf $(BUILD)

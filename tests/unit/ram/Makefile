ROOT  := $(abspath ../../..)
BUILD := $(ROOT)/build/unit_ram

export PDK_ROOT ?= /opt/pdk

TESTS          := func bist_pass bist_stuck bist_last bist_short early_stop reset_march reset_march_closed
NEGATIVE_TESTS := neg_edge neg_func
FOUR_STATE_NEGATIVE_TESTS := $(NEGATIVE_TESTS) neg_x

neg_edge_message := access in the cycle before or after an A_BIST_EN edge
neg_func_message := functional access while A_BIST_EN is high
neg_x_message    := unknown request on the macro pins

reset_march_closed_args := +test=reset_march +gate_reset=0

# The four-state simulator command comes from the tools make include.
FOUR_STATE_SIM ?=

VERILATOR_FLAGS := --binary --timing --assert -Wno-fatal --timescale 1ns/1ps -j 4 \
                   -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0"

BIN := $(BUILD)/obj/Vtb_ram
SOURCES := files.f tb_ram.sv $(ROOT)/rtl/ocmp_pkg.sv $(ROOT)/rtl/ram_port.sv $(ROOT)/rtl/mbist.sv

.PHONY: all run four_state clean

all: run

$(BIN): $(SOURCES)
	mkdir -p $(BUILD)
	verilator $(VERILATOR_FLAGS) -F $(CURDIR)/files.f --top tb_ram -Mdir $(BUILD)/obj > $(BUILD)/build.log 2>&1 \
	  || { tail -30 $(BUILD)/build.log; exit 1; }

# A positive test must exit 0 and print its PASSED line. A negative test must
# exit nonzero, name its own assertion and report no testbench error.
define positive
	$(1) $(or $($(2)_args),+test=$(2)) > $(3)/$(2).log 2>&1 || { cat $(3)/$(2).log; exit 1; }
	grep -q "PASSED" $(3)/$(2).log || { cat $(3)/$(2).log; exit 1; }
	@grep "^tb:" $(3)/$(2).log

endef

define negative
	! $(1) +test=$(2) > $(3)/$(2).log 2>&1 || { cat $(3)/$(2).log; exit 1; }
	grep -q "$($(2)_message)" $(3)/$(2).log || { cat $(3)/$(2).log; exit 1; }
	! grep -q "tb: ERROR\|tb: .* FAILED" $(3)/$(2).log || { cat $(3)/$(2).log; exit 1; }
	@echo "$(2): stopped on '$($(2)_message)'"

endef

run: $(BIN)
	$(foreach test,$(TESTS),$(call positive,$(BIN),$(test),$(BUILD)))
	$(foreach test,$(NEGATIVE_TESTS),$(call negative,$(BIN),$(test),$(BUILD)))

four_state: $(SOURCES)
	@test -n "$(FOUR_STATE_SIM)" || { echo "FOUR_STATE_SIM is not set"; exit 1; }
	mkdir -p $(BUILD)/four_state
	$(foreach test,$(TESTS),$(call positive,$(FOUR_STATE_SIM) -F $(CURDIR)/files.f --top tb_ram,$(test),$(BUILD)/four_state))
	$(foreach test,$(FOUR_STATE_NEGATIVE_TESTS),$(call negative,$(FOUR_STATE_SIM) -F $(CURDIR)/files.f --top tb_ram,$(test),$(BUILD)/four_state))

clean:
	rm -rf $(BUILD)

ROOT  := $(abspath ../../..)
BUILD := $(ROOT)/build/mem/unit
RTL   := $(addprefix $(ROOT)/rtl/,ocmp_pkg.sv slot_mgr.sv prefetch.sv writeback.sv axi_mst.sv batch_ctl.sv)
BENCH := mem_tb_pkg.sv mem_sram_model.sv mem_gain_model.sv mem_lane_model.sv mem_axi_slave.sv \
         mem_axi_check.sv tb_mem.sv

TESTS          := display batch copy hazard drain reset sense lanes axierr
NEGATIVE_TESTS := neg_unstable neg_rid neg_gate
LANES          := 1 2

neg_unstable_message := sense sample changed while it was offered
neg_rid_message      := R with no read of its ID outstanding
neg_gate_message     := line end or clear while the memory gate is closed

# The four-state simulator command comes from the tools make include.
FOUR_STATE_SIM ?=

VERILATOR_FLAGS := --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -j 4 --unroll-count 16 \
                   -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0"

.PHONY: all run four_state clean

all: run

$(BUILD)/l%/Vtb_mem: files.f $(BENCH) $(RTL)
	mkdir -p $(@D)
	verilator $(VERILATOR_FLAGS) -GUPDATE_LANES=$* -F $(CURDIR)/files.f --top-module tb_mem -Mdir $(@D) \
	  > $(@D)/build.log 2>&1 || { tail -30 $(@D)/build.log; exit 1; }

# A test passes when it exits 0 and prints PASS. A negative test must exit
# nonzero and name its own check.
define positive
	$(1) +test=$(2) > $(3)/$(2).log 2>&1 || { cat $(3)/$(2).log; exit 1; }
	grep -q "^PASS $(2)" $(3)/$(2).log || { cat $(3)/$(2).log; exit 1; }
	@grep "^RESULT" $(3)/$(2).log

endef

define negative
	! $(1) +test=$(2) > $(3)/$(2).log 2>&1 || { cat $(3)/$(2).log; exit 1; }
	grep -q "$($(2)_message)" $(3)/$(2).log || { cat $(3)/$(2).log; exit 1; }
	@echo "$(2): stopped on '$($(2)_message)'"

endef

run: $(foreach l,$(LANES),$(BUILD)/l$(l)/Vtb_mem)
	$(foreach l,$(LANES),$(foreach test,$(TESTS),$(call positive,$(BUILD)/l$(l)/Vtb_mem,$(test),$(BUILD)/l$(l))))
	$(foreach l,$(LANES),$(foreach test,$(NEGATIVE_TESTS),$(call negative,$(BUILD)/l$(l)/Vtb_mem,$(test),$(BUILD)/l$(l))))

four_state: files.f $(BENCH) $(RTL)
	@test -n "$(FOUR_STATE_SIM)" || { echo "FOUR_STATE_SIM is not set"; exit 1; }
	mkdir -p $(foreach l,$(LANES),$(BUILD)/four_state_l$(l))
	$(foreach l,$(LANES),$(foreach test,$(TESTS),$(call positive,$(FOUR_STATE_SIM) -F $(CURDIR)/files.f --top tb_mem -G UPDATE_LANES=$(l),$(test),$(BUILD)/four_state_l$(l))))
	$(foreach l,$(LANES),$(foreach test,$(NEGATIVE_TESTS),$(call negative,$(FOUR_STATE_SIM) -F $(CURDIR)/files.f --top tb_mem -G UPDATE_LANES=$(l),$(test),$(BUILD)/four_state_l$(l))))

clean:
	rm -rf $(BUILD)

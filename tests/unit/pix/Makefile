ROOT  := $(abspath ../../..)
BUILD := $(ROOT)/build/pix/unit
PANEL := $(ROOT)/tests/cases/panel_seed1.txt
MODEL := $(wildcard $(ROOT)/model/*.py)
RTL   := $(addprefix $(ROOT)/rtl/,ocmp_pkg.sv pix_in.sv tile_dec.sv inv_lane.sv)

.PHONY: all vectors sim four_state clean

all: sim

vectors: $(BUILD)/inv_vectors.txt $(BUILD)/codes.hex

$(BUILD)/inv_vectors.txt: $(MODEL) $(PANEL)
	mkdir -p $(BUILD)
	cd $(ROOT) && python3 -m model.inversion --panel $(PANEL) -o $@

$(BUILD)/codes.hex: make_path_vectors.py $(MODEL) $(PANEL)
	python3 make_path_vectors.py --panel $(PANEL) --outdir $(BUILD)

$(BUILD)/obj/Vpix_tb: pix_tb.sv $(RTL)
	verilator --binary --timing --timescale 1ns/1ps -j 4 -CFLAGS -O0 --x-initial unique --x-assign unique --top-module pix_tb -Mdir $(BUILD)/obj $(RTL) pix_tb.sv

sim: vectors $(BUILD)/obj/Vpix_tb
	$(BUILD)/obj/Vpix_tb +vectors=$(BUILD) +verilator+rand+reset+2

four_state: vectors pix_tb.sv $(RTL)
	@test -n "$(FOUR_STATE_SIM)" || { echo "FOUR_STATE_SIM is not set"; exit 1; }
	mkdir -p $(BUILD)/four_state
	cd $(BUILD)/four_state && $(FOUR_STATE_SIM) $(RTL) $(CURDIR)/pix_tb.sv --top pix_tb +vectors=$(BUILD) > sim.log 2>&1 \
	  || { cat sim.log; exit 1; }
	@cat $(BUILD)/four_state/sim.log
	@grep -q "^PASS" $(BUILD)/four_state/sim.log

clean:
	rm -rf $(BUILD)

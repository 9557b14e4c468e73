VIEWS = $(FLOW_HOME)/platforms/ihp-sg13g2
SLOW_LIBS = $(VIEWS)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
            $(VIEWS)/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib

# SYNTHESIS
# $(call synthesize,OUT_DIR,SDC,FILES)
synthesize = TMPDIR=/tmp gatesyn tools/synth.tcl $(TOP) $(1) $(THREADS) $(2) $(3) > $(1)/synth.log 2>&1 \
             || (tail -30 $(1)/synth.log; false)

# LAYOUT
# Each step runs pinned to THREADS cores from PIN_FIRST_CORE on.
# $(call layout,SCRIPT,LOG,MORE_ENVIRONMENT)
PIN_FIRST_CORE ?= 0
PIN_CORES = $(PIN_FIRST_CORE)-$(shell echo $$(($(PIN_FIRST_CORE) + $(THREADS) - 1)))
layout = FLOW_BUILD=$(BUILD) THREADS=$(THREADS) NETLIST=$(BUILD)/synth/$(TOP).v SDC=$(FLOW_SDC) CTS_ARGS="$(CTS_ARGS)" DETAIL_ROUTE_ARGS="$(DETAIL_ROUTE_ARGS)" $(3) \
         taskset -c $(PIN_CORES) laypnr -exit $(1) > $(2) 2>&1 || (tail -30 $(2); false)

# CLOCK TREE
# Leaves of eight at most, the kit's fanout limit. The builder spends skew on timing unless
# -max_skew bounds it, and copies no root gate, so that every scan group keeps exactly its own.
# Inverters are left out, so every net of a tree keeps the clock's polarity.
CTS_ARGS = -sink_clustering_size 8 -max_skew 0.3 -no_inverters -no_gate_clones

# DETAILED ROUTE
# The router starts again while a start gains; a route that stays a few markers short of clean
# ends at the time limit with its markers reported.
DETAIL_ROUTE_ARGS = -droute_time_limit 900

# EQUIVALENCE
# $(call reference,OUT_FILE,FILES) writes the RTL as the check's reference, without the scan outputs.
reference = TMPDIR=/tmp gatesyn ref --top $(TOP) $(addprefix --lib ,$(SLOW_LIBS)) --remove-port scan_out \
            --findings $(1).findings -o $(1) $(2) > $(1).log 2>&1 || (tail -30 $(1).log; false)
# $(call equivalence,FOLDER) runs the job in that folder, which must be a real path.
equivalence = sed 's|@VIEWS@|$(VIEWS)|g' tools/eqcheck.yaml > $(1)/job.yaml && \
              (cd $(1) && eqcheck --config job.yaml > eqcheck.log 2>&1 && tail -5 eqcheck.log) || (tail -40 $(1)/eqcheck.log; false)

# PRESENCE
.PHONY: check-tools
check-tools:
	for command in gatesyn laypnr eqcheck; do command -v $$command > /dev/null || { echo "missing: $$command"; exit 1; }; done
	gatesyn --version; laypnr -version; eqcheck --version

# SIMULATION
# Four-state runs of the unit benches (make unit).
export FOUR_STATE_SIM = poppy sim --timescale 1ns/1ps --seed 1

# Four-state runs of the final netlist from an unknown start, with the kit's cell models (make
# reset_x, make scan_shift).
NETLIST_SIM = poppy sim --timescale 1ns/1ps --seed 1 --threads 4 -nospecify +define+FUNCTIONAL

# Two-state builds of the final netlist with cells read from Liberty, which can dump SAIF activity
# (make bist_netlist, make idle_power). A run starts every register and memory at random values.
GATE_SIM_BUILD = verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 4 \
                 -DFUNCTIONAL --x-initial unique --x-assign unique --trace-saif --trace-underscore
GATE_SIM_RUN = +verilator+rand+reset+2 +verilator+seed+1

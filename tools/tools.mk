VIEWS = $(FLOW_HOME)/platforms/ihp-sg13g2
SLOW_LIBS = $(VIEWS)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
            $(VIEWS)/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib

# SYNTHESIS
# $(call synthesize,OUT_DIR,SDC,FILES)
synthesize = TMPDIR=/tmp gatesyn tools/synth.tcl $(TOP) $(1) $(THREADS) $(2) $(3) > $(1)/synth.log 2>&1 \
             || (tail -30 $(1)/synth.log; false)

# LAYOUT
# $(call layout,SCRIPT,LOG,MORE_ENVIRONMENT)
layout = FLOW_BUILD=$(BUILD) THREADS=$(THREADS) NETLIST=$(BUILD)/synth/$(TOP).v SDC=$(FLOW_SDC) $(3) \
         laypnr -exit $(1) > $(2) 2>&1 || (tail -30 $(2); false)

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

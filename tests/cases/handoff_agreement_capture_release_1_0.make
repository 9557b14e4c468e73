# The capture abstract of release 1.0 at the slow corner, as flow/handoff_timing.tcl wrote it
# before the test-mode root gate constraints: it times clk, rst_n and the TAP pins only.
AGREEMENT_LIB=tests/cases/capture_abstract_release_1_0_slow.lib
AGREEMENT_VIEW=capture_slow

`verilator_config
// The testbench is left out of the activity dump. Traced, its automatic tasks that fork a call into
// the APB master stop the simulator's compiler with an internal error (V3Localize).
tracing_off -file "tb/*"

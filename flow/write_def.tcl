source flow/setup.tcl
read_stage $::env(STAGE)
write_def $::env(OUT)

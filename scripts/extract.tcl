set check $::env(CHECK)
source scripts/read_layout.tcl
set spef $::env(SPEF)

# PARASITICS
# The kit's flow rules give one nominal corner. The routed wires are extracted afresh, since the
# router's patches are in the DEF and not in any earlier extraction.
if {[routed_share] < 0.99} { give_up "the layout is not routed, so there are no wires to extract" }
read_liberty $views/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty $views/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib
define_process_corner -ext_model_index 0 nominal
if {[catch {extract_parasitics -ext_model_file $views/IHP_rcx_patterns.rules} message]} { give_up "extraction failed: $message" }
file mkdir [file dirname $spef]
write_spef $spef.new
file rename -force $spef.new $spef
puts "wrote $spef"

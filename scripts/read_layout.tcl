# KIT VIEWS AND THE LAYOUT
# The caller names its check, so that a missing input fails under that name.
proc give_up {text} {
  puts "FAIL $::check: $text"
  exit 1
}

proc need_file {variable} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} { give_up "$variable is not set" }
  if {![file readable $::env($variable)]} { give_up "cannot read $variable $::env($variable)" }
  return $::env($variable)
}

set views $::env(FLOW_HOME)/platforms/ihp-sg13g2
set layout [need_file LAYOUT_DEF]
if {[info exists ::env(THREADS)]} { set_thread_count $::env(THREADS) }
read_lef $views/lef/sg13g2_tech.lef
read_lef $views/lef/sg13g2_stdcell.lef
read_lef $views/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef
if {[catch {read_def $layout} message]} { give_up "cannot read $layout: $message" }
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc area_um2 {master} {
  expr {double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu}
}

# Fill and decap cells take space but hold no logic, so cell areas leave them out.
proc physical_only {master} {
  expr {[string match sg13g2_fill* [$master getName]] || [string match sg13g2_decap* [$master getName]]}
}

# Share of the signal nets with two or more pins that carry wires, or all when there are none.
proc routed_share {} {
  set nets 0
  set wired 0
  foreach net [$::block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    incr nets
    if {[$net getWire] ne "NULL"} { incr wired }
  }
  expr {$nets ? double($wired) / $nets : 1.0}
}

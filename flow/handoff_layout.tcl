set views $::env(FLOW_HOME)/platforms/ihp-sg13g2
set handoff $::env(HANDOFF)
set scratch $::env(HANDOFF_SCRATCH)
set_thread_count $::env(THREADS)
file mkdir $handoff $scratch

read_lef $views/lef/sg13g2_tech.lef
read_lef $views/lef/sg13g2_stdcell.lef
read_lef $views/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef
read_def $::env(LAYOUT_DEF)
read_liberty $views/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty $views/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib

# NETLISTS
# Fill and decap cells hold no logic and are left out of the logical netlist. Antenna diodes stay,
# because they load their nets and the parasitics name their pins.
write_verilog -include_pwr_gnd $handoff/ocmp_supplies.v
set physical_only {}
foreach master [[ord::get_db] getLibs] {
  foreach cell [$master getMasters] {
    if {[string match sg13g2_fill_* [$cell getName]] || [string match sg13g2_decap_* [$cell getName]]} {
      lappend physical_only [$cell getName]
    }
  }
}
write_verilog -remove_cells $physical_only $handoff/ocmp.v

# ABSTRACT
# The raw abstract covers every layer the block occupies. scripts/handoff_lef.py then adds the
# supply pins and cuts the obstructions down to what the chip may use.
write_abstract_lef -bloat_occupied_layers $scratch/ocmp_raw.lef

# PORT LOADS
# Each signal port with the cell pins and other ports on its net, from which
# scripts/handoff_lef.py sums the pin's antenna areas. The areas are read from the cell views
# there, because the database's antenna queries take a C++ vector that Tcl cannot pass.
set loads [open $scratch/port_loads.txt w]
foreach port [[ord::get_db_block] getBTerms] {
  if {[$port getSigType] in {POWER GROUND}} {
    continue
  }
  set reached {}
  set net [$port getNet]
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      lappend reached [[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]
    }
    foreach other [$net getBTerms] {
      if {$other ne $port} {
        lappend reached port/[$other getName]
      }
    }
  }
  puts $loads "[$port getName] [$port getIoType] [join $reached]"
}
close $loads

# PARASITICS
# The kit's rules hold one nominal model. The corner files are made from this one by
# scripts/handoff_spef.py.
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $views/IHP_rcx_patterns.rules
write_spef $scratch/ocmp_nominal.spef

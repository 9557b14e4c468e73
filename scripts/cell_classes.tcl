# CELL CLASSES
# The power and area reports share these classes, found by master, net and the name that each
# stage of the flow gives its cells.
set class_labels {
  clock_root_gates   "clock root gates"
  clock_gates        "clock gates inferred by synthesis"
  clock_buffers      "clock buffers"
  clock_delay        "delay cells on clock nets"
  clock_pins         "register and SRAM clock pins"
  registers          "registers"
  srams              "SRAMs"
  logic              "synthesized logic"
  patch_logic        "code ceiling patch logic"
  repair_placement   "repair in placement (slew, load, fanout)"
  repair_slew        "repair for slew and load"
  repair_cap         "repair for capacitance"
  repair_fanout      "repair for fanout"
  repair_setup       "setup buffers"
  repair_setup_logic "setup logic rebuilt"
  hold               "hold buffers"
  scan_enable        "scan enable buffers"
  reset              "reset buffers"
  port_buffers       "port buffers"
  tie                "tie cells"
  antenna            "antenna diodes"
  spares             "spare cells and their ties"
  other              "other"
}

proc plain_name {inst} { string map {\\ {}} [$inst getName] }

proc unit_of {name} {
  if {[regexp {^((?:g_\w+\[\d+\]\.)*u_[^.]+)\.} $name -> unit]} { return $unit }
  return "(top)"
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

proc is_buffer {master} { regexp {^sg13g2_(buf|inv)_} [$master getName] }

# A buffer or inverter is part of the reset distribution when every load of its output is a reset
# pin or another such cell.
set reset_pins {RESET_B SET_B}
proc drives_resets_only {net} {
  if {[info exists ::reset_net($net)]} { return $::reset_net($net) }
  set ::reset_net($net) 0
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    incr loads
    if {[[$iterm getMTerm] getName] in $::reset_pins} continue
    set load [$iterm getInst]
    if {![is_buffer [$load getMaster]]} { return 0 }
    set next [output_iterm $load]
    if {$next eq "NULL" || [$next getNet] eq "NULL" || ![drives_resets_only [$next getNet]]} { return 0 }
  }
  set ::reset_net($net) [expr {$loads > 0}]
}

# Repair numbers its cells from one counter. Timing-driven placement is the only step ahead of
# buffer_ports that repairs, so a rebuffer cell numbered below the first port buffer was added there.
proc first_port_buffer {} {
  set first ""
  foreach inst [$::block getInsts] {
    if {[regexp {^(?:input|output)(\d+)$} [$inst getName] -> number] && ($first eq "" || $number < $first)} {
      set first $number
    }
  }
  return $first
}

# Classes that the name alone gives, as the flow's stages name their cells.
proc name_class {name} {
  if {[regexp {^(scan_enable_|eco_scan_enable_|scan_en_buffer$)} $name]} { return scan_enable }
  if {[regexp {^hold\d+$|^eco_ceiling_hold_} $name]} { return hold }
  if {[regexp {^(?:input|output)\d+$|^test_mode_buffer\d*$|^scan_(?:in|out)_buffer_\d+$} $name]} { return port_buffers }
  if {[regexp {^load_slew\d+$} $name]} { return repair_slew }
  if {[regexp {^max_cap\d+$} $name]} { return repair_cap }
  if {[regexp {^fanout\d+$} $name]} { return repair_fanout }
  if {[regexp {^rebuffer(\d+)$} $name -> number]} {
    return [expr {$::first_port_buffer ne "" && $number < $::first_port_buffer ? "repair_placement" : "repair_setup"}]
  }
  if {[regexp {^remap\d+$} $name]} { return repair_setup_logic }
  if {[regexp {^eco_ceiling_\d+$} $name]} { return patch_logic }
  if {[regexp {^(?:(?:g_\w+\[\d+\]\.)*u_\S+\.)?_\d+_$} $name]} { return logic }
  return other
}

proc classify {inst} {
  set master [$inst getMaster]
  set master_name [$master getName]
  set name [plain_name $inst]
  if {[$master isBlock]} { return srams }
  if {$master_name eq "sg13g2_antennanp"} { return antenna }
  if {[string match spare_* $name]} { return spares }
  if {[string match sg13g2_tie* $master_name]} { return tie }
  if {[string match u_clk_rst.*u_gate $name]} { return clock_root_gates }
  if {$master_name eq "sg13g2_slgcp_1"} { return clock_gates }
  if {[string match {sg13g2_*df*} $master_name]} { return registers }
  set output [output_iterm $inst]
  set net [expr {$output eq "NULL" ? "NULL" : [$output getNet]}]
  if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
    return [expr {[string match sg13g2_dlygate* $master_name] ? "clock_delay" : "clock_buffers"}]
  }
  set class [name_class $name]
  if {$class in {scan_enable hold}} { return $class }
  if {$net ne "NULL" && [is_buffer $master] && [drives_resets_only $net]} {
    set ::reset_origin([$inst getName]) $class
    return reset
  }
  return $class
}

# Fills cell_class and cell_unit by cell name, for every cell but fill and decap.
proc classify_cells {} {
  set ::first_port_buffer [first_port_buffer]
  foreach inst [$::block getInsts] {
    if {[physical_only [$inst getMaster]]} continue
    set name [$inst getName]
    set ::cell_class($name) [classify $inst]
    set ::cell_unit($name) [unit_of [plain_name $inst]]
  }
}

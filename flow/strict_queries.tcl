# STRICT QUERIES
# While the constraints are read, a query that finds nothing for any of its patterns stops the run.
foreach query {get_ports get_pins get_cells get_nets get_clocks} {
  rename $query strict_$query
  proc $query {args} [string map [list QUERY $query] {
    set result [strict_QUERY {*}$args]
    set options {}
    set patterns {}
    for {set index 0} {$index < [llength $args]} {incr index} {
      set word [lindex $args $index]
      if {$word in {-filter -of_objects -hsc}} {
        lappend options $word [lindex $args [incr index]]
      } elseif {[string match -* $word]} {
        lappend options $word
      } else {
        lappend patterns {*}$word
      }
    }
    if {![llength $result]} { error "QUERY $args matches nothing" }
    foreach pattern $patterns {
      if {![llength [strict_QUERY {*}$options $pattern]]} { error "QUERY $pattern matches nothing" }
    }
    return $result
  }]
}

source flow/setup.tcl
read_stage 5_1_global_route
set reports $build/reports/5_2_detail_route
file mkdir $reports

# DETAILED ROUTE
# A call that leaves markers ends without the antenna cure, and the next call goes on from its
# wires, so the route is called again while markers are left, three times at most. Each call stops
# at the time limit of the tool's settings, or when the stop file appears.
proc markers {file} {
  set channel [open $file]
  set count [regexp -all {violation type:} [read $channel]]
  close $channel
  return $count
}
file delete $build/layout/stop_route
for {set call 1} {$call <= 3} {incr call} {
  detailed_route -output_drc $reports/drc.rpt -drc_report_iter_step 4 -droute_stop_file $build/layout/stop_route \
    -verbose 1 {*}$::env(DETAIL_ROUTE_ARGS)
  set left [markers $reports/drc.rpt]
  puts "detailed route call $call: $left markers left"
  if {!$left} break
}
check_antennas -report_file $reports/antenna.txt

write_db $build/layout/5_2_detail_route.odb

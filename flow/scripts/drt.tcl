# Detailed route

source $::env(FLOW_DIR)/settings.tcl
set build $::env(BUILD_DIR)
set reports $build/reports
file mkdir $reports
set_thread_count $::env(THREADS)

read_db $build/7_grt.odb

# Route signals on Metal1 to Metal5
set_routing_layers -signal Metal1-$max_signal_layer -clock $min_clock_layer-$max_clock_layer
detailed_route \
  -output_drc $reports/drt_drc.rpt \
  -verbose 1

# Repair the antennas that the routed wires break, and route again
set round 0
while {[check_antennas] && $round < 3} {
  incr round
  repair_antennas $antenna_diode
  detailed_route \
    -output_drc $reports/drt_drc.rpt \
    -verbose 1
}
puts "drt: $round rounds of antenna repair"

# Count the router's violations
set violations 0
if {[file exists $reports/drt_drc.rpt]} {
  set drc [open $reports/drt_drc.rpt]
  foreach line [split [read $drc] "\n"] {
    if {[string match "violation type*" $line]} {
      incr violations
    }
  }
  close $drc
}
set summary [open $reports/drt_summary.txt w]
puts $summary "router_violations $violations"
close $summary
puts "drt: $violations violations after detailed route"
check_antennas -report_file $reports/drt_antennas.txt

# Write the routed layout for the timing ECO
write_db $build/8_route.odb
puts "drt: 8_route.odb written"

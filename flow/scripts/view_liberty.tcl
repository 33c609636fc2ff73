# Liberty timing model at one corner

source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/scripts/view_corners.tcl
set views $::env(VIEWS_DIR)
set corner $::env(VIEW_CORNER)

# Load this corner alone. With a second corner in the session the model
# takes its clock-to-output from the slowest corner.
foreach lib [dict get $view_corners $corner libs] {
  read_liberty $lib
}
read_db $::env(VIEWS_DB)
set block [ord::get_db_block]
set design [$block getName]
read_spef $views/${design}_$corner.spef

# Read the functional constraints on the built tree
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)

# Replace each input's driving cell by the slew that it gives. The model
# would otherwise add the cell's delay to every arc from the port, which
# the top level counts again from its own driver. OpenSTA has no command
# that removes a driving cell, so its internal one is given no cell.
foreach port [all_inputs] {
  set rise [get_property $port slew_max_rise]
  set fall [get_property $port slew_max_fall]
  sta::set_drive_cell_cmd NULL NULL $port NULL 0 0 NULL rise_fall all
  set_input_transition -rise $rise $port
  set_input_transition -fall $fall $port
}
puts "liberty: clk slew [format %.3f [get_property [get_ports clk] slew_max_rise]] ns kept without its driving cell"

set file $views/${design}_$corner.lib
write_timing_model -library_name ${design}_$corner -cell_name $design $file

# Turn the supply ports, which the model writes as plain inputs, into
# pg_pin groups with their voltages
set channel [open $file]
set text [read $channel]
close $channel
regexp {nom_voltage\s*:\s*([0-9.]+);} $text -> voltage
set maps {}
foreach port [$block getBTerms] {
  set type [$port getSigType]
  if {$type ni {POWER GROUND}} {
    continue
  }
  set name [$port getName]
  set level [expr {$type eq "POWER" ? $voltage : 0.0}]
  set kind [expr {$type eq "POWER" ? "primary_power" : "primary_ground"}]
  append maps "  voltage_map ($name, $level);\n"
  set pattern "\n( *)pin\\(\"$name\"\\) \\{\[^\}\]*\\}"
  if {![regsub $pattern $text "\n\\1pg_pin(\"$name\") {\n\\1  voltage_name : \"$name\";\n\\1  pg_type : $kind;\n\\1}" text]} {
    error "the model has no pin $name"
  }
}
regsub {(\n *nom_voltage[^\n]*\n)} $text "\\1$maps" text

# Close the area attribute, which write_timing_model leaves without its semicolon
regsub {(\n *area : [0-9.]+) *\n} $text "\\1;\n" text

set channel [open $file w]
puts -nonewline $channel $text
close $channel
puts "liberty: $corner model written to $file"

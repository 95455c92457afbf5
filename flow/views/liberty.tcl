set corner $::env(VIEWS_CORNER)
set corners [list $corner]
source flow/views/load.tcl
read_corner_spef $corner

# CONSTRAINTS
# The func view without the clock ports' drivers and transitions, which write_timing_model would
# count into every arc
set file [open $views/${level}_func.sdc]
set lines [split [string map [list "\\\n" ""] [read $file]] \n]
close $file
set clock_ports {}
foreach line $lines {
  if {[string match "create_clock *" $line]} {
    foreach {match port} [regexp -all -inline {get_ports \{([^\}]*)\}} $line] {
      lappend clock_ports $port
    }
  }
}
if {![llength $clock_ports]} {
  error "No clock port in ${level}_func.sdc"
}
set model_sdc $::env(VIEWS_DIR)/work/${level}_func_$corner.sdc
file mkdir [file dirname $model_sdc]
set file [open $model_sdc w]
foreach line $lines {
  if {[regexp {^set_(driving_cell|input_transition) .*\[get_ports \{([^\}]*)\}\]$} $line match command port] &&
      $port in $clock_ports} {
    continue
  }
  puts $file $line
}
close $file
read_sdc $model_sdc

# TIMING MODEL
write_timing_model -library_name ${level}_$corner -cell_name $level $views/${level}_$corner.lib

# CHECKS
# The model's setup and hold arcs get the derate that write_timing_model leaves out of them
source flow/common/model_checks.tcl
model_apply_offsets $views/${level}_$corner.lib [model_check_offsets]

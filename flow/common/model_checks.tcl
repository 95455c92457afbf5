# DERATE OF A TIMING MODEL'S CHECKS
# write_timing_model leaves set_timing_derate out of every arc, on purpose: the level above derates
# a model's delay arcs (clock to output, input to output) as it derates its own cells. It derates
# no timing check, though, so a model's setup and hold arcs at its inputs lose the derate of the
# block's own data paths and clock tree. A check of a small block showed it: with the 5% derate
# its input's setup check read 6.4 ps more than the model's arc, and the level above timed that
# arc as written. These procedures measure each input's setup and hold checks, per transition at
# the input, once with the constraints' derate and once without, and add the difference to the
# model's setup and hold arcs of that input. Clock ports, and the other arcs, are left as written.
#
# The checks are measured from the input alone: its input delay is replaced by a plain one on the
# clock that launches it in the constraints, since a reference pin's clock latency would count its
# derate too, and paths to the outputs are cut, since the model keeps them as delay arcs. An input
# timed against both clock ports of one clock gets one offset for both arcs. The session's
# constraints are changed: call model_check_offsets after everything else that times.

# The offsets in ps of every input with a path to a check: a dict from the port's name to a dict of
# setup_rise, setup_fall, hold_rise and hold_fall
proc model_check_offsets {} {
  set launched {}
  foreach port [all_inputs -no_clocks] {
    set path [lindex [find_timing_paths -from $port -path_delay max] 0]
    if {$path eq ""} continue
    set clock [get_property $path startpoint_clock]
    if {$clock eq "NULL" || $clock eq ""} continue
    lappend launched $port [get_name $clock]
  }
  if {![llength $launched]} {
    error "model checks: no input is launched by a clock"
  }
  foreach {port clock} $launched {
    unset_input_delay $port
    set_input_delay 0 -clock [get_clocks $clock] $port
  }
  set_false_path -to [all_outputs]

  set derated [model_check_slacks $launched]
  unset_timing_derate
  set plain [model_check_slacks $launched]

  set offsets {}
  foreach {port clock} $launched {
    set name [get_full_name $port]
    set d [dict get $derated $name]
    set p [dict get $plain $name]
    set port_offsets {}
    foreach check {setup hold} side {max min} {
      foreach tr {rise fall} {
        set key ${side}_$tr
        set dv [dict get $d $key]
        set pv [dict get $p $key]
        if {($dv eq "INF") != ($pv eq "INF")} {
          error "model checks: $name has a $check check ($tr) in only one of the two timings"
        }
        if {$dv ne "INF"} {
          dict set port_offsets ${check}_$tr [expr {$pv - $dv}]
        }
      }
    }
    if {[dict size $port_offsets]} {
      dict set offsets $name $port_offsets
    }
  }
  return $offsets
}

proc model_check_slacks {launched} {
  set slacks {}
  foreach {port clock} $launched {
    set values {}
    foreach side {max min} {
      foreach tr {rise fall} {
        set slack [get_property $port slack_${side}_$tr]
        if {$slack ne "INF" && ![string is double -strict $slack]} {
          error "model checks: unreadable slack '$slack' at [get_full_name $port]"
        }
        if {$slack ne "INF" && abs($slack) > 1e20} {
          set slack INF
        }
        dict set values ${side}_$tr $slack
      }
    }
    dict set slacks [get_full_name $port] $values
  }
  return $slacks
}

# Adds the offsets to the setup and hold arcs of the Liberty file in place and prints a summary.
# A setup or hold arc on a pin without an offset for it stops the session.
proc model_apply_offsets {lib offsets} {
  set file [open $lib]
  set lines [split [read $file] \n]
  close $file
  set pin ""
  set type ""
  set transition ""
  set changed 0
  set pins {}
  set out {}
  foreach line $lines {
    if {[regexp {^\s*pin\s*\(\s*"?([^")]+?)"?\s*\)} $line -> name]} {
      set pin $name
      set type ""
      set transition ""
    } elseif {[regexp {^\s*timing_type\s*:\s*"?(\w+)"?\s*;} $line -> name]} {
      set type $name
      set transition ""
    } elseif {[regexp {^\s*(rise|fall)_constraint\s*\(} $line -> name]} {
      set transition $name
    } elseif {$transition ne "" && [regexp {^(\s*values\s*\()(.*)(\)\s*;\s*)$} $line -> head body tail]} {
      if {[regexp {^(setup|hold)_(rising|falling)$} $type -> check]} {
        if {![dict exists $offsets $pin ${check}_$transition]} {
          error "model checks: $lib has a $type arc ($transition) on $pin, which has no measured offset"
        }
        set offset [dict get $offsets $pin ${check}_$transition]
        set body [regsub -all {[-+]?[0-9]*\.?[0-9]+(?:[eE][-+]?[0-9]+)?} $body "\[model_offset_value & $offset\]"]
        set line "$head[subst -nobackslashes -novariables $body]$tail"
        incr changed
        dict set pins $pin 1
        lappend summary($check) $offset
      }
      set transition ""
    } elseif {$transition ne "" && [regexp {^\s*values\s*\(} $line]} {
      error "model checks: a table over several lines in $lib, which this reader does not take: $line"
    }
    lappend out $line
  }
  if {!$changed} {
    error "model checks: no setup or hold arc found in $lib"
  }
  set file [open $lib w]
  puts -nonewline $file [join $out \n]
  close $file
  set text "model checks: $changed setup and hold arcs on [dict size $pins] pins of $lib raised by the derate"
  foreach check {setup hold} {
    if {[info exists summary($check)]} {
      set values [lsort -real $summary($check)]
      append text [format "; %s %+.1f to %+.1f ps" $check [lindex $values 0] [lindex $values end]]
    }
  }
  puts $text
}

proc model_offset_value {value offset} {
  return [format %.5f [expr {$value + $offset}]]
}

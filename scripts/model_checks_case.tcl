# The test of flow/common/model_checks.tcl on a small block (tests/cases/model_checks), in sta.
# MODEL_STEP names the step:
#   model   writes the block's timing model with its checks derated (MODEL_OUT/block.lib)
#   plain   writes the model as write_timing_model leaves it (MODEL_OUT/block_plain.lib)
#   flat    times the top with the block's netlist and writes the slacks at its input (flat.txt)
#   hier    times the top with the model in MODEL_LIB and stops unless each slack at the input
#           is within 0.5 ps of the flat one
set case tests/cases/model_checks
set out $::env(MODEL_OUT)
set step $::env(MODEL_STEP)
set platform $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach family {INVBUF_RVT_SS_nldm_220122.lib.gz SEQ_RVT_SS_nldm_220123.lib} {
  read_liberty $platform/asap7sc7p5t_$family
}
proc input_slacks {} {
  set values {}
  foreach side {max min} {
    foreach tr {rise fall} {
      set slack [get_property [get_ports a] slack_${side}_$tr]
      if {![string is double -strict $slack]} {
        error "model checks case: no $side slack ($tr) at the input"
      }
      lappend values ${side}_$tr $slack
    }
  }
  return $values
}
switch $step {
  model - plain {
    read_verilog $case/block.v
    link_design block
    read_sdc $case/block.sdc
    set lib $out/[expr {$step eq "model" ? "block.lib" : "block_plain.lib"}]
    write_timing_model -library_name block_$step -cell_name block $lib
    if {$step eq "model"} {
      source flow/common/model_checks.tcl
      model_apply_offsets $lib [model_check_offsets]
    }
  }
  flat {
    read_verilog $case/block.v
    read_verilog $case/top.v
    link_design top
    read_sdc $case/top.sdc
    set file [open $out/flat.txt w]
    puts $file [input_slacks]
    close $file
  }
  hier {
    read_liberty $::env(MODEL_LIB)
    read_verilog $case/top.v
    link_design top
    read_sdc $case/top.sdc
    set file [open $out/flat.txt]
    set flat [read $file]
    close $file
    set failed 0
    foreach {key value} [input_slacks] {
      set expected [dict get $flat $key]
      set verdict [expr {abs($value - $expected) <= 0.5 ? "agrees" : "DIFFERS"}]
      if {$verdict ne "agrees"} { set failed 1 }
      puts [format "model checks case: %s slack at the input %.2f ps with the model, %.2f ps flat: %s" \
        $key $value $expected $verdict]
    }
    if {$failed} {
      error "model checks case: the model's checks differ from flat timing"
    }
  }
  default {
    error "MODEL_STEP is $step"
  }
}

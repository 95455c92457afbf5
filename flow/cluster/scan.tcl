source flow/cluster/load.tcl
load_stage $::env(CLUSTER_BUILD)/pins.odb
set block [ord::get_db_block]

# Clock mux or port behind a flop's clock net, through clock gates and buffers
proc clock_source {net} {
  while {[llength [$net getBTerms]] == 0} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      error "Clock net [$net getName] has no driver"
    }
    set gate [$driver getInst]
    if {[string match *u_clock_mux_* [$gate getName]]} {
      return [$gate getName]
    }
    switch -glob [[$gate getMaster] getName] {
      ICG* { set input CLK }
      BUF* { set input A }
      default { error "Clock net [$net getName] is driven by [$gate getName], neither a clock gate nor a buffer" }
    }
    set net [[$gate findITerm $input] getNet]
  }
  return [[lindex [$net getBTerms] 0] getName]
}

# SCAN FLOPS
# Each DFFHQN behind a clock mux is replaced by the SDFH of the same drive and threshold, which has
# the same CLK, D and QN. SE goes to scan_en. SI stays open until the chains are stitched by location.
# The phase counter runs on core_clk itself, not behind a mux, and is left out because it makes the
# shift clocks.
set scan_enable [$block findNet scan_en]
set swapped 0
set counter {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $name -> drive vt]} continue
  set source [clock_source [[$inst findITerm CLK] getNet]]
  if {$source eq "core_clk"} {
    lappend counter [$inst getName]
    continue
  }
  if {![string match *u_clock_mux_* $source]} {
    error "Flop [$inst getName] is clocked from port $source, not through a clock mux"
  }
  set scan_master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt]
  if {$scan_master eq "NULL"} {
    error "No scan twin for $name"
  }
  set inst_name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set parent [$inst getModule]
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $inst_name]
  if {$parent ne "NULL" && $parent ne [$block getTopModule]} {
    $parent addInst $scan_inst
  }
  dict for {pin net} $nets {
    if {$net ne "NULL"} { [$scan_inst findITerm $pin] connect $net }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  incr swapped
}
puts "Replaced $swapped flops by their scan twins"
puts "Left on core_clk: [join $counter {, }]"

if {[llength $counter] != 2} {
  error "Expected the two phase counter flops on core_clk, found [llength $counter]"
}
set plain [llength [get_cells -filter "ref_name =~ DFF*" *]]
if {$plain != 2} {
  error "[expr {$plain - 2}] flops besides the phase counter have no scan twin"
}

# SUPPLY
global_connect

write_db $::env(CLUSTER_BUILD)/scan.odb

source flow/tile/load.tcl
load_stage $::env(TILE_BUILD)/grid.odb
set block [ord::get_db_block]

# SCAN FLOPS
# Each DFFHQN is replaced by the SDFH of the same drive and threshold, which has the same
# CLK, D and QN. SE goes to scan_en. SI stays open until the chains are stitched by location.
set scan_enable [$block findNet scan_en]
set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $name -> drive vt]} continue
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

set plain [llength [get_cells -filter "ref_name =~ DFF*" *]]
if {$plain > 0} {
  error "$plain flops have no scan twin"
}

# SUPPLY
global_connect

write_db $::env(TILE_BUILD)/scan.odb

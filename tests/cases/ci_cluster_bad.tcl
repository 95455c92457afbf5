# A query that matches nothing, an output left without its delay, a tile moved off the site grid
# and one cell's ground pin taken off its net
set_false_path -to [get_pins u_tile_9/wake_tag*]
unset_output_delay -clock core_clk [get_ports {issue_valid[0]}]

set moved [$block findInst u_tile_5]
$moved setPlacementStatus PLACED
$moved setLocation [expr {[lindex [$moved getLocation] 0] + 7}] [lindex [$moved getLocation] 1]
$moved setPlacementStatus FIRM

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "TAPCELL_ASAP7_75t_L"} {
    set ground [$inst findITerm VSS]
    if {$ground ne "NULL"} {
      $ground disconnect
      break
    }
  }
}

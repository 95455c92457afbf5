suppress_message STA 1212
suppress_message STA 1111

# TOP DROP AT THE TILE PINS
# The voltage files hold cell pins only, so the top's drop where it feeds each tile is taken from
# the grid's heat map on the tiles' pin layer. The heat map is filled only when OpenROAD runs with
# its GUI, which make starts off screen.
proc tile_pin_maps {block out layer powers} {
  foreach net {VDD VSS} {
    gui::set_heatmap IRDrop Net $net
    gui::set_heatmap IRDrop Layer $layer
    gui::set_heatmap IRDrop GridX 2
    gui::set_heatmap IRDrop GridY 2
    gui::set_heatmap IRDrop rebuild
    gui::dump_heatmap IRDrop $out/$net.tile_pins.csv
  }
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set handle [open $out/tiles.rpt w]
  set die [$block getDieArea]
  puts $handle [format "die %.4f %.4f %.4f %.4f" [expr {[$die xMin] / $dbu}] [expr {[$die yMin] / $dbu}] \
                  [expr {[$die xMax] / $dbu}] [expr {[$die yMax] / $dbu}]]
  foreach {name power} $powers {
    set inst [$block findInst $name]
    set box [$inst getBBox]
    puts $handle [format "tile %s %.4f %.4f %.4f %.4f %s %.4f" $name [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] \
                    [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}] [$inst getOrient] $power]
  }
  close $handle
}

# SHIFT MODE
# The shift check's own run, with the top's drop at the tile pins added
if {$::env(IR_MAP_MODE) eq "shift"} {
  source [file join [file dirname [info script]] shift_ir.tcl]
  if {$level eq "cluster"} {
    tile_pin_maps $block $out $::env(IR_MAP_TILE_PIN_LAYER) [concat {*}[lmap tile $tiles { list [get_full_name $tile] $tile_power_mw }]]
  }
  exit
}
if {$::env(IR_MAP_MODE) ne "func"} { error "IR_MAP_MODE must be func or shift, not '$::env(IR_MAP_MODE)'" }

# FUNCTIONAL MODE
set level $::env(IR_MAP_LEVEL)
set database $::env(IR_MAP_DB)
set out $::env(IR_MAP_OUT)
set sources $::env(IR_MAP_SOURCES)
if {$level ni {tile cluster}} { error "IR_MAP_LEVEL must be tile or cluster, not '$level'" }
file mkdir $out

# LIBRARIES
# The corner and supply of the shift run, whose source points this run takes
set corner TT
set supply 0.7
set platform $::env(FLOW_HOME)/platforms/asap7
foreach vt {L R SL} {
  foreach family [list AO_${vt}VT_TT_nldm_211120.lib.gz INVBUF_${vt}VT_TT_nldm_220122.lib.gz \
                       OA_${vt}VT_TT_nldm_211120.lib.gz SIMPLE_${vt}VT_TT_nldm_211120.lib.gz \
                       SEQ_${vt}VT_TT_nldm_220123.lib] {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_$family
  }
}

# DATABASE AND MODE
read_db $database
set block [ord::get_db_block]
global_connect
set ::SIGNOFF_MODE 1
foreach sdc $::env(IR_MAP_SDC) { read_sdc $sdc }

# M8 and M9 take the shift run's resistances (PSM-0021)
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.44656e-3
set_layer_rc -layer M9 -resistance 8.89465e-3
read_spef $::env(IR_MAP_SPEF)

# ACTIVITY
# Input ports and flop outputs take their RTL signals' rates over the workload's power window, and
# the power engine carries them through the logic between. A QN output is high while its register
# is low. The files give toggles a second, which set_power_activity takes a picosecond, the
# libraries' time unit, and one pin is read back to prove it.
foreach pattern {SDF* DFF* DHL* DLL*} {
  foreach cell [get_cells -quiet -hierarchical -filter "ref_name =~ $pattern"] {
    set flop([string map {\\ {}} [get_full_name $cell]]) $cell
  }
}

proc apply_rates {file} {
  set count 0
  foreach line [split [read [set handle [open $file]]] "\n"] {
    if {$line eq ""} continue
    lassign $line kind name rate duty
    set density [expr {$rate * 1e-12}]
    if {$kind eq "port" && [llength [get_ports -quiet $name]] == 1} {
      set_power_activity -input_ports [get_ports $name] -density $density -duty $duty
    } elseif {$kind eq "flop" && [info exists ::flop($name)]} {
      foreach pin [get_pins -of_objects $::flop($name) -filter "direction == output"] {
        set pin_duty [expr {[get_property $pin lib_pin_name] eq "QN" ? 1.0 - $duty : $duty}]
        set_power_activity -pins $pin -density $density -duty $pin_duty
        set sample [list $pin $rate]
      }
    } else {
      error "$file: no port or flop for '$line'"
    }
    incr count
  }
  close $handle
  lassign $sample pin rate
  if {abs([lindex [get_property $pin activity] 0] - $rate) > 1e-6 * max($rate, 1.0)} {
    error "[get_full_name $pin] toggles [lindex [get_property $pin activity] 0] a second, not $rate"
  }
  return $count
}

proc total_power_mw {file} {
  report_power -digits 6 -format json > $file
  set handle [open $file]
  if {![regexp {"Total": \{[^\}]*"total": ([0-9.eE+-]+)} [read $handle] -> power_w]} { error "No total in $file" }
  close $handle
  return [expr {1000.0 * $power_w}]
}

if {$level eq "tile"} {
  # Every placement's own window is read and the busiest one is mapped
  set handle [open $out/tile_power.rpt w]
  set busiest ""
  foreach rates $::env(IR_MAP_RATES) {
    set tile [file rootname [file tail $rates]]
    set count [apply_rates $rates]
    set tile_power($tile) [total_power_mw $out/$tile.power.json]
    puts $handle [format "tile %s power_mw %.4f rates %d for %d flops and the input ports" $tile $tile_power($tile) $count [array size flop]]
    if {$busiest eq "" || $tile_power($tile) > $tile_power($busiest)} { set busiest $tile }
  }
  puts $handle "busiest $busiest"
  close $handle
  apply_rates [lsearch -inline $::env(IR_MAP_RATES) */$busiest.act]
} else {
  apply_rates $::env(IR_MAP_RATES)
}

# POWER
report_power -digits 4 > $out/power.rpt
set power_mw [total_power_mw $out/power.json]

# TILE POWER
# Each tile draws the power of its own window in the tile run
set tiles [get_cells -quiet u_tile_*]
set tile_power_mw 0.0
if {$level eq "cluster"} {
  if {[llength $tiles] != 8} { error "Expected 8 tiles in $database, found [llength $tiles]" }
  foreach line [split [read [set handle [open $::env(IR_MAP_TILE_POWER)]]] "\n"] {
    if {[regexp {^tile (\S+) power_mw ([0-9.eE+-]+) } $line -> tile power]} { set tile_power($tile) $power }
  }
  close $handle
  set powers {}
  foreach tile $tiles {
    set name [get_full_name $tile]
    if {![info exists tile_power($name)]} { error "No power for $name in $::env(IR_MAP_TILE_POWER)" }
    set_pdnsim_inst_power -inst $name -power [expr {$tile_power($name) / 1000.0}]
    set tile_power_mw [expr {max($tile_power_mw, $tile_power($name))}]
    lappend powers $name $tile_power($name)
  }
}

# STATIC DROP
# Fed at the same points as the shift run of this database
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0
foreach net {VDD VSS} {
  tee -variable psm_report [list analyze_power_grid -net $net -error_file $out/$net.markers.rpt \
                             -voltage_file $out/$net.voltage.csv -vsrc $sources/$net.vsrc]
  set drop_v($net) ""
  set grid_power($net) ""
  foreach line [split $psm_report "\n"] {
    regexp {^Worstcase IR drop:\s*([0-9.eE+-]+) V} $line -> drop_v($net)
    regexp {^Total power\s*:\s*([0-9.eE+-]+) W} $line -> grid_power($net)
  }
  if {$drop_v($net) eq "" || $grid_power($net) eq ""} { error "No IR report for $net" }
  set counted_mw [expr {1000.0 * $grid_power($net)}]
  set expected_mw $power_mw
  foreach tile $tiles { set expected_mw [expr {$expected_mw + $tile_power([get_full_name $tile])}] }
  if {abs($counted_mw - $expected_mw) > 0.01 * $expected_mw} {
    error "$net analysis counted $counted_mw mW, expected $expected_mw mW"
  }
}

# REPORT
# In the keys of the shift run, so that one reader takes both
set handle [open $out/ir_map.rpt w]
puts $handle "level $level"
puts $handle "database $database"
puts $handle "corner $corner"
puts $handle "supply_v $supply"
puts $handle "parasitics spef"
puts $handle [format "power_mw %.4f" $power_mw]
if {$level eq "cluster"} {
  puts $handle "tiles [llength $tiles]"
  puts $handle [format "tile_power_mw %.4f" $tile_power_mw]
}
foreach net {VDD VSS} {
  puts $handle "source.$net [expr {$level eq {tile} ? {pins} : {bumps}}] $sources/$net.vsrc"
  puts $handle [format "drop_mv.$net %.4f" [expr {1000.0 * $drop_v($net)}]]
  puts $handle [format "drop_pct.$net %.4f" [expr {100.0 * $drop_v($net) / $supply}]]
}
close $handle
puts [read [set handle [open $out/ir_map.rpt]]]
close $handle
if {$level eq "cluster"} {
  tile_pin_maps $block $out $::env(IR_MAP_TILE_PIN_LAYER) $powers
}

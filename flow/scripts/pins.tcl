# ==============================================================================
# pins.tcl
# Link pins over the hub, test pins west
# ==============================================================================

set block       [ord::get_db_block]
set dbu         [$block getDbUnitsPerMicron]
set die         [$block getDieArea]
set die_height  [expr {[$die dy] / double($dbu)}]

# Track grids of make_tracks.tcl: M5 upright for north and south, M4 across
# for west
set vertical_pitch    0.048
set vertical_offset   0.012
set horizontal_pitch  0.048
set horizontal_offset 0.012
set pin_width         0.024
set pin_depth         0.240

proc port_names {patterns} {
  global block
  set names {}
  foreach pattern $patterns {
    set bits {}
    foreach bterm [$block getBTerms] {
      if {[string match $pattern [$bterm getName]]} {
        lappend bits [$bterm getName]
      }
    }
    if {![llength $bits]} {
      error "no port matches $pattern"
    }
    lappend names {*}[lsort -dictionary $bits]
  }
  return $names
}

# A row of pins on one edge, centred on a coordinate, every few tracks
proc place_row {names edge center tracks} {
  global die_height vertical_pitch vertical_offset horizontal_pitch horizontal_offset
  global pin_width pin_depth
  set count [llength $names]
  if {$edge eq "west"} {
    set pitch $horizontal_pitch
    set offset $horizontal_offset
  } else {
    set pitch $vertical_pitch
    set offset $vertical_offset
  }
  set first [expr {round(($center - 0.5 * ($count - 1) * $tracks * $pitch - $offset) / $pitch)}]
  foreach name $names {
    set along [expr {$offset + $first * $pitch}]
    switch $edge {
      north {
        place_pin -pin_name $name -layer M5 -pin_size [list $pin_width $pin_depth] \
          -location [list $along [expr {$die_height - 0.5 * $pin_depth}]] -placed_status
      }
      south {
        place_pin -pin_name $name -layer M5 -pin_size [list $pin_width $pin_depth] \
          -location [list $along [expr {0.5 * $pin_depth}]] -placed_status
      }
      west {
        place_pin -pin_name $name -layer M4 -pin_size [list $pin_depth $pin_width] \
          -location [list [expr {0.5 * $pin_depth}] $along] -placed_status
      }
    }
    incr first $tracks
  }
}

# ------------------------------------------------------------------------------
# North and south edges over the hub
# ------------------------------------------------------------------------------

# Inputs on the west half of the hub and outputs on the east half, each link
# spread across the hub at the widest whole-track pitch
set hub_center [expr {0.5 * ([[$memory(fanout,0) getBBox] xMin] + [[$memory(fanout,1) getBBox] xMax]) / $dbu}]

set leg_pins   [port_names {leg_in_valid leg_in_data* leg_out_ready leg_in_ready leg_out_valid leg_out_data*}]
set strat_pins [port_names {strat_in_valid strat_in_data* strat_out_ready strat_in_ready strat_out_valid strat_out_data*}]
set link_tracks [expr {max(2, int($hub_width / [llength $leg_pins] / $vertical_pitch))}]

place_row $leg_pins   north $hub_center $link_tracks
place_row $strat_pins south $hub_center $link_tracks

# ------------------------------------------------------------------------------
# West edge
# ------------------------------------------------------------------------------

# Chain ends alternate along the edge, with clocks, reset and test controls
# in the middle.
set chain_pins {}
for {set chain 0} {$chain < 16} {incr chain} {
  lappend chain_pins scan_in\[$chain\] scan_out\[$chain\]
}
set west_pins [concat [lrange $chain_pins 0 15] \
  [port_names {clk_core clk_scan rst_n scan_mode scan_en}] \
  [lrange $chain_pins 16 end]]
set west_tracks [expr {int($die_height / [llength $west_pins] / $horizontal_pitch)}]

place_row $west_pins west [expr {0.5 * $die_height}] $west_tracks

puts "pins: [llength $leg_pins] north, [llength $strat_pins] south, [llength $west_pins] west"

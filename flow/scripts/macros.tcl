# ==============================================================================
# macros.tcl
# Lane slices and hub banks along the long axis
# ==============================================================================

set block       [ord::get_db_block]
set dbu         [$block getDbUnitsPerMicron]
set core        [$block getCoreArea]
set core_left   [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top    [expr {[$core yMax] / double($dbu)}]
set core_width  [expr {[$core dx] / double($dbu)}]
set core_height [expr {[$core dy] / double($dbu)}]

# Pin channels by pin count, and the gap that a book needs below a north
# macro that overlaps it in x
set channel(fakeram7_256x256) 20.0
set channel(fakeram7_64x256)  20.0
set channel(fakeram_256x64)   10.0
set book_clearance            16.0
# The hub holds half the registers (the implied-in table alone 13,153 of
# 37,939 flip-flops), so it takes what the slices leave at about the planned
# 85 um each. At 67 um the table spread over the inner slices, and lane 3's
# leg-copy read data crossed it in the one congested spot of the global
# route (runs R15 to R17; specification, section 9.2).
set hub_width                 165.0
set lane_count                6

# ------------------------------------------------------------------------------
# Find the macros
# ------------------------------------------------------------------------------

set expected {
  {^g_lane\[(\d)\]\.u_lane\.u_def_ram\.u_macro$}      fakeram_256x64   definition
  {^g_lane\[(\d)\]\.u_lane\.u_book_ram\.u_macro$}     fakeram7_256x256 book
  {^g_lane\[(\d)\]\.u_lane\.u_leg_ram\.u_macro$}      fakeram7_64x256  leg
  {^u_walker\.g_bank\[(\d)\]\.u_fanout_ram\.u_macro$} fakeram_256x64   fanout
}

array unset memory
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set name [string map {\\ {}} [$inst getName]]
  set found 0
  foreach {pattern master_name role} $expected {
    if {[regexp $pattern $name -> index]} {
      if {[$master getName] ne $master_name} {
        error "$name is a [$master getName], expected $master_name"
      }
      set memory($role,$index) $inst
      set found 1
    }
  }
  if {!$found} {
    error "macro $name has no place in the floorplan"
  }
}

foreach role {definition book leg} {
  for {set lane 0} {$lane < $lane_count} {incr lane} {
    if {![info exists memory($role,$lane)]} {
      error "no $role memory for lane $lane"
    }
  }
}
for {set bank 0} {$bank < 4} {incr bank} {
  if {![info exists memory(fanout,$bank)]} {
    error "no fan-out bank $bank"
  }
}

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

proc macro_size {inst} {
  global dbu
  set master [$inst getMaster]
  return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

# Lower-left corner in microns, on the placement site grid. The kit's macros
# have their pins on the west edge in R0, so MY faces them east.
set site 0.054
proc on_site {x rounding} {
  global site
  return [expr {[tcl::mathfunc::$rounding [expr {$x / $site}]] * $site}]
}

proc place_memory {inst x y orient} {
  global dbu
  set x [expr {round($x * $dbu)}]
  set y [expr {round($y * $dbu)}]
  $inst setOrient $orient
  $inst setLocation $x $y
  set box [$inst getBBox]
  $inst setLocation [expr {2 * $x - [$box xMin]}] [expr {2 * $y - [$box yMin]}]
  $inst setPlacementStatus FIRM
}

set slice_width [expr {($core_width - $hub_width) / $lane_count}]
lassign [macro_size $memory(definition,0)] definition_width definition_height
lassign [macro_size $memory(book,0)]       book_width       book_height
lassign [macro_size $memory(leg,0)]        leg_width        leg_height
lassign [macro_size $memory(fanout,0)]     bank_width       bank_height

# Definition memory north with pins east, its channel and the leg copy's
# channel side by side over the book, leg copy north with pins west, and the
# book south with pins east, ending where the leg copy begins.
# Offsets round away from the channels, so that no channel loses width.
set leg_offset  [on_site [expr {$definition_width + $channel(fakeram_256x64) + $channel(fakeram7_64x256)}] ceil]
set book_offset [on_site [expr {$leg_offset - $book_width}] floor]

if {$leg_offset + $leg_width > $slice_width} {
  error [format "lane slice of %.2f um can't hold %.2f um of macros and channels" \
    $slice_width [expr {$leg_offset + $leg_width}]]
}
if {$book_offset < $definition_width
    && $core_height - $book_height - $definition_height < $book_clearance} {
  error "book and definition memory overlap in x with less than $book_clearance um between them"
}

for {set lane 0} {$lane < $lane_count} {incr lane} {
  set slice_left [expr {$core_left + $lane * $slice_width}]
  if {$lane >= $lane_count / 2} {
    set slice_left [expr {$slice_left + $hub_width}]
  }
  set slice_left [on_site $slice_left round]
  place_memory $memory(definition,$lane) $slice_left \
    [expr {$core_top - $definition_height}] MY
  place_memory $memory(leg,$lane) [expr {$slice_left + $leg_offset}] \
    [expr {$core_top - $leg_height}] R0
  place_memory $memory(book,$lane) [expr {$slice_left + $book_offset}] $core_bottom MY
}

# Fan-out banks back to back in pairs at the middle of the hub, one pair on
# each edge, pins facing outward
set hub_center [on_site [expr {$core_left + $lane_count / 2 * $slice_width + $hub_width / 2}] round]
place_memory $memory(fanout,0) [on_site [expr {$hub_center - $bank_width}] floor] [expr {$core_top - $bank_height}] R0
place_memory $memory(fanout,1) $hub_center [expr {$core_top - $bank_height}] MY
place_memory $memory(fanout,2) [on_site [expr {$hub_center - $bank_width}] floor] $core_bottom R0
place_memory $memory(fanout,3) $hub_center $core_bottom MY

# ------------------------------------------------------------------------------
# Channels
# ------------------------------------------------------------------------------

# Global placement keeps logic out of the channel in front of every pin edge,
# because cells there block the M2 to M4 escapes of 141 or 523 pins. The
# blockages are soft, so that repair buffers and legalization may still use
# the rows.
foreach {key inst} [array get memory] {
  set box [$inst getBBox]
  set depth [expr {round($channel([[$inst getMaster] getName]) * $dbu)}]
  if {[$inst getOrient] eq "MY"} {
    set region [list [$box xMax] [$box yMin] [expr {[$box xMax] + $depth}] [$box yMax]]
  } else {
    set region [list [expr {[$box xMin] - $depth}] [$box yMin] [$box xMin] [$box yMax]]
  }
  create_blockage -region [lmap value $region {expr {$value / double($dbu)}}] -soft
}

puts [format "macros: slice %.2f um, hub %.2f um centred at x = %.2f um" \
  $slice_width $hub_width $hub_center]

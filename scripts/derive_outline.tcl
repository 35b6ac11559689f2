set partition_target 0.52
set top_target 0.50
set aspect 1.6

# FLOW SETTINGS
# Lines as the flow's print- targets write them: NAME: VALUE
set settings [dict create]
set file [open $::env(TOP_SETTINGS)]
foreach line [split [read $file] \n] {
  if {[regexp {^([A-Z_]+): ?(.*)$} $line -> name value]} {
    dict set settings $name [string trim $value]
  }
}
close $file
foreach name {DIE_AREA CORE_AREA MACRO_PLACE_HALO PARTITION_CHANNEL INPUT_STRIP BANK_PIN_CHANNEL EAST_STRIP} {
  if {![dict exists $settings $name] || [dict get $settings $name] eq ""} {
    puts "FAIL: the top's $name is not set"
    exit 1
  }
}
lassign [dict get $settings DIE_AREA] top_die_x0 top_die_y0
lassign [dict get $settings CORE_AREA] top_core_x0 top_core_y0
set top_margin_x [expr {$top_core_x0 - $top_die_x0}]
set top_margin_y [expr {$top_core_y0 - $top_die_y0}]
lassign [dict get $settings MACRO_PLACE_HALO] halo_x halo_y
set channel_least [dict get $settings PARTITION_CHANNEL]
set input_strip [dict get $settings INPUT_STRIP]
set pin_channel [dict get $settings BANK_PIN_CHANNEL]
set east_strip [dict get $settings EAST_STRIP]

# PARTITION CELLS AND SRAM
# The plan's definition, as scripts/report_utilization.tcl counts it: standard cells without fill and decap, and
# the SRAM, on the floorplan after scan replacement
set band_db [odb::dbDatabase_create]
odb::read_db $band_db $::env(BAND_FLOORPLAN_ODB)
set band [[$band_db getChip] getBlock]
set units [$band getDbUnitsPerMicron]
set square [expr {double($units) * $units}]
set band_cells 0.0
set band_sram 0.0
foreach inst [$band getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $square}]
  if {[$master isBlock]} {
    set band_sram [expr {$band_sram + $area}]
  } elseif {[$master isCore] && [$master getType] ne "CORE_SPACER"} {
    set band_cells [expr {$band_cells + $area}]
  }
}

# Site, row and track grid, and the partition's margins around its core
set row [lindex [$band getRows] 0]
set site_width [expr {double([[$row getSite] getWidth]) / $units}]
set row_height [expr {double([[$row getSite] getHeight]) / $units}]
set track_grid [$band findTrackGrid [[$band_db getTech] findLayer Metal3]]
set track_pitch [expr {double([lindex [$track_grid getGridPatternY 0] 2]) / $units}]
set band_die [$band getDieArea]
set band_core [$band getCoreArea]
set band_margin_x [expr {double([$band_core xMin] - [$band_die xMin]) / $units}]
set band_margin_y [expr {double([$band_core yMin] - [$band_die yMin]) / $units}]

# TOP CELLS AND BANKS
# The top's own cells from its first floorplan after scan replacement, or else the figure given
set bank_name RM_IHPSG13_1P_512x64_c2_bm_bist
set file [open $::env(BANK_LEF)]
set lef [read $file]
close $file
if {![regexp "MACRO $bank_name\\s.*?SIZE +(\[0-9.\]+) +BY +(\[0-9.\]+) *;" $lef -> bank_width bank_height]} {
  puts "FAIL: no SIZE of $bank_name in $::env(BANK_LEF)"
  exit 1
}
set banks [expr {8 * $bank_width * $bank_height}]
if {[info exists ::env(TOP_FLOORPLAN_ODB)] && [file exists $::env(TOP_FLOORPLAN_ODB)]} {
  set top_db [odb::dbDatabase_create]
  odb::read_db $top_db $::env(TOP_FLOORPLAN_ODB)
  set top [[$top_db getChip] getBlock]
  set top_cells 0.0
  set bank_count 0
  foreach inst [$top getInsts] {
    set master [$inst getMaster]
    if {[$master getName] eq $bank_name} {
      incr bank_count
    } elseif {[$master isCore] && [$master getType] ne "CORE_SPACER"} {
      set top_cells [expr {$top_cells + double([$master getWidth]) * [$master getHeight] / $square}]
    }
  }
  if {$bank_count != 8} {
    puts "FAIL: $::env(TOP_FLOORPLAN_ODB) holds $bank_count banks, not eight"
    exit 1
  }
  set top_source [file tail $::env(TOP_FLOORPLAN_ODB)]
} elseif {[info exists ::env(TOP_CELLS_UM2)]} {
  set top_cells $::env(TOP_CELLS_UM2)
  set top_source "TOP_CELLS_UM2"
} else {
  puts "FAIL: neither the top's floorplan nor TOP_CELLS_UM2 is given"
  exit 1
}

# BANK COLUMN
# Four pairs, each two banks facing one pin channel, the backs of neighbouring pairs one halo apart, and a halo
# above and below the column
set column_height [expr {4 * (2 * $bank_height + $pin_channel + $halo_y) - $halo_y}]
set column_bound [expr {$column_height + 2 * $halo_y}]

proc round_up {value step} {
  expr {$step * ceil($value / $step - 1e-9)}
}

# OUTLINES BY PARTITION HEIGHT
# For each whole number of partition rows: the partition's core width that holds its cells and SRAM at no more than
# 52%, then the top that the flow builds on that partition, and the top's utilization over the core left beside the
# partitions and their channels. The top's utilization falls as the partition grows taller, since the top's core
# grows with the square of its height. The answer is the shortest partition whose top starts at no more than 50%
# and holds the bank column.
set partition_core_area [expr {($band_cells + $band_sram) / $partition_target}]
set chosen ""
set rows_least [expr {int(ceil(($column_bound - 3 * $channel_least) / 4.0 / $row_height)) - 4}]
puts [format "%5s %10s %9s %9s %10s %9s %8s %8s %8s" rows band_die_w band_die_h band_pct top_die_w top_die_h channel top_pct column]
for {set rows $rows_least} {$rows < $rows_least + 200} {incr rows} {
  set core_height [expr {$rows * $row_height}]
  set core_width [round_up [expr {$partition_core_area / $core_height}] $site_width]
  set band_width [expr {$core_width + 2 * $band_margin_x}]
  set band_height [expr {$core_height + 2 * $band_margin_y}]
  set band_pct [expr {100.0 * ($band_cells + $band_sram) / ($core_width * $core_height)}]

  set pitch [round_up [expr {$band_height + $channel_least}] $track_pitch]
  set channel [expr {$pitch - $band_height}]
  set top_core_height [round_up [expr {3 * $pitch + $band_height}] $row_height]
  set top_die_height [expr {$top_core_height + 2 * $top_margin_y}]
  set top_die_width [expr {$site_width * round($aspect * $top_die_height / $site_width)}]
  set top_core_width [expr {$top_die_width - 2 * $top_margin_x}]
  set left [expr {$top_core_width * $top_core_height - 4 * $band_width * $band_height \
    - 3 * $channel * ($input_strip + $band_width + $halo_x)}]
  set top_pct [expr {100.0 * ($top_cells + $banks) / $left}]
  set fits [expr {$top_core_height >= $column_bound}]

  puts [format "%5d %10.2f %9.2f %9.1f %10.2f %9.2f %8.2f %8.1f %8s" $rows $band_width $band_height $band_pct \
    $top_die_width $top_die_height $channel $top_pct [expr {$fits ? "fits" : "short"}]]
  if {$fits && $left > 0 && $top_pct <= 100.0 * $top_target} {
    set chosen [list $rows $core_width $core_height $band_width $band_height $band_pct $channel \
      $top_die_width $top_die_height $top_core_width $top_core_height $left $top_pct]
    break
  }
}
if {$chosen eq ""} {
  puts "FAIL: no partition height gives the top 50% or less"
  exit 1
}
lassign $chosen rows core_width core_height band_width band_height band_pct channel \
  top_die_width top_die_height top_core_width top_core_height left top_pct

# COLUMNS ACROSS THE TOP
set partition_right [expr {$top_margin_x + $input_strip + $band_width}]
set column_left [expr {$site_width * round(($top_margin_x + $top_core_width - $east_strip - $bank_width) / $site_width)}]
set logic_width [expr {$column_left - $partition_right}]

puts ""
puts [format "partition: cells %.0f um2, SRAM %.0f um2, core at %.0f%% %.0f um2" $band_cells $band_sram \
  [expr {100 * $partition_target}] $partition_core_area]
puts [format "top: own cells %.0f um2 (%s), eight banks of %.2f x %.2f um %.0f um2, bank column %.2f um with halos" \
  $top_cells $top_source $bank_width $bank_height $banks $column_bound]
puts [format "DIE_AREA = 0 0 %.2f %.2f" $band_width $band_height]
puts [format "CORE_AREA = %.2f %.2f %.2f %.2f" $band_margin_x $band_margin_y \
  [expr {$band_margin_x + $core_width}] [expr {$band_margin_y + $core_height}]]
puts [format "partition die %.2f x %.2f um (%.0f um2), core %.2f x %.2f um (%d rows), utilization %.1f%%" \
  $band_width $band_height [expr {$band_width * $band_height}] $core_width $core_height $rows $band_pct]
puts [format "top die %.2f x %.2f um (%.0f um2, %.3f:1), core %.2f x %.2f um, left beside the partitions %.0f um2, utilization %.1f%%" \
  $top_die_width $top_die_height [expr {$top_die_width * $top_die_height}] [expr {$top_die_width / $top_die_height}] \
  $top_core_width $top_core_height $left $top_pct]
puts [format "channels %.2f um, logic column %.2f um, bank column at x %.2f um, east strip %.2f um" \
  $channel $logic_width $column_left $east_strip]
if {$logic_width < $halo_x} {
  puts "FAIL: the bank column reaches into the partitions"
  exit 1
}

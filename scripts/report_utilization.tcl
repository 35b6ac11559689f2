# TOP SETTINGS
set halo_x 0.0
if {[info exists ::env(TOP_SETTINGS)]} {
  set file [open $::env(TOP_SETTINGS)]
  foreach line [split [read $file] \n] {
    regexp {^MACRO_PLACE_HALO: *([0-9.]+)} $line -> halo_x
  }
  close $file
}
set status 0

foreach path $::env(ODBS) {
  if {![file exists $path]} {
    puts "FAIL: $path does not exist"
    set status 1
    continue
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  set block [[$db getChip] getBlock]
  set level [$block getName]
  set stage [file rootname [file tail $path]]
  set square_microns [expr {pow([$block getDbUnitsPerMicron], 2)}]

  # CELLS AND MACROS
  # Fill and decap cells are not counted
  set cells 0.0
  set macros 0.0
  set partitions {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    if {[$master getName] eq "gaillardia_band"} {
      lappend partitions $inst
    } elseif {[$master isBlock]} {
      set macros [expr {$macros + $area}]
    } elseif {[$master isCore] && [$master getType] ne "CORE_SPACER"} {
      set cells [expr {$cells + $area}]
    }
  }

  # CORE LEFT BESIDE THE PARTITIONS
  # At the top the partitions and their channels leave the core. A channel spans its gap from the core's west edge
  # to one halo east of the partitions, as its placement blockage does.
  set core [$block getCoreArea]
  set area [expr {double([$core dx]) * [$core dy]}]
  if {$level eq "gaillardia_trg"} {
    if {[llength $partitions] != 4} {
      puts "FAIL: $path holds [llength $partitions] partitions, not four"
      set status 1
      odb::dbDatabase_destroy $db
      continue
    }
    set previous ""
    set halo [expr {round($halo_x * [$block getDbUnitsPerMicron])}]
    foreach partition [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} $partitions] {
      set box [$partition getBBox]
      set area [expr {$area - double([$box getDX]) * [$box getDY]}]
      if {$previous ne ""} {
        set gap [expr {[$box yMin] - [$previous yMax]}]
        set east [expr {max([$box xMax], [$previous xMax]) + $halo}]
        if {$gap > 0} {
          set area [expr {$area - double($gap) * ($east - [$core xMin])}]
        }
      }
      set previous $box
    }
  } elseif {[llength $partitions]} {
    puts "FAIL: $path of $level holds partitions"
    set status 1
  }

  puts [format "UTILIZATION level %s stage %s cells_um2 %.0f macros_um2 %.0f core_um2 %.0f utilization_pct %.1f" \
    $level $stage [expr {$cells / $square_microns}] [expr {$macros / $square_microns}] [expr {$area / $square_microns}] \
    [expr {100.0 * ($cells + $macros) / $area}]]
  odb::dbDatabase_destroy $db
}
exit $status

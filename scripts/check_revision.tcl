# INPUTS
# DATABASE is a placed or routed top, or NETLIST a top netlist with PLATFORM_DIR's cells and the partition's LEF.
# REVISION_SOURCE is the register file that the top was built from: the release's RTL or an ECO's patched copy.
set partner_limit [expr { [info exists ::env(PARTNER_DISTANCE)] ? $::env(PARTNER_DISTANCE) : 10.0 }]
set failures 0

# A netlist read back drops the escapes that the database keeps in names
proc plain_name { inst } {
  return [string map {\\ ""} [$inst getName]]
}

proc fail { message } {
  puts "FAIL revision: $message"
  incr ::failures
}

if { [info exists ::env(DATABASE)] } {
  read_db $::env(DATABASE)
  set placed 1
} else {
  read_lef $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef
  read_lef $::env(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
  foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
  }
  read_verilog $::env(NETLIST)
  link_design gaillardia_trg
  set placed 0
}
set block [ord::get_db_block]
set microns [$block getDbUnitsPerMicron]

# EXPECTED VALUE
if { ![info exists ::env(REVISION_SOURCE)] || [catch { open $::env(REVISION_SOURCE) } source] } {
  fail "no register file to take the revision from (REVISION_SOURCE: [expr { [info exists ::env(REVISION_SOURCE)] ? $::env(REVISION_SOURCE) : "not set" }])"
  exit 1
}
set source_file $::env(REVISION_SOURCE)
set text [read $source]
close $source
if { ![regexp {METAL_REVISION\s*=\s*4'h([0-9a-fA-F])} $text -> digit] } {
  fail "no METAL_REVISION in $source_file"
  exit 1
}
set revision [scan $digit %x]
puts "Metal revision in $source_file: $revision"

# TIE PAIRS
for { set revision_bit 0 } { $revision_bit < 4 } { incr revision_bit } {
  set prefix "u_regs/revision\[$revision_bit\].u_tie/"
  set ties {}
  foreach inst [$block getInsts] {
    if { [string first $prefix [plain_name $inst]] == 0 } {
      lappend ties $inst
    }
  }
  set bit_tie ""
  set partner ""
  foreach tie $ties {
    set output [lindex [$tie getITerms] 0]
    foreach iterm [$tie getITerms] {
      if { [$iterm isOutputSignal] } {
        set output $iterm
      }
    }
    set net [$output getNet]
    if { $net != "NULL" && [llength [$net getITerms]] > 1 } {
      set bit_tie $tie
    } else {
      set partner $tie
    }
  }
  if { [llength $ties] != 2 || $bit_tie == "" || $partner == "" } {
    fail "bit $revision_bit has [llength $ties] tie cells, not one driving the bit and one open partner"
    continue
  }

  # Value against the RTL
  set expected [expr { ($revision >> $revision_bit) & 1 }]
  set bit_master [[$bit_tie getMaster] getName]
  set partner_master [[$partner getMaster] getName]
  set value [expr { $bit_master == "sg13g2_tiehi" ? 1 : ($bit_master == "sg13g2_tielo" ? 0 : -1) }]
  if { $value != $expected } {
    fail "bit $revision_bit is driven by $bit_master ([$bit_tie getName]), the source gives $expected"
  }
  if { ![string match sg13g2_tie* $partner_master] || $partner_master == $bit_master } {
    fail "bit $revision_bit has partner $partner_master beside $bit_master"
  }

  # Supplies, which a netlist does not carry
  if { $placed } {
    foreach tie [list $bit_tie $partner] {
      foreach iterm [$tie getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if { ($type == "POWER" || $type == "GROUND") && ([$iterm getNet] == "NULL" || [[$iterm getNet] getSigType] != $type) } {
          fail "bit $revision_bit tie [$tie getName] has its [[$iterm getMTerm] getName] pin on no [string tolower $type] net"
        }
      }
    }
  }

  # Partner within reach
  if { $placed } {
    set bit_box [$bit_tie getBBox]
    set partner_box [$partner getBBox]
    set distance [expr { (abs(([$bit_box xMin] + [$bit_box xMax] - [$partner_box xMin] - [$partner_box xMax]) / 2.0) + abs(([$bit_box yMin] + [$bit_box yMax] - [$partner_box yMin] - [$partner_box yMax]) / 2.0)) / double($microns) }]
    if { ![$bit_tie isPlaced] || ![$partner isPlaced] || $distance > $partner_limit } {
      fail "bit $revision_bit partner [$partner getName] is [format %.2f $distance] um from its tie, limit $partner_limit um"
    }
  } else {
    set distance -1
  }

  # Bit's net into the read data register
  set frontier [list [[lindex [$bit_tie getITerms] 0] getNet]]
  foreach iterm [$bit_tie getITerms] {
    if { [$iterm isOutputSignal] } {
      set frontier [list [$iterm getNet]]
    }
  }
  set reached 0
  set visited [dict create]
  for { set depth 0 } { $depth < 12 && !$reached && [llength $frontier] > 0 } { incr depth } {
    set next {}
    foreach net $frontier {
      foreach iterm [$net getITerms] {
        if { ![$iterm isInputSignal] } {
          continue
        }
        set load [$iterm getInst]
        if { [string first "u_regs/read_data\[$revision_bit\]" [plain_name $load]] == 0 && [[$iterm getMTerm] getName] == "D" } {
          set reached 1
        }
        if { [dict exists $visited [$load getName]] || [[$load getMaster] isSequential] } {
          continue
        }
        dict set visited [$load getName] 1
        foreach output [$load getITerms] {
          if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
            lappend next [$output getNet]
          }
        }
      }
    }
    set frontier $next
  }
  if { !$reached } {
    fail "bit $revision_bit from [$bit_tie getName] reaches no D pin of read_data\[$revision_bit\] within 12 gates"
  }
  puts [format "bit %d: %s %s, partner %s %s, %s, read path %d gates" $revision_bit $bit_master [$bit_tie getName] \
    $partner_master [$partner getName] [expr { $placed ? [format "%.2f um apart" $distance] : "not placed" }] $depth]
}

if { $failures > 0 } {
  puts "FAIL revision: $failures problems"
  exit 1
}
puts "PASS revision: four bits of revision $revision, each from its own tie with the source's value and an open partner of the other value"

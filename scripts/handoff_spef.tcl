set level $::env(LEVEL)
set output $::env(OUTPUT_DIR)

read_db $::env(DATABASE)

# EXTRACTION
# The kit's rules are nominal, so slow takes 1.12 times their capacitance and fast 0.88 times, as sign-off does.
# adjust_rc scales the extracted values, not the last adjusted ones, so each factor is against nominal.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $output/${level}_typ.spef
adjust_rc -cc_factor 1.12 -gndc_factor 1.12
write_spef $output/${level}_slow.spef
adjust_rc -cc_factor 0.88 -gndc_factor 0.88
write_spef $output/${level}_fast.spef

# CORNER SCALING
# The total capacitance of the first nets of each file must stand to nominal as its factor does
proc ::net_totals {spef} {
  set stream [open $spef]
  set totals {}
  while { [gets $stream line] >= 0 && [llength $totals] < 200 } {
    if { [regexp {^\*D_NET \S+ (\S+)} $line found total] && $total > 0 } {
      lappend totals $total
    }
  }
  close $stream
  return $totals
}

set nominal [::net_totals $output/${level}_typ.spef]
if { [llength $nominal] == 0 } {
  utl::error FLW 90 "No nets in $output/${level}_typ.spef"
}
foreach {corner factor} {slow 1.12 fast 0.88} {
  set totals [::net_totals $output/${level}_$corner.spef]
  if { [llength $totals] != [llength $nominal] } {
    utl::error FLW 91 "$corner SPEF of $level has other nets than the typical one"
  }
  set worst 0.0
  foreach total $totals base $nominal {
    set worst [expr { max($worst, abs($total / $base - $factor)) }]
  }
  if { $worst > 0.002 } {
    utl::error FLW 92 "$corner SPEF of $level is not $factor times nominal (off by up to $worst)"
  }
  utl::info FLW 93 "$corner SPEF of $level: capacitance $factor times nominal on [llength $totals] sampled nets"
}

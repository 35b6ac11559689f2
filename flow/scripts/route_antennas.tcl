# ANTENNA MARGIN
# The router's antenna check leaves the gate's own Metal1 out of the cumulative ratio, which the strict reading of
# the kit's deck counts: a scan input at 198.0 in the check read 200.5 in the deck (release 2.0). Gates within 5% of
# the limit therefore get a diode as well, and their nets are routed again.
for {set pass 0} {$pass < 3 && [repair_antennas -ratio_margin 5]} {incr pass} {
  detailed_route {*}$::all_args
}
utl::info FLW 109 "Antenna repair with a 5% margin: [expr { $pass == 0 ? "no gate within it" : "$pass rounds" }]"

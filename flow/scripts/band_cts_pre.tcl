# SRAM CLOCK
# The SRAM clock pins leave the clock net, so that the tree builder does not balance them with the registers.
# They get their own branch from the root once the tree is built.
set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]
set ::sram_clock_pins {}
foreach iterm [$clock_net getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend ::sram_clock_pins $iterm
  }
}
foreach iterm $::sram_clock_pins {
  $iterm disconnect
}
utl::info FLW 30 "[llength $::sram_clock_pins] SRAM clock pins wait for their own branch"

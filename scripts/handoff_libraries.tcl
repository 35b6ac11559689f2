# Cell and macro Liberty of one corner, for the hand-off sessions
set corner $::env(CORNER)
set platform $::env(PLATFORM_DIR)
set conditions [dict create slow {1p08V_125C 1p08V_125C} typ {1p20V_25C 1p20V_25C} fast {1p32V_m40C 1p32V_m55C}]
lassign [dict get $conditions $corner] cell_condition sram_condition
read_liberty $platform/lib/sg13g2_stdcell_${corner}_$cell_condition.lib
foreach library $::env(MACRO_LIBS) {
  read_liberty [string map [list SRAM_CORNER ${corner}_$sram_condition VIEW_CORNER $corner] $library]
}

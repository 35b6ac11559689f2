read_db $::env(PLACED_ODB)

# WITHDRAWN MASTER
# A bare block master of the withdrawn shape's name, placed once in the core
set database [ord::get_db]
set library [odb::dbLib_create $database withdrawn_shape [$database getTech]]
set master [odb::dbMaster_create $library RM_IHPSG13_1P_1024x64_c2_bm_bist]
$master setType BLOCK
$master setWidth 100000
$master setHeight 100000
$master setFrozen

set block [ord::get_db_block]
set instance [odb::dbInst_create $block $master u_withdrawn_bank]
set core [$block getCoreArea]
$instance setLocation [$core xMin] [$core yMin]
$instance setPlacementStatus PLACED

write_db $::env(FAULTY_ODB)

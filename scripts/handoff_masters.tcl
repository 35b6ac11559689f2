read_db $::env(DATABASE)

set masters 0
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    puts "MASTER [$master getName]"
    incr masters
  }
}

set block [ord::get_db_block]
set used [dict create]
foreach instance [$block getInsts] {
  dict incr used [[$instance getMaster] getName]
}
dict for {name count} $used {
  puts "INSTANCE $name $count"
}
puts "READ [llength [[ord::get_db] getLibs]] libraries, $masters masters, [llength [$block getInsts]] instances of [dict size $used] masters"

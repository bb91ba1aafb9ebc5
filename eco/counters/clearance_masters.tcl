read_db $::env(CLEARANCE_ODB)
set counts [dict create]
foreach inst [[ord::get_db_block] getInsts] { dict incr counts [[$inst getMaster] getName] }
foreach {master count} [lsort -stride 2 -index 1 -integer -decreasing $counts] { puts "$master $count" }

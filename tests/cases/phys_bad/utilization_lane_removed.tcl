# A database that utilization.py must reject: lane 2 is deleted, which takes the cell area well
# below the utilization band (env PTX_ODB in, PTX_BAD_ODB out)

read_db $::env(PTX_ODB)
set block [ord::get_db_block]

set removed 0
foreach inst [$block getInsts] {
  if {[string match {u_engine/gen_lane\\\[2\\\].u_lane/*} [$inst getName]]} {
    odb::dbInst_destroy $inst
    incr removed
  }
}
puts "utilization_lane_removed: $removed cells of lane 2 removed"
if {$removed == 0} { exit 1 }

write_db $::env(PTX_BAD_ODB)

# A database that bank_latency.tcl must reject: one more register on bit 0 of bank 5's read data,
# placed in the crossbar between the bank's read-data register and the return registers
# (env PTX_ODB in, PTX_BAD_ODB out)

read_db $::env(PTX_ODB)
set block [ord::get_db_block]

set source ""
foreach inst [$block getInsts] {
  if {[regexp {^u_engine/u_bank_5/rdata\\\[0\\\]} [$inst getName]]} { set source $inst }
}
if {$source eq ""} {
  puts "bank_extra_stage: no read-data register for bit 0 of bank 5"
  exit 1
}

set master [[ord::get_db] findMaster sg13g2_dfrbpq_1]
set extra [odb::dbInst_create $block $master u_engine/u_xbar/extra_stage_reg]
$extra setLocation {*}[$source getLocation]
$extra setPlacementStatus PLACED
set output [odb::dbNet_create $block u_engine/u_xbar/extra_stage_q]

# Loads of the read-data bit move behind the new register
set data [[$source findITerm Q] getNet]
foreach load [$data getITerms] {
  if {[$load isInputSignal]} {
    $load disconnect
    $load connect $output
  }
}
[$extra findITerm D] connect $data
[$extra findITerm Q] connect $output
[$extra findITerm CLK] connect [[$source findITerm CLK] getNet]
set reset [[$source findITerm RESET_B] getNet]
if {$reset ne "NULL"} { [$extra findITerm RESET_B] connect $reset }

write_db $::env(PTX_BAD_ODB)

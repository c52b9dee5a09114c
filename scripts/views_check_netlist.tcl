# Netlist and LEF views read back in a fresh openroad session and held to the database facts

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { puts "views_check_netlist: FAIL, $name is not set"; exit 1 }
  return $::env($name)
}

set failures 0
proc check {ok text} {
  puts "[expr {$ok ? "PASS" : "FAIL"}]  $text"
  if {!$ok} { incr ::failures }
}

# Database facts
set die {}
set ports {}
set kinds {}
set channel [open [setting PTX_FACTS]]
foreach line [split [string trim [read $channel]] \n] {
  set fields [split $line \t]
  switch [lindex $fields 0] {
    die { set die [lrange $fields 1 4] }
    port { dict set ports [lindex $fields 1] [lrange $fields 2 3] }
    kind { dict set kinds [lindex $fields 1] [lrange $fields 2 3] }
  }
}
close $channel
if {[llength $die] != 4 || ![dict size $ports] || ![dict size $kinds]} {
  puts "views_check_netlist: FAIL, unreadable facts in $::env(PTX_FACTS)"
  exit 1
}

# Kit views, then the chip's
foreach lef [split [setting PTX_KIT_LEFS]] { read_lef $lef }
read_lef [setting PTX_LEF]
read_verilog [setting PTX_NETLIST]
link_design ptx_top
set block [ord::get_db_block]

# Ports: the netlist has the signal ports, the LEF every port
set signal_ports [lsort [dict keys [dict filter $ports script {name facts} { expr {[lindex $facts 1] eq "SIGNAL"} }]]]
set netlist_ports [lsort [lmap bterm [$block getBTerms] { $bterm getName }]]
check [expr {$netlist_ports eq $signal_ports}] \
  "netlist ports: [llength $netlist_ports], database signal ports: [llength $signal_ports]"
foreach name $signal_ports { if {$name ni $netlist_ports} { puts "      missing from the netlist: $name" } }
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[dict exists $ports $name] && [$bterm getIoType] ne [lindex [dict get $ports $name] 0]} {
    check 0 "netlist port $name is [$bterm getIoType], in the database [lindex [dict get $ports $name] 0]"
  }
}

# Instances by master type; fill and spacers are left out
set counted {}
foreach inst [$block getInsts] { dict incr counted [[$inst getMaster] getType] }
dict for {type facts} $kinds {
  lassign $facts count use
  set expected [expr {$use eq "kept" ? $count : 0}]
  set found [expr {[dict exists $counted $type] ? [dict get $counted $type] : 0}]
  check [expr {$found == $expected}] "$type instances: netlist $found, database $count ($use)"
}
dict for {type count} $counted {
  if {![dict exists $kinds $type]} { check 0 "$type instances: netlist $count, none in the database" }
}

# LEF abstract: outline and pins
set master [[ord::get_db] findMaster ptx_top]
if {$master eq "NULL"} {
  check 0 "no macro ptx_top in [setting PTX_LEF]"
} else {
  set units [[ord::get_db_tech] getDbUnitsPerMicron]
  set width [expr {[$master getWidth] / double($units)}]
  set height [expr {[$master getHeight] / double($units)}]
  lassign $die x0 y0 x1 y1
  check [expr {abs($width - ($x1 - $x0)) < 0.001 && abs($height - ($y1 - $y0)) < 0.001}] \
    "LEF size $width x $height um, die [expr {$x1 - $x0}] x [expr {$y1 - $y0}] um"
  set pins [lsort [lmap mterm [$master getMTerms] { $mterm getName }]]
  check [expr {$pins eq [lsort [dict keys $ports]]}] "LEF pins: [llength $pins], database ports: [dict size $ports]"
  set pad_pins 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} continue
    set shapes [lmap box [concat {*}[lmap pin [$mterm getMPins] { $pin getGeometry }]] {
      list [[$box getTechLayer] getName] [expr {[$box getDX] / double($units)}] [expr {[$box getDY] / double($units)}]
    }]
    if {$shapes eq {{TopMetal2 70.0 70.0}}} { incr pad_pins } else { check 0 "LEF pin [$mterm getName]: $shapes" }
  }
  check [expr {$pad_pins == [llength $signal_ports]}] "LEF signal pins as one 70 x 70 um TopMetal2 bond pad each: $pad_pins"
}

if {$failures} {
  puts "views_check_netlist: FAIL, $failures problems"
  exit 1
}
puts "views_check_netlist: PASS"

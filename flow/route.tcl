# Before global routing: capacity by layer, and antenna diodes at the SRAMs

source $::env(PTX_ROOT)/flow/setup.tcl

# Capacity by layer. A crowded Metal2 slows detailed routing most, so it keeps the largest reserve.
# The bank nets leave their channels on the horizontal layers, Metal3 and Metal5, which therefore keep
# less: with 0.5 and 0.15 there, the channels' mouths still overflowed after 25 rounds.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.1

# The SRAMs' abstracts give no antenna values, so check_antennas sees neither the gates behind their
# inputs nor the wires that their outputs carry into the logic. A diode goes beside each SRAM input and
# beside each gate that an SRAM output drives.
proc ptx_add_diode {net x y} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_antennanp]
  set diode [odb::dbInst_create $block $master "ptx_sram_diode_[incr ::ptx_diodes]"]
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  [$diode findITerm A] connect $net
}

set ::ptx_diodes 0
foreach sram [ptx_insts_like RM_IHPSG13_*] {
  foreach iterm [$sram getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$iterm getSigType] ne "SIGNAL"} continue
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      # A tied input needs no diode, since the tie cell's output is a diffusion. Its tie cell goes
      # to the pin, where the legaliser below puts it beside the halo.
      set tie ""
      foreach term [$net getITerms] {
        if {[$term isOutputSignal] && [string match "sg13g2_tie*" [[[$term getInst] getMaster] getName]]} {
          set tie [$term getInst]
        }
      }
      if {$tie ne ""} {
        $tie setLocation $x $y
        continue
      }
      ptx_add_diode $net $x $y
    } else {
      foreach load [$net getITerms] {
        if {![$load isInputSignal] || [$load getInst] eq $sram} continue
        lassign [[$load getInst] getLocation] x y
        ptx_add_diode $net $x $y
      }
    }
  }
}
utl::info FLW 930 "$::ptx_diodes antenna diodes at the SRAMs"

global_connect
detailed_placement
check_placement

# ==============================================================================
# picture.tcl: placement picture from a DEF
# ==============================================================================

read_lef $::env(KIT_DIR)/lef/asap7_tech_1x_201209.lef
read_lef $::env(KIT_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $::env(KIT_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# The straps are taken out of this copy because they would hide the cells,
# and a session without a window cannot switch layers off.
# The supply pins go too: the top's M9 straps are all pins.
set block [ord::get_db_block]
foreach net [$block getNets] {
  foreach wire [$net getSWires] {
    odb::dbSWire_destroy $wire
  }
  if {[$net getSigType] in {POWER GROUND}} {
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        odb::dbBPin_destroy $bpin
      }
    }
  }
}

set die   [$block getDieArea]
set width [expr {double([$die dx]) / [$block getDbUnitsPerMicron]}]
save_image -resolution [expr {$width / $::env(PICTURE_WIDTH)}] $::env(PICTURE_FILE)

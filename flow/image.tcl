# ----------------------------------------------------------------
# image.tcl  Layout picture from a stage's DEF
# ----------------------------------------------------------------

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $::env(IMAGE_DEF)

# The supply stripes would hide the cells, and this session's copy
# of the design is never written back.
foreach net {VDD VSS} {
  set supply [[ord::get_db_block] findNet $net]
  foreach swire [$supply getSWires] {
    odb::dbSWire_destroy $swire
  }
  foreach bterm [$supply getBTerms] {
    foreach bpin [$bterm getBPins] {
      odb::dbBPin_destroy $bpin
    }
  }
}

# Chosen nets are drawn over the layout as wide boxes on the top metals,
# which are empty once the supply stripes are gone.
if {[info exists ::env(IMAGE_OVERLAY)]} {
  set overlay_net  [odb::dbNet_create [ord::get_db_block] image_overlay]
  $overlay_net setSpecial
  set overlay_wire [odb::dbSWire_create $overlay_net ROUTED]
  set overlay_tech [ord::get_db_tech]
  foreach overlay $::env(IMAGE_OVERLAY) {
    source $overlay
  }
}

save_image -resolution $::env(IMAGE_RESOLUTION) $::env(IMAGE_PNG)

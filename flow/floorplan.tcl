# ============================================================================
# floorplan.tcl : die outline from the data row and area
# ============================================================================

set db    [ord::get_db]
set block [ord::get_db_block]

proc microns {dbu} {
  return [ord::dbu_to_microns $dbu]
}

# ----------------------------------------------------------------------------
# Width from the data row
# ----------------------------------------------------------------------------

set data_master  [$db findMaster fakeram_256x128]
set data_width   [microns [$data_master getWidth]]
set data_height  [microns [$data_master getHeight]]
set halo         $::env(UOP_MACRO_HALO_UM)

set pair_width   [expr {2 * ($halo + $data_width) + $::env(UOP_CHANNEL_UM)}]
set row_width    [expr {2 * $::env(UOP_REFILL_COLUMN_UM) + 4 * $pair_width}]

# ----------------------------------------------------------------------------
# Height from area
# ----------------------------------------------------------------------------

set utilization [expr {$::env(UOP_UTILIZATION) / 100.0}]
set area_height [expr {$::env(UOP_FREEZE_AREA_UM2) / $utilization / $row_width}]

# A small netlist still needs room for both macro rows and a south band.
set tag_height   [microns [[$db findMaster fakeram7_64x256] getHeight]]
set south_band   20.0
set stack_height [expr {$::env(UOP_NORTH_BAND_UM) + $data_height + $::env(UOP_ROW_GAP_UM) \
                        + $tag_height + $south_band}]
set core_height  [expr {max($area_height, $stack_height)}]

# ----------------------------------------------------------------------------
# Snap to sites and rows
# ----------------------------------------------------------------------------

foreach lib [$db getLibs] {
  if {[$lib findSite $::env(PLACE_SITE)] ne "NULL"} {
    set site [$lib findSite $::env(PLACE_SITE)]
  }
}
set site_width  [microns [$site getWidth]]
set row_height  [microns [$site getHeight]]

set core_width  [expr {ceil($row_width / $site_width) * $site_width}]
set core_height [expr {ceil($core_height / $row_height) * $row_height}]
set margin      [expr {4 * $row_height}]

set die_width   [expr {$core_width + 2 * $margin}]
set die_height  [expr {$core_height + 2 * $margin}]

set ::env(DIE_AREA)  [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
                        [expr {$margin + $core_width}] [expr {$margin + $core_height}]]

puts [format "floorplan: core %.3f x %.3f um (area height %.1f, stack height %.1f)" \
        $core_width $core_height $area_height $stack_height]

# ----------------------------------------------------------------------------
# Repair at this stage
# ----------------------------------------------------------------------------

# Without wires the floorplan repair loops over thousands of endpoints for a
# few picoseconds each. It is held to the worst 5% here and left to placement.
set ::env(TNS_END_PERCENT) 5

# ----------------------------------------------------------------------------
# Kept registers
# ----------------------------------------------------------------------------

# The base design never reads u_stream_ctrl/first_vset_end, which ECO A
# needs with the vset_end bits that feed it. The stage's dead-logic sweep
# would take the whole chain, since the keep attribute of the RTL does not
# reach the database, so the register is held until scan_swap.tcl.
set kept 0
foreach inst [$block getInsts] {
  if {[string match {u_stream_ctrl/first_vset_end*} [$inst getName]]} {
    $inst setDoNotTouch 1
    incr kept
  }
}
if {$kept != 1} {
  error "floorplan.tcl: $kept registers u_stream_ctrl/first_vset_end, 1 expected"
}

# ============================================================================
# pins.tcl : pin placement by interface
# ============================================================================

set block [ord::get_db_block]

proc microns {dbu} {
  return [ord::dbu_to_microns $dbu]
}

# Port names in the order given, each pattern expanded in bit order.
proc ports_named {patterns} {
  set names {}
  foreach pattern $patterns {
    set bits {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      set name [$bterm getName]
      if {[string match $pattern $name] && [$bterm getSigType] ni {POWER GROUND}} {
        set index 0
        regexp {\[(\d+)\]$} $name -> index
        lappend bits [list $index $name]
      }
    }
    foreach bit [lsort -integer -index 0 $bits] {
      lappend names [lindex $bit 1]
    }
  }
  if {![llength $names]} {
    error "pins.tcl: no port matches $patterns"
  }
  return $names
}

# ----------------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------------

set core    [$block getCoreArea]
set core_x  [microns [$core xMin]]
set core_r  [microns [$core xMax]]
set core_t  [microns [$core yMax]]
set width   [expr {$core_r - $core_x}]

set halo    $::env(UOP_MACRO_HALO_UM)
set channel $::env(UOP_CHANNEL_UM)
set column  $::env(UOP_REFILL_COLUMN_UM)

set data_w      [microns [[[ord::get_db] findMaster fakeram_256x128] getWidth]]
set data_h      [microns [[[ord::get_db] findMaster fakeram_256x128] getHeight]]
set data_top    [expr {$core_t - $::env(UOP_NORTH_BAND_UM)}]
set data_bottom [expr {$data_top - $data_h}]
set pair_width  [expr {2 * ($halo + $data_w) + $channel}]

# ----------------------------------------------------------------------------
# North: rename, one slice over each channel
# ----------------------------------------------------------------------------

# Slice m carries bits 16m to 16m+15 of every micro-op slot, in slot order.
for {set m 0} {$m < 4} {incr m} {
  set left [expr {$core_x + $column + $m * $pair_width + $halo + $data_w}]
  set bits {}
  for {set slot 0} {$slot < 8} {incr slot} {
    for {set bit 0} {$bit < 16} {incr bit} {
      lappend bits "ren_uop\[[expr {64 * $slot + 16 * $m + $bit}]\]"
    }
  }
  set_io_pin_constraint -pin_names $bits -region [format "top:%.3f-%.3f" $left [expr {$left + $channel}]] \
    -group -order
}

set centre [expr {$core_x + $width / 2}]
set_io_pin_constraint -pin_names [ports_named {ren_ready ren_valid*}] \
  -region [format "top:%.3f-%.3f" [expr {$centre - 4}] [expr {$centre + 4}]]

# ----------------------------------------------------------------------------
# West and east: refill, at the height of the data row
# ----------------------------------------------------------------------------

set_io_pin_constraint -pin_names [ports_named {refill_in*}] \
  -region [format "left:%.3f-%.3f" $data_bottom $data_top] -group -order
set_io_pin_constraint -pin_names [ports_named {refill_out*}] \
  -region [format "right:%.3f-%.3f" $data_bottom $data_top] -group -order

# ----------------------------------------------------------------------------
# South: everything else
# ----------------------------------------------------------------------------

# Spans are fractions of the core width, from the west corner. The fetch pins
# lie under the tag pair, decode under the cracker and the template macro.
#   interface  ports                                       from   to
set south {
  {register   {rp_clk rp_rst_n rp_req rp_write rp_addr* rp_wdata* rp_ack rp_rdata*}
                                                           0.02   0.12}
  {fetch      {fetch_valid fetch_addr* fetch_ready}        0.14   0.40}
  {back_end   {be_vset_valid be_vtype* be_vl* be_redirect be_vset_ready}
                                                           0.42   0.48}
  {core       {core_clk core_rst_n}                        0.49   0.51}
  {decode     {dec_valid* dec_inst* dec_credit* dec_lookup_valid dec_lookup_hit}
                                                           0.53   0.98}
}

foreach span $south {
  lassign $span interface patterns from to
  set_io_pin_constraint -pin_names [ports_named $patterns] \
    -region [format "bottom:%.3f-%.3f" [expr {$core_x + $from * $width}] [expr {$core_x + $to * $width}]]
}

# Each scan chain gets its pins under its own strip of the core, so that a
# chain leaves and returns to the south edge. The rp_clk chain sits at the
# west corner by the register port.
set chains $::env(UOP_SCAN_CHAINS)
set strip  [expr {$width / $chains}]
for {set chain 0} {$chain < $chains} {incr chain} {
  set slot [expr {$chain == $chains - 1 ? 0 : $chain + 1}]
  set x    [expr {$core_x + ($slot + 0.5) * $strip}]
  set_io_pin_constraint -pin_names [list "scan_in\[$chain\]" "scan_out\[$chain\]"] \
    -region [format "bottom:%.3f-%.3f" [expr {$x - 2}] [expr {$x + 2}]]
}

set_io_pin_constraint -pin_names scan_en \
  -region [format "bottom:%.3f-%.3f" [expr {$centre - 8}] [expr {$centre - 6}]]

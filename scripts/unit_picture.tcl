# ============================================================================
# unit_picture.tcl : instance boxes by unit for the placement picture
# ============================================================================

read_db $::env(PICTURE_DB)
set block [ord::get_db_block]

# One line an instance: kind, unit and box in database units. Taps and fill
# are left out.
set file [open $::env(PICTURE_BOXES) w]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [string match FILL* [$master getName]]} {
    continue
  }
  set box  [$inst getBBox]
  set kind [expr {[$master isBlock] ? "macro" : "cell"}]
  puts $file "$kind [lindex [split [$inst getName] /] 0] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
set die [$block getDieArea]
puts $file "die - [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
close $file

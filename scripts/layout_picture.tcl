# ============================================================================
# layout_picture.tcl : PNG of a database, cells coloured by unit
# ============================================================================

read_db $::env(PICTURE_DB)

save_image -width 640 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} \
  -display_option {Nets/Clock false} \
  -display_option [list "Misc/Module view" true] \
  -display_option {Misc/Instances/Names false} \
  -display_option {Blockages/Placement false} \
  $::env(PICTURE_PNG)

exit

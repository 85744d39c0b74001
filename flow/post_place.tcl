# The scan enable tree may be resized from here on
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match scan_en_* [$inst getName]]} {
    $inst setDoNotTouch 0
    [[$inst findITerm Y] getNet] setDoNotTouch 0
  }
}

# Supplies for the cells that placement added
global_connect

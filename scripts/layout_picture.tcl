# Layout picture without the power grid

read_db $::env(PICTURE_DB)

# Drop supply wiring
# The straps of M1 to M9 hide the cells, so the picture leaves them out.
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial]} {
    foreach wire [$net getSWires] {
      odb::dbSWire_destroy $wire
    }
  }
}

# Draw
save_image -web -width 1400 $::env(PICTURE_OUT)

# Decap cells in the free sites, before detailed routing

# The router then sees the decap cells' Metal1 and keeps its pin pads clear of it. Plain fill closes the gaps that
# decap cells can't fill exactly and is taken out again, to be placed after routing as before.
filler_placement -prefix DECAP_ "$::env(DECAP_CELLS) $::env(FILL_CELLS)"

# remove_fillers in the ECO keeps locked cells, so the decap cells stay where the router saw them. New cells of the
# ECO and the router's antenna diodes can then only go into the sites of the plain fill.
foreach inst [[ord::get_db_block] getInsts] {
  if { [[$inst getMaster] getName] in $::env(DECAP_CELLS) } {
    $inst setPlacementStatus LOCKED
  }
}
remove_fillers
global_connect

# Before the clock tree

# Free the tree cells for this step
# The flow bars DONT_USE_CELLS again just before it builds the tree, so the
# tree cells also leave that list here. repair.tcl bars them again.
set tree_cells $::env(CLOCK_TREE_CELLS)
set ::env(DONT_USE_CELLS) [lmap cell $::env(DONT_USE_CELLS) {
  if {$cell in $tree_cells} continue
  set cell
}]
unset_dont_use $tree_cells

# Keep tie cells a site clear of their neighbours
source $::env(LAYOUT_DIR)/detail_place_padding.tcl
source $::env(LAYOUT_DIR)/reset_tree.tcl

# laypnr writes the stream itself, with the cells' layouts copied unchanged.
set blocks {}
if {[llength $block_names]} {
  set blocks [list -blocks $block_names]
}
write_gds -tech $technology_file -cells $cell_layouts -allow_empty $empty_cells {*}$blocks $gds_file

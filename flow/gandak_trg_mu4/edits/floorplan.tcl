# Grade edits of the floorplan script

# Release 1.0's core as fixed numbers
grade_edit "set core_height \[expr {ceil(sqrt(\$core_area / \$aspect_ratio) / \$row_height) * \$row_height}\]\nset core_width \[expr {ceil(\$core_height * \$aspect_ratio / \$site_width) * \$site_width}\]\n" \
  "set core_height \$grade_core_height\nset core_width \$grade_core_width\nputs \[format \"outline: fixed core, starting utilization %.1f%%\" \[expr {100.0 * (\$cell_area + \$sram_area) / (\$core_width * \$core_height)}\]\]\n"

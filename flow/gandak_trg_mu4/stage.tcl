# Runs one stage of the frozen flow (flow/gandak_trg/STAGE.tcl) with the faster grade's
# settings, in yosys -c or openroad:
#   GRADE_STAGE=synth|floorplan|place|clock|route|eco|finish
#
# The stage script is read and run with the edits below, each of which must match exactly once,
# so that the grade follows the frozen flow and a change there that moves an edited line stops
# the grade's stage instead of passing it by.
set stage $::env(GRADE_STAGE)
set handle [open flow/gandak_trg/$stage.tcl]
set script [read $handle]
close $handle

proc grade_edit {old new} {
  upvar script script
  set first [string first $old $script]
  if {$first < 0 || [string first $old $script [expr {$first + 1}]] >= 0} {
    error "grade stage $::stage: expected one match of '$old'"
  }
  set script [string replace $script $first [expr {$first + [string length $old] - 1}] $new]
}

# Settings: the grade's file in place of the frozen design's. It reads the frozen settings
# itself, and the procedures of flow/lib/common.tcl, whose overrides must not be read again.
if {$stage eq "synth"} {
  grade_edit "source flow/gandak_trg/setup.tcl\n" "source flow/gandak_trg_mu4/setup.tcl\n"
} else {
  grade_edit "source flow/gandak_trg/setup.tcl\nsource flow/lib/common.tcl\n" "source flow/gandak_trg_mu4/setup.tcl\n"
}

switch $stage {
  synth {
    # No cover or map onto the kit's mux4: the grade's selects are AND-OR in the RTL, and the
    # cell is banned.
    grade_edit "muxcover -mux4\ntechmap -map \[file normalize flow/gandak_trg/mux4_map.v\]\n" ""
  }
  floorplan {
    # Release 1.0's core as fixed numbers
    grade_edit "set core_height \[expr {ceil(sqrt(\$core_area / \$aspect_ratio) / \$row_height) * \$row_height}\]\nset core_width \[expr {ceil(\$core_height * \$aspect_ratio / \$site_width) * \$site_width}\]\n" \
      "set core_height \$grade_core_height\nset core_width \$grade_core_width\nputs \[format \"outline: fixed core, starting utilization %.1f%%\" \[expr {100.0 * (\$cell_area + \$sram_area) / (\$core_width * \$core_height)}\]\]\n"
  }
  route {
    # Corner scaling as sign-off's
    grade_edit "foreach {corner factor} {slow 1.11 fast 0.89 typ 1.0} \{" "foreach {corner factor} \$grade_rc_scale \{"
  }
  eco {
    # A round repairs until setup and hold keep the 30 ps margins of its own repair, not merely
    # until they pass, so that the grade enters sign-off with that hold margin in the flow's view.
    grade_edit "if {\[sta::worst_slack -max -scene slow\] >= 0 && \[sta::worst_slack -min -scene fast\] >= 0 && !\$misses} \{" \
      "if {\[sta::worst_slack -max -scene slow\] >= 0.03 && \[sta::worst_slack -min -scene fast\] >= 0.03 && !\$misses} \{"
  }
}

uplevel #0 $script

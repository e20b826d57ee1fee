# Runs one stage of the frozen flow (flow/gandak_trg/STAGE.tcl) with the faster grade's
# settings, in yosys -c or openroad:
#   GRADE_STAGE=synth|floorplan|place|clock|route|eco|finish
#
# The stage script is read and run with the edits of flow/gandak_trg_mu4/edits/STAGE.tcl, each of
# which must match exactly once, so that the grade follows the frozen flow and a change there
# that moves an edited line stops the grade's stage instead of passing it by. Each stage's edits
# are a file of their own, so that a stage is redone only when its own edits change.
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

# Edits of this stage's own script
if {[file exists flow/gandak_trg_mu4/edits/$stage.tcl]} {
  source flow/gandak_trg_mu4/edits/$stage.tcl
}

uplevel #0 $script

# Grade edits of the finishing script

# The final database starts from the SRAM clock stage after the repair rounds.
grade_edit "read_db \$::env(BUILD_DIR)/eco/eco.odb\n" "read_db \$::env(BUILD_DIR)/eco/sram_clock.odb\n"

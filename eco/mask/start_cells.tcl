# Cell names of release 1.2's grade final database, which the repair rounds keep as they are
read_db $::env(MASK_START)
set handle [open $::env(MASK_OUT) w]
foreach inst [[ord::get_db_block] getInsts] {
  puts $handle [$inst getName]
}
close $handle

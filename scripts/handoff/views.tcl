# Hand-off views of one database: abstract, netlist and parasitics
source flow/gandak_trg/setup.tcl
source flow/lib/common.tcl
set_thread_count 4
set out $::env(HANDOFF_OUT)
file mkdir $out

read_db $::env(HANDOFF_ODB)
set block [ord::get_db_block]

# Abstract
# Every layer the block uses is closed over the whole outline, so the chip routes over
# it on TopMetal2 only.
write_abstract_lef -bloat_occupied_layers $out/$design.lef

# Netlist
# Fill and antenna cells hold no logic and are left out, as in the flow's own netlist.
set physical {}
foreach master {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8 sg13g2_antennanp} {
  if {[llength [instances_of $master]]} {
    lappend physical $master
  }
}
write_verilog -remove_cells $physical $out/$design.v

# Parasitics
# The corners scale the nominal rules' capacitance by 12% and keep their resistance, as
# sign-off's corners do. adjust_rc scales the values of the last extraction, not those of its
# own last call, so each corner takes its factor as it is.
set rules $::env(HANDOFF_RULES)
define_process_corner -ext_model_index 0 $rules
extract_parasitics -ext_model_file $rules
foreach {corner factor} {slow 1.12 fast 0.88 typ 1.0} {
  adjust_rc -res_factor 1.0 -cc_factor $factor -gndc_factor $factor
  write_spef $out/${design}_$corner.spef
}
puts "handoff: views of $::env(HANDOFF_ODB) in $out"

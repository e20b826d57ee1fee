# One database at one corner in one mode, with its extracted parasitics
source flow/gandak_trg/setup.tcl
source flow/lib/common.tcl
set_thread_count 4
set out $::env(HANDOFF_OUT)
set corner $::env(HANDOFF_CORNER)
set mode $::env(HANDOFF_MODE)
set reports $out/reports
file mkdir $reports

# One corner per session
# With several corners loaded, write_timing_model gives every view the slow delays, so each
# corner has a session of its own. The standard cells come from the database's kit, the SRAM
# from the flow's run-time copy of the kit's view.
read_db $::env(HANDOFF_ODB)
read_liberty $::env(HANDOFF_LIBERTY)
foreach file $liberty($corner) {
  if {[string match *$sram_master* $file]} {
    read_liberty [flow_liberty $file]
  }
}
read_spef $out/${design}_$corner.spef

# Sign-off's view of the mode
# The SDC picks its reference registers when it is read, so it comes after the parasitics.
# Functional mode holds scan_en low here, where the flow leaves it free.
set ::clock_tree_built 1
set ::scan_en_free 0

# No driving cells in the model's session
# write_timing_model counts a port's driving cell into every arc of that port (10.6 ps of
# clock-to-output at the fast corner), and the chip puts its own driver in front of each pin.
if {[info exists ::env(HANDOFF_MODEL)]} {
  rename set_driving_cell sdc_set_driving_cell
  proc set_driving_cell {args} {}
}

read_sdc [sdc_file $mode]

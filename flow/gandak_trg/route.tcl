# Gandak-TRG routing
source flow/gandak_trg/setup.tcl
source flow/lib/common.tcl
set_thread_count $threads
set out $::env(BUILD_DIR)/route
file mkdir $out

proc progress {message} {
  puts "route: [clock format [clock seconds] -format %H:%M:%S] $message"
  flush stdout
}

set ::clock_tree_built 1
load_stage cts/cts
set_wire_parasitics
apply_dont_use
set_routing_resources
set block [ord::get_db_block]

# Global route
# Overflow here means the placement is wrong, so the stage stops with the congestion report
# rather than leaving it to the detailed router.
progress "global route"
if {[catch {global_route -congestion_report_file $out/congestion.rpt -congestion_iterations 50 -verbose} message]} {
  write_db $out/global_route_failed.odb
  progress "global route failed: $message"
  progress "congestion in $out/congestion.rpt, database in $out/global_route_failed.odb"
  exit 1
}
estimate_parasitics -global_routing
progress [format "global route done, setup %.3f ns (slow), hold %.3f ns (fast) on global-route parasitics" \
  [sta::worst_slack -max -scene slow] [sta::worst_slack -min -scene fast]]

# Repair on global routes
# Global routes load the SRAM outputs and the long command buses beyond their limits, so the
# nets are repaired again on them. Extraction at max RC read up to 50% more load on the SRAM
# outputs and 0.4 ns more delay on the 0.86 mm merge-chain nets than global routes, so the
# repair keeps margins and buffers every wire over 400 um. scan_mode is a constant in the functional constraints, and
# repair_design leaves a constant net alone, so its case analysis is lifted for the repair to
# buffer its 500 test-enable loads. Routed clock wires run faster than the tree stage's
# estimate, which shifts hold by up to 0.2 ns, so hold is repaired again with a margin that
# extraction leaves positive.
unset_case_analysis [get_ports scan_mode]
repair_design -max_wire_length 400 -slew_margin 20 -cap_margin 30
set_case_analysis 0 [get_ports scan_mode]
repair_timing -setup -setup_margin 0.1 -repair_tns 100
repair_timing -hold -hold_margin 0.05
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
progress [format "repair done, setup %.3f ns (slow), hold %.3f ns (fast) on global-route parasitics" \
  [sta::worst_slack -max -scene slow] [sta::worst_slack -min -scene fast]]

# Antennas
progress "antenna repair"
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 10
check_placement -verbose

# Detailed route
progress "detailed route"
set route_options [list -output_drc $out/route_drc.rpt -verbose 1]
detailed_route {*}$route_options
set antenna_rounds 0
while {[check_antennas -report_file $out/antennas.txt] && $antenna_rounds < 2} {
  incr antenna_rounds
  progress "antenna round $antenna_rounds"
  repair_antennas
  detailed_route {*}$route_options
}
set antennas [check_antennas -report_file $out/antennas.txt]
set handle [open $out/route_drc.rpt]
set markers [regexp -all -line {^\s*violation type:} [read $handle]]
close $handle
progress "detailed route done, $markers router markers, antenna check $antennas"

# Fill
# Plain fill cells only, because the decap cells break M1.b next to some wires.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

# Database before extraction
# extract_parasitics drops the router's patches, so the database and DEF are written first.
save_stage route/route
write_def $out/route.def

# Extracted timing
# The kit's extraction rules are nominal. Max and min RC scale them by 11%, the spread between
# IHP's corners, for the slow and fast corners.
progress "extraction"
define_process_corner -ext_model_index 0 $rcx_rules
extract_parasitics -ext_model_file $rcx_rules
set scale 1.0
foreach {corner factor} {slow 1.11 fast 0.89 typ 1.0} {
  set step [expr {$factor / $scale}]
  adjust_rc -res_factor $step -cc_factor $step -gndc_factor $step
  set scale $factor
  write_spef $out/$corner.spef
}
foreach corner {slow fast typ} {
  read_spef -corner $corner $out/$corner.spef
}
set figures [report_stage route]
set handle [open $out/summary.txt a]
puts $handle [format "%-16s %d" router_markers $markers]
puts $handle [format "%-16s %d" antennas $antennas]
close $handle
progress "done: [join $figures { }]"

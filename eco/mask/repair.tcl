# Gandak-TRG release 1.3: a repair round on the patched database, with new cells only
source flow/gandak_trg_mu4/setup.tcl
set_thread_count $threads
set out $::env(BUILD_DIR)/eco
file mkdir $out

# A round reads the database and the extraction of the stage before it and writes its own, in
# the functional mode (scan_en free, as in every repair of the flow) or in scan shift.
set from $::env(MASK_FROM)
set to $::env(MASK_TO)
set mode $::env(MASK_MODE)
set round [file tail $to]

proc progress {message} {
  puts "eco: [clock format [clock seconds] -format %H:%M:%S] $::round: $message"
  flush stdout
}

proc corner_line {} {
  join [lmap corner {slow typ fast} {
    format "%s setup %.3f hold %.3f" $corner [sta::worst_slack -max -scene $corner] [sta::worst_slack -min -scene $corner]
  }] ", "
}

proc hold_worst {} {
  tcl::mathfunc::min {*}[lmap corner {slow typ fast} {sta::worst_slack -min -scene $corner}]
}

proc electrical_misses {file} {
  unset_case_analysis [get_ports scan_mode]
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $file
  set_case_analysis [expr {$::mode eq "shift"}] [get_ports scan_mode]
  set handle [open $file]
  set count [regexp -all {\(VIOLATED\)} [read $handle]]
  close $handle
  return $count
}

set ::clock_tree_built 1
read_db $::env(BUILD_DIR)/$from.odb
read_liberties
if {$mode eq "func"} {
  read_constraints
} else {
  read_sdc [sdc_file shift]
}
set_wire_parasitics
apply_dont_use
set_routing_resources
set block [ord::get_db_block]
foreach corner {slow fast typ} {
  read_spef -corner $corner $::env(BUILD_DIR)/$from.$corner.spef
}

set misses [electrical_misses $out/$round.before.txt]
progress "$mode mode, [corner_line], $misses slew, load and fanout misses"

# Nothing to repair
# Hold is repaired to 40 ps at every corner and setup to the rounds' margin.
if {[hold_worst] >= 0.04 && [sta::worst_slack -max -scene slow] >= 0.15 && !$misses} {
  save_stage $to
  foreach corner {slow fast typ} {
    file copy -force $::env(BUILD_DIR)/$from.$corner.spef $::env(BUILD_DIR)/$to.$corner.spef
  }
  progress "nothing to repair"
  exit
}

proc cell_state {inst} {
  list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]
}

proc net_pins {net} {
  lsort [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
}

remove_fillers

# Start cells
# Release 1.2's cells keep their masters and places. The resizer cannot be held off them with
# dont_touch, since a hold buffer in front of a start flop's pin then fails, so it runs without
# pin swaps, buffer removal or downsizing, and any start cell that it sized is set back after it.
set handle [open $out/start_cells.txt]
set start_cells [split [string trim [read $handle]] "\n"]
close $handle
set start_master [dict create]
foreach name $start_cells {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    dict set start_master $name [[$inst getMaster] getName]
  }
}
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [cell_state $inst]
}
set pins_before [dict create]
foreach net [$block getNets] {
  dict set pins_before [$net getName] [net_pins $net]
}
global_route -start_incremental

# Repair
# The load repair bounds every net at 0.8 ns of slew for its own run, as the grade's rounds do.
# Hold repair sees 100 ps more uncertainty between the two clocks, so the crossing paths keep
# the chip's clock pin offset at every corner, and the constraints' 50 ps come back after it.
if {$mode eq "func"} {
  unset_case_analysis [get_ports scan_mode]
  set_max_transition 0.8 [current_design]
  repair_design -slew_margin 5 -cap_margin 5
  set_max_transition 100 [current_design]
  set_case_analysis 0 [get_ports scan_mode]
  repair_timing -setup -setup_margin 0.15 -repair_tns 100 -skip_pin_swap -skip_buffer_removal -skip_size_down
}
set_clock_uncertainty -hold 0.15 -from [get_clocks core_clk] -to [get_clocks axi_clk]
set_clock_uncertainty -hold 0.15 -from [get_clocks axi_clk] -to [get_clocks core_clk]
repair_timing -hold -hold_margin 0.04
set_clock_uncertainty -hold 0.05 -from [get_clocks core_clk] -to [get_clocks axi_clk]
set_clock_uncertainty -hold 0.05 -from [get_clocks axi_clk] -to [get_clocks core_clk]
progress "repair done, [corner_line] before routing"

set restored 0
dict for {name master} $start_master {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "the repair removed start cell $name"
  }
  if {[[$inst getMaster] getName] ne $master} {
    $inst swapMaster [[ord::get_db] findMaster $master]
    incr restored
  }
}
progress "$restored start cells set back to their masters, [corner_line]"

# Legalizing
# Unchanged cells are locked, so that only new and resized cells move.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [cell_state $inst]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Nets to route again
set changed_cells [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [cell_state $inst]} {
    dict set changed_cells $name 1
  }
}
set rerouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set name [$net getName]
  set touched [expr {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]}]
  foreach iterm [$net getITerms] {
    if {$touched} break
    set touched [dict exists $changed_cells [[$iterm getInst] getName]]
  }
  if {!$touched} continue
  incr rerouted
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
progress "[dict size $changed_cells] cells new, moved or resized, $rerouted nets to route again"
global_route -end_incremental

# Detailed route
set route_options [list -output_drc $out/$round.route_drc.rpt -verbose 1]
detailed_route {*}$route_options
set antenna_rounds 0
while {[check_antennas -report_file $out/$round.antennas.txt] && $antenna_rounds < 3} {
  incr antenna_rounds
  progress "antenna round $antenna_rounds"
  repair_antennas
  detailed_route {*}$route_options
}
set antennas [check_antennas -report_file $out/$round.antennas.txt]
set handle [open $out/$round.route_drc.rpt]
set markers [regexp -all -line {^\s*violation type:} [read $handle]]
close $handle
progress "detailed route done, $markers router markers, antenna check $antennas"

# Fill
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

# Extraction
# The corners scale the capacitance of the updated rules, resistance nominal, as sign-off does.
# The database is written first, because extraction drops the router's patches.
save_stage $to
define_process_corner -ext_model_index 0 $rcx_rules
extract_parasitics -ext_model_file $rcx_rules
foreach {corner factor} $grade_rc_scale {
  adjust_rc -res_factor 1.0 -cc_factor $factor -gndc_factor $factor
  write_spef $::env(BUILD_DIR)/$to.$corner.spef
}
foreach corner {slow fast typ} {
  read_spef -corner $corner $::env(BUILD_DIR)/$to.$corner.spef
}
set misses [electrical_misses $out/$round.after.txt]
progress "extracted, [corner_line], $misses slew, load and fanout misses"
set figures [report_stage eco]
file rename -force $out/summary.txt $out/$round.summary.txt
set handle [open $out/$round.summary.txt a]
puts $handle [format "%-16s %d" cells_changed [dict size $changed_cells]]
puts $handle [format "%-16s %d" nets_rerouted $rerouted]
puts $handle [format "%-16s %d" router_markers $markers]
puts $handle [format "%-16s %d" antennas $antennas]
puts $handle [format "%-16s %d" electrical $misses]
close $handle
progress "done: [join $figures { }] electrical $misses"

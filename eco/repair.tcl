# Gandak-TRG repair round after the late kit update, on the routed database at the new capacitance
source eco/setup.tcl
set_thread_count $threads
set out $::env(BUILD_DIR)/eco
file mkdir $out

# A round reads the database and the extraction of the stage before it and writes its own.
set from $::env(ECO_FROM)
set from_spef $::env(ECO_FROM_SPEF)
set to $::env(ECO_TO)
set round [file tail $to]

proc progress {message} {
  puts "eco: [clock format [clock seconds] -format %H:%M:%S] $::round: $message"
  flush stdout
}

proc slack_line {} {
  format "setup %.3f ns (slow), hold %.3f ns (fast)" \
    [sta::worst_slack -max -scene slow] [sta::worst_slack -min -scene fast]
}

# Slew, load and fanout misses, with scan_mode free as in the repair
proc electrical_misses {file} {
  unset_case_analysis [get_ports scan_mode]
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $file
  set_case_analysis 0 [get_ports scan_mode]
  set handle [open $file]
  set count [regexp -all {\(VIOLATED\)} [read $handle]]
  close $handle
  return $count
}

set ::clock_tree_built 1
load_stage $from
set_wire_parasitics
apply_dont_use
set_routing_resources
set block [ord::get_db_block]
foreach corner {slow fast typ} {
  read_spef -corner $corner $::env(BUILD_DIR)/$from_spef$corner.spef
}
set misses [electrical_misses $out/$round.before.txt]
progress "routed and extracted, [slack_line], $misses slew, load and fanout misses"

# SRAM clocks
# The new capacitance slows the deep flop tree more than the SRAMs' short branches, so an SRAM
# clock can drift past the planned 0.8 to 1.0 ns ahead of the mean flop arrival at the slow
# corner.
# Late arrivals are the slow corner's.
proc sram_clock_leads {} {
  set times {}
  foreach pin [all_registers -clock core_clk -edge_triggered -clock_pins] {
    if {![string match RM_IHPSG13_* [get_property [get_cells -of_objects $pin] ref_name]]} {
      lappend times [get_property $pin arrival_max_rise]
    }
  }
  set ::core_mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set leads {}
  foreach sram [instances_of $::sram_master] {
    dict set leads $sram [expr {$::core_mean - [get_property [get_pins [$sram getName]/A_CLK] arrival_max_rise]}]
  }
  return $leads
}

set sram_leads [sram_clock_leads]
set sram_off [llength [lmap lead [dict values $sram_leads] {
  if {$lead >= 0.8 && $lead <= 1.0} continue
  set lead
}]]
progress [format "SRAM clocks %.3f to %.3f ns ahead (slow), $sram_off outside 0.8 to 1.0 ns" \
  [tcl::mathfunc::min {*}[dict values $sram_leads]] [tcl::mathfunc::max {*}[dict values $sram_leads]]]

# Nothing to repair
if {[sta::worst_slack -max -scene slow] >= 0 && [sta::worst_slack -min -scene fast] >= 0 && !$misses && !$sram_off} {
  save_stage $to
  foreach corner {slow fast typ} {
    file copy -force $::env(BUILD_DIR)/$from_spef$corner.spef $::env(BUILD_DIR)/$to.$corner.spef
  }
  progress "nothing to repair"
  exit
}

# Cells and connections before the repair
proc cell_state {inst} {
  list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]
}

proc net_pins {net} {
  lsort [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
}

remove_fillers
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [cell_state $inst]
}
set pins_before [dict create]
foreach net [$block getNets] {
  dict set pins_before [$net getName] [net_pins $net]
}
global_route -start_incremental

# SRAM outputs
# The resizer buffers an SRAM output next to its loads, and gives the new net from the pin no
# wire load, so an output over its 64 fF stays over it. An output whose loads reach more than
# 100 um from the pin, or that reads above 40 fF, gets a buffer of its own beside the pin
# instead. The margin leaves room for the detours that a round's new wires force on the rest.
set_max_capacitance 0.040 [get_pins */A_DOUT[*]]
report_check_types -max_capacitance -violators > $out/$round.sram_outputs.txt
set_max_capacitance 0.064 [get_pins */A_DOUT[*]]
set handle [open $out/$round.sram_outputs.txt]
set sram_outputs [regexp -all -inline {\S+/A_DOUT\[\d+\]} [read $handle]]
close $handle
foreach sram [instances_of $sram_master] {
  foreach iterm [$sram getITerms] {
    set net [$iterm getNet]
    if {![string match A_DOUT* [[$iterm getMTerm] getName]] || $net eq "NULL"} continue
    lassign [$iterm getAvgXY] - pin_x pin_y
    set reach 0
    foreach load [$net getITerms] {
      lassign [$load getAvgXY] - x y
      set reach [expr {max($reach, abs($x - $pin_x) + abs($y - $pin_y))}]
    }
    if {$reach > 100000} {
      lappend sram_outputs "[$sram getName]/[[$iterm getMTerm] getName]"
    }
  }
}
set sram_outputs [lsort -unique $sram_outputs]
set core [$block getCoreArea]
set core_middle [expr {([$core yMin] + [$core yMax]) / 2}]
set count 0
foreach name $sram_outputs {
  set pin [get_pins $name]
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] - x y
  set offset [expr {$y < $core_middle ? 8.0 : -8.0}]
  insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets -of_objects $pin] \
    -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0 + $offset}]] \
    -buffer_name kit_${round}_sram_out_$count -net_name kit_${round}_sram_out_net_$count
  incr count
}
progress "$count SRAM outputs buffered at the pin"

# Tie cells
# The placement shares a tie cell among nearby loads, but some groups still join SRAMs of two
# slots, a net of over 2 mm whose slew breaks the SRAM pins' limit. Each instance on such a net
# gets a tie cell of its own beside it. A net with one instance stays as it is.
set count 0
foreach {master port} [concat $tie_high $tie_low] {
  foreach tie [instances_of $master] {
    set net [[$tie findITerm $port] getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]]} continue
    set loads [dict create]
    foreach iterm [$net getITerms] {
      if {[$iterm getInst] ne $tie} {
        dict lappend loads [[$iterm getInst] getName] $iterm
      }
    }
    if {[dict size $loads] < 2} continue
    set xs [lsort -integer [lmap iterm [concat {*}[dict values $loads]] {lindex [$iterm getAvgXY] 1}]]
    set ys [lsort -integer [lmap iterm [concat {*}[dict values $loads]] {lindex [$iterm getAvgXY] 2}]]
    if {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0] < 200000} continue
    foreach {name iterms} $loads {
      set new_net [odb::dbNet_create $block kit_${round}_tie_net_$count]
      set new_tie [odb::dbInst_create $block [$tie getMaster] kit_${round}_tie_$count]
      [$new_tie findITerm $port] connect $new_net
      lassign [[lindex $iterms 0] getAvgXY] - x y
      set offset [expr {$y < $core_middle ? 8000 : -8000}]
      $new_tie setLocation $x [expr {$y + $offset}]
      $new_tie setPlacementStatus PLACED
      foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $new_net
      }
      incr count
    }
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $net
  }
}
progress "$count tie cells for loads over 200 um apart"

# SRAM clock buffers
# The buffer's size barely moves its delay, so an SRAM clock outside its window takes its input
# from another point of the tree instead: the output of a clock buffer that its present input
# net feeds, about 0.1 ns further on, or the input of the buffer that drives that net, one stage
# earlier. The point that brings the lead nearest 0.9 ns is kept. The new cells of a round are
# named kit_ROUND_*, apart from those that the frozen flow's rounds of the same name added.
set count 0
dict for {sram lead} $sram_leads {
  if {$lead >= 0.8 && $lead <= 1.0} continue
  set pin [get_pins [$sram getName]/A_CLK]
  set buffer [[[[$sram findITerm A_CLK] getNet] getFirstOutput] getInst]
  set input [$buffer findITerm A]
  set points [list [$input getNet]]
  set driver [[$input getNet] getFirstOutput]
  if {$driver ne "NULL" && [string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
    set earlier [[[$driver getInst] findITerm A] getNet]
    if {$earlier ne "NULL" && [llength [$earlier getITerms]] < 9} {
      lappend points $earlier
    }
  }
  foreach iterm [[$input getNet] getITerms] {
    set inst [$iterm getInst]
    if {$inst eq $buffer || ![$iterm isInputSignal] || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm X] getNet]
    if {[llength [$net getITerms]] < 8} {
      lappend points $net
    }
  }
  set best [list [expr {abs($lead - 0.9)}] [lindex $points 0] $lead]
  foreach net [lrange $points 1 end] {
    $input disconnect
    $input connect $net
    set trial [expr {$core_mean - [get_property $pin arrival_max_rise]}]
    if {abs($trial - 0.9) < [lindex $best 0]} {
      set best [list [expr {abs($trial - 0.9)}] $net $trial]
    }
  }
  $input disconnect
  $input connect [lindex $best 1]
  progress [format "%s clock %.3f ns ahead, %s now fed from %s for %.3f ns" [$sram getName] $lead \
    [$buffer getName] [[lindex $best 1] getName] [lindex $best 2]]
  incr count
}
progress "$count SRAM clock buffers fed from another point"

# Repair
# scan_mode's case analysis is lifted for the load repair, as in the route stage.
unset_case_analysis [get_ports scan_mode]
repair_design -slew_margin 5 -cap_margin 5
set_case_analysis 0 [get_ports scan_mode]
repair_timing -setup -setup_margin 0.03 -repair_tns 100
repair_timing -hold -hold_margin 0.03
progress "repair done, [slack_line] before routing"

# Legalizing
# Unchanged cells are locked, so that only new and resized cells move and the rest of the
# routing stays as it is.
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
# A net is routed again when it is new, when its pins changed, or when a cell on it moved or
# took another master, since its pin shapes then differ.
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
# Max and min RC scale the updated rules by 12%, as sign-off does. The database is written
# first, because extraction drops the router's patches.
save_stage $to
define_process_corner -ext_model_index 0 $rcx_rules
extract_parasitics -ext_model_file $rcx_rules
set scale 1.0
foreach {corner factor} {slow 1.12 fast 0.88 typ 1.0} {
  set step [expr {$factor / $scale}]
  adjust_rc -res_factor $step -cc_factor $step -gndc_factor $step
  set scale $factor
  write_spef $::env(BUILD_DIR)/$to.$corner.spef
}
foreach corner {slow fast typ} {
  read_spef -corner $corner $::env(BUILD_DIR)/$to.$corner.spef
}
set misses [electrical_misses $out/$round.after.txt]
set figures [report_stage eco]
file rename -force $out/summary.txt $out/$round.summary.txt
set handle [open $out/$round.summary.txt a]
puts $handle [format "%-16s %d" router_markers $markers]
puts $handle [format "%-16s %d" antennas $antennas]
puts $handle [format "%-16s %d" electrical $misses]
close $handle
progress "done: [join $figures { }] electrical $misses"

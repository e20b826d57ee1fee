# Gandak-TRG clock trees
source flow/gandak_trg/setup.tcl
source flow/lib/common.tcl
source flow/lib/clock_tree.tcl
set_thread_count $threads
set out $::env(BUILD_DIR)/cts
file mkdir $out

load_stage place/placed
set_wire_parasitics
apply_dont_use
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Slot and hub positions
# Each slot's tap sits between its two SRAMs, on the middle line of the band, and the hub's
# tap midway between slots 1 and 2.
set slot_x {}
set west_edge {}
set east_edge {}
set band_low 0.0
set band_high 1e9
foreach inst [instances_of $sram_master] {
  regexp {u_slot(\d+)\.} [$inst getName] -> slot
  set box [$inst getBBox]
  dict lappend slot_x $slot [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  if {[$inst getOrient] eq "MX"} {
    set band_low [expr {max($band_low, [$box yMax] / double($dbu))}]
  } else {
    set band_high [expr {min($band_high, [$box yMin] / double($dbu))}]
  }
  dict lappend west_edge $slot [expr {[$box xMin] / double($dbu)}]
  dict lappend east_edge $slot [expr {[$box xMax] / double($dbu)}]
}
set band_y [expr {round(($band_low + $band_high) / 2.0 / 0.42) * 0.42}]
set tap_x {}
foreach slot {0 1 2 3} {
  dict set tap_x slot$slot [expr {[tcl::mathop::+ {*}[dict get $slot_x $slot]] / 2.0}]
}
dict set tap_x hub [expr {([tcl::mathfunc::max {*}[dict get $east_edge 1]] + [tcl::mathfunc::min {*}[dict get $west_edge 2]]) / 2.0}]
set taps {slot0 slot1 hub slot2 slot3}
puts [format "clock: band %.1f to %.1f um, trunk at y %.2f, taps %s" $band_low $band_high $band_y \
  [join [lmap tap $taps {format "%s %.1f" $tap [dict get $tap_x $tap]}] ", "]]

# SRAM clocks
# The SRAM clock pins are taken off the net here and hung on an earlier point of the tree once
# it is built, because the tree builder would balance them with the flops.
set sram_clock_pins {}
foreach inst [instances_of $sram_master] {
  set iterm [$inst findITerm A_CLK]
  $iterm disconnect
  lappend sram_clock_pins $iterm
}

# Core trunk
# The trunk runs from the west pin along the middle of the band to the hub, where it forks into
# a west and an east spine with a tap buffer at each slot. Its buffers stand up to 400 um apart,
# wider than the tree builder's 200 um. A buf_16 stage then takes 0.17 ns at the slow corner,
# and the far taps' input arrives at 2.0 ns instead of 2.7 ns at 200 um.
set trunk_buffer sg13g2_buf_16
set trunk_distance 400.0
set core_net [$block findNet core_clk]
set pin_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]
set root_x [expr {[[$block getCoreArea] xMin] / double($dbu) + 5.0}]

# Crossing registers
# The core registers that exchange data with axi_clk get a tap of their own, so that they sit
# in one compact subtree whose arrival the AXI tree can match. Only registers clocked straight
# from the port can move, and the timer finds them on the ideal clocks.
set crossing {}
foreach {from to} {core_clk axi_clk axi_clk core_clk} {
  foreach iterm [concat {*}[crossing_registers $from $to]] {
    if {[$iterm getNet] eq $core_net} {
      dict set crossing $iterm 1
    }
  }
}
set crossing [dict keys $crossing]

set sinks_by_tap {}
foreach iterm [$core_net getITerms] {
  if {![$iterm isInputSignal]} continue
  if {$iterm in $crossing} {
    dict lappend sinks_by_tap crossing $iterm
    continue
  }
  lassign [[$iterm getInst] getLocation] x y
  set x [expr {double($x) / $dbu}]
  set nearest [lindex [lsort -real -index 1 [lmap tap $taps {list $tap [expr {abs($x - [dict get $tap_x $tap])}]}]] 0 0]
  dict lappend sinks_by_tap $nearest $iterm
}
foreach iterm [concat {*}[dict values $sinks_by_tap]] {
  $iterm disconnect
}

set hub_x [dict get $tap_x hub]
set root_net [clock_buffer clock_root $trunk_buffer $root_x $pin_y $core_net]
set feed_length [expr {abs($band_y - $pin_y) + $hub_x - $root_x}]
set feed_stages [clock_stages $feed_length $trunk_distance]
set trunk_pitch [expr {$feed_length / $feed_stages}]
set fork_net [clock_chain clock_feed $trunk_buffer $root_net \
  [list $root_x $pin_y $root_x $band_y $hub_x $band_y] $feed_stages]

set spine_stages 0
foreach tap $taps {
  set spine_stages [expr {max($spine_stages, [clock_stages [expr {abs([dict get $tap_x $tap] - $hub_x)}] $trunk_distance])}]
}
set stub(hub) $fork_net
foreach side {west east} outer {slot0 slot3} inner {slot1 slot2} {
  set pitch [expr {([dict get $tap_x $outer] - $hub_x) / $spine_stages}]
  set inner_stage [expr {max(1, round(([dict get $tap_x $inner] - $hub_x) / $pitch))}]
  set net $fork_net
  for {set stage 1} {$stage < $spine_stages} {incr stage} {
    set net [clock_buffer clock_spine_${side}_$stage $trunk_buffer [expr {$hub_x + $pitch * $stage}] $band_y $net]
    if {$stage == $inner_stage} {
      set stub($inner) $net
    }
  }
  set stub($outer) $net
}

# The crossing tap hangs beside the slot tap nearest to its registers.
set sum_x 0.0
set sum_y 0.0
foreach iterm [dict get $sinks_by_tap crossing] {
  lassign [[$iterm getInst] getLocation] x y
  set sum_x [expr {$sum_x + $x / double($dbu)}]
  set sum_y [expr {$sum_y + $y / double($dbu)}]
}
set count [llength [dict get $sinks_by_tap crossing]]
dict set tap_x crossing [expr {$sum_x / $count}]
set crossing_y [expr {$sum_y / $count}]
set nearest [lindex [lsort -real -index 1 [lmap tap $taps {list $tap [expr {abs([dict get $tap_x crossing] - [dict get $tap_x $tap])}]}]] 0 0]
set stub(crossing) $stub($nearest)
lappend taps crossing

foreach tap $taps {
  set y [expr {$tap eq "crossing" ? $crossing_y : $band_y}]
  set net [clock_buffer clock_tap_$tap $trunk_buffer [dict get $tap_x $tap] $y $stub($tap)]
  foreach iterm [dict get $sinks_by_tap $tap] {
    $iterm connect $net
  }
}
puts [format "clock: feed of %d stages over %.0f um, spines of %d stages, %d crossing registers on a tap at x %.1f" \
  $feed_stages $feed_length $spine_stages $count [dict get $tap_x crossing]]

# Leaf trees
# The tree builder sees the tap nets below the trunk, and the gated nets below them, as one
# clock, so it balances them together. The trunk's forks are marked special for the run so
# that it leaves them as built. The kit's fanout limit of 8 binds clock nets too, so leaves
# cluster at most 8 sinks, and clock gates at most 8 as well.
set branch_nets {}
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && [string match clock_* [[$driver getInst] getName]] &&
      ![string match clock_tap_* [$net getName]] && [llength [$net getITerms]] > 2} {
    lappend branch_nets $net
    $net setSpecial
  }
}
clock_tree_synthesis -buf_list {sg13g2_buf_4 sg13g2_buf_8} -root_buf sg13g2_buf_8 \
  -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
  -macro_clustering_size 8 -macro_clustering_max_diameter 100 \
  -distance_between_buffers 200 -apply_ndr none -dont_use_dummy_load
foreach net $branch_nets {
  $net clearSpecial
}

# Fanout limit
# Narrow sink regions give a few H-tree roots 16 branches.
puts "clock: [split_clock_fanout 8] nets split to the fanout limit"
detailed_placement

# Global-route parasitics
# Placement estimates put the routed trunk 0.4 ns late at the slow corner, so every arrival
# that a step below adjusts is read on global routes, and each edit is routed again.
set_routing_resources
global_route -congestion_iterations 50
estimate_parasitics -global_routing
global_route -start_incremental

# Tap trim
# The tree builder balances the taps together, but legalization moves its buffers and the taps'
# mean arrivals drift apart again. Early taps take a stub of buffers in front of their tap
# buffer, first at an assumed stage delay and then once more at the measured one.
proc tap_means {} {
  global block taps sinks
  set arrivals [clock_arrivals core_clk]
  set means {}
  foreach tap $taps {
    set sinks($tap) [flop_pins [clock_tree_sinks [$block findNet clock_tap_${tap}_net]]]
    dict set means $tap [lindex [arrival_stats $arrivals $sinks($tap) slow] 1]
  }
  return $means
}
set bare [tap_means]
set latest [tcl::mathfunc::max {*}[dict values $bare]]
foreach tap $taps {
  set tap_inst($tap) [$block findInst clock_tap_$tap]
  set stubs($tap) 0
  set step($tap) 0.1
}
for {set round 0} {$round < 2} {incr round} {
  set changed 0
  foreach tap $taps {
    set wanted [expr {round(($latest - [dict get $bare $tap]) / $step($tap))}]
    for {} {$stubs($tap) < $wanted} {incr changed} {
      incr stubs($tap)
      clock_buffer_before $tap_inst($tap) $trunk_buffer clock_stub_${tap}_$stubs($tap)
    }
    for {} {$stubs($tap) > $wanted} {incr changed} {
      remove_buffer_before $tap_inst($tap)
      incr stubs($tap) -1
    }
  }
  if {!$changed} break
  update_routes
  set means [tap_means]
  foreach tap $taps {
    if {$stubs($tap) > 0} {
      set step($tap) [expr {([dict get $means $tap] - [dict get $bare $tap]) / $stubs($tap)}]
    }
  }
}
set arrivals [clock_arrivals core_clk]
foreach tap $taps {
  set sinks($tap) [flop_pins [clock_tree_sinks [$block findNet clock_tap_${tap}_net]]]
  lassign [arrival_stats $arrivals $sinks($tap) slow] count mean low high
  puts [format "clock: tap %s %d flops, %d stub stages, %.3f to %.3f ns, mean %.3f ns (slow)" \
    $tap $count $stubs($tap) $low $high $mean]
}
set core_flops [flop_pins [dict keys $arrivals]]
lassign [arrival_stats $arrivals $core_flops slow] count core_mean low high
puts [format "clock: core_clk %d flops, %.3f to %.3f ns, mean %.3f ns (slow)" $count $low $high $core_mean]

# SRAM clocks
# Each SRAM clock takes a buffer of its own next to the pin, fed from the point on the way to
# its slot's flops that leaves it 0.8 to 1.0 ns ahead of the mean flop arrival at the slow
# corner. That pays for the SRAM's long clock-to-output and covers its input hold times.
set sram_lead 0.9
set sram_buffer sg13g2_buf_8
foreach iterm $sram_clock_pins {
  set inst [$iterm getInst]
  regexp {u_slot(\d+)\.} [$inst getName] -> slot
  lassign [$iterm getAvgXY] - pin_x pin_y
  set nearest ""
  set best 1e18
  foreach sink $sinks(slot$slot) {
    lassign [$sink getAvgXY] - x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best} {
      set best $distance
      set nearest $sink
    }
  }
  set path {}
  foreach net [clock_path_nets $nearest] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [llength [$net getITerms]] > 7} continue
    lappend path [list $net [pin_arrival $driver core_clk slow]]
  }

  # First from an assumed buffer delay, then once more from the measured one
  set buffer_delay 0.15
  set choice ""
  set name [$inst getName]
  regsub -all {[\\\[\]]} $name {} name
  set name clock_sram_[string map {. _} [regsub {\.u_sram\.u_macro$} $name {}]]
  for {set round 0} {$round < 2} {incr round} {
    set target [expr {$core_mean - $sram_lead - $buffer_delay}]
    set better [lindex [lsort -real -index 1 [lmap item $path {list [lindex $item 0] [expr {abs([lindex $item 1] - $target)}]}]] 0 0]
    if {$better eq $choice} break
    if {$choice eq ""} {
      set offset [expr {[$inst getOrient] eq "MX" ? 8.0 : -8.0}]
      $iterm connect [clock_buffer $name $sram_buffer [expr {$pin_x / double($dbu)}] [expr {$pin_y / double($dbu) + $offset}] $better]
    } else {
      set input [[$block findInst $name] findITerm A]
      $input disconnect
      $input connect $better
    }
    set choice $better
    update_routes
    set buffer_delay [expr {[pin_arrival $iterm core_clk slow] - [pin_arrival [$choice getFirstOutput] core_clk slow]}]
  }
  set lead [expr {$core_mean - [pin_arrival $iterm core_clk slow]}]

  # The tree's points lie 0.1 to 0.17 ns apart, so the buffer's size takes up the rest.
  set buffer [$block findInst $name]
  set best [list [expr {abs($lead - $sram_lead)}] $sram_buffer $lead]
  if {[lindex $best 0] > 0.03} {
    foreach master {sg13g2_buf_4 sg13g2_buf_16} {
      $buffer swapMaster [[ord::get_db] findMaster $master]
      update_routes
      set trial [expr {$core_mean - [pin_arrival $iterm core_clk slow]}]
      if {abs($trial - $sram_lead) < [lindex $best 0]} {
        set best [list [expr {abs($trial - $sram_lead)}] $master $trial]
      }
    }
    $buffer swapMaster [[ord::get_db] findMaster [lindex $best 1]]
    update_routes
    set lead [expr {$core_mean - [pin_arrival $iterm core_clk slow]}]
  }
  puts [format "clock: %s clock from %s through %s, %.3f ns ahead (slow)" [$inst getName] [$choice getName] \
    [lindex $best 1] $lead]
}

# AXI tree
# The axi_clk tree gets a chain of clock buffers at its root that brings its registers to the
# crossing tap's arrival at the slow corner. The chain is built like the trunk, buf_16 stages
# running east along the band and back, so that both scale alike over the corners and from
# estimate to extraction, which delay cells would not. Its stages stand half the trunk's pitch
# apart: at the full pitch the chain held twice the wire per ns of the core's path, and after
# extraction at max RC it ran 0.33 ns late at the slow corner.
set axi_arrivals [clock_arrivals axi_clk]
set core_crossing [lindex [arrival_stats $arrivals $sinks(crossing) slow] 1]
set axi_bare [lindex [arrival_stats $axi_arrivals [dict keys $axi_arrivals] slow] 1]
set axi_net [$block findNet axi_clk]
set axi_loads [lmap iterm [$axi_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
set pin_box [[lindex [[$block findBTerm axi_clk] getBPins] 0] getBBox]
set axi_pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]
set lane_y [expr {$band_y + 20 * 0.42}]
lassign [[lindex $axi_loads 0] getAvgXY] - end_x end_y
set end_x [expr {$end_x / double($dbu)}]
set end_y [expr {$end_y / double($dbu)}]
foreach iterm $axi_loads {
  $iterm disconnect
}
set chain_pitch [expr {$trunk_pitch / 2.0}]
set stage_delay 0.14
set chain_stages 0
for {set round 0} {$round < 3} {incr round} {
  set wanted [expr {max(1, round(($core_crossing - $axi_bare) / $stage_delay))}]
  if {$wanted == $chain_stages} break
  for {set stage 1} {$stage <= $chain_stages} {incr stage} {
    set inst [$block findInst clock_axi_delay_$stage]
    set net [[$inst findITerm X] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
  set length [expr {$wanted * $chain_pitch}]
  set turn_x [expr {max($end_x, ($length + $root_x + $end_x) / 2.0)}]
  set chain_net [clock_chain clock_axi_delay $trunk_buffer $axi_net [list $root_x $axi_pin_y \
    $root_x $lane_y $turn_x $lane_y $turn_x [expr {$lane_y + 2 * 3.78}] $end_x [expr {$lane_y + 2 * 3.78}] \
    $end_x $end_y] $wanted]
  foreach iterm $axi_loads {
    $iterm connect $chain_net
  }
  set chain_stages $wanted
  update_routes
  set axi_mean [lindex [arrival_stats [clock_arrivals axi_clk] [dict keys $axi_arrivals] slow] 1]
  set stage_delay [expr {($axi_mean - $axi_bare) / $chain_stages}]
  puts [format "clock: AXI chain of %d buffers, axi_clk flops at %.3f ns against the crossing tap's %.3f ns (slow)" \
    $chain_stages $axi_mean $core_crossing]
}

# Tree figures
# Arrivals are midway between early and late, as the port budgets count them, and the crossing
# skew is the widest gap between any core and any AXI register that exchange data.
set arrivals [clock_arrivals core_clk]
set axi_arrivals [clock_arrivals axi_clk]
set core_side {}
set axi_side {}
foreach {from to} {core_clk axi_clk axi_clk core_clk} {
  foreach iterm [concat {*}[crossing_registers $from $to]] {
    if {[dict exists $arrivals $iterm]} {
      dict set core_side $iterm 1
    } elseif {[dict exists $axi_arrivals $iterm]} {
      dict set axi_side $iterm 1
    }
  }
}
set core_side [dict keys $core_side]
set axi_side [dict keys $axi_side]
set core_flops [flop_pins [dict keys $arrivals]]
set handle [open $out/clock_report.txt w]
foreach corner {slow typ fast} {
  lassign [arrival_stats $arrivals $core_flops $corner] count mean low high
  set line [format "%-5s core_clk %5d flops  insertion %.3f to %.3f ns, mean %.3f ns, skew %.3f ns" \
    $corner $count $low $high $mean [expr {$high - $low}]]
  set flop_mean($corner) $mean
  lassign [arrival_stats $axi_arrivals [dict keys $axi_arrivals] $corner] count mean low high
  append line [format "\n%-5s axi_clk  %5d flops  insertion %.3f to %.3f ns, mean %.3f ns, skew %.3f ns" \
    $corner $count $low $high $mean [expr {$high - $low}]]
  set leads [lmap iterm $sram_clock_pins {expr {$flop_mean($corner) - [dict get $arrivals $iterm $corner]}}]
  append line [format "\n%-5s SRAM clocks %.3f to %.3f ns ahead of the mean core flop" $corner \
    [tcl::mathfunc::min {*}$leads] [tcl::mathfunc::max {*}$leads]]
  lassign [arrival_stats $arrivals $core_side $corner] - core_mean_crossing core_low core_high
  lassign [arrival_stats $axi_arrivals $axi_side $corner] - axi_mean_crossing axi_low axi_high
  set widest [expr {max(abs($core_high - $axi_low), abs($axi_high - $core_low))}]
  append line [format "\n%-5s crossing registers: core mean %.3f ns, AXI mean %.3f ns, means %+.3f ns apart, widest pair %.3f ns" \
    $corner $core_mean_crossing $axi_mean_crossing [expr {$axi_mean_crossing - $core_mean_crossing}] $widest]
  puts $handle $line
  puts "clock: [join [split $line \n] "\nclock: "]"
}
close $handle
report_clock_skew -setup -scenes slow > $out/clock_skew.txt
write_db $out/tree.odb

# Timing repair
# Port budgets count from the mean clock arrival once the tree exists, so the constraints are
# read again before repair. repair_timing stops with EST-0104 on the incremental global routes
# of this session, so it works on placement estimates here and again on global routes in the
# route stage.
global_route -end_incremental
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 0.03
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
report_stage cts
save_stage cts/cts

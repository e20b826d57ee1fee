# Gandak-TRG clock trim on the routed database (frozen design)
# The clock stage sets the AXI chain and the SRAM clock points on estimates. After routing and
# extraction the crossing registers' arrivals and the SRAM leads can drift out of their
# windows, so this stage measures them on the route stage's extraction and corrects them before
# the repair rounds, which then repair the hold and setup that the change moves:
# - The AXI chain takes one buf_16 stage more at its end for each 0.16 ns by which the mean
#   arrival of the AXI crossing registers trails that of the core crossing registers at the slow
#   corner (the chain's stages measured 0.14 to 0.16 ns in the clock stage), or loses its last
#   stage for each 0.16 ns by which it leads. Under half a stage either way it stays as it is.
# - An SRAM clock less than 0.76 ns ahead of the mean core flop at the slow corner takes its
#   buffer's input from the tree point one stage earlier, and one more than 0.94 ns ahead from
#   the output of the nearest clock buffer on its net that drives fewer than 8 pins, as the
#   faster grade's SRAM clock stage does; this view reads 0.03 to 0.05 ns under the project's
#   clock check.
# Only the changed nets are routed again, and every other cell stays where it is.
source flow/gandak_trg/setup.tcl
source flow/lib/common.tcl
source flow/lib/clock_tree.tcl
set_thread_count $threads
set out $::env(BUILD_DIR)/eco
file mkdir $out
set to eco/trim

proc progress {message} {
  puts "trim: [clock format [clock seconds] -format %H:%M:%S] $message"
  flush stdout
}

set ::clock_tree_built 1
load_stage route/route
set_wire_parasitics
apply_dont_use
set_routing_resources
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach corner {slow fast typ} {
  read_spef -corner $corner $::env(BUILD_DIR)/route/$corner.spef
}

# Crossing registers and SRAM leads at the slow corner
proc crossing_means {} {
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
  list [lindex [arrival_stats $arrivals [dict keys $core_side] slow] 1] \
    [lindex [arrival_stats $axi_arrivals [dict keys $axi_side] slow] 1]
}

proc sram_leads {} {
  set arrivals [clock_arrivals core_clk]
  set core_mean [lindex [arrival_stats $arrivals [flop_pins [dict keys $arrivals]] slow] 1]
  set leads {}
  foreach sram [instances_of $::sram_master] {
    dict set leads $sram [expr {$core_mean - [pin_arrival [$sram findITerm A_CLK] core_clk slow]}]
  }
  return $leads
}

lassign [crossing_means] core_crossing axi_crossing
set leads [sram_leads]
progress [format "crossing registers: core %.3f ns, AXI %.3f ns (slow); SRAM clocks %.3f to %.3f ns ahead" \
  $core_crossing $axi_crossing [tcl::mathfunc::min {*}[dict values $leads]] [tcl::mathfunc::max {*}[dict values $leads]]]

proc cell_state {inst} {
  list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]
}
remove_fillers
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [cell_state $inst]
}
set touched {}
global_route -start_incremental

# AXI chain
set stage_delay 0.16
set stages [expr {int(round(($core_crossing - $axi_crossing) / $stage_delay))}]
set last 0
while {[$block findInst clock_axi_delay_[expr {$last + 1}]] ne "NULL"} {
  incr last
}
if {!$last} {
  error "no AXI chain (clock_axi_delay_1) in the routed database"
}
if {$stages > 0} {
  for {set stage 1} {$stage <= $stages} {incr stage} {
    set end [$block findInst clock_axi_delay_$last]
    set end_net [[$end findITerm X] getNet]
    set loads [lmap iterm [$end_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    lassign [$end getLocation] x y
    incr last
    set net [clock_buffer clock_axi_delay_$last [[$end getMaster] getName] \
      [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $end_net]
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $net
    }
    lappend touched $end_net $net
  }
  progress "AXI chain: $stages stages added, now $last"
} elseif {$stages < 0} {
  for {set stage 1} {$stage <= -$stages && $last > 1} {incr stage} {
    set end [$block findInst clock_axi_delay_$last]
    set end_net [[$end findITerm X] getNet]
    set input_net [[$end findITerm A] getNet]
    set loads [lmap iterm [$end_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $input_net
    }
    odb::dbInst_destroy $end
    odb::dbNet_destroy $end_net
    lappend touched $input_net
    incr last -1
  }
  progress "AXI chain: shortened to $last stages"
} else {
  progress "AXI chain: $last stages, kept"
}

# SRAM clocks
set moved 0
dict for {sram lead} $leads {
  if {$lead >= 0.76 && $lead <= 0.94} continue
  set clock_pin [$sram findITerm A_CLK]
  set buffer [[[$clock_pin getNet] getFirstOutput] getInst]
  set input [$buffer findITerm A]
  set old_net [$input getNet]
  if {$lead < 0.76} {
    set path [clock_path_nets $input]
    if {[llength $path] < 2} {
      error "no earlier tree point for [$sram getName]"
    }
    set new_net [lindex $path end-1]
  } else {
    lassign [$buffer getLocation] buffer_x buffer_y
    set new_net ""
    set nearest ""
    foreach load [$old_net getITerms] {
      set stage [$load getInst]
      if {![$load isInputSignal] || $stage eq $buffer || [string match clock_sram_* [$stage getName]]
          || ![string match sg13g2_buf_* [[$stage getMaster] getName]]} continue
      set output [$stage findITerm X]
      if {[$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK"} continue
      set count [llength [lmap iterm [[$output getNet] getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]]
      if {$count >= 8} continue
      lassign [$stage getLocation] x y
      set distance [expr {abs($x - $buffer_x) + abs($y - $buffer_y)}]
      if {$nearest eq "" || $distance < $nearest} {
        set nearest $distance
        set new_net [$output getNet]
      }
    }
    if {$new_net eq ""} {
      error "no later tree point under the fanout limit for [$sram getName]"
    }
  }
  $input disconnect
  $input connect $new_net
  lappend touched $old_net $new_net
  incr moved
  progress [format "%s %.3f ns ahead, %s from %s to %s" [$sram getName] $lead [$buffer getName] \
    [$old_net getName] [$new_net getName]]
}
progress "$moved SRAM clocks moved"

# Legalizing and routing
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
set shifted 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] ne [cell_state $inst]} {
    incr shifted
  }
}
if {$shifted} {
  error "$shifted cells of the routed database moved"
}
foreach net [lsort -unique $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
set route_options [list -output_drc $out/trim.route_drc.rpt -verbose 1]
detailed_route {*}$route_options
set antenna_rounds 0
while {[check_antennas -report_file $out/trim.antennas.txt] && $antenna_rounds < 3} {
  incr antenna_rounds
  progress "antenna round $antenna_rounds"
  repair_antennas
  detailed_route {*}$route_options
}
set antennas [check_antennas -report_file $out/trim.antennas.txt]
set handle [open $out/trim.route_drc.rpt]
set markers [regexp -all -line {^\s*violation type:} [read $handle]]
close $handle
progress "detailed route done, $markers router markers, antenna check $antennas"
if {$markers || $antennas} {
  error "routing left $markers markers and $antennas antenna faults"
}
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

# Extraction for the first round to start from. Max and min RC scale the kit's nominal
# capacitance by 12% and keep its resistance, as sign-off's corners do; adjust_rc scales the
# values of the extraction, not those of its own last call, so each corner takes its factor as
# it is.
save_stage $to
define_process_corner -ext_model_index 0 $rcx_rules
extract_parasitics -ext_model_file $rcx_rules
foreach {corner factor} {slow 1.12 fast 0.88 typ 1.0} {
  adjust_rc -res_factor 1.0 -cc_factor $factor -gndc_factor $factor
  write_spef $::env(BUILD_DIR)/$to.$corner.spef
}
foreach corner {slow fast typ} {
  read_spef -corner $corner $::env(BUILD_DIR)/$to.$corner.spef
}
lassign [crossing_means] core_crossing axi_crossing
set leads [sram_leads]
progress [format "after: crossing registers: core %.3f ns, AXI %.3f ns (slow); SRAM clocks %.3f to %.3f ns ahead; setup %.3f ns (slow), hold %.3f ns (fast)" \
  $core_crossing $axi_crossing [tcl::mathfunc::min {*}[dict values $leads]] [tcl::mathfunc::max {*}[dict values $leads]] \
  [sta::worst_slack -max -scene slow] [sta::worst_slack -min -scene fast]]

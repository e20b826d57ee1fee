# Gandak-TRG faster grade: SRAM clocks on the routed database
source flow/gandak_trg_mu4/setup.tcl
source flow/lib/clock_tree.tcl
set_thread_count $threads
set out $::env(BUILD_DIR)/eco
set ::clock_tree_built 1

load_stage eco/eco
set_wire_parasitics
apply_dont_use
set_routing_resources
set block [ord::get_db_block]
foreach corner {slow fast typ} {
  read_spef -corner $corner $::env(BUILD_DIR)/eco/eco.$corner.spef
}

# Leads at the slow corner
# The clock stage chooses each SRAM's tree point on estimates, and extraction can leave a lead
# short or long. This view reads 0.03 to 0.05 ns under the clock check's, so a clock under
# 0.76 ns here takes its buffer's input from the tree point one stage earlier, and one over
# 0.94 ns from the point one stage later: the output of the clock buffer on its net nearest to
# the SRAM's buffer that leads on to registers, about 0.1 to 0.17 ns. A later point whose net
# would then drive more than the fanout limit of 8 is not taken, and the stage stops.
set arrivals [clock_arrivals core_clk]
set flops {}
foreach iterm [dict keys $arrivals] {
  if {![[$iterm getInst] isBlock]} {
    lappend flops $iterm
  }
}
set core_mean [lindex [arrival_stats $arrivals $flops slow] 1]
set moved {}
global_route -start_incremental
foreach sram [instances_of $sram_master] {
  set clock_pin [$sram findITerm A_CLK]
  set lead [expr {$core_mean - [pin_arrival $clock_pin core_clk slow]}]
  set buffer [[[$clock_pin getNet] getFirstOutput] getInst]
  puts [format "sram_clock: %s %.3f ns ahead (slow), buffer %s" [$sram getName] $lead [$buffer getName]]
  if {$lead >= 0.76 && $lead <= 0.94} continue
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
      set loads [llength [lmap iterm [[$output getNet] getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]]
      if {$loads >= 8} continue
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
  foreach net [list $old_net $new_net] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  lappend moved [$sram getName]
  puts "sram_clock: [$buffer getName] from [$old_net getName] to [$new_net getName]"
}
global_route -end_incremental

# Detailed route
set route_options [list -output_drc $out/sram_clock.route_drc.rpt -verbose 1]
detailed_route {*}$route_options
set antennas [check_antennas -report_file $out/sram_clock.antennas.txt]
set handle [open $out/sram_clock.route_drc.rpt]
set markers [regexp -all -line {^\s*violation type:} [read $handle]]
close $handle
puts "sram_clock: [llength $moved] SRAM clocks moved, $markers router markers, antenna check $antennas"
if {$markers || $antennas} {
  error "routing left $markers markers and $antennas antenna faults"
}
save_stage eco/sram_clock

# Extraction as sign-off's corners
define_process_corner -ext_model_index 0 $rcx_rules
extract_parasitics -ext_model_file $rcx_rules
# adjust_rc scales the values of the last extraction, not those of its own last call, so each
# corner takes its factor as it is.
foreach {corner factor} $grade_rc_scale {
  adjust_rc -res_factor 1.0 -cc_factor $factor -gndc_factor $factor
  write_spef $::env(BUILD_DIR)/eco/sram_clock.$corner.spef
}
foreach corner {slow fast typ} {
  read_spef -corner $corner $::env(BUILD_DIR)/eco/sram_clock.$corner.spef
}
set arrivals [clock_arrivals core_clk]
foreach sram [instances_of $sram_master] {
  puts [format "sram_clock: after, %s %.3f ns ahead (slow)" [$sram getName] \
    [expr {$core_mean - [pin_arrival [$sram findITerm A_CLK] core_clk slow]}]]
}
set figures [report_stage eco]
file rename -force $out/summary.txt $out/sram_clock.summary.txt
puts "sram_clock: done: [join $figures { }]"

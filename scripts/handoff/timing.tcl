# Worst paths of one database at one corner in one mode, with its timing model and SDC
source scripts/handoff/load.tcl

# Annotation
# A driver without parasitics would be timed without wire, so the session stops on one. Inputs
# that nothing reads (the word address bits 1:0) have no wire and are left out.
report_parasitic_annotation -report_unannotated > $reports/annotation_${mode}_$corner.txt
set handle [open $reports/annotation_${mode}_$corner.txt]
set annotation [read $handle]
close $handle
set block [ord::get_db_block]
set unannotated {}
foreach {- name} [regexp -all -inline -line {^ (\S+)$} $annotation] {
  set bterm [$block findBTerm $name]
  if {$bterm ne "NULL" && ([$bterm getNet] eq "NULL" || ![llength [[$bterm getNet] getITerms]])} continue
  lappend unannotated $name
}
if {[llength $unannotated]} {
  error "[llength $unannotated] drivers without parasitics, see $reports/annotation_${mode}_$corner.txt"
}

# Worst paths
set name ${mode}_$corner
report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 3 \
  > $reports/setup_$name.txt
report_checks -path_delay min -format full_clock_expanded -fields {slew cap fanout} -digits 3 \
  > $reports/hold_$name.txt

# Paths between the clocks
# Any offset between the rising edges at the two clock pins comes off these paths' slack.
set crossing_hold {}
set handle [open $reports/crossing_$name.txt w]
foreach {from to} {core_clk axi_clk axi_clk core_clk} {
  foreach delay {max min} {
    set path [lindex [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $delay] 0]
    set slack [get_property $path slack]
    puts $handle [format "%-8s to %-8s %-5s slack %7.3f ns  %s to %s" $from $to [expr {$delay eq "max" ? "setup" : "hold"}] \
      $slack [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    if {$delay eq "min"} {
      lappend crossing_hold $slack
    }
  }
}
close $handle
report_checks -path_delay min -from [get_clocks core_clk] -to [get_clocks axi_clk] -format full_clock_expanded \
  -digits 3 >> $reports/crossing_$name.txt
report_checks -path_delay min -from [get_clocks axi_clk] -to [get_clocks core_clk] -format full_clock_expanded \
  -digits 3 >> $reports/crossing_$name.txt

set summary [format "%-6s %-5s %8.3f %10.3f %8.3f %10.3f %8.3f" $mode $corner \
  [sta::worst_slack -max] [sta::total_negative_slack -max] \
  [sta::worst_slack -min] [sta::total_negative_slack -min] [tcl::mathfunc::min {*}$crossing_hold]]
set handle [open $reports/summary_$name.txt w]
puts $handle $summary
close $handle

# SDC
# The SDC of each mode is written once, from the slow corner, and holds the reference registers
# that the sign-off SDC chose there.
if {$corner eq "slow"} {
  write_sdc -no_timestamp $out/$design.$mode.sdc
}
puts "handoff: $summary"

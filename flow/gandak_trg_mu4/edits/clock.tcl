# Grade edits of the clock tree stage

# SRAM clock lead
# Extracted at the updated capacitance and sign-off's corner scaling, the first grade run's SRAM
# clocks came 0.85 to 1.01 ns ahead of the flops at the slow corner for a 0.9 ns aim, so the
# grade aims 0.03 ns lower.
grade_edit "set sram_lead 0.9\n" "set sram_lead 0.87\n"

# Reset synchronizer
# The core reset's synchronizer launches into the AXI interface, so it hangs on the crossing
# tap. Placed in the hub, 2 mm from the other crossing registers, its clock came 0.27 ns after
# theirs at extraction in the first grade run, so both its flops move beside the AXI register
# that it feeds before the taps are built.
grade_edit "# Crossing registers\n" {# Reset synchronizer beside the AXI interface
set anchor [$block findInst s_axi_arready_reg]
lassign [$anchor getLocation] anchor_x anchor_y
foreach name {u_core_reset.stage1_reg u_core_reset.stage2_reg} offset {-20 -10} {
  set flop [$block findInst $name]
  $flop setLocation [expr {$anchor_x + $offset * $dbu}] $anchor_y
}
detailed_placement
check_placement -verbose

# Crossing registers
}

# AXI chain
# At extraction the first grade run's crossing registers came 0.13 ns later against the AXI
# flops than this stage's estimate had them (0.03 ns early before, 0.16 ns after), so the chain
# aims that much later.
grade_edit "set core_crossing \[lindex \[arrival_stats \$arrivals \$sinks(crossing) slow\] 1\]\n" \
  "set core_crossing \[expr {\[lindex \[arrival_stats \$arrivals \$sinks(crossing) slow\] 1\] + 0.13}\]\n"

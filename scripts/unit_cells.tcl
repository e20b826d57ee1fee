# Standard cells per design unit, run as: yosys -c scripts/unit_cells.tcl
package require json
yosys -import

source flow/gandak_trg/setup.tcl
set cell_liberty [lindex $liberty(slow) 0]
if {[info exists ::env(UNIT_LIBERTY)]} {
  set cell_liberty $::env(UNIT_LIBERTY)
}
set out $::env(UNIT_OUT)
file mkdir $out
file delete $out/unit_cells.txt

# Sources from the design description
set design_json $::env(DESIGN_JSON)
if {![file isfile $design_json]} {
  error "no design file $design_json"
}
set handle [open $design_json]
set description [json::json2dict [read $handle]]
close $handle
set defines {}
foreach name [dict get $description inc] {
  lappend defines -I $name
}
if {[dict exists $description defines] && [dict get $description defines] ne "null"} {
  dict for {name value} [dict get $description defines] {
    lappend defines -D $name=$value
  }
}

# Flow settings of the design
# The grade's settings add the banned cells to synth_dont_use. The SRAM view is the same in both.
source [dict get $description flow config]
read_liberty -lib $cell_liberty
read_liberty -lib [lindex $liberty(slow) 1]
read_slang --keep-hierarchy --top $design {*}$defines {*}[dict get $description files]
hierarchy -check -top $design
chformal -remove

# Generic synthesis, hierarchy kept
yosys proc
setattr -set keep 1 w:core_reset_* %ci1 t:\$dff %i
synth -top $design -noabc
opt_clean -purge

# Group selects
# UNIT_MUX4=1 or 0 chooses the mux4 cover, which by default is used for design.json only.
set mux4 [expr {[info exists ::env(UNIT_MUX4)] ? $::env(UNIT_MUX4) : [file tail $design_json] eq "design.json"}]
if {$mux4} {
  muxcover -mux4
  techmap -map [file normalize flow/gandak_trg/mux4_map.v]
}

# Flops and logic
set dont_use_args {}
foreach pattern $synth_dont_use {
  lappend dont_use_args -dont_use $pattern
}
dfflibmap -liberty $cell_liberty {*}$dont_use_args
opt
setundef -zero
set constraints $out/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell $abc_driver"
puts $handle "set_load $abc_load"
close $handle
abc -script [file normalize flow/gandak_trg/abc.script] -liberty $cell_liberty {*}$dont_use_args \
  -constr $constraints -D $abc_period_ps
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf sg13g2_buf_2 A X
check -assert -mapped

# Cells of each module
tee -q -o $out/stat.json stat -json
set handle [open $out/stat.json]
set modules [dict get [json::json2dict [read $handle]] modules]
close $handle

# Units
# read_slang keeps the hierarchy as one module per instance (gt_lane$gandak_trg.u_slot0.u_lane_first),
# so modules are grouped by the name before the "$". Per-instance synthesis can differ by a few
# cells between copies, and the table then gives the range.
proc add_unit {module copies} {
  global modules units
  set own {logic 0 flops 0 buffers 0}
  dict for {type count} [dict get $modules $module num_cells_by_type] {
    if {![string is integer -strict $count]} {
      error "count '$count' of $type in $module is not a number"
    }
    switch -glob $type {
      sg13g2_buf_* { dict incr own buffers $count }
      sg13g2_tie* - RM_IHPSG13_* {}
      sg13g2_* {
        dict incr own logic $count
        if {[string match sg13g2_*df* $type]} {
          dict incr own flops $count
        }
      }
      default {
        if {![dict exists $modules \\$type]} {
          error "unmapped cell $type in $module"
        }
        add_unit \\$type [expr {$copies * $count}]
      }
    }
  }
  set unit [lindex [split [string trimleft $module \\] \$] 0]
  dict update units $unit entry {
    dict incr entry instances $copies
    dict for {group count} $own {
      dict lappend entry $group $count
      dict incr entry all_$group [expr {$count * $copies}]
    }
  }
}
if {![dict exists $modules \\$design]} {
  error "no module $design in the statistics"
}
set units {}
add_unit \\$design 1

# Table
# Logic cells leave out buffers and ties, as the flow's cell counts do.
set rows {}
dict for {unit entry} $units {
  set row [list $unit [dict get $entry instances]]
  foreach group {logic flops buffers} {
    set values [lsort -integer -unique [dict get $entry $group]]
    lappend row [join [lsort -integer -unique [list [lindex $values 0] [lindex $values end]]] -]
  }
  foreach group {logic flops buffers} {
    lappend row [dict get $entry all_$group]
  }
  lappend rows $row
}
set rows [lsort -integer -decreasing -index 5 $rows]
set totals {0 0 0}
set handle [open $out/unit_cells.txt w]
puts $handle "# standard cells per design unit, written by scripts/unit_cells.tcl from $design_json"
set line "%-20s %9s %11s %11s %11s %9s %9s %9s"
puts $handle [format "#$line" unit instances logic flops buffers all_logic all_flops all_buffers]
foreach row $rows {
  puts $handle [format " $line" {*}$row]
  set totals [lmap total $totals count [lrange $row 5 7] {expr {$total + $count}}]
}
puts $handle [format " $line" total - - - - {*}$totals]
close $handle
puts "unit_cells: [lindex $totals 0] logic cells over all units in $out/unit_cells.txt"
puts "unit_cells: the flow's flat synthesis gives a different count, because flattening optimizes across units"

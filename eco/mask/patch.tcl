# Gandak-TRG release 1.3: the hot-tile mask patched into release 1.2's grade final database
source flow/gandak_trg_mu4/setup.tcl
source flow/lib/clock_tree.tcl
set_thread_count $threads
set out $::env(BUILD_DIR)/eco
file mkdir $out
set round patch

proc progress {message} {
  puts "eco: [clock format [clock seconds] -format %H:%M:%S] patch: $message"
  flush stdout
}

set ::clock_tree_built 1
read_db $::env(MASK_START)
read_liberties
read_constraints
set_wire_parasitics
apply_dont_use
set_routing_resources
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Cells and connections before the change
proc cell_state {inst} {
  list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]
}

proc net_pins {net} {
  lsort [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
}

proc drives_nothing {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net ne "NULL" && ([llength [$net getBTerms]] || [llength [$net getITerms]] > 1)} {
      return 0
    }
  }
  return 1
}

remove_fillers
set idle_before [dict create]
foreach inst [$block getInsts] {
  if {[drives_nothing $inst]} {
    dict set idle_before [$inst getName] 1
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

# Netlist edits
proc master {name} {
  set master [$::db findMaster $name]
  if {$master eq "NULL"} {
    error "the library has no $name"
  }
  return $master
}

proc start_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "the start database has no $name"
  }
  return $inst
}

proc net_of {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "[$inst getName]/$pin is not connected"
  }
  return $net
}

proc output_pin {master} {
  foreach mterm [$master getMTerms] {
    if {[$mterm getIoType] eq "OUTPUT" && [$mterm getSigType] eq "SIGNAL"} {
      return [$mterm getName]
    }
  }
  error "[$master getName] has no output"
}

# A new cell with its inputs, driving a new net of its own name, which it returns. The cell
# is placed later, beside the pins it connects.
set new_cells {}
proc new_cell {master_name name pins} {
  set inst [odb::dbInst_create $::block [master $master_name] $name]
  lappend ::new_cells $inst
  foreach {pin net} $pins {
    [$inst findITerm $pin] connect $net
  }
  set output [odb::dbNet_create $::block ${name}_net]
  [$inst findITerm [output_pin [$inst getMaster]]] connect $output
  return $output
}

# A register's output by the register's name, or else by the name of the net it drives, since
# synthesis names a register after one of its output nets (u_axi_frontend.write_address[0]_reg
# drives write_address[0]).
proc q {name} {
  if {[$::block findInst $name] ne "NULL"} {
    return [net_of [$::block findInst $name] Q]
  }
  set net [$::block findNet [string range $name 0 end-4]]
  if {$net eq "NULL" || [$net getFirstOutput] eq "NULL" || ![is_register [[$net getFirstOutput] getInst]]} {
    error "the start database has no register $name"
  }
  dict set ::renamed $name [[[$net getFirstOutput] getInst] getName]
  return $net
}

# A gate in front of a register's data pin, which takes the old data net as one of its inputs
proc data_gate {register master pins} {
  set inst [start_inst $register]
  set data [net_of $inst D]
  set pins [lmap item $pins {expr {$item eq "old" ? $data : $item}}]
  set name mask_[string map {\\ "" [ _ ] _ . _} $register]
  set output [new_cell $master $name $pins]
  [$inst findITerm D] disconnect
  [$inst findITerm D] connect $output
  return $output
}

set renamed [dict create]

# Cones from the patched RTL's netlist
# scripts/mask_patch.py lists the mask gates' enables and the mask flops' data with every cell
# between them and the registers and ports that the start database shares.
set handle [open $out/cones.tcl]
set cones [split [read $handle] "\n"]
close $handle
set cone_cells 0
proc reference {item} {
  lassign $item kind name
  switch $kind {
    net {
      set net [$::block findNet $name]
    }
    register {
      set net [q $name]
    }
    port {
      set net [[$::block findBTerm $name] getNet]
    }
    default {
      error "the cones hold a $kind, which the patch does not take"
    }
  }
  if {$net eq "NULL"} {
    error "no net for $item"
  }
  return $net
}
foreach line $cones {
  if {[lindex $line 0] ne "cell"} continue
  lassign $line - name master pin net
  set inst [odb::dbInst_create $block [master $master] $name]
  lappend new_cells $inst
  [$inst findITerm $pin] connect [odb::dbNet_create $block $net]
  incr cone_cells
}
foreach line $cones {
  if {[lindex $line 0] ne "cell"} continue
  lassign $line - name master pin net inputs
  set inst [$block findInst $name]
  foreach {input item} $inputs {
    [$inst findITerm $input] connect [reference $item]
  }
}

# Mask gates and flops
# One gate per byte. The flops are the start design's scan flop, so their scan pins are joined
# once they are placed.
set reference_gate [start_inst {u_register_file.g_counter\[0\].u_gate.u_gate}]
set reference_flop [start_inst {hub_rsp_data\[0\]_reg}]
foreach line $cones {
  switch [lindex $line 0] {
    gate {
      lassign $line - name index enable
      set gate [odb::dbInst_create $block [master sg13g2_slgcp_1] $name]
      lappend new_cells $gate
      set mask_gate($index) $gate
      [$gate findITerm GATE] connect [reference $enable]
      [$gate findITerm SCE] connect [net_of $reference_gate SCE]
      [$gate findITerm CLK] connect [net_of $reference_gate CLK]
      set clock [odb::dbNet_create $block "u_register_file.g_tile_mask\\\[$index\\\].mask_clk"]
      $clock setSigType CLOCK
      [$gate findITerm GCLK] connect $clock
    }
    flop {
      lassign $line - name index byte data
      set flop [odb::dbInst_create $block [master sg13g2_sdfrbpq_1] $name]
      lappend new_cells $flop
      set mask_flop($index) $flop
      set mask_byte($index) $byte
      [$flop findITerm D] connect [reference $data]
      foreach pin {SCE RESET_B} {
        [$flop findITerm $pin] connect [net_of $reference_flop $pin]
      }
      [$flop findITerm Q] connect [odb::dbNet_create $block "tile_mask\\\[$index\\\]"]
    }
  }
}
foreach index [array names mask_flop] {
  [$mask_flop($index) findITerm CLK] connect [net_of $mask_gate($mask_byte($index)) GCLK]
}
progress "$cone_cells cone cells, [array size mask_gate] mask gates and [array size mask_flop] mask flops added"
dict for {name start} $renamed {
  progress "register $name is $start in the start database"
}

# Tile inputs of the decision
# Each head entry flop feeds the decision and, through its scan pin, the next flop of its
# chain. A nor2b in front of the decision's pins passes the tile where its mask bit is 0.
for {set tile 0} {$tile < 96} {incr tile} {
  set head [q "head_tile\\\[$tile\\\]_reg"]
  set loads [lmap iterm [$head getITerms] {
    expr {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "SCD" ? $iterm : [continue]}
  }]
  set masked [new_cell sg13g2_nor2b_1 mask_tile_$tile [list A [net_of $mask_flop($tile) Q] B_N $head]]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $masked
  }
}
progress "96 tile gates at the decision's input"

# Answer of the register file
# The hub's response register takes the read data of the three mask words besides what it took
# before, and ID[15:8] becomes 2: bit 8 drops the identification term unless slot 2 answers,
# and bit 9 gains it.
foreach bit {0 1 2 3 4 5 6 7 8} {
  set cmd_index($bit) [q "hub_cmd_index\\\[$bit\\\]_reg"]
}
set valid [q hub_cmd_valid_reg]
set upper_zero [new_cell sg13g2_nor4_1 mask_answer_upper_zero [list A $cmd_index(8) B $cmd_index(7) C $cmd_index(6) D $cmd_index(5)]]
set read_zero [new_cell sg13g2_nor3_1 mask_answer_read_zero [list A $cmd_index(4) B [q hub_cmd_table_reg] C [q hub_cmd_write_reg]]]
set word_base [new_cell sg13g2_and4_1 mask_answer_word_base [list A $upper_zero B $read_zero C $cmd_index(3) D $cmd_index(2)]]
set word_read [new_cell sg13g2_and2_1 mask_answer_word_read [list A $word_base B $valid]]
set select(0) [new_cell sg13g2_and2_1 mask_answer_select_0 [list A $word_read \
  B [new_cell sg13g2_nor2_1 mask_answer_low_0 [list A $cmd_index(1) B $cmd_index(0)]]]]
set select(1) [new_cell sg13g2_and2_1 mask_answer_select_1 [list A $word_read \
  B [new_cell sg13g2_nor2b_1 mask_answer_low_1 [list A $cmd_index(1) B_N $cmd_index(0)]]]]
set select(2) [new_cell sg13g2_and2_1 mask_answer_select_2 [list A $word_read \
  B [new_cell sg13g2_nor2b_1 mask_answer_low_2 [list A $cmd_index(0) B_N $cmd_index(1)]]]]
set low_zero [new_cell sg13g2_nor4_1 mask_answer_low_zero [list A $cmd_index(3) B $cmd_index(2) C $cmd_index(1) D $cmd_index(0)]]
set not_id_read [new_cell sg13g2_nand4_1 mask_answer_not_id [list A $upper_zero B $read_zero C $low_zero D $valid]]
set id_read [new_cell sg13g2_inv_1 mask_answer_id [list A $not_id_read]]
for {set bit 0} {$bit < 32} {incr bit} {
  set pair [new_cell sg13g2_a22oi_1 mask_answer_pair_$bit [list A1 $select(0) A2 [net_of $mask_flop($bit) Q] \
    B1 $select(1) B2 [net_of $mask_flop([expr {$bit + 32}]) Q]]]
  set third [new_cell sg13g2_nand2_1 mask_answer_third_$bit [list A $select(2) B [net_of $mask_flop([expr {$bit + 64}]) Q]]]
  set register "hub_rsp_data\\\[$bit\\\]_reg"
  if {$bit == 8} {
    set slot2 [new_cell sg13g2_nand2b_1 mask_answer_slot2_8 [list A_N [q "slot2_rsp_data\\\[8\\\]_reg"] B $id_read]]
    set data [net_of [start_inst $register] D]
    set kept [new_cell sg13g2_and2_1 mask_answer_kept_8 [list A $data B $slot2]]
    set inst [start_inst $register]
    set output [new_cell sg13g2_nand3b_1 mask_answer_join_8 [list A_N $kept B $pair C $third]]
    [$inst findITerm D] disconnect
    [$inst findITerm D] connect $output
    continue
  }
  if {$bit == 9} {
    set third [new_cell sg13g2_and2_1 mask_answer_id_9 [list A $third B $not_id_read]]
  }
  data_gate $register sg13g2_nand3b_1 [list A_N old B $pair C $third]
}
progress "answer terms of the mask words and the identification at hub_rsp_data"

# Table engine decode
# Word offsets 12 to 14 were unknown registers, answered DECERR at once. Where such an access
# is taken they become register commands: ack stays low, busy rises, a command goes east and
# the answer fields hold. Elsewhere every register keeps its old next state.
proc offset_match {prefix address} {
  for {set bit 0} {$bit < 14} {incr bit} {
    set a($bit) [q "$address\\\[$bit\\\]_reg"]
  }
  set high [new_cell sg13g2_nor4_1 ${prefix}_high [list A $a(13) B $a(12) C $a(11) D $a(10)]]
  set middle [new_cell sg13g2_nor4_1 ${prefix}_middle [list A $a(9) B $a(8) C $a(7) D $a(6)]]
  set low [new_cell sg13g2_nor2_1 ${prefix}_low [list A $a(5) B $a(4)]]
  set ones [new_cell sg13g2_and2_1 ${prefix}_ones [list A $a(3) B $a(2)]]
  set not_three [new_cell sg13g2_nand2_1 ${prefix}_not_three [list A $a(1) B $a(0)]]
  set miss [new_cell sg13g2_nand4_1 ${prefix}_miss [list A $high B $middle C $low D $ones]]
  return [new_cell sg13g2_nor2b_1 ${prefix}_match [list A $miss B_N $not_three]]
}
set request_write [q req_write_reg]
set offset [new_cell sg13g2_mux2_1 mask_engine_offset [list A0 [offset_match mask_engine_read read_address] \
  A1 [offset_match mask_engine_write u_axi_frontend.write_address] S $request_write]]
set free [new_cell sg13g2_nor3_1 mask_engine_free [list A [q ack_reg] B [q u_table_engine.busy_reg] C [q core_reset_engine_reg]]]
set taken [new_cell sg13g2_and4_1 mask_engine_taken [list A [q req_reg] B [q core_alive_reg] C $free D $offset]]
set not_taken [new_cell sg13g2_nand4_1 mask_engine_not_taken [list A [q req_reg] B [q core_alive_reg] C $free D $offset]]
data_gate ack_reg sg13g2_and2_1 [list A old B $not_taken]
data_gate u_table_engine.busy_high_half_reg sg13g2_and2_1 [list A old B $not_taken]
data_gate u_table_engine.busy_reg sg13g2_or2_1 [list A old B $taken]
data_gate engine_cmd_valid_reg sg13g2_or2_1 [list A old B $taken]
for {set bit 0} {$bit < 2} {incr bit} {
  set register "ack_response\\\[$bit\\\]_reg"
  data_gate $register sg13g2_mux2_1 [list A0 old A1 [q $register] S $taken]
}
for {set bit 0} {$bit < 32} {incr bit} {
  set register "ack_data\\\[$bit\\\]_reg"
  data_gate $register sg13g2_mux2_1 [list A0 old A1 [q $register] S $taken]
}

# Byte strobes 1 to 3 of a register command, in command data bits 33 to 35, which carry write
# data on table commands
set table [new_cell sg13g2_mux2_1 mask_engine_table [list A0 [q "read_address\\\[13\\\]_reg"] \
  A1 [q "u_axi_frontend.write_address\\\[13\\\]_reg"] S $request_write]]
foreach bit {1 2 3} {
  set strobe [new_cell sg13g2_nor2b_1 mask_engine_strobe_$bit [list A $table B_N [q "u_axi_frontend.write_strobe\\\[$bit\\\]_reg"]]]
  data_gate "engine_cmd_data\\\[[expr {32 + $bit}]\\\]_reg" sg13g2_or2_1 [list A old B $strobe]
}
progress "table engine decode of word offsets 12 to 14 and byte strobes in command data bits 33 to 35"

# Start cells left driving nothing
# Only cells that drove something at the start count, so a cell that the start database already
# left unloaded stays as it was.
set removed {}
for {set pass 0} {$pass < 10} {incr pass} {
  set dead {}
  foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]] || [dict exists $idle_before [$inst getName]]} continue
    if {[is_register $inst] || [string match sg13g2_tie* [[$inst getMaster] getName]]} continue
    if {[drives_nothing $inst]} {
      lappend dead $inst
    }
  }
  if {![llength $dead]} break
  foreach inst $dead {
    lappend removed [$inst getName]
    set nets [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" ? [$iterm getNet] : [continue]}}]
    odb::dbInst_destroy $inst
    foreach net $nets {
      odb::dbNet_destroy $net
    }
  }
}
set handle [open $out/removed_cells.txt w]
puts $handle [join $removed "\n"]
close $handle
progress "[llength $removed] start cells left driving nothing removed"

# Places
# A new cell goes to the mean of the pins it connects, start cells' and new cells' alike, found
# in a few passes. The mask flops sit at their tile gates, and each gate amid its eight flops.
proc pin_place {iterm} {
  set inst [$iterm getInst]
  if {[info exists ::target($inst)]} {
    return $::target($inst)
  }
  if {[dict exists $::before [$inst getName]]} {
    lassign [$iterm getAvgXY] - x y
    return [list $x $y]
  }
  return {}
}
foreach inst $new_cells {
  set target($inst) {}
}
for {set pass 0} {$pass < 12} {incr pass} {
  foreach inst $new_cells {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
      foreach other [$net getITerms] {
        if {[$other getInst] eq $inst} continue
        set place [pin_place $other]
        if {[llength $place]} {
          lappend xs [lindex $place 0]
          lappend ys [lindex $place 1]
        }
      }
    }
    if {[llength $xs]} {
      set target($inst) [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
    }
  }
  for {set tile 0} {$tile < 96} {incr tile} {
    set target($mask_flop($tile)) $target([$block findInst mask_tile_$tile])
  }
  foreach index [array names mask_gate] {
    set xs {}
    set ys {}
    foreach tile [array names mask_flop] {
      if {$mask_byte($tile) == $index} {
        lappend xs [lindex $target($mask_flop($tile)) 0]
        lappend ys [lindex $target($mask_flop($tile)) 1]
      }
    }
    set target($mask_gate($index)) [list [expr {[tcl::mathop::+ {*}$xs] / 8}] [expr {[tcl::mathop::+ {*}$ys] / 8}]]
  }
}
foreach inst $new_cells {
  if {![llength $target($inst)]} {
    error "[$inst getName] has no place"
  }
  lassign $target($inst) x y
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
}

# Nearest copies
# A start net that a new cell reads may be buffered on its way; the cell takes the copy whose
# driver is nearest, so that a new load does not pull a long wire back to the root.
proc copies {net} {
  set found [list $net]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[lsearch -exact $::new_cells $inst] >= 0 || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
    lappend found {*}[copies [net_of $inst X]]
  }
  return $found
}
set moved_loads 0
foreach inst $new_cells {
  lassign [$inst getLocation] x y
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [[$iterm getMTerm] getName] in {SCD SCE RESET_B}} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [lsearch -exact $new_cells [$driver getInst]] >= 0} continue
    set best $net
    set distance inf
    foreach copy [copies $net] {
      lassign [[$copy getFirstOutput] getAvgXY] - cx cy
      set d [expr {abs($cx - $x) + abs($cy - $y)}]
      if {$d < $distance} {
        set distance $d
        set best $copy
      }
    }
    if {$best ne $net} {
      $iterm disconnect
      $iterm connect $best
      incr moved_loads
    }
  }
}
progress "$moved_loads new loads moved to a nearer buffered copy of their start net"

# Scan, test and reset pins of the new cells from their nearest start neighbours
set start_gates {}
set start_flops {}
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} continue
  switch -glob [[$inst getMaster] getName] {
    sg13g2_slgcp_1 { lappend start_gates [list $inst {*}[$inst getLocation]] }
    sg13g2_sdfrbpq_* { lappend start_flops [list $inst {*}[$inst getLocation]] }
  }
}
proc nearest_pin {inst candidates pin} {
  lassign [$inst getLocation] x y
  set best ""
  set distance inf
  foreach item $candidates {
    lassign $item other ox oy
    set d [expr {abs($ox - $x) + abs($oy - $y)}]
    if {$d < $distance} {
      set distance $d
      set best $other
    }
  }
  return [net_of $best $pin]
}
foreach index [array names mask_gate] {
  set gate $mask_gate($index)
  [$gate findITerm SCE] disconnect
  [$gate findITerm SCE] connect [nearest_pin $gate $start_gates SCE]
}
foreach tile [array names mask_flop] {
  set flop $mask_flop($tile)
  foreach pin {SCE RESET_B} {
    [$flop findITerm $pin] disconnect
    [$flop findITerm $pin] connect [nearest_pin $flop $start_flops $pin]
  }
}

# Mask clocks
# The gates take two leaf buffers of their own, six gates each, fed from the hub's branch net
# nearest to them. Hung from the existing leaves instead (run mask2), four gates per leaf made
# leaf 29 slower by 87 ps, and with it the map buffer's pin entry gate, whose 224 flops then
# clocked 0.25 ns later and took 349 hold buffers on the map ports' paths. The branch net
# moves less, though its slew still moves the pin entry by 0.21 ns (run mask3), and the root
# net of the tap moved the hub against the slots (run mask4). The gates' flops arrive early
# against the hub's flops, as any gated branch did before release 1.2's clock stage balanced
# it, so each gate takes buf_4 stages behind it, set from the timer's arrivals at the slow
# corner as that stage sets them.
set branches {}
foreach net [$block getNets] {
  if {[string match clknet_*_clock_tap_hub_net [$net getName]] && ![string match clknet_leaf_* [$net getName]]} {
    set loads [llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? 1 : [continue]}}]]
    if {$loads <= 6} {
      lappend branches $net
    }
  }
}
set gates_by_x [lsort -integer -index 1 [lmap index [array names mask_gate] {
  list $index [lindex [$mask_gate($index) getLocation] 0]
}]]
set leaf_groups [list [lrange $gates_by_x 0 5] [lrange $gates_by_x 6 11]]
set leaf 0
foreach group $leaf_groups {
  set xs {}
  set ys {}
  foreach item $group {
    lassign [$mask_gate([lindex $item 0]) getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  set best ""
  set distance inf
  foreach net $branches {
    lassign [[$net getFirstOutput] getAvgXY] - bx by
    set d [expr {abs($bx - $x) + abs($by - $y)}]
    if {$d < $distance} {
      set distance $d
      set best $net
    }
  }
  set leaf_net [clock_buffer mask_clock_leaf_$leaf sg13g2_buf_4 [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $best]
  foreach item $group {
    set index [lindex $item 0]
    [$mask_gate($index) findITerm CLK] disconnect
    [$mask_gate($index) findITerm CLK] connect $leaf_net
    set hang($index) "mask_clock_leaf_$leaf from [$best getName]"
  }
  lappend new_cells [$block findInst mask_clock_leaf_$leaf]
  incr leaf
}

proc set_mask_delay {index stages} {
  global block dbu mask_gate
  set pins [mask_flop_pins $index]
  foreach iterm $pins {
    $iterm disconnect
  }
  for {set stage 1} {[set inst [$block findInst mask_clock_delay_${index}_$stage]] ne "NULL"} {incr stage} {
    set net [net_of $inst X]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
  set gate $mask_gate($index)
  lassign [$gate getLocation] x y
  set net [net_of $gate GCLK]
  for {set stage 1} {$stage <= $stages} {incr stage} {
    set net [clock_buffer mask_clock_delay_${index}_$stage sg13g2_buf_4 [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $net]
  }
  foreach iterm $pins {
    $iterm connect $net
  }
}

proc mask_flop_pins {index} {
  lmap tile [array names ::mask_flop] {
    expr {$::mask_byte($tile) == $index ? [$::mask_flop($tile) findITerm CLK] : [continue]}
  }
}

estimate_parasitics -placement
set hub_pins [flop_pins [clock_tree_sinks [$block findNet clock_tap_hub_net]]]
set mask_pins {}
foreach index [array names mask_gate] {
  lappend mask_pins {*}[mask_flop_pins $index]
}
set hub_pins [lmap pin $hub_pins {expr {[lsearch -exact $mask_pins $pin] < 0 ? $pin : [continue]}}]
foreach index [array names mask_gate] {
  set stages($index) 0
  set step($index) 0.1
}
for {set pass 0} {$pass < 3} {incr pass} {
  set arrivals [clock_arrivals core_clk]
  set hub_mean [lindex [arrival_stats $arrivals $hub_pins slow] 1]
  set changed 0
  foreach index [lsort -integer [array names mask_gate]] {
    set mean [lindex [arrival_stats $arrivals [mask_flop_pins $index] slow] 1]
    if {$pass == 0} {
      set bare($index) $mean
    } elseif {$stages($index) > 0} {
      set step($index) [expr {max(0.03, ($mean - $bare($index)) / $stages($index))}]
    }
    set wanted [expr {max(0, round(($hub_mean - $bare($index)) / $step($index)))}]
    if {$wanted != $stages($index)} {
      set_mask_delay $index $wanted
      set stages($index) $wanted
      incr changed
    }
  }
  progress [format "mask clock pass %d: hub flops at %.3f ns, stages %s" $pass $hub_mean \
    [join [lmap index [lsort -integer [array names mask_gate]] {set stages($index)}] " "]]
  if {!$changed} break
  estimate_parasitics -placement
}
set arrivals [clock_arrivals core_clk]
set handle [open $out/mask_clock.txt w]
puts $handle [format "hub flops %d, mean %.3f ns at the slow corner" [llength $hub_pins] [lindex [arrival_stats $arrivals $hub_pins slow] 1]]
foreach index [lsort -integer [array names mask_gate]] {
  lassign [arrival_stats $arrivals [mask_flop_pins $index] slow] count mean low high
  puts $handle [format "gate %2d on %s, %d stages, flops %.3f to %.3f ns" $index $hang($index) $stages($index) $low $high]
}
close $handle
foreach inst [$block getInsts] {
  if {[string match mask_clock_* [$inst getName]] && [lsearch -exact $new_cells $inst] < 0} {
    lappend new_cells $inst
  }
}

# Scan chain
# The mask flops join the hub chain link nearest to them: the link from flop A to flop B is cut,
# and the 96 flops run from A to B in nearest-neighbour order.
set xs {}
set ys {}
foreach tile [array names mask_flop] {
  lassign [$mask_flop($tile) getLocation] x y
  lappend xs $x
  lappend ys $y
}
set centre_x [expr {[tcl::mathop::+ {*}$xs] / 96}]
set centre_y [expr {[tcl::mathop::+ {*}$ys] / 96}]
set link ""
set distance inf
set hub_tap [$block findNet clock_tap_hub_net]
foreach item [lsort -real -index 0 [lmap item $start_flops {
    lassign $item inst x y
    list [expr {abs($x - $centre_x) + abs($y - $centre_y)}] $inst
  }]] {
  lassign $item d inst
  set driver [[[$inst findITerm SCD] getNet] getFirstOutput]
  if {$driver eq "NULL" || ![string match sg13g2_sdfrbpq_* [[[$driver getInst] getMaster] getName]]} continue
  if {[lsearch -exact [clock_path_nets [$inst findITerm CLK]] $hub_tap] < 0} continue
  if {$d < $distance} {
    set distance $d
    set link [list [$driver getInst] $inst]
  }
  break
}
lassign $link from to
set left [lmap tile [array names mask_flop] {set mask_flop($tile)}]
set order {}
set here [$from getLocation]
while {[llength $left]} {
  set best 0
  set distance inf
  for {set i 0} {$i < [llength $left]} {incr i} {
    lassign [[lindex $left $i] getLocation] x y
    set d [expr {abs($x - [lindex $here 0]) + abs($y - [lindex $here 1])}]
    if {$d < $distance} {
      set distance $d
      set best $i
    }
  }
  lappend order [lindex $left $best]
  set here [[lindex $left $best] getLocation]
  set left [lreplace $left $best $best]
}
set previous [net_of $from Q]
foreach flop $order {
  [$flop findITerm SCD] connect $previous
  set previous [net_of $flop Q]
}
[$to findITerm SCD] disconnect
[$to findITerm SCD] connect $previous
progress "mask flops stitched between [$from getName] and [$to getName]"

# The chain that holds the link, found from its scan output, gets 96 more flops. A flop's
# output reaches the next scan pin directly or through hold buffers, which the walk follows.
proc scan_next {net depth} {
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      return [list out [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SCD"} {
      return [list flop [$iterm getInst]]
    }
  }
  if {$depth < 20} {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        set found [scan_next [net_of $inst X] [expr {$depth + 1}]]
        if {[llength $found]} {
          return $found
        }
      }
    }
  }
  return {}
}
set flop $to
set chain_out ""
for {set hop 0} {$hop < 20000} {incr hop} {
  set found [scan_next [net_of $flop Q] 0]
  if {![llength $found]} {
    error "the chain after [$to getName] ends at [$flop getName] without a scan output"
  }
  lassign $found kind item
  if {$kind eq "out"} {
    set chain_out $item
    break
  }
  set flop $item
}
set handle [open $::env(MASK_CHAINS)]
set rows [split [string trimright [read $handle]] "\n"]
close $handle
set handle [open $out/scan_chains.txt w]
set found 0
foreach row $rows {
  if {[regexp {^(\S+\s+\S+\s+)(\d+)(\s.*\s(\S+))$} $row - head flops tail last] && $last eq $chain_out} {
    set row "$head[expr {$flops + 96}]$tail"
    incr found
  }
  puts $handle $row
}
if {$found != 1} {
  error "$found rows of $::env(MASK_CHAINS) end at $chain_out"
}
close $handle
progress "chain of $chain_out is 96 flops longer"

# Legalizing
# Every start cell is locked, so only the new cells move.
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
set added [llength [lmap name [dict keys $changed_cells] {expr {[dict exists $before $name] ? [continue] : $name}}]]
progress "$added cells added, [llength $removed] removed, $rerouted nets to route again"
set handle [open $out/added_cells.txt w]
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $new_cells] {
  puts $handle "[$inst getName] [[$inst getMaster] getName]"
}
close $handle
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
save_stage eco/$round
define_process_corner -ext_model_index 0 $rcx_rules
extract_parasitics -ext_model_file $rcx_rules
foreach {corner factor} $grade_rc_scale {
  adjust_rc -res_factor 1.0 -cc_factor $factor -gndc_factor $factor
  write_spef $::env(BUILD_DIR)/eco/$round.$corner.spef
}
foreach corner {slow fast typ} {
  read_spef -corner $corner $::env(BUILD_DIR)/eco/$round.$corner.spef
}
set figures [report_stage eco]
file rename -force $out/summary.txt $out/$round.summary.txt
set handle [open $out/$round.summary.txt a]
foreach {name value} [list cone_cells $cone_cells cells_added $added cells_removed [llength $removed] \
    loads_moved $moved_loads nets_rerouted $rerouted router_markers $markers antennas $antennas] {
  puts $handle [format "%-16s %d" $name $value]
}
close $handle
progress "done: [join $figures { }]"

# Gandak-TRG port buffers on the routed database
# Sign-off wants a buffer between each port that switches and the logic behind it. The repair
# rounds leave one on most ports, but not on an output whose register also feeds logic inside
# the block when timing asks for none there. Each such output gets a sg13g2_buf_4 of its own
# beside its pin, every other cell stays where it is, and only the two nets of each buffer are
# routed again. An input that reaches logic without a buffer stops the stage, since none is
# expected and none is repaired here.
source flow/gandak_trg/setup.tcl
source flow/lib/common.tcl
set_thread_count $threads
set out $::env(BUILD_DIR)/eco
file mkdir $out

set from $::env(PORTS_FROM)
set to $::env(PORTS_TO)
set buffer_master sg13g2_buf_4

proc progress {message} {
  puts "ports: [clock format [clock seconds] -format %H:%M:%S] $message"
  flush stdout
}

set ::clock_tree_built 1
load_stage $from
apply_dont_use
set_routing_resources
set block [ord::get_db_block]

# A buffer or delay cell counts as a port buffer, a tie cell as a constant port, and antenna
# diodes are left out.
proc buffer_like {master} {
  expr {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]}
}

set outputs {}
set inputs {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
  set pins {}
  foreach iterm [$net getITerms] {
    set master [[[$iterm getInst] getMaster] getName]
    if {$master ne "sg13g2_antennanp"} {
      lappend pins $iterm
    }
  }
  if {![llength $pins]} continue
  set driver {}
  set loads {}
  foreach iterm $pins {
    if {[$iterm isOutputSignal]} {
      lappend driver $iterm
    } else {
      lappend loads $iterm
    }
  }
  set masters [lmap iterm $pins {[[$iterm getInst] getMaster] getName}]
  if {[$bterm getIoType] eq "OUTPUT"} {
    if {[llength $driver] == 1 && [string match sg13g2_tie* [lindex $masters 0]]} continue
    if {[llength $pins] == 1 && [buffer_like [lindex $masters 0]]} continue
    lappend outputs $bterm
  } elseif {[$bterm getIoType] eq "INPUT"} {
    set bad 0
    foreach master $masters {
      if {![buffer_like $master]} {
        set bad 1
      }
    }
    if {$bad} {
      lappend inputs [$bterm getName]
    }
  }
}
if {[llength $inputs]} {
  progress "inputs that reach logic without a buffer: $inputs"
  exit 1
}
progress "[llength $outputs] outputs without a buffer of their own: [lmap b $outputs {$b getName}]"
if {![llength $outputs]} {
  save_stage $to
  progress "nothing to add, written to $to"
  exit
}

# Cells before the change
proc cell_state {inst} {
  list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]
}
remove_fillers
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [cell_state $inst]
}
global_route -start_incremental

# Buffers
# The buffer goes 10 um inside the core from the pin, and the legalizer moves it to the nearest
# free site with every other cell locked.
set core [$block getCoreArea]
set master [[ord::get_db] findMaster $buffer_master]
set touched {}
foreach bterm $outputs {
  set name [$bterm getName]
  set net [$bterm getNet]
  set safe [regsub -all {[^A-Za-z0-9_]} $name _]
  # The port keeps a net of its own name, and the register's net takes a new one.
  $net rename port_buffer_in_$safe
  set port_net [odb::dbNet_create $block $name]
  set buffer [odb::dbInst_create $block $master port_buffer_$safe]
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $port_net
  $bterm disconnect
  $bterm connect $port_net
  lassign [$bterm getFirstPinLocation] found x y
  set x [expr {min(max($x, [$core xMin] + 10000), [$core xMax] - 10000)}]
  set y [expr {min(max($y, [$core yMin] + 10000), [$core yMax] - 10000)}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  lappend touched $net $port_net
  progress "$name: [$buffer getName] on [$net getName]"
}
global_connect

set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] ne [cell_state $inst]} {
    incr moved
  }
}
if {$moved} {
  progress "$moved cells of the routed database moved"
  exit 1
}

# Routing of the changed nets
foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
set route_options [list -output_drc $out/ports.route_drc.rpt -verbose 1]
detailed_route {*}$route_options
set antenna_rounds 0
while {[check_antennas -report_file $out/ports.antennas.txt] && $antenna_rounds < 3} {
  incr antenna_rounds
  progress "antenna round $antenna_rounds"
  repair_antennas
  detailed_route {*}$route_options
}
set antennas [check_antennas -report_file $out/ports.antennas.txt]
set handle [open $out/ports.route_drc.rpt]
set markers [regexp -all -line {^\s*violation type:} [read $handle]]
close $handle
progress "detailed route done, $markers router markers, antenna check $antennas"

filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose
save_stage $to
progress "[llength $outputs] port buffers added, [expr {[llength $touched]}] nets routed again, written to $to"

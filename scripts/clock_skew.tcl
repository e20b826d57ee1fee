#!/bin/sh
# Clock insertion delay and skew at every corner: scripts/clock_skew.tcl [DB] [-limit NS] [-sram_early MIN MAX] \
OWN_ARGS="$*" timeout 7200 openroad -no_init -no_splash -threads 4 -exit "$0"; status=$?; [ $status -le 1 ] || echo "FAIL clock_skew: openroad ended with status $status"; exit $status

# OWN_SETUP names the settings of a database with other kit views (eco/setup.tcl).
source [expr {[info exists ::env(OWN_SETUP)] ? $::env(OWN_SETUP) : "flow/gandak_trg/setup.tcl"}]
set name clock_skew
# OWN_OUT gives checks that run side by side folders of their own.
set out [expr {[info exists ::env(OWN_OUT)] ? "$::env(OWN_OUT)/clock_skew" : "build/own_checks/clock_skew"}]
set corner_names {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
set corner_rc {slow max typ nom fast min}

# Driver: one child session per corner
if {![info exists ::env(OWN_CORNER)]} {
  set database build/gandak_trg/cts/tree.odb
  set limit 0.3
  set sram_early {0.8 1.0}
  set arguments $::env(OWN_ARGS)
  while {[llength $arguments]} {
    set arguments [lassign $arguments word]
    switch -- $word {
      -limit { set arguments [lassign $arguments limit] }
      -sram_early {
        set arguments [lassign $arguments early_min early_max]
        set sram_early [list $early_min $early_max]
      }
      default { set database $word }
    }
  }
  if {![file isfile $database]} {
    puts "FAIL $name: no database $database"
    exit 1
  }
  if {![string is double -strict $limit] || $limit <= 0} {
    puts "FAIL $name: limit '$limit' is not a time in ns"
    exit 1
  }
  lassign $sram_early early_min early_max
  if {![string is double -strict $early_min] || ![string is double -strict $early_max] || $early_min > $early_max} {
    puts "FAIL $name: SRAM clock window '$sram_early' is not two times in ns"
    exit 1
  }
  file mkdir $out
  set failures {}
  set worst 0.0
  set parasitics ""
  foreach corner {slow typ fast} {
    set ::env(OWN_CORNER) $corner
    set ::env(OWN_DATABASE) $database
    set ::env(OWN_LIMIT) $limit
    set ::env(OWN_SRAM_EARLY) $sram_early
    set log $out/$corner.log
    set result ""
    set pipe [open "|timeout 1800 openroad -no_init -no_splash -threads 4 -exit [info script] 2>@1"]
    set handle [open $log w]
    while {[gets $pipe line] >= 0} {
      puts $handle $line
      if {[string match "$corner: *" $line] || [regexp {^\[ERROR|^Error} $line]} {
        puts $line
      }
      if {[string match "RESULT *" $line]} {
        set result $line
      }
    }
    close $handle
    if {[catch {close $pipe} message]} {
      set status [expr {[lindex $::errorCode 0] eq "CHILDSTATUS" ? [lindex $::errorCode 2] : "?"}]
      if {$status eq "124"} {
        set message "timed out after 1800 s"
      }
      if {$result eq ""} {
        lappend failures "$corner: openroad failed ($message), see $log"
        continue
      }
    }
    if {$result eq ""} {
      lappend failures "$corner: no result, see $log"
      continue
    }
    regexp {^RESULT \S+ (\S+) (\S+) (\S+) ?(.*)$} $result -> verdict skew mode reasons
    set parasitics $mode
    if {$verdict ne "PASS"} {
      lappend failures "$corner: $reasons"
    }
    if {[string is double -strict $skew] && abs($skew) > abs($worst)} {
      set worst $skew
    }
  }
  if {[llength $failures]} {
    puts "FAIL $name: [join $failures {; }]"
    exit 1
  }
  puts [format "PASS %s: crossing skew at most %.3f ns at every corner (limit %.3f ns), SRAM clocks %s ns early at slow, %s parasitics" \
    $name [expr {abs($worst)}] $limit [join $sram_early " to "] $parasitics]
  exit 0
}

# One corner
set corner $::env(OWN_CORNER)
set label "$corner: "
if {[catch {
  set rc [dict get $corner_rc $corner]
  set limit $::env(OWN_LIMIT)
  read_db $::env(OWN_DATABASE)
  define_corners $corner
  foreach file $liberty($corner) {
    read_liberty -corner $corner $file
  }
  set block [ord::get_db_block]
  puts "$label[dict get $corner_names $corner], $rc RC, [file tail $::env(OWN_DATABASE)]"

  # A tree is built when every clock port drives a few root buffers, not the sinks themselves.
  set tree 1
  foreach port {core_clk axi_clk} {
    set fanout [llength [[[$block findBTerm $port] getNet] getITerms]]
    if {$fanout > 16} {
      set tree 0
      puts "$label$port drives $fanout pins directly, so the database has no clock tree"
    }
  }
  set ::clock_tree_built $tree
  read_sdc constraints/gandak_trg.func.sdc

  # Corner RC
  # The kit's extraction rules and wire values are nominal. Max and min RC scale their
  # capacitance by 12% and keep their resistance, as sign-off's corners do.
  set scale [dict get {max 1.12 nom 1.0 min 0.88} $rc]
  set wired 0
  foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
      incr wired
    }
  }
  if {$wired > 0} {
    set mode extracted
    define_process_corner -ext_model_index 0 $rcx_rules
    extract_parasitics -ext_model_file $rcx_rules
    adjust_rc -res_factor 1.0 -cc_factor $scale -gndc_factor $scale
    set spef [file normalize $out/$corner.spef]
    write_spef $spef
    read_spef -corner $corner $spef
  } else {
    set mode estimated
    set handle [open $platform/setRC.tcl]
    foreach line [split [read $handle] "\n"] {
      if {![regexp {^set_(layer|wire)_rc } $line]} continue
      regsub -all {(-capacitance) ([0-9.eE+-]+)} $line {\1 [expr {\2 * $scale}]} line
      eval [subst -nobackslashes -novariables $line]
    }
    close $handle
    estimate_parasitics -placement
  }
  set clocks [expr {$tree ? "propagated clocks" : "no tree, so arrivals over the bare clock nets"}]
  puts "$label$mode parasitics ($wired routed nets), $clocks, late arrivals with the SDC's derates"

  # Arrival at every register clock pin
  set arrival {}
  set domain {}
  foreach clock {core_clk axi_clk} {
    set values {}
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
      set time [get_property $pin arrival_max_rise]
      if {![string is double -strict $time]} {
        error "no arrival at [get_full_name $pin]"
      }
      if {[string match RM_IHPSG13_* [get_property [get_cells -of_objects $pin] ref_name]]} continue
      dict set arrival [get_full_name $pin] $time
      dict set domain [get_full_name $pin] $clock
      lappend values $time
    }
    if {![llength $values]} {
      error "no register is clocked by $clock"
    }
    set values [lsort -real $values]
    set sum 0.0
    foreach time $values {
      set sum [expr {$sum + $time}]
    }
    set mean($clock) [expr {$sum / [llength $values]}]
    puts [format "%s%-8s %5d flops  insertion min %.3f mean %.3f max %.3f ns  skew %.3f ns" \
      $label $clock [llength $values] [lindex $values 0] $mean($clock) [lindex $values end] \
      [expr {[lindex $values end] - [lindex $values 0]}]]
  }

  # SRAM clocks against the core flops
  set unclocked {}
  set earliest ""
  set latest ""
  set srams 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    incr srams
    set pin [get_pins [$inst getName]/A_CLK]
    set time [get_property $pin arrival_max_rise]
    if {![llength [get_property $pin clocks]] || ![string is double -strict $time]} {
      lappend unclocked [$inst getName]
      continue
    }
    set early [expr {$mean(core_clk) - $time}]
    if {$earliest eq "" || $early > $earliest} {
      set earliest $early
    }
    if {$latest eq "" || $early < $latest} {
      set latest $early
    }
  }
  if {$srams != 8} {
    error "found $srams SRAMs, expected 8"
  }
  if {[llength $unclocked]} {
    puts "$label[llength $unclocked] SRAM clock pins get no clock: [join $unclocked {, }]"
  }
  # The SRAMs are clocked early by plan at the slow corner, where their read path binds.
  lassign $::env(OWN_SRAM_EARLY) early_min early_max
  set sram_reason ""
  if {$earliest ne ""} {
    set plan [expr {$corner eq "slow" ? [format " (planned %.3f to %.3f ns here)" $early_min $early_max] : ""}]
    puts [format "%sSRAM clocks %.3f to %.3f ns ahead of the mean core flop arrival%s" $label $latest $earliest $plan]
    if {$corner eq "slow" && ($latest < $early_min || $earliest > $early_max)} {
      set sram_reason [format "SRAM clocks %.3f to %.3f ns early, outside %.3f to %.3f ns" $latest $earliest $early_min $early_max]
    }
  }

  # Registers that cross between the clocks
  # Each endpoint of a path between the clocks is a capture register, and its launch registers are
  # the other clock's registers in its fan-in.
  set pairs 0
  set worst 0.0
  set worst_pair ""
  set low ""
  set high ""
  foreach {from to} {core_clk axi_clk axi_clk core_clk} {
    set captures 0
    set launches {}
    # Path ends go stale at the next timing query, so only their endpoints are kept.
    set endpoints [lmap path [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] \
      -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {get_property $path endpoint}]
    foreach endpoint $endpoints {
      if {![regexp {^(.*)/[^/]+$} [get_full_name $endpoint] -> instance]} continue
      set capture_pin [get_pins -quiet [list $instance/CLK $instance/A_CLK]]
      if {[llength $capture_pin] != 1} {
        error "no clock pin on capture register $instance"
      }
      set capture_time [get_property $capture_pin arrival_max_rise]
      set capture [get_full_name $capture_pin]
      incr captures
      foreach start [get_fanin -to $endpoint -startpoints_only -flat] {
        set launch [get_full_name $start]
        if {![dict exists $domain $launch] || [dict get $domain $launch] ne $from} continue
        dict set launches $launch 1
        set skew [expr {$capture_time - [dict get $arrival $launch]}]
        incr pairs
        if {$low eq "" || $skew < $low} {
          set low $skew
        }
        if {$high eq "" || $skew > $high} {
          set high $skew
        }
        if {abs($skew) >= abs($worst)} {
          set worst $skew
          set worst_pair "$launch ($from) to $capture ($to)"
        }
      }
    }
    puts "$label$from to $to: $captures capture registers, [dict size $launches] launch registers"
  }
  if {!$pairs} {
    error "no register pair crosses between core_clk and axi_clk"
  }
  puts [format "%scrossing skew (capture minus launch) %.3f to %.3f ns over %d pairs, worst %.3f ns from %s" \
    $label $low $high $pairs $worst $worst_pair]

  set reasons {}
  if {!$tree} {
    lappend reasons "no clock tree"
  }
  if {[llength $unclocked]} {
    lappend reasons "[llength $unclocked] SRAM clock pins without a clock"
  }
  if {abs($worst) > $limit} {
    lappend reasons [format "crossing skew %.3f ns over %.3f ns" $worst $limit]
  }
  if {$sram_reason ne ""} {
    lappend reasons $sram_reason
  }
  set verdict [expr {[llength $reasons] ? "FAIL" : "PASS"}]
  puts [format "RESULT %s %s %.4f %s %s" $corner $verdict $worst $mode [join $reasons ", "]]
} message]} {
  puts "$label$message"
  puts "RESULT $corner FAIL - - $message"
}
exit 0

# ============================================================================
# correlation.tcl  Bank abstract against flat timing of the top
# ============================================================================

# Settings come from the environment. CORRELATION_VIEW is abstract, flat or
# table. The two timing views write their worst slacks to CORRELATION_OUT,
# and the table view joins the files in CORRELATION_COLUMNS (abstract first)
# into CORRELATION_REPORT.

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts stderr "correlation: $name is not set"
    exit 2
  }
  return $::env($name)
}

set view [setting CORRELATION_VIEW]

# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------

if {$view eq "table"} {
  lassign [setting CORRELATION_COLUMNS] abstract_file flat_file
  foreach {name file} [list abstract $abstract_file flat $flat_file] {
    set channel [open $file]
    set slacks($name) {}
    set arrivals($name) {}
    while {[gets $channel line] >= 0} {
      switch [lindex $line 0] {
        slack   {dict set slacks($name) [lrange $line 1 2] [lrange $line 3 5]}
        arrival {dict set arrivals($name) [lindex $line 1] [lindex $line 2]}
      }
    }
    close $channel
  }

  set missing 0
  set report [open [setting CORRELATION_REPORT] w]
  puts $report "Worst slack of the top on the bank abstracts and timed flat, mode [setting CORRELATION_MODE]"
  puts $report ""
  puts $report [format "%-12s %-6s %-6s %12s %12s %12s" Group Corner Check "Abstract ps" "Flat ps" "Change ps"]
  dict for {key values} $slacks(abstract) {
    lassign $key group check
    if {![dict exists $slacks(flat) $key]} {
      puts stderr "correlation: no flat figure for $group $check"
      set missing 1
      continue
    }
    set abstract [lindex $values 0]
    set flat [lindex [dict get $slacks(flat) $key] 0]
    set corner [expr {$check eq "setup" ? "SS" : "FF"}]
    puts $report [format "%-12s %-6s %-6s %12.1f %12.1f %+12.1f" $group $corner $check $abstract $flat \
      [expr {$flat - $abstract}]]
  }

  # Port budgets count from the mean clock arrival at the registers, which
  # the flat view takes over the banks' registers too.
  puts $report ""
  puts $report [format "%-25s %-6s %12s %12s %12s" "Mean clock arrival" Corner "Abstract ps" "Flat ps" "Change ps"]
  foreach {corner label} {slow SS fast FF} {
    if {![dict exists $arrivals(abstract) $corner] || ![dict exists $arrivals(flat) $corner]} {
      puts stderr "correlation: no mean clock arrival at $label"
      set missing 1
      continue
    }
    set abstract [dict get $arrivals(abstract) $corner]
    set flat [dict get $arrivals(flat) $corner]
    puts $report [format "%-25s %-6s %12.1f %12.1f %+12.1f" "Registers of the view" $label $abstract $flat \
      [expr {$flat - $abstract}]]
  }

  puts $report ""
  puts $report "Change is flat less abstract. Worst paths:"
  dict for {key values} $slacks(abstract) {
    if {![dict exists $slacks(flat) $key]} {
      continue
    }
    lassign $key group check
    puts $report [format "  %-12s %-6s abstract  %s -> %s" $group $check {*}[lrange $values 1 2]]
    puts $report [format "  %-12s %-6s flat      %s -> %s" $group $check {*}[lrange [dict get $slacks(flat) $key] 1 2]]
  }
  close $report
  exit $missing
}

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# The abstract view gets the bank's Liberty of each corner from the make
# target, and the flat view links the bank from its netlist instead.
define_corners slow fast
foreach {corner variable} {slow SLOW_LIBS fast FAST_LIBS} {
  foreach lib [setting $variable] {
    read_liberty -corner $corner $lib
  }
}

# ----------------------------------------------------------------------------
# Netlists and parasitics
# ----------------------------------------------------------------------------

if {$view eq "flat"} {
  read_verilog [setting BANK_NETLIST]
}
read_verilog [setting TOP_NETLIST]
link_design -hier cgs_top

set banks [lsort [lmap cell [get_cells u_bank*] {get_full_name $cell}]]
if {[llength $banks] != 8} {
  puts stderr "correlation: [llength $banks] banks linked, 8 expected"
  exit 2
}

# One set of extraction rules, so both corners read the same files
foreach corner {slow fast} {
  read_spef -corner $corner [setting TOP_SPEF]
  if {$view eq "flat"} {
    foreach bank $banks {
      read_spef -corner $corner -path $bank [setting BANK_SPEF]
    }
  }
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
read_sdc [setting CORRELATION_SDC]
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------------

proc ports {direction pattern} {
  set found [lsearch -all -inline -glob [lmap port [all_${direction}s] {get_full_name $port}] $pattern]
  if {![llength $found]} {
    puts stderr "correlation: no $direction matches $pattern"
    exit 2
  }
  return [get_ports $found]
}

proc outside_banks {objects} {
  lmap object $objects {
    if {[string match u_bank* [get_full_name $object]]} continue
    set object
  }
}

# The bank pins in both views: the macro's pins on the abstract, the
# hierarchical pins flat. The clock pin is left out.
set bank_inputs {}
set bank_outputs {}
foreach pin [get_pins -of_objects [get_cells u_bank*]] {
  set name [get_property $pin lib_pin_name]
  if {$name eq "clk"} {
    continue
  }
  if {[get_property $pin direction] eq "input"} {
    lappend bank_inputs $pin
  } else {
    lappend bank_outputs $pin
  }
}
set top_clock_pins [outside_banks [all_registers -clock_pins]]
set top_data_pins  [outside_banks [all_registers -data_pins]]

set groups [list \
  "ev* in"      [list -from [ports input  ev*]] \
  "ev* out"     [list -to   [ports output ev*]] \
  "gnt* in"     [list -from [ports input  gnt*]] \
  "gnt* out"    [list -to   [ports output gnt*]] \
  "ahb_* in"    [list -from [ports input  ahb_*]] \
  "ahb_* out"   [list -to   [ports output ahb_*]] \
  "top to bank" [list -from $top_clock_pins -through $bank_inputs] \
  "bank to top" [list -through $bank_outputs -to $top_data_pins]]

# ----------------------------------------------------------------------------
# Worst slack
# ----------------------------------------------------------------------------

# Setup at the slow corner, hold at the fast one
set out [open [setting CORRELATION_OUT] w]
set failed 0
foreach corner {slow fast} {
  puts $out [list arrival $corner [mean_clock_arrival clk $corner]]
}
foreach {check side corner} {setup max slow hold min fast} {
  foreach {group selection} $groups {
    set paths [find_timing_paths {*}$selection -path_delay $side -corner $corner -group_path_count 1]
    if {![llength $paths]} {
      puts stderr "correlation: no $check path for $group"
      set failed 1
      continue
    }
    set worst [lindex [lsort -real -index 0 [lmap path $paths {list [get_property $path slack] $path}]] 0 1]
    puts $out [list slack $group $check [get_property $worst slack] \
      [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]]
  }
}
close $out
exit $failed

# ============================================================================
# flat_timing.tcl  Top and banks timed flat on extracted parasitics
# ============================================================================

# Settings come from the environment: FLAT_MODE (func or shift), TOP_NETLIST,
# TOP_SPEF, BANK_NETLIST, BANK_SPEF, PLATFORM_DIR and FLAT_REPORT. The
# exit code is 1 where any setup or hold slack is negative.

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts stderr "flat_timing: $name is not set"
    exit 2
  }
  return $::env($name)
}

set mode     [setting FLAT_MODE]
set platform [setting PLATFORM_DIR]
set report   [open [setting FLAT_REPORT] w]

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# The bank is linked from its netlist, so its own timing view stays unread.
# The register file has a typical view only, and both corners read it.
define_corners slow fast
foreach {corner tag} {slow SS fast FF} {
  foreach vt {L R SL} {
    foreach family {AO INVBUF OA SEQ SIMPLE} {
      foreach file [glob $platform/lib/NLDM/asap7sc7p5t_${family}_${vt}VT_${tag}_nldm_2*.lib*] {
        if {![string match *250407* $file]} {
          read_liberty -corner $corner $file
        }
      }
    }
  }
  read_liberty -corner $corner $platform/lib/NLDM/fakeregfile_128x64.lib
}

# ----------------------------------------------------------------------------
# Netlists and parasitics
# ----------------------------------------------------------------------------

read_verilog [setting BANK_NETLIST]
read_verilog [setting TOP_NETLIST]
link_design -hier cgs_top

set banks [lsort [lmap cell [get_cells u_bank*] {get_full_name $cell}]]
if {[llength $banks] != 8} {
  puts stderr "flat_timing: [llength $banks] banks linked, 8 expected"
  exit 2
}

# ASAP7 has one set of extraction rules, so both corners read the same files.
foreach corner {slow fast} {
  read_spef -corner $corner [setting TOP_SPEF]
  foreach bank $banks {
    read_spef -corner $corner -path $bank [setting BANK_SPEF]
  }
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# Port budgets count from the mean arrival at the registers, which flat
# timing takes over the banks' registers too.
set ::clock_tree_built 1
read_sdc [file join [file dirname [info script]] .. constraints cgs_top.$mode.sdc]
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------

# Setup at the slow corner, hold at both.
set failed 0
puts $report [format "%-6s %-6s %-6s %10s  %s" Mode Corner Check "Slack ps" "Endpoint"]
foreach {corner side check} {slow max setup slow min hold fast min hold} {
  set worst ""
  set endpoint "-"
  foreach path [find_timing_paths -path_delay $side -corner $corner -sort_by_slack] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
      set endpoint [get_full_name [get_property $path endpoint]]
    }
  }
  if {$worst eq ""} {
    puts $report "$mode $corner $check: no path timed"
    set failed 1
    continue
  }
  puts $report [format "%-6s %-6s %-6s %10.1f  %s" $mode $corner $check $worst $endpoint]
  if {$worst < 0} {
    set failed 1
  }
}
puts $report ""

# Spine paths of each bank at the slow corner: the events from the input
# skid registers into the bank, the grants from the bank's grant register to
# the top's queues, and the grant credits back, none with a spine register.
if {$mode eq "func"} {
  puts $report [format "%-8s %-14s %10s  %s" Bank "Spine paths" "Slack ps" "Endpoint"]
  foreach bank $banks {
    foreach {label pins} {
      "events in"     {ev_valid* ev_data*}
      "grants out"    {gnt_valid gnt_data*}
      "grant credits" {gnt_credit gnt_first_credit}
    } {
      set through [get_pins -quiet [lmap pin $pins {string cat $bank / $pin}]]
      set paths {}
      if {[llength $through]} {
        set paths [find_timing_paths -through $through -path_delay max -corner slow -sort_by_slack]
      }
      if {![llength $paths]} {
        puts $report "$bank $label: no path timed"
        set failed 1
        continue
      }
      set path [lindex $paths 0]
      set slack [get_property $path slack]
      puts $report [format "%-8s %-14s %10.1f  %s" $bank $label $slack \
        [get_full_name [get_property $path endpoint]]]
      if {$slack < 0} {
        set failed 1
      }
    }
  }
  puts $report ""
}

foreach {corner side} {slow max slow min fast min} {
  with_output_to_variable text {
    report_checks -path_delay $side -corner $corner -group_path_count 5 -format full_clock_expanded -digits 1
  }
  puts $report $text
}
close $report

exit $failed

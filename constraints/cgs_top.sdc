# ============================================================================
# cgs_top.sdc  Top-level clocks, modes and port budgets
# ============================================================================
# The mode files cgs_top.func.sdc and cgs_top.shift.sdc set top_mode and
# read this file. Synthesis and layout read it alone and get the func clock
# with scan_en free, so that shift paths are repaired for hold as well.

set mode flow
if {[info exists top_mode]} {
  set mode $top_mode
}

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------

if {$mode eq "shift"} {
  set clock_name   scan_clk
  set clock_period 10000
} else {
  set clock_name   clk
  set clock_period 952
}

create_clock -name $clock_name -period $clock_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks $clock_name]
set_clock_uncertainty -hold  8  [get_clocks $clock_name]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Functional mode: scan shift is off, so every clock gate follows its enable.
# The test controller holds the scan inputs still.
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports scan_in[*]]
}

# Shift mode: scan_en selects the scan inputs of every flop and holds every
# clock gate open.
if {$mode eq "shift"} {
  set_case_analysis 1 [get_ports scan_en]
}

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late  1.05 -cell_delay -net_delay

# The register file inside the banks has a typical view only. It is seen
# when the levels are timed flat, and then gets twice the derate of the
# cells. The bank abstract hides it.
set register_file [get_lib_cells -quiet */fakeregfile_128x64]
if {[llength $register_file]} {
  set_timing_derate -early 0.90 -cell_delay $register_file
  set_timing_derate -late  1.10 -cell_delay $register_file
}

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# The stream and AHB-Lite budgets are the specification's, in both
# directions. Scan ports get half of the period, and shift gives every port
# half of its 10 ns period. The minimum delays are 0.
if {$mode eq "shift"} {
  set event_delay 5000
  set grant_delay 5000
  set ahb_delay   5000
  set scan_delay  5000
  set reset_delay 5000
} else {
  set event_delay 475
  set grant_delay 380
  set ahb_delay   520
  set scan_delay  476
  set reset_delay 0
}

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival $clock_name]

# Event inputs
set_input_delay  {*}$outside -max $event_delay [get_ports {ev*_valid ev*_data[*]}]
set_input_delay  {*}$outside -min 0            [get_ports {ev*_valid ev*_data[*]}]
set_output_delay {*}$outside -max $event_delay [get_ports ev*_ready]
set_output_delay {*}$outside -min 0            [get_ports ev*_ready]

# Grant outputs
set_output_delay {*}$outside -max $grant_delay [get_ports {gnt*_valid gnt*_data[*]}]
set_output_delay {*}$outside -min 0            [get_ports {gnt*_valid gnt*_data[*]}]
set_input_delay  {*}$outside -max $grant_delay [get_ports gnt*_ready]
set_input_delay  {*}$outside -min 0            [get_ports gnt*_ready]

# AHB-Lite
set_input_delay  {*}$outside -max $ahb_delay [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*]
                                                         ahb_hwrite ahb_hsize[*] ahb_hburst[*]
                                                         ahb_hprot[*] ahb_hwdata[*] ahb_hready}]
set_input_delay  {*}$outside -min 0          [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*]
                                                         ahb_hwrite ahb_hsize[*] ahb_hburst[*]
                                                         ahb_hprot[*] ahb_hwdata[*] ahb_hready}]
set_output_delay {*}$outside -max $ahb_delay [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*]}]
set_output_delay {*}$outside -min 0          [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*]}]

# Scan. In the flow the enable is free but never switches at speed, so it
# gets no outside delay there and its tree into the banks is not rushed.
if {$mode ne "func"} {
  set enable_delay [expr {$mode eq "flow" ? 0 : $scan_delay}]
  set_input_delay {*}$outside -max $enable_delay [get_ports scan_en]
  set_input_delay {*}$outside -min 0             [get_ports scan_en]
  set_input_delay {*}$outside -max $scan_delay   [get_ports scan_in[*]]
  set_input_delay {*}$outside -min 0             [get_ports scan_in[*]]
}
set_output_delay {*}$outside -max $scan_delay [get_ports scan_out[*]]
set_output_delay {*}$outside -min 0           [get_ports scan_out[*]]

# The scan outputs show the ends of the bank chains, which nothing samples
# while the clock runs at speed. They are timed in shift only.
if {$mode ne "shift"} {
  set_false_path -to [get_ports scan_out[*]]
}

# ----------------------------------------------------------------------------
# Reset
# ----------------------------------------------------------------------------

# rst_n is asynchronous to the clock and enters through the reset
# synchronizers. Its wire to their first stages is bounded by one period
# without clock latency, and it has no hold relation to the clock.
set_input_delay {*}$outside -max $reset_delay [get_ports rst_n]
set_input_delay {*}$outside -min 0            [get_ports rst_n]
set_max_delay $clock_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

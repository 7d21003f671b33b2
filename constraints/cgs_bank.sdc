# ============================================================================
# cgs_bank.sdc  Bank clocks, modes and port budgets
# ============================================================================

# The mode files cgs_bank.func.sdc and cgs_bank.shift.sdc set bank_mode and
# read this file. Synthesis and layout read it alone and get the func clock
# with scan_en free, so that shift paths are repaired for hold as well.
set mode flow
if {[info exists bank_mode]} {
    set mode $bank_mode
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

# Scan shift is off in the functional mode, so every clock gate follows its
# enable.
if {$mode eq "func"} {
    set_case_analysis 0 [get_ports scan_en]
}

# In shift mode scan_en selects the scan input of every flop and holds every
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

# The register file has a typical view only, so its own delays get twice
# the derate of the cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# Every bank port is registered next to its pin, so the budget outside is
# the wire to the top register at the other end, with that register's
# clock-to-output (60 ps) or setup (30 ps) and any logic that the top puts
# in front of it. Wire lengths are those of the worst bank on the top-level
# floorplan (rows 105 um apart, the south registers at 18 um, pins 32 um
# from the spine centre), at 0.45 ps/um of buffered M5 to M7 wire at SS.
#
#   group                 top register              wire    logic  top side
#   ev_valid, ev_data     input skid register       460 um      0    267 ps
#   ev_credit             input credit counter      460 um    100    337 ps
#   gnt_valid, gnt_data   top queues, output skid   460 um     80    317 ps
#   gnt_delivered*,       delivery or queue         460 um      0    267 ps
#   gnt_*credit           credit register
#   cfg_*, tick           second config stage       240 um      0    168 ps
#   count_*, init_done    count adders in spine     240 um    150    288 ps
#   rst_n                 last reset tree stage     240 um      0    168 ps
#   scan_*                top chain flops           240 um      0    168 ps
#
# Each group takes the larger of its top side and 60% of the period, which
# keeps 40% of the period for the bank. Every top side is under 60%, so
# each group gets 0.6 x 952 = 571 ps in func. Shift gives every port half
# of its 10 ns period, as at the top. The minimum delays are 0 because the
# top's flops may sit right beside the pin.
if {$mode eq "shift"} {
    set share 0.50
} else {
    set share 0.60
}
set event_delay   [expr {max(round($share * $clock_period), 267)}]
set credit_delay  [expr {max(round($share * $clock_period), 337)}]
set grant_delay   [expr {max(round($share * $clock_period), 317)}]
set deliver_delay [expr {max(round($share * $clock_period), 267)}]
set config_delay  [expr {max(round($share * $clock_period), 168)}]
set count_delay   [expr {max(round($share * $clock_period), 288)}]
set reset_delay   [expr {max(round($share * $clock_period), 168)}]
set scan_delay    [expr {max(round($share * $clock_period), 168)}]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival $clock_name]

# Event inputs and credits
set_input_delay  {*}$outside -max $event_delay  [get_ports {ev_valid[*] ev_data[*]}]
set_input_delay  {*}$outside -min 0             [get_ports {ev_valid[*] ev_data[*]}]
set_output_delay {*}$outside -max $credit_delay [get_ports {ev_credit[*]}]
set_output_delay {*}$outside -min 0             [get_ports {ev_credit[*]}]

# Grants
set_output_delay {*}$outside -max $grant_delay   [get_ports {gnt_valid gnt_data[*]}]
set_output_delay {*}$outside -min 0              [get_ports {gnt_valid gnt_data[*]}]
set_input_delay  {*}$outside -max $deliver_delay [get_ports {gnt_delivered gnt_delivered_age gnt_credit gnt_first_credit}]
set_input_delay  {*}$outside -min 0              [get_ports {gnt_delivered gnt_delivered_age gnt_credit gnt_first_credit}]

# Configuration and tick
set_input_delay {*}$outside -max $config_delay [get_ports {cfg_* tick}]
set_input_delay {*}$outside -min 0             [get_ports {cfg_* tick}]

# Counts and initialisation
set_output_delay {*}$outside -max $count_delay [get_ports {count_* init_done}]
set_output_delay {*}$outside -min 0            [get_ports {count_* init_done}]

# Reset
set_input_delay {*}$outside -max $reset_delay [get_ports rst_n]
set_input_delay {*}$outside -min 0            [get_ports rst_n]

# Scan
set_input_delay  {*}$outside -max $scan_delay [get_ports {scan_en scan_in[*]}]
set_input_delay  {*}$outside -min 0           [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$outside -max $scan_delay [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0           [get_ports {scan_out[*]}]

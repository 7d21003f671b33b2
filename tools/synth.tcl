# ============================================================================
# synth.tcl  Gate-level synthesis of one partition with gatesyn
# ============================================================================

proc setting {name} {
    if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
        error "synth.tcl: $name is not set"
    }
    return [string trim $::env($name)]
}

set top     [setting SYNTH_TOP]
set out_dir [setting SYNTH_OUT]
file mkdir $out_dir
set_thread_count [setting SYNTH_THREADS]

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# Slow corner only. LVT comes first because it is free to use and sets the
# units. SLVT comes last, and its leakage price is raised below.
set lib_dir [setting PLATFORM_DIR]/lib/NLDM
set libs {}
foreach vt {LVT RVT SLVT} {
    foreach family {AO_%s_SS_nldm_211120.lib.gz INVBUF_%s_SS_nldm_220122.lib.gz
                    OA_%s_SS_nldm_211120.lib.gz SEQ_%s_SS_nldm_220123.lib
                    SIMPLE_%s_SS_nldm_211120.lib.gz} {
        lappend libs $lib_dir/asap7sc7p5t_[format $family $vt]
    }
}
lappend libs {*}[setting SYNTH_MACRO_LIBS]
read_liberty {*}$libs

# Fractional drive strengths crowd the pins, DFFHQx4 has no scan twin, and
# scan flops and clock gates come from the layout flow and the RTL. The one
# gate that the RTL instantiates stays usable.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFL* SDF* ICG*}
unset_dont_use ICGx1_ASAP7_75t_R

read_lef -tech [setting TECH_LEF]
foreach lef [setting SYNTH_CELL_LEFS] {
    read_lef -library $lef
}
flow_source [setting PLATFORM_DIR]/setRC.tcl

# ----------------------------------------------------------------------------
# Design rules
# ----------------------------------------------------------------------------

# Registers stay one to one with the RTL, in true polarity, so that the
# sign-off register check and the equivalence proof can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_tie_cells -per_port
set_clock_gating -off

# SLVT counts 30% larger than its twins, against 4% by default. That kept
# it near a tenth of the cells, well inside the specification's 28%.
set_layout_estimate -figures {leak_price 0.3}

read_rtl -top $top -include [setting SYNTH_INCLUDE] {*}[setting SYNTH_FILES]
read_sdc -read_dir /opt/signoff [setting SYNTH_SDC]

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

file delete -force $out_dir/stages
synthesize -stages $out_dir/stages

write_netlist $out_dir/$top.v
report_cell_usage > $out_dir/cells.rpt
report_design_area > $out_dir/area.rpt
report_checks -path_count 20 > $out_dir/timing.rpt
report_results

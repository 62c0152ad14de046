# ==============================================================================
# synth.tcl  Synthesis of sts_top at the slow corner
# ==============================================================================

# Output folder, tap count, threads, RTL files
lassign $argv out_dir num_taps threads
set rtl_files [lrange $argv 3 end]

file mkdir $out_dir
set_thread_count $threads

# ------------------------------------------------------------------------------
# Libraries and views
# ------------------------------------------------------------------------------

set kit    $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set corner slow_1p08V_125C
set macros {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist}

# Standard cells come first, since the first library sets the units
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$corner.lib
foreach macro $macros {
    read_liberty $kit/sg13g2_sram/lib/${macro}_$corner.lib
}

# The LEF views replace the wire load model by real wires
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach macro $macros {
    read_lef $kit/sg13g2_sram/lef/$macro.lef
}
flow_source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl

# Scan flops are swapped in after the floorplan, so synthesis uses none. The
# integrated clock gates are instantiated by hand and never inferred.
set_dont_use {sg13g2_sdf* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# ------------------------------------------------------------------------------
# Design and rules
# ------------------------------------------------------------------------------

read_rtl -top sts_top -parameter NUM_TAPS=$num_taps {*}$rtl_files

# Registers keep their names and polarity, so that the equivalence check and
# the sign-off's register checks pair them with the RTL
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# The switched domain keeps its ports, so that no logic moves across the domain
# boundary, and its cells are named u_sw.* in the flat netlist
set_keep_hierarchy -ports sts_sw

read_sdc -read_dir /opt/signoff constraints/func.sdc

# Clock gates and isolation clamps stay as instantiated
set_dont_touch [get_cells -hierarchical -filter {ref_name == sg13g2_slgcp_1 || ref_name == sg13g2_and2_1}]

# ------------------------------------------------------------------------------
# Synthesis and results
# ------------------------------------------------------------------------------

synthesize -stages $out_dir/stages -removed $out_dir/removed.txt

report_results                             > $out_dir/results.txt
report_cell_usage                          > $out_dir/cells.txt
report_design_area                         > $out_dir/area.txt
report_estimate -path_count 4              > $out_dir/estimate.txt
report_checks -path_count 20               > $out_dir/paths.txt
report_checks -path_count 2000 -format end > $out_dir/endpoints.txt

write_netlist -flat -paths $out_dir/sts_top.v

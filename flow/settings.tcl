# ============================================================================
# settings.tcl    Layout settings of sts_top, by stage
# ============================================================================

proc setting_from_env {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

# ----------------------------------------------------------------------------
# Design and paths
# ----------------------------------------------------------------------------
set design              sts_top
set switched_prefix     u_sw.
set flow_dir            [file dirname [file normalize [info script]]]
set project_dir         [file dirname $flow_dir]
set netlist             [setting_from_env LAYOUT_NETLIST  $project_dir/build/synth/sts_top.v]
set constraints_dir     [setting_from_env LAYOUT_SDC_DIR  $project_dir/constraints]
set layout_dir          [setting_from_env LAYOUT_DIR      $project_dir/build/layout]
set hook_dir            $project_dir/tools/hooks
set threads             8

# Core period that the layout optimizes for: the 160 MHz grade. The
# constraints read it from CORE_PERIOD; the make rules pass it and count it
# into each stage's sum, and a check may set it to time the 140 MHz grade.
set ::env(CORE_PERIOD)  [setting_from_env CORE_PERIOD 6.25]

# ----------------------------------------------------------------------------
# Kit
# ----------------------------------------------------------------------------
set platform_dir        $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir            $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set tech_lef            $platform_dir/lef/sg13g2_tech.lef
set cell_lef            $platform_dir/lef/sg13g2_stdcell.lef
set pol_bank_master     RM_IHPSG13_1P_256x32_c2_bm_bist
set cir_bank_master     RM_IHPSG13_1P_64x64_c2_bm_bist
set sram_masters        [list $pol_bank_master $cir_bank_master]
set macro_lefs          [lmap master $sram_masters {file join $sram_dir lef $master.lef}]
set slow_libs           [list $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                             {*}[lmap master $sram_masters {file join $sram_dir lib ${master}_slow_1p08V_125C.lib}]]
set rc_script           $platform_dir/setRC.tcl
set site                CoreSite
set dont_use            {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_sdfbbp_1}

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# The core margins are whole sites and rows, so that tracks counted from the
# die corner stay on the cell pins.
set target_utilization  0.53
set core_aspect         1.5

# Outline of the derivative of release 1.6: 1,833.12 x 1,213.38 um of core
# in a die of 1,852.32 x 1,236.06 um (2,289,578 um2), derived in the block
# specification with its utilization at the floorplan and the density of the
# logic region. The outline of releases 1.2 to 1.5 was 4130 x 350 at 53%.
set frozen_core_sites   3819
set frozen_core_rows    321
set outline_utilization 0.61
set logic_density_max   0.70
set core_margin_x       9.60
set core_margin_y       11.34
set aon_width           96.0
set domain_gap          2.88

# The SRAM pins all lie on one long edge, the bottom one in R0. The halo
# keeps 20 um free at that edge for the pin escapes and at the sides, where
# the channels open and nets pass between the polarity columns, but only
# 5 um at the back edge, which has no pins. Back edges face each other
# across a gap free of rows.
set macro_halo          20.0
set macro_back_halo     5.0
set macro_back_gap      10.08
set cir_channel         90.0
set pol_channel         80.0
set macro_strip_min     60.0
set channel_density_max 0.85
set track_pitch_x       0.48
set track_pitch_y       0.42
set signal_layers       {Metal2 Metal3 Metal4 Metal5}
set min_signal_layer    Metal2
set max_signal_layer    Metal5
set pin_layers_h        {Metal3 Metal5}
set pin_layers_v        {Metal2 Metal4}

# Pin groups: edge, span (aon column or whole edge), start and end as fractions of the span
set pin_plan {
    north  aon   0.00  1.00  {pkt_in_valid pkt_in_ready pkt_in_data* pkt_in_last
                              pkt_out_valid pkt_out_ready pkt_out_data* pkt_out_last}
    west   edge  0.36  0.92  {clk_smp smp_valid smp_data*}
    west   edge  0.08  0.32  {tx_valid tx_data* tx_ready}
    south  aon   0.00  0.12  {clk_core}
    south  aon   0.12  0.25  {rst_n}
    south  aon   0.30  1.00  {pwr_off_req pwr_good scan_en scan_mode scan_in* scan_out*}
}

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
set scan_twins {
    sg13g2_dfrbp_1    sg13g2_sdfrbp_1
    sg13g2_dfrbp_2    sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1   sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2   sg13g2_sdfrbpq_2
}
set scan_enable_port    scan_en
set scan_enable_gate    u_test.u_shift_gate
set scan_enable_local   u_test.*
set scan_in_port        scan_in
set scan_out_port       scan_out
set scan_chain_max      1000
set scan_aon_chain      0
set scan_sample_chain   1
set scan_core_chains    {2 3 4 5 6 7}
set sync_first_stage    *stage1*

# The clk_smp gate enable synchronizer is the only always-on logic on
# clk_smp. It stays without scan, because scan_mode forces the enable that it
# drives, so no test observes it, and a chain 0 on two clocks would need a
# lockup latch.
set scan_exempt_flops   {u_pwr_seq.u_sync_smp_en.stage1* u_pwr_seq.u_sync_smp_en.stage2*}

# The test flag, its arming flop and the reset synchronizer stages that it
# holds stay out of the chains, so that no loaded value sets the flag or
# decides the release of a reset after test mode.
lappend scan_exempt_flops u_test.test_flag* u_test.armed* \
    u_rst_sync.stage1* u_rst_sync.stage2* \
    u_sw.u_rst_sync_core.stage1* u_sw.u_rst_sync_core.stage2* \
    u_sw.u_rst_sync_smp.stage1* u_sw.u_rst_sync_smp.stage2*

# Stitching bands, each run east and west in turn
set scan_band_height    30.24

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
# Strap offsets are to the strap centre. Metal5 straps sit in the middle of a
# row, so the Metal1 to TopMetal1 via stacks on the rails stay clear of them,
# which allows no strap wider than 2 um. The TopMetal1 straps of both nets
# cover a third of the layer, above its 25 % minimum density.
set rail_width          0.44
set m5_strap_width      2.00
set m5_strap_pitch      30.24
set m5_strap_offset     9.45
set tm1_strap_width     6.00
set tm1_strap_pitch     36.00
set tm1_strap_offset    9.00
set macro_strap_width   2.00
set macro_strap_pitch   12.00
set macro_strap_offset  3.00
set aon_tap_band        300.0

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
set place_density       0.78
set timing_corner       slow
set report_paths        10

# Transmit output flops, held at the west edge of PD_SW
set transmit_flops      {u_sw.u_tx_stream.tx_[vd]*}
set transmit_offset     0.96
set transmit_reach      20.0

# Clock gates. The two domain gates start the switched clocks; every other
# gate clocks a register group and is held at the root of its branch: the
# tap point of the trunk, the always-on root at the south-west corner, or
# the sample clock gate at the west edge of PD_SW. The tap point lies at
# the west end of the strip between the polarity and CIR zones.
set clock_gate_master   sg13g2_slgcp_1
set core_gate_name      u_cg_core_sw.u_cell
set smp_gate_name       u_cg_smp_sw.u_cell
set tap_inset           24.0
set aon_root_offset     60.0
set gate_offset         20.0
set gate_pitch_x        20.0
set gate_pitch_y        7.56
set gate_column         7

# ----------------------------------------------------------------------------
# Scan enable tree
# ----------------------------------------------------------------------------
# Cells by level from the leaves up, the last entry for every level above.
# Each net drives eight pins at most, the Liberty fanout limit, and seven on
# average, so that clusters can be cut at gaps of 10 um or more. Feeds from
# the port to the region roots get a repeater every 500 um.
set scan_enable_sink_pins {SCE}
set scan_enable_fanout    8
set scan_enable_mean      7
set scan_enable_gap       10.0
set scan_enable_step      500.0
set scan_enable_cells     {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set scan_enable_root_cell sg13g2_buf_16
set scan_enable_port_cell sg13g2_buf_16
set scan_enable_feed_cell sg13g2_buf_8
set scan_enable_prefix    scan_enable_

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------
# Groups of spare cells for metal-only fixes. The units that a fix will most
# likely touch get one group for every so many of their cells that placement
# found by name. Further groups then cover each domain until every row lies
# within reach of a group, measured along x and y.
set spare_prefix        spare_
set spare_mix {
    sg13g2_inv_2        2
    sg13g2_inv_4        1
    sg13g2_buf_2        1
    sg13g2_buf_4        1
    sg13g2_nand2_2      2
    sg13g2_nor2_2       1
    sg13g2_a21o_1       1
    sg13g2_o21ai_1      1
    sg13g2_mux2_1       1
    sg13g2_xor2_1       1
    sg13g2_sdfrbp_1     1
}
set spare_flop          sg13g2_sdfrbp_1
set spare_tie_cell      sg13g2_tielo
set spare_tie_fanout    8

# Unit cells by name pattern, and cells for each group
set spare_units {
    u_pkt_rx.*              100
    u_pkt_tx.*              100
    u_cfg_regs.*            100
    u_pwr_seq.*             100
    u_sw.u_round_ctrl.*     100
    u_sw.u_tx_stream.*      100
}
set spare_group_count   {PD_AON 10 PD_SW 22}
set spare_grid          30.24
set spare_row_width     24.0

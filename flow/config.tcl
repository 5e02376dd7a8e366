# ============================================================================
# config.tcl -- Cleome-MVR implementation settings
# ============================================================================

# ---- Kit ---------------------------------------------------------------------
set platform_dir $::env(PLATFORM_DIR)
set lib_dir      $platform_dir/lib/NLDM
set lef_dir      $platform_dir/lef

set tech_lef   $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs  [list \
  $lef_dir/asap7sc7p5t_28_R_1x_220121a.lef \
  $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef \
  $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_lefs [list \
  $lef_dir/fakeregfile_128x64.lef \
  $lef_dir/fakeram_256x64.lef]

# RVT comes first, so flops, ties and synthesis buffers are RVT
set threshold_flavours {RVT LVT SLVT}

proc corner_libs {corner} {
  global lib_dir threshold_flavours
  set libs {}
  foreach flavour $threshold_flavours {
    lappend libs \
      $lib_dir/asap7sc7p5t_AO_${flavour}_${corner}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_INVBUF_${flavour}_${corner}_nldm_220122.lib.gz \
      $lib_dir/asap7sc7p5t_OA_${flavour}_${corner}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_SIMPLE_${flavour}_${corner}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_SEQ_${flavour}_${corner}_nldm_220123.lib
  }
  return $libs
}

# The SRAM views are typical-only and serve every corner
set macro_libs [list \
  $lib_dir/fakeregfile_128x64.lib \
  $lib_dir/fakeram_256x64.lib]
set macro_masters {fakeregfile_128x64 fakeram_256x64}

# ---- Cell choice -------------------------------------------------------------
# Flops must map to DFFHQNx1 alone, since only it has a scan twin (SDFHx1)
# with the same pins. DFFHQx4, which Yosys prefers, has none.
set dont_use_cells {
  *x1p*_ASAP7* *xp*_ASAP7*
  SDF* ICG* DFFHQx4* DFFHQNx2* DFFHQNx3* DFFL* DHL* DLL* DFFASRHQNx1*
}
set flop_cell     DFFHQNx1_ASAP7_75t_R
set scan_cell     SDFHx1_ASAP7_75t_R
set clock_gate    ICGx1_ASAP7_75t_SL
set tie_high      {TIEHIx1_ASAP7_75t_R H}
set tie_low       {TIELOx1_ASAP7_75t_R L}
set buffer_cell   {BUFx2_ASAP7_75t_R A Y}
set tap_cell      TAPCELL_ASAP7_75t_R
set site_name     asap7sc7p5t

# ---- Clock -------------------------------------------------------------------
set clock_port      core_clk
set clock_period_ps 1000

# ---- Floorplan ---------------------------------------------------------------
# The outline is frozen at RTL freeze. The specification derives it from a
# 1.3:1 core filled to 53% by the scan netlist and macros of that commit.
set core_width        175.50
set core_height       135.00
set core_margin       2.16
set channel_width     10.0
set macro_halo        1.0
set tap_distance      25

# ---- Pins --------------------------------------------------------------------
set pin_layer_horizontal M4
set pin_layer_vertical   M5
set pin_sides {
  left   {source_* window_* fetch_*}
  top    {band_* decided_*}
  right  {result_*}
  bottom {apb_* test_* scan_clk apb_clk apb_rst_n core_rst_n}
}

# ---- Routing -----------------------------------------------------------------
set signal_layers {M2 M7}
set clock_layers  {M4 M7}

# ---- Scan --------------------------------------------------------------------
# Shift clock divider and per-group scan enables stay out of the chains
set scan_exclude {*shift_clock_divider*}

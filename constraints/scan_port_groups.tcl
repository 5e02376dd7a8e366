# ============================================================================
# scan_port_groups.tcl -- shift group of each function port
# ============================================================================

# ---- Groups ------------------------------------------------------------------
# Scan modes time these ports on shift_clk of their group. Chain stitching
# holds the registers at each port in that group, and check_scan_chains.tcl
# reads this table too, so all three change together.
set scan_port_groups {
  2 {source_* window_* fetch_* result_*}
  3 {band_* decided_* apb_p*}
}

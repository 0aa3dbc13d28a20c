# ============================================================================
# settings.tcl : iwb_port floorplan, placement and scan settings
# ============================================================================

# Design
set design           iwb_port
set sdc_file         constraints/iwb_port_func.sdc
set stage_dir        build/iwb_port

# Sizing
# Core area is the synthesized area plus the scan flops' growth, plus the
# growth expected from the tree and repair, at the planned utilization.
set utilization      0.52
set growth           0.12
set core_margin      1.08
set macro_grid       2.16
set place_density    0.65

# Layers
set signal_layers    M2-M5
set clock_layers     M4-M5
set top_layer        M5
set side_pin_layer   M4
set north_pin_layer  M5
set pin_length       0.192

# Supply straps
# VDD and VSS pairs on M5, counted from the core's west edge to the first
# strap's centre. The pin plan keeps the north pins clear of them.
set strap_width      0.12
set strap_spacing    0.072
set strap_pitch      2.7
set strap_offset     1.35

# Pin plan
# Each group lies on one edge between two fractions of the side, counted
# from the south or west end. Ports are placed in the order given, buses from
# bit 0 upward, and a braced pair of buses alternates bit by bit.
set pin_plan {
  mac     west   0.03  0.47  {rx_clk rx_rst_n rx_pause rx_valid rx_sop rx_eop rx_err rx_empty rx_data}
  config  east   0.03  0.47  {cfg_enable cfg_xoff cfg_xon cfg_merge_wait evt_packet evt_error evt_pad evt_drop evt_pause}
  cells   east   0.52  0.93  {credit_ret cell_ready cell_valid cell_last cell_hdr cell_data}
  clock   east   0.95  0.98  {core_rst clk_core}
  scan    north  0.03  0.97  {scan_en scan_mode {scan_in scan_out}}
}

# Keep-outs
# Empty bands in front of the two wide pin walls leave the router room to
# reach the pins.
set keepout_depth    2.16

# Scan
set scan_clocks      {rx_clk clk_core}
set chain_count      16
set chain_limit      600

# Scan enable tree
# A BUFx4f_R leaf with 90 enable pins missed the slew limit at SS after
# placement, and one with 37 read 186 ps at worst.
set enable_leaf      40
set enable_buffer    BUFx4f_ASAP7_75t_R

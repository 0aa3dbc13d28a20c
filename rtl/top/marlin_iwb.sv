// ============================================================================
// marlin_iwb.sv : Marlin-IWB ingress write buffer, top level
// ============================================================================

module marlin_iwb (
  // Core and fabric clocks
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         clk_fab,
  input  logic         rst_fab_n,

  // MAC 0
  input  logic         rx0_clk,
  input  logic         rx0_rst_n,
  input  logic         rx0_valid,
  input  logic         rx0_sop,
  input  logic         rx0_eop,
  input  logic         rx0_err,
  input  logic [3:0]   rx0_empty,
  input  logic [127:0] rx0_data,
  output logic         rx0_pause,

  // MAC 1
  input  logic         rx1_clk,
  input  logic         rx1_rst_n,
  input  logic         rx1_valid,
  input  logic         rx1_sop,
  input  logic         rx1_eop,
  input  logic         rx1_err,
  input  logic [3:0]   rx1_empty,
  input  logic [127:0] rx1_data,
  output logic         rx1_pause,

  // MAC 2
  input  logic         rx2_clk,
  input  logic         rx2_rst_n,
  input  logic         rx2_valid,
  input  logic         rx2_sop,
  input  logic         rx2_eop,
  input  logic         rx2_err,
  input  logic [3:0]   rx2_empty,
  input  logic [127:0] rx2_data,
  output logic         rx2_pause,

  // MAC 3
  input  logic         rx3_clk,
  input  logic         rx3_rst_n,
  input  logic         rx3_valid,
  input  logic         rx3_sop,
  input  logic         rx3_eop,
  input  logic         rx3_err,
  input  logic [3:0]   rx3_empty,
  input  logic [127:0] rx3_data,
  output logic         rx3_pause,

  // MAC 4
  input  logic         rx4_clk,
  input  logic         rx4_rst_n,
  input  logic         rx4_valid,
  input  logic         rx4_sop,
  input  logic         rx4_eop,
  input  logic         rx4_err,
  input  logic [3:0]   rx4_empty,
  input  logic [127:0] rx4_data,
  output logic         rx4_pause,

  // MAC 5
  input  logic         rx5_clk,
  input  logic         rx5_rst_n,
  input  logic         rx5_valid,
  input  logic         rx5_sop,
  input  logic         rx5_eop,
  input  logic         rx5_err,
  input  logic [3:0]   rx5_empty,
  input  logic [127:0] rx5_data,
  output logic         rx5_pause,

  // MAC 6
  input  logic         rx6_clk,
  input  logic         rx6_rst_n,
  input  logic         rx6_valid,
  input  logic         rx6_sop,
  input  logic         rx6_eop,
  input  logic         rx6_err,
  input  logic [3:0]   rx6_empty,
  input  logic [127:0] rx6_data,
  output logic         rx6_pause,

  // MAC 7
  input  logic         rx7_clk,
  input  logic         rx7_rst_n,
  input  logic         rx7_valid,
  input  logic         rx7_sop,
  input  logic         rx7_eop,
  input  logic         rx7_err,
  input  logic [3:0]   rx7_empty,
  input  logic [127:0] rx7_data,
  output logic         rx7_pause,

  // Write bus 0
  output logic         wb0_valid,
  output logic [2:0]   wb0_bank,
  output logic [12:0]  wb0_row,
  output logic [27:0]  wb0_hdr,
  output logic [511:0] wb0_data,

  // Write bus 1
  output logic         wb1_valid,
  output logic [2:0]   wb1_bank,
  output logic [12:0]  wb1_row,
  output logic [27:0]  wb1_hdr,
  output logic [511:0] wb1_data,

  // Free pointers 0
  input  logic         fp0_valid,
  input  logic [12:0]  fp0_row,
  output logic         fp0_used,

  // Free pointers 1
  input  logic         fp1_valid,
  input  logic [12:0]  fp1_row,
  output logic         fp1_used,
  input  logic         fp_phase,

  // AHB-Lite
  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [2:0]   ahb_hburst,
  input  logic [3:0]   ahb_hprot,
  input  logic         ahb_hmastlock,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,

  // Scan
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [131:0] scan_in,
  output logic [131:0] scan_out
);

  logic                   core_reset;
  logic                   fab_reset;
  logic [7:0]             port_reset;
  logic                   notch_reset;
  logic                   counters_reset;

  logic [7:0]             cell_valid;
  logic [7:0]             cell_last;
  logic [7:0][255:0]      cell_data;
  logic [7:0][27:0]       cell_hdr;
  logic [7:0]             cell_ready;
  logic [7:0]             credit_ret;
  logic [7:0]             evt_packet;
  logic [7:0]             evt_error;
  logic [7:0]             evt_pad;
  logic [7:0]             evt_drop;
  logic [7:0]             evt_pause;
  logic [7:0]             cfg_enable;
  logic [7:0][6:0]        cfg_xoff;
  logic [7:0][6:0]        cfg_xon;
  logic [7:0][7:0]        cfg_merge_wait;

  logic [7:0]             slot_early;
  logic [1:0]             bus0_port;
  logic [1:0]             bus1_port;
  logic [1:0]             offer_ok;
  logic [7:0]             available;
  logic [7:0]             read_issue;
  logic [7:0][255:0]      read_beat0;
  logic [7:0][255:0]      read_beat1;
  logic [7:0][27:0]       read_header;
  logic [7:0][5:0]        events;
  logic                   phase_known;
  logic [12:0]            bus0_row;
  logic [2:0]             bus0_bank;
  logic [12:0]            bus1_row;
  logic [2:0]             bus1_bank;

  logic [7:0]             port_enable;
  logic [6:0]             xoff;
  logic [6:0]             xon;
  logic [7:0]             merge_wait;
  logic [15:0]            slot_table;
  logic                   slot_ok;
  logic                   water_ok;
  logic [31:0]            register_value;
  logic [31:0]            count_value;
  logic                   write_ctrl;
  logic                   write_merge;
  logic                   check_write;
  logic                   commit_slot;
  logic                   commit_water;
  logic                   clear_valid;
  logic [5:0]             clear_index;

  // ==========================================================================
  // Resets
  // ==========================================================================

  iwb_reset_sync u_reset_core (
    .clk       (clk_core),
    .rst_n     (rst_core_n),
    .scan_mode (scan_mode),
    .rst       (core_reset)
  );

  iwb_reset_sync u_reset_fab (
    .clk       (clk_fab),
    .rst_n     (rst_fab_n),
    .scan_mode (scan_mode),
    .rst       (fab_reset)
  );

  // Every core unit gets the synchronized reset through a pipeline of the
  // same depth, so all core registers leave reset in the same cycle.
  for (genvar p = 0; p < 8; p++) begin : g_port_reset
    iwb_reset_pipe u_pipe (
      .clk       (clk_core),
      .reset_in  (core_reset),
      .reset_out (port_reset[p])
    );
  end

  iwb_reset_pipe u_reset_notch (
    .clk       (clk_core),
    .reset_in  (core_reset),
    .reset_out (notch_reset)
  );

  iwb_reset_pipe u_reset_counters (
    .clk       (clk_core),
    .reset_in  (core_reset),
    .reset_out (counters_reset)
  );

  // ==========================================================================
  // Port partitions
  // ==========================================================================

  iwb_port u_port0 (
    .rx_clk         (rx0_clk),
    .rx_rst_n       (rx0_rst_n),
    .rx_valid       (rx0_valid),
    .rx_sop         (rx0_sop),
    .rx_eop         (rx0_eop),
    .rx_err         (rx0_err),
    .rx_empty       (rx0_empty),
    .rx_data        (rx0_data),
    .rx_pause       (rx0_pause),
    .clk_core       (clk_core),
    .core_rst       (port_reset[0]),
    .cell_valid     (cell_valid[0]),
    .cell_last      (cell_last[0]),
    .cell_data      (cell_data[0]),
    .cell_hdr       (cell_hdr[0]),
    .cell_ready     (cell_ready[0]),
    .credit_ret     (credit_ret[0]),
    .cfg_enable     (cfg_enable[0]),
    .cfg_xoff       (cfg_xoff[0]),
    .cfg_xon        (cfg_xon[0]),
    .cfg_merge_wait (cfg_merge_wait[0]),
    .evt_packet     (evt_packet[0]),
    .evt_error      (evt_error[0]),
    .evt_pad        (evt_pad[0]),
    .evt_drop       (evt_drop[0]),
    .evt_pause      (evt_pause[0]),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in[15:0]),
    .scan_out       (scan_out[15:0])
  );

  iwb_port u_port1 (
    .rx_clk         (rx1_clk),
    .rx_rst_n       (rx1_rst_n),
    .rx_valid       (rx1_valid),
    .rx_sop         (rx1_sop),
    .rx_eop         (rx1_eop),
    .rx_err         (rx1_err),
    .rx_empty       (rx1_empty),
    .rx_data        (rx1_data),
    .rx_pause       (rx1_pause),
    .clk_core       (clk_core),
    .core_rst       (port_reset[1]),
    .cell_valid     (cell_valid[1]),
    .cell_last      (cell_last[1]),
    .cell_data      (cell_data[1]),
    .cell_hdr       (cell_hdr[1]),
    .cell_ready     (cell_ready[1]),
    .credit_ret     (credit_ret[1]),
    .cfg_enable     (cfg_enable[1]),
    .cfg_xoff       (cfg_xoff[1]),
    .cfg_xon        (cfg_xon[1]),
    .cfg_merge_wait (cfg_merge_wait[1]),
    .evt_packet     (evt_packet[1]),
    .evt_error      (evt_error[1]),
    .evt_pad        (evt_pad[1]),
    .evt_drop       (evt_drop[1]),
    .evt_pause      (evt_pause[1]),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in[31:16]),
    .scan_out       (scan_out[31:16])
  );

  iwb_port u_port2 (
    .rx_clk         (rx2_clk),
    .rx_rst_n       (rx2_rst_n),
    .rx_valid       (rx2_valid),
    .rx_sop         (rx2_sop),
    .rx_eop         (rx2_eop),
    .rx_err         (rx2_err),
    .rx_empty       (rx2_empty),
    .rx_data        (rx2_data),
    .rx_pause       (rx2_pause),
    .clk_core       (clk_core),
    .core_rst       (port_reset[2]),
    .cell_valid     (cell_valid[2]),
    .cell_last      (cell_last[2]),
    .cell_data      (cell_data[2]),
    .cell_hdr       (cell_hdr[2]),
    .cell_ready     (cell_ready[2]),
    .credit_ret     (credit_ret[2]),
    .cfg_enable     (cfg_enable[2]),
    .cfg_xoff       (cfg_xoff[2]),
    .cfg_xon        (cfg_xon[2]),
    .cfg_merge_wait (cfg_merge_wait[2]),
    .evt_packet     (evt_packet[2]),
    .evt_error      (evt_error[2]),
    .evt_pad        (evt_pad[2]),
    .evt_drop       (evt_drop[2]),
    .evt_pause      (evt_pause[2]),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in[47:32]),
    .scan_out       (scan_out[47:32])
  );

  iwb_port u_port3 (
    .rx_clk         (rx3_clk),
    .rx_rst_n       (rx3_rst_n),
    .rx_valid       (rx3_valid),
    .rx_sop         (rx3_sop),
    .rx_eop         (rx3_eop),
    .rx_err         (rx3_err),
    .rx_empty       (rx3_empty),
    .rx_data        (rx3_data),
    .rx_pause       (rx3_pause),
    .clk_core       (clk_core),
    .core_rst       (port_reset[3]),
    .cell_valid     (cell_valid[3]),
    .cell_last      (cell_last[3]),
    .cell_data      (cell_data[3]),
    .cell_hdr       (cell_hdr[3]),
    .cell_ready     (cell_ready[3]),
    .credit_ret     (credit_ret[3]),
    .cfg_enable     (cfg_enable[3]),
    .cfg_xoff       (cfg_xoff[3]),
    .cfg_xon        (cfg_xon[3]),
    .cfg_merge_wait (cfg_merge_wait[3]),
    .evt_packet     (evt_packet[3]),
    .evt_error      (evt_error[3]),
    .evt_pad        (evt_pad[3]),
    .evt_drop       (evt_drop[3]),
    .evt_pause      (evt_pause[3]),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in[63:48]),
    .scan_out       (scan_out[63:48])
  );

  iwb_port u_port4 (
    .rx_clk         (rx4_clk),
    .rx_rst_n       (rx4_rst_n),
    .rx_valid       (rx4_valid),
    .rx_sop         (rx4_sop),
    .rx_eop         (rx4_eop),
    .rx_err         (rx4_err),
    .rx_empty       (rx4_empty),
    .rx_data        (rx4_data),
    .rx_pause       (rx4_pause),
    .clk_core       (clk_core),
    .core_rst       (port_reset[4]),
    .cell_valid     (cell_valid[4]),
    .cell_last      (cell_last[4]),
    .cell_data      (cell_data[4]),
    .cell_hdr       (cell_hdr[4]),
    .cell_ready     (cell_ready[4]),
    .credit_ret     (credit_ret[4]),
    .cfg_enable     (cfg_enable[4]),
    .cfg_xoff       (cfg_xoff[4]),
    .cfg_xon        (cfg_xon[4]),
    .cfg_merge_wait (cfg_merge_wait[4]),
    .evt_packet     (evt_packet[4]),
    .evt_error      (evt_error[4]),
    .evt_pad        (evt_pad[4]),
    .evt_drop       (evt_drop[4]),
    .evt_pause      (evt_pause[4]),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in[79:64]),
    .scan_out       (scan_out[79:64])
  );

  iwb_port u_port5 (
    .rx_clk         (rx5_clk),
    .rx_rst_n       (rx5_rst_n),
    .rx_valid       (rx5_valid),
    .rx_sop         (rx5_sop),
    .rx_eop         (rx5_eop),
    .rx_err         (rx5_err),
    .rx_empty       (rx5_empty),
    .rx_data        (rx5_data),
    .rx_pause       (rx5_pause),
    .clk_core       (clk_core),
    .core_rst       (port_reset[5]),
    .cell_valid     (cell_valid[5]),
    .cell_last      (cell_last[5]),
    .cell_data      (cell_data[5]),
    .cell_hdr       (cell_hdr[5]),
    .cell_ready     (cell_ready[5]),
    .credit_ret     (credit_ret[5]),
    .cfg_enable     (cfg_enable[5]),
    .cfg_xoff       (cfg_xoff[5]),
    .cfg_xon        (cfg_xon[5]),
    .cfg_merge_wait (cfg_merge_wait[5]),
    .evt_packet     (evt_packet[5]),
    .evt_error      (evt_error[5]),
    .evt_pad        (evt_pad[5]),
    .evt_drop       (evt_drop[5]),
    .evt_pause      (evt_pause[5]),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in[95:80]),
    .scan_out       (scan_out[95:80])
  );

  iwb_port u_port6 (
    .rx_clk         (rx6_clk),
    .rx_rst_n       (rx6_rst_n),
    .rx_valid       (rx6_valid),
    .rx_sop         (rx6_sop),
    .rx_eop         (rx6_eop),
    .rx_err         (rx6_err),
    .rx_empty       (rx6_empty),
    .rx_data        (rx6_data),
    .rx_pause       (rx6_pause),
    .clk_core       (clk_core),
    .core_rst       (port_reset[6]),
    .cell_valid     (cell_valid[6]),
    .cell_last      (cell_last[6]),
    .cell_data      (cell_data[6]),
    .cell_hdr       (cell_hdr[6]),
    .cell_ready     (cell_ready[6]),
    .credit_ret     (credit_ret[6]),
    .cfg_enable     (cfg_enable[6]),
    .cfg_xoff       (cfg_xoff[6]),
    .cfg_xon        (cfg_xon[6]),
    .cfg_merge_wait (cfg_merge_wait[6]),
    .evt_packet     (evt_packet[6]),
    .evt_error      (evt_error[6]),
    .evt_pad        (evt_pad[6]),
    .evt_drop       (evt_drop[6]),
    .evt_pause      (evt_pause[6]),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in[111:96]),
    .scan_out       (scan_out[111:96])
  );

  iwb_port u_port7 (
    .rx_clk         (rx7_clk),
    .rx_rst_n       (rx7_rst_n),
    .rx_valid       (rx7_valid),
    .rx_sop         (rx7_sop),
    .rx_eop         (rx7_eop),
    .rx_err         (rx7_err),
    .rx_empty       (rx7_empty),
    .rx_data        (rx7_data),
    .rx_pause       (rx7_pause),
    .clk_core       (clk_core),
    .core_rst       (port_reset[7]),
    .cell_valid     (cell_valid[7]),
    .cell_last      (cell_last[7]),
    .cell_data      (cell_data[7]),
    .cell_hdr       (cell_hdr[7]),
    .cell_ready     (cell_ready[7]),
    .credit_ret     (credit_ret[7]),
    .cfg_enable     (cfg_enable[7]),
    .cfg_xoff       (cfg_xoff[7]),
    .cfg_xon        (cfg_xon[7]),
    .cfg_merge_wait (cfg_merge_wait[7]),
    .evt_packet     (evt_packet[7]),
    .evt_error      (evt_error[7]),
    .evt_pad        (evt_pad[7]),
    .evt_drop       (evt_drop[7]),
    .evt_pause      (evt_pause[7]),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in[127:112]),
    .scan_out       (scan_out[127:112])
  );

  // ==========================================================================
  // Staging
  // ==========================================================================

  iwb_stage u_stage0 (
    .clk            (clk_core),
    .rst            (port_reset[0]),
    .cell_valid     (cell_valid[0]),
    .cell_last      (cell_last[0]),
    .cell_data      (cell_data[0]),
    .cell_hdr       (cell_hdr[0]),
    .cell_ready     (cell_ready[0]),
    .credit_ret     (credit_ret[0]),
    .slot_early     (slot_early[0]),
    .offer_ok       (offer_ok[0]),
    .available      (available[0]),
    .read_issue     (read_issue[0]),
    .read_beat0     (read_beat0[0]),
    .read_beat1     (read_beat1[0]),
    .read_header    (read_header[0]),
    .evt_packet     (evt_packet[0]),
    .evt_error      (evt_error[0]),
    .evt_pad        (evt_pad[0]),
    .evt_drop       (evt_drop[0]),
    .evt_pause      (evt_pause[0]),
    .events         (events[0]),
    .enable_in      (port_enable[0]),
    .xoff_in        (xoff),
    .xon_in         (xon),
    .merge_wait_in  (merge_wait),
    .cfg_enable     (cfg_enable[0]),
    .cfg_xoff       (cfg_xoff[0]),
    .cfg_xon        (cfg_xon[0]),
    .cfg_merge_wait (cfg_merge_wait[0])
  );

  iwb_stage u_stage1 (
    .clk            (clk_core),
    .rst            (port_reset[1]),
    .cell_valid     (cell_valid[1]),
    .cell_last      (cell_last[1]),
    .cell_data      (cell_data[1]),
    .cell_hdr       (cell_hdr[1]),
    .cell_ready     (cell_ready[1]),
    .credit_ret     (credit_ret[1]),
    .slot_early     (slot_early[1]),
    .offer_ok       (offer_ok[0]),
    .available      (available[1]),
    .read_issue     (read_issue[1]),
    .read_beat0     (read_beat0[1]),
    .read_beat1     (read_beat1[1]),
    .read_header    (read_header[1]),
    .evt_packet     (evt_packet[1]),
    .evt_error      (evt_error[1]),
    .evt_pad        (evt_pad[1]),
    .evt_drop       (evt_drop[1]),
    .evt_pause      (evt_pause[1]),
    .events         (events[1]),
    .enable_in      (port_enable[1]),
    .xoff_in        (xoff),
    .xon_in         (xon),
    .merge_wait_in  (merge_wait),
    .cfg_enable     (cfg_enable[1]),
    .cfg_xoff       (cfg_xoff[1]),
    .cfg_xon        (cfg_xon[1]),
    .cfg_merge_wait (cfg_merge_wait[1])
  );

  iwb_stage u_stage2 (
    .clk            (clk_core),
    .rst            (port_reset[2]),
    .cell_valid     (cell_valid[2]),
    .cell_last      (cell_last[2]),
    .cell_data      (cell_data[2]),
    .cell_hdr       (cell_hdr[2]),
    .cell_ready     (cell_ready[2]),
    .credit_ret     (credit_ret[2]),
    .slot_early     (slot_early[2]),
    .offer_ok       (offer_ok[0]),
    .available      (available[2]),
    .read_issue     (read_issue[2]),
    .read_beat0     (read_beat0[2]),
    .read_beat1     (read_beat1[2]),
    .read_header    (read_header[2]),
    .evt_packet     (evt_packet[2]),
    .evt_error      (evt_error[2]),
    .evt_pad        (evt_pad[2]),
    .evt_drop       (evt_drop[2]),
    .evt_pause      (evt_pause[2]),
    .events         (events[2]),
    .enable_in      (port_enable[2]),
    .xoff_in        (xoff),
    .xon_in         (xon),
    .merge_wait_in  (merge_wait),
    .cfg_enable     (cfg_enable[2]),
    .cfg_xoff       (cfg_xoff[2]),
    .cfg_xon        (cfg_xon[2]),
    .cfg_merge_wait (cfg_merge_wait[2])
  );

  iwb_stage u_stage3 (
    .clk            (clk_core),
    .rst            (port_reset[3]),
    .cell_valid     (cell_valid[3]),
    .cell_last      (cell_last[3]),
    .cell_data      (cell_data[3]),
    .cell_hdr       (cell_hdr[3]),
    .cell_ready     (cell_ready[3]),
    .credit_ret     (credit_ret[3]),
    .slot_early     (slot_early[3]),
    .offer_ok       (offer_ok[0]),
    .available      (available[3]),
    .read_issue     (read_issue[3]),
    .read_beat0     (read_beat0[3]),
    .read_beat1     (read_beat1[3]),
    .read_header    (read_header[3]),
    .evt_packet     (evt_packet[3]),
    .evt_error      (evt_error[3]),
    .evt_pad        (evt_pad[3]),
    .evt_drop       (evt_drop[3]),
    .evt_pause      (evt_pause[3]),
    .events         (events[3]),
    .enable_in      (port_enable[3]),
    .xoff_in        (xoff),
    .xon_in         (xon),
    .merge_wait_in  (merge_wait),
    .cfg_enable     (cfg_enable[3]),
    .cfg_xoff       (cfg_xoff[3]),
    .cfg_xon        (cfg_xon[3]),
    .cfg_merge_wait (cfg_merge_wait[3])
  );

  iwb_stage u_stage4 (
    .clk            (clk_core),
    .rst            (port_reset[4]),
    .cell_valid     (cell_valid[4]),
    .cell_last      (cell_last[4]),
    .cell_data      (cell_data[4]),
    .cell_hdr       (cell_hdr[4]),
    .cell_ready     (cell_ready[4]),
    .credit_ret     (credit_ret[4]),
    .slot_early     (slot_early[4]),
    .offer_ok       (offer_ok[1]),
    .available      (available[4]),
    .read_issue     (read_issue[4]),
    .read_beat0     (read_beat0[4]),
    .read_beat1     (read_beat1[4]),
    .read_header    (read_header[4]),
    .evt_packet     (evt_packet[4]),
    .evt_error      (evt_error[4]),
    .evt_pad        (evt_pad[4]),
    .evt_drop       (evt_drop[4]),
    .evt_pause      (evt_pause[4]),
    .events         (events[4]),
    .enable_in      (port_enable[4]),
    .xoff_in        (xoff),
    .xon_in         (xon),
    .merge_wait_in  (merge_wait),
    .cfg_enable     (cfg_enable[4]),
    .cfg_xoff       (cfg_xoff[4]),
    .cfg_xon        (cfg_xon[4]),
    .cfg_merge_wait (cfg_merge_wait[4])
  );

  iwb_stage u_stage5 (
    .clk            (clk_core),
    .rst            (port_reset[5]),
    .cell_valid     (cell_valid[5]),
    .cell_last      (cell_last[5]),
    .cell_data      (cell_data[5]),
    .cell_hdr       (cell_hdr[5]),
    .cell_ready     (cell_ready[5]),
    .credit_ret     (credit_ret[5]),
    .slot_early     (slot_early[5]),
    .offer_ok       (offer_ok[1]),
    .available      (available[5]),
    .read_issue     (read_issue[5]),
    .read_beat0     (read_beat0[5]),
    .read_beat1     (read_beat1[5]),
    .read_header    (read_header[5]),
    .evt_packet     (evt_packet[5]),
    .evt_error      (evt_error[5]),
    .evt_pad        (evt_pad[5]),
    .evt_drop       (evt_drop[5]),
    .evt_pause      (evt_pause[5]),
    .events         (events[5]),
    .enable_in      (port_enable[5]),
    .xoff_in        (xoff),
    .xon_in         (xon),
    .merge_wait_in  (merge_wait),
    .cfg_enable     (cfg_enable[5]),
    .cfg_xoff       (cfg_xoff[5]),
    .cfg_xon        (cfg_xon[5]),
    .cfg_merge_wait (cfg_merge_wait[5])
  );

  iwb_stage u_stage6 (
    .clk            (clk_core),
    .rst            (port_reset[6]),
    .cell_valid     (cell_valid[6]),
    .cell_last      (cell_last[6]),
    .cell_data      (cell_data[6]),
    .cell_hdr       (cell_hdr[6]),
    .cell_ready     (cell_ready[6]),
    .credit_ret     (credit_ret[6]),
    .slot_early     (slot_early[6]),
    .offer_ok       (offer_ok[1]),
    .available      (available[6]),
    .read_issue     (read_issue[6]),
    .read_beat0     (read_beat0[6]),
    .read_beat1     (read_beat1[6]),
    .read_header    (read_header[6]),
    .evt_packet     (evt_packet[6]),
    .evt_error      (evt_error[6]),
    .evt_pad        (evt_pad[6]),
    .evt_drop       (evt_drop[6]),
    .evt_pause      (evt_pause[6]),
    .events         (events[6]),
    .enable_in      (port_enable[6]),
    .xoff_in        (xoff),
    .xon_in         (xon),
    .merge_wait_in  (merge_wait),
    .cfg_enable     (cfg_enable[6]),
    .cfg_xoff       (cfg_xoff[6]),
    .cfg_xon        (cfg_xon[6]),
    .cfg_merge_wait (cfg_merge_wait[6])
  );

  iwb_stage u_stage7 (
    .clk            (clk_core),
    .rst            (port_reset[7]),
    .cell_valid     (cell_valid[7]),
    .cell_last      (cell_last[7]),
    .cell_data      (cell_data[7]),
    .cell_hdr       (cell_hdr[7]),
    .cell_ready     (cell_ready[7]),
    .credit_ret     (credit_ret[7]),
    .slot_early     (slot_early[7]),
    .offer_ok       (offer_ok[1]),
    .available      (available[7]),
    .read_issue     (read_issue[7]),
    .read_beat0     (read_beat0[7]),
    .read_beat1     (read_beat1[7]),
    .read_header    (read_header[7]),
    .evt_packet     (evt_packet[7]),
    .evt_error      (evt_error[7]),
    .evt_pad        (evt_pad[7]),
    .evt_drop       (evt_drop[7]),
    .evt_pause      (evt_pause[7]),
    .events         (events[7]),
    .enable_in      (port_enable[7]),
    .xoff_in        (xoff),
    .xon_in         (xon),
    .merge_wait_in  (merge_wait),
    .cfg_enable     (cfg_enable[7]),
    .cfg_xoff       (cfg_xoff[7]),
    .cfg_xon        (cfg_xon[7]),
    .cfg_merge_wait (cfg_merge_wait[7])
  );

  // ==========================================================================
  // Schedule and free pointers
  // ==========================================================================

  iwb_sched u_sched (
    .clk         (clk_core),
    .rst         (notch_reset),
    .slot_table  (slot_table),
    .fp_phase    (fp_phase),
    .phase_known (phase_known),
    .slot_early  (slot_early),
    .bus0_port   (bus0_port),
    .bus1_port   (bus1_port)
  );

  iwb_free_ptr #(
    .BANK_OFFSET (3'd0)
  ) u_free_ptr0 (
    .clk         (clk_core),
    .rst         (notch_reset),
    .fp_valid    (fp0_valid),
    .fp_row      (fp0_row),
    .fp_phase    (fp_phase),
    .fp_used     (fp0_used),
    .slot_port   (bus0_port),
    .available   (available[3:0]),
    .phase_known (phase_known),
    .offer_ok    (offer_ok[0]),
    .cell_row    (bus0_row),
    .cell_bank   (bus0_bank)
  );

  iwb_free_ptr #(
    .BANK_OFFSET (3'd4)
  ) u_free_ptr1 (
    .clk         (clk_core),
    .rst         (notch_reset),
    .fp_valid    (fp1_valid),
    .fp_row      (fp1_row),
    .fp_phase    (fp_phase),
    .fp_used     (fp1_used),
    .slot_port   (bus1_port),
    .available   (available[7:4]),
    .phase_known (phase_known),
    .offer_ok    (offer_ok[1]),
    .cell_row    (bus1_row),
    .cell_bank   (bus1_bank)
  );

  // ==========================================================================
  // Write buses
  // ==========================================================================

  iwb_bus #(
    .BUS (1'b0)
  ) u_bus0 (
    .clk         (clk_core),
    .rst         (notch_reset),
    .scan_en     (scan_en),
    .read_issue  (read_issue[3:0]),
    .read_beat0  (read_beat0[3:0]),
    .read_beat1  (read_beat1[3:0]),
    .read_header (read_header[3:0]),
    .cell_row    (bus0_row),
    .cell_bank   (bus0_bank),
    .wb_valid    (wb0_valid),
    .wb_bank     (wb0_bank),
    .wb_row      (wb0_row),
    .wb_hdr      (wb0_hdr),
    .wb_data     (wb0_data)
  );

  iwb_bus #(
    .BUS (1'b1)
  ) u_bus1 (
    .clk         (clk_core),
    .rst         (notch_reset),
    .scan_en     (scan_en),
    .read_issue  (read_issue[7:4]),
    .read_beat0  (read_beat0[7:4]),
    .read_beat1  (read_beat1[7:4]),
    .read_header (read_header[7:4]),
    .cell_row    (bus1_row),
    .cell_bank   (bus1_bank),
    .wb_valid    (wb1_valid),
    .wb_bank     (wb1_bank),
    .wb_row      (wb1_row),
    .wb_hdr      (wb1_hdr),
    .wb_data     (wb1_data)
  );

  // ==========================================================================
  // Register access
  // ==========================================================================

  iwb_ahb u_ahb (
    .clk            (clk_fab),
    .rst            (fab_reset),
    .hsel           (ahb_hsel),
    .haddr          (ahb_haddr),
    .htrans         (ahb_htrans),
    .hwrite         (ahb_hwrite),
    .hsize          (ahb_hsize),
    .hready         (ahb_hready),
    .hrdata         (ahb_hrdata),
    .hreadyout      (ahb_hreadyout),
    .hresp          (ahb_hresp),
    .core_in_reset  (counters_reset),
    .slot_ok        (slot_ok),
    .water_ok       (water_ok),
    .register_value (register_value),
    .count_value    (count_value),
    .write_ctrl     (write_ctrl),
    .write_merge    (write_merge),
    .check_write    (check_write),
    .commit_slot    (commit_slot),
    .commit_water   (commit_water),
    .clear_valid    (clear_valid),
    .clear_index    (clear_index)
  );

  iwb_regs u_regs (
    .clk_fab        (clk_fab),
    .rst_fab        (fab_reset),
    .clk_core       (clk_core),
    .hwdata         (ahb_hwdata),
    .read_select    (ahb_haddr[4:2]),
    .write_ctrl     (write_ctrl),
    .write_merge    (write_merge),
    .check_write    (check_write),
    .commit_slot    (commit_slot),
    .commit_water   (commit_water),
    .slot_ok        (slot_ok),
    .water_ok       (water_ok),
    .register_value (register_value),
    .core_in_reset  (counters_reset),
    .phase_known    (phase_known),
    .port_enable    (port_enable),
    .xoff           (xoff),
    .xon            (xon),
    .merge_wait     (merge_wait),
    .slot_table     (slot_table)
  );

  iwb_counters u_counters (
    .clk         (clk_core),
    .rst         (counters_reset),
    .events      (events),
    .clear_valid (clear_valid),
    .clear_index (clear_index),
    .read_index  (ahb_haddr[7:2]),
    .count_value (count_value)
  );

  // ==========================================================================
  // Top scan chains, tied low until stitching
  // ==========================================================================

  assign scan_out[131:128] = 4'b0000;

endmodule

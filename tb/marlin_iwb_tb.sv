// ============================================================================
// marlin_iwb_tb.sv : Marlin-IWB top-level testbench
// ============================================================================

`timescale 1ns/1fs

module marlin_iwb_tb;
  import iwb_tb_pkg::*;

  // --------------------------------------------------------------------------
  // Pins
  // --------------------------------------------------------------------------

  logic           clk_core;
  logic           clk_fab;
  logic [7:0]     rx_clk;
  logic           rst_core_n;
  logic           rst_fab_n;
  logic [7:0]     rx_rst_n;

  logic [7:0]     rx_valid;
  logic [7:0]     rx_sop;
  logic [7:0]     rx_eop;
  logic [7:0]     rx_err;
  logic [3:0]     rx_empty [PORTS];
  logic [127:0]   rx_data  [PORTS];
  logic [7:0]     rx_pause;

  logic           wb0_valid;
  logic [2:0]     wb0_bank;
  logic [12:0]    wb0_row;
  logic [27:0]    wb0_hdr;
  logic [511:0]   wb0_data;
  logic           wb1_valid;
  logic [2:0]     wb1_bank;
  logic [12:0]    wb1_row;
  logic [27:0]    wb1_hdr;
  logic [511:0]   wb1_data;
  logic           fp0_valid;
  logic [12:0]    fp0_row;
  logic           fp0_used;
  logic           fp1_valid;
  logic [12:0]    fp1_row;
  logic           fp1_used;
  logic           fp_phase;

  logic           ahb_hsel;
  logic [11:0]    ahb_haddr;
  logic [1:0]     ahb_htrans;
  logic           ahb_hwrite;
  logic [2:0]     ahb_hsize;
  logic [2:0]     ahb_hburst;
  logic [3:0]     ahb_hprot;
  logic           ahb_hmastlock;
  logic [31:0]    ahb_hwdata;
  logic           ahb_hready;
  logic [31:0]    ahb_hrdata;
  logic           ahb_hreadyout;
  logic           ahb_hresp;

  logic [131:0]   scan_out;

  // Single slave, so the bus ready is the slave's own
  assign ahb_hready = ahb_hreadyout;

  // --------------------------------------------------------------------------
  // Design
  // --------------------------------------------------------------------------

  marlin_iwb dut (
    .rx0_clk      (rx_clk[0]),
    .rx0_rst_n    (rx_rst_n[0]),
    .rx0_valid    (rx_valid[0]),
    .rx0_sop      (rx_sop[0]),
    .rx0_eop      (rx_eop[0]),
    .rx0_err      (rx_err[0]),
    .rx0_empty    (rx_empty[0]),
    .rx0_data     (rx_data[0]),
    .rx0_pause    (rx_pause[0]),
    .rx1_clk      (rx_clk[1]),
    .rx1_rst_n    (rx_rst_n[1]),
    .rx1_valid    (rx_valid[1]),
    .rx1_sop      (rx_sop[1]),
    .rx1_eop      (rx_eop[1]),
    .rx1_err      (rx_err[1]),
    .rx1_empty    (rx_empty[1]),
    .rx1_data     (rx_data[1]),
    .rx1_pause    (rx_pause[1]),
    .rx2_clk      (rx_clk[2]),
    .rx2_rst_n    (rx_rst_n[2]),
    .rx2_valid    (rx_valid[2]),
    .rx2_sop      (rx_sop[2]),
    .rx2_eop      (rx_eop[2]),
    .rx2_err      (rx_err[2]),
    .rx2_empty    (rx_empty[2]),
    .rx2_data     (rx_data[2]),
    .rx2_pause    (rx_pause[2]),
    .rx3_clk      (rx_clk[3]),
    .rx3_rst_n    (rx_rst_n[3]),
    .rx3_valid    (rx_valid[3]),
    .rx3_sop      (rx_sop[3]),
    .rx3_eop      (rx_eop[3]),
    .rx3_err      (rx_err[3]),
    .rx3_empty    (rx_empty[3]),
    .rx3_data     (rx_data[3]),
    .rx3_pause    (rx_pause[3]),
    .rx4_clk      (rx_clk[4]),
    .rx4_rst_n    (rx_rst_n[4]),
    .rx4_valid    (rx_valid[4]),
    .rx4_sop      (rx_sop[4]),
    .rx4_eop      (rx_eop[4]),
    .rx4_err      (rx_err[4]),
    .rx4_empty    (rx_empty[4]),
    .rx4_data     (rx_data[4]),
    .rx4_pause    (rx_pause[4]),
    .rx5_clk      (rx_clk[5]),
    .rx5_rst_n    (rx_rst_n[5]),
    .rx5_valid    (rx_valid[5]),
    .rx5_sop      (rx_sop[5]),
    .rx5_eop      (rx_eop[5]),
    .rx5_err      (rx_err[5]),
    .rx5_empty    (rx_empty[5]),
    .rx5_data     (rx_data[5]),
    .rx5_pause    (rx_pause[5]),
    .rx6_clk      (rx_clk[6]),
    .rx6_rst_n    (rx_rst_n[6]),
    .rx6_valid    (rx_valid[6]),
    .rx6_sop      (rx_sop[6]),
    .rx6_eop      (rx_eop[6]),
    .rx6_err      (rx_err[6]),
    .rx6_empty    (rx_empty[6]),
    .rx6_data     (rx_data[6]),
    .rx6_pause    (rx_pause[6]),
    .rx7_clk      (rx_clk[7]),
    .rx7_rst_n    (rx_rst_n[7]),
    .rx7_valid    (rx_valid[7]),
    .rx7_sop      (rx_sop[7]),
    .rx7_eop      (rx_eop[7]),
    .rx7_err      (rx_err[7]),
    .rx7_empty    (rx_empty[7]),
    .rx7_data     (rx_data[7]),
    .rx7_pause    (rx_pause[7]),
    .wb0_valid    (wb0_valid),
    .wb0_bank     (wb0_bank),
    .wb0_row      (wb0_row),
    .wb0_hdr      (wb0_hdr),
    .wb0_data     (wb0_data),
    .wb1_valid    (wb1_valid),
    .wb1_bank     (wb1_bank),
    .wb1_row      (wb1_row),
    .wb1_hdr      (wb1_hdr),
    .wb1_data     (wb1_data),
    .fp0_valid    (fp0_valid),
    .fp0_row      (fp0_row),
    .fp0_used     (fp0_used),
    .fp1_valid    (fp1_valid),
    .fp1_row      (fp1_row),
    .fp1_used     (fp1_used),
    .fp_phase     (fp_phase),
    .ahb_hsel     (ahb_hsel),
    .ahb_haddr    (ahb_haddr),
    .ahb_htrans   (ahb_htrans),
    .ahb_hwrite   (ahb_hwrite),
    .ahb_hsize    (ahb_hsize),
    .ahb_hburst   (ahb_hburst),
    .ahb_hprot    (ahb_hprot),
    .ahb_hmastlock(ahb_hmastlock),
    .ahb_hwdata   (ahb_hwdata),
    .ahb_hready   (ahb_hready),
    .ahb_hrdata   (ahb_hrdata),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp    (ahb_hresp),
    .clk_core     (clk_core),
    .rst_core_n   (rst_core_n),
    .clk_fab      (clk_fab),
    .rst_fab_n    (rst_fab_n),
    .scan_en      (1'b0),
    .scan_mode    (1'b0),
    .scan_in      (132'h0),
    .scan_out     (scan_out)
  );

  // --------------------------------------------------------------------------
  // Bench units
  // --------------------------------------------------------------------------

  iwb_tb_bm bm (
    .clk        (clk_core),
    .rst_core_n (rst_core_n),
    .fp0_valid  (fp0_valid),
    .fp0_row    (fp0_row),
    .fp1_valid  (fp1_valid),
    .fp1_row    (fp1_row),
    .fp_phase   (fp_phase),
    .fp0_used   (fp0_used),
    .fp1_used   (fp1_used),
    .wb0_valid  (wb0_valid),
    .wb0_bank   (wb0_bank),
    .wb0_row    (wb0_row),
    .wb0_hdr    (wb0_hdr),
    .wb0_data   (wb0_data),
    .wb1_valid  (wb1_valid),
    .wb1_bank   (wb1_bank),
    .wb1_row    (wb1_row),
    .wb1_hdr    (wb1_hdr),
    .wb1_data   (wb1_data)
  );

  iwb_tb_ahb ahb (
    .clk_fab    (clk_fab),
    .clk_core   (clk_core),
    .rst_fab_n  (rst_fab_n),
    .hsel       (ahb_hsel),
    .haddr      (ahb_haddr),
    .htrans     (ahb_htrans),
    .hwrite     (ahb_hwrite),
    .hsize      (ahb_hsize),
    .hburst     (ahb_hburst),
    .hprot      (ahb_hprot),
    .hmastlock  (ahb_hmastlock),
    .hwdata     (ahb_hwdata),
    .hrdata     (ahb_hrdata),
    .hreadyout  (ahb_hreadyout),
    .hresp      (ahb_hresp)
  );

  for (genvar p = 0; p < PORTS; p++) begin : mac
    iwb_tb_mac driver (
      .port  (p),
      .clk   (rx_clk[p]),
      .rst_n (rx_rst_n[p]),
      .pause (rx_pause[p]),
      .valid (rx_valid[p]),
      .sop   (rx_sop[p]),
      .eop   (rx_eop[p]),
      .err   (rx_err[p]),
      .empty (rx_empty[p]),
      .data  (rx_data[p])
    );
  end

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------

  real     core_period;
  real     rx_period [PORTS];
  realtime rx_rise   [PORTS];
  int      core_edges;

  // clk_fab toggles with every fourth clk_core edge, so its rising edges are aligned
  initial begin
    core_period = 0.85333;
    void'($value$plusargs("period_ns=%f", core_period));
    clk_core = 0;
    clk_fab = 0;
    core_edges = 0;
    forever begin
      #(core_period / 2.0);
      clk_core = !clk_core;
      if (core_edges % 4 == 0)
        clk_fab = !clk_fab;
      core_edges++;
    end
  end

  // MAC clocks within 781.25 MHz +-100 ppm, each with its own phase
  for (genvar p = 0; p < PORTS; p++) begin : rx_clock
    initial begin
      rx_period[p] = 1.27987 + 0.000036 * p;
      rx_clk[p] = 0;
      #(0.037 + 0.161 * p);
      forever begin
        #(rx_period[p] / 2.0);
        rx_clk[p] = !rx_clk[p];
        if (rx_clk[p])
          rx_rise[p] = $realtime;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Run control
  // --------------------------------------------------------------------------

  localparam logic [11:0] CTRL   = 12'h000;
  localparam logic [11:0] SLOT   = 12'h004;
  localparam logic [11:0] WATER  = 12'h008;
  localparam logic [11:0] MERGE  = 12'h00C;
  localparam logic [11:0] STATUS = 12'h010;
  localparam longint      FOREVER = 64'h7FFF_FFFF_FFFF_FFFF;

  int          seed;
  real         watchdog_us;
  logic [63:0] stim_mem [0:32767];
  bit          traffic_on [PORTS];
  int          traffic_profile;
  int          next_ident [PORTS];
  bit          last_cut [PORTS];
  bit          check_pause_zero;
  bit          model_counts;
  longint      pause_high_at_clear [PORTS];

  function automatic logic [11:0] counter_address(int p, int k);
    return 12'h100 + 12'(32 * p + 4 * k);
  endfunction

  task automatic wait_core(int cycles);
    repeat (cycles) @(negedge clk_core);
  endtask

  task automatic wait_rx(int p, int cycles);
    repeat (cycles) @(negedge rx_clk[p]);
  endtask

  task automatic finish_run();
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d failures in test %s", error_count, test_name);
    $finish;
  endtask

  initial begin
    watchdog_us = 60.0;
    void'($value$plusargs("watchdog_us=%f", watchdog_us));
    #(watchdog_us * 1000.0);
    fail($sformatf("watchdog after %0.1f us", watchdog_us));
    finish_run();
  end

  // --------------------------------------------------------------------------
  // Traffic
  // --------------------------------------------------------------------------

  function automatic packet_t new_packet(int p, int length, bit err, int gap, int stray, int cut);
    packet_t packet;
    packet = '0;
    packet.ident = 32'(next_ident[p]);
    next_ident[p]++;
    packet.length = 16'(length);
    packet.err = err;
    packet.gap = 16'(gap);
    packet.stray = last_cut[p] ? 8'd0 : 8'(stray);
    packet.cut = 8'(cut);
    last_cut[p] = cut != 0;
    return packet;
  endfunction

  // Packet for the first accepted cycle after a reset, ahead of the queue
  function automatic packet_t front_packet(int p, int gap, int stray);
    bit cut;
    packet_t packet;
    cut = last_cut[p];
    last_cut[p] = 0;
    packet = new_packet(p, random_range(1, 300), 0, gap, stray, 0);
    last_cut[p] = cut;
    return packet;
  endfunction

  // Random packet; profiles 1 and 2 are long and mixed packets for overflow
  function automatic packet_t random_packet(int p, int profile);
    int pick;
    int length;
    int gap;
    int stray;
    int cut;
    int beats;
    pick = random_range(0, 99);
    if (profile == 1)
      length = pick < 80 ? 1518 : random_range(64, 1517);
    else if (profile == 2)
      length = random_range(17, 1518);
    else if (pick < 15)
      length = random_range(1, 63);
    else if (pick < 60)
      length = random_range(64, 256);
    else if (pick < 85)
      length = random_range(257, 1518);
    else
      length = pick < 90 ? 64 : pick < 95 ? 65 : 1518;
    pick = random_range(0, 99);
    gap = pick < 70 ? random_range(0, 2) : pick < 90 ? random_range(3, 20) : random_range(30, 120);
    stray = gap >= 3 && random_range(0, 9) == 0 ? random_range(1, 2) : 0;
    beats = (length + BEAT_BYTES - 1) / BEAT_BYTES;
    cut = beats > 2 && random_range(0, 32) == 0 ? random_range(1, beats - 1) : 0;
    return new_packet(p, length, random_range(0, 19) == 0, gap, stray, cut);
  endfunction

  always @(negedge clk_core) begin
    for (int p = 0; p < PORTS; p++)
      if (traffic_on[p] && tx_queue[p].size() < 3)
        tx_queue[p].push_back(random_packet(p, p % 4 != 1 || traffic_profile == 0 ? 0 : p == 1 ? 1 : 2));
  end

  function automatic bit all_idle();
    for (int p = 0; p < PORTS; p++)
      if (mac_busy[p] || tx_queue[p].size() != 0)
        return 0;
    return 1;
  endfunction

  task automatic traffic(bit on);
    for (int p = 0; p < PORTS; p++)
      traffic_on[p] = on;
  endtask

  // Stops traffic and waits until every cell has left
  task automatic drain();
    traffic(0);
    for (int p = 0; p < PORTS; p++)
      if (last_cut[p])
        tx_queue[p].push_back(new_packet(p, 8, 0, 1, 0, 0));
    while (!all_idle())
      wait_core(16);
    bm.offer_mode[0] = OFFER_ALWAYS;
    bm.offer_mode[1] = OFFER_ALWAYS;
    wait_core(1500);
  endtask

  // --------------------------------------------------------------------------
  // Files from the model
  // --------------------------------------------------------------------------

  task automatic load_case(string name);
    $readmemh({"tests/cases/", name, ".stim.hex"}, stim_mem);
    $readmemh({"tests/cases/", name, ".expect.hex"}, expect_mem);
    if (int'(stim_mem[24]) != MERGE_ALIGN || int'(expect_mem[80]) != MERGE_ALIGN)
      fail($sformatf("case %s was generated for MERGE_ALIGN %0d, the bench has %0d", name, expect_mem[80], MERGE_ALIGN));
    expect_cells = 1;
    model_counts = 1;
  endtask

  function automatic int phases();
    return int'(stim_mem[16]);
  endfunction

  function automatic int merge_wait_of(int phase);
    return int'(stim_mem[17 + phase]);
  endfunction

  function automatic void enqueue_phase(int phase);
    packet_t packet;
    logic [63:0] word;
    for (int p = 0; p < PORTS; p++) begin
      for (int k = 0; k < int'(stim_mem[8 + p]); k++) begin
        word = stim_mem[int'(stim_mem[p]) + k];
        if (int'(word[59:56]) != phase)
          continue;
        packet = '0;
        packet.ident = 32'(k);
        packet.length = word[15:0];
        packet.err = word[16];
        packet.cut = word[31:24];
        packet.gap = word[47:32];
        packet.stray = word[55:48];
        packet.phase = word[59:56];
        tx_queue[p].push_back(packet);
      end
    end
  endfunction

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  function automatic void open_loss(int p, longint from);
    window_t window;
    window.from = from < 0 ? 64'd0 : 64'(from);
    window.upto = 64'(FOREVER);
    loss_window[p].push_back(window);
  endfunction

  function automatic void close_loss(int p, longint upto);
    foreach (loss_window[p][w])
      if (loss_window[p][w].upto == 64'(FOREVER))
        loss_window[p][w].upto = 64'(upto);
  endfunction

  // Pause must have risen and must fall within limit rx cycles of the release. Packets that start
  // from the first cycle with pause low must arrive whole.
  task automatic pause_recovery(int p, int limit);
    int count;
    bit seen_high;
    longint last_high;
    count = 0;
    seen_high = rx_pause[p] === 1'b1;
    last_high = $time;
    forever begin
      @(negedge rx_clk[p]);
      count++;
      if (rx_pause[p] === 1'b1) begin
        seen_high = 1;
        last_high = $time;
      end else if (seen_high)
        break;
      if (count > limit + 2) begin
        fail($sformatf("port %0d: pause %s within %0d rx cycles of the reset release", p,
                       seen_high ? "did not fall" : "never rose", limit));
        break;
      end
    end
    if (seen_high && count > limit)
      fail($sformatf("port %0d: pause fell %0d rx cycles after the reset release, limit %0d", p, count, limit));
    close_loss(p, last_high);
  endtask

  int recoveries;
  bit fab_done;

  // Pause recovery of one port in the background
  task automatic recover(int p, int limit);
    recoveries++;
    fork
      begin
        automatic int q = p;
        automatic int bound = limit;
        pause_recovery(q, bound);
        recoveries--;
      end
    join_none
  endtask

  task automatic wait_recoveries();
    wait (recoveries == 0);
  endtask

  // A core reset loses the staged cells and the packets in flight. Staging drains within about
  // 220 ns with offers in every cycle, so a packet that ended 1 us before the reset must arrive.
  function automatic void core_reset_marks();
    for (int p = 0; p < PORTS; p++) begin
      open_loss(p, $time - 1000);
      clear_request[p] = 1;
      drops_min[p] = 0;
      drops_max[p] = 0;
      beats_offered[p] = 0;
    end
  endfunction

  // Core reset of a given length in core cycles, then the recovery of every port
  task automatic core_reset(real cycles, bit wait_recovery);
    core_reset_marks();
    rst_core_n = 0;
    #(cycles * core_period);
    rst_core_n = 1;
    core_released($time);
    for (int p = 0; p < PORTS; p++)
      recover(p, 40);
    if (wait_recovery)
      wait_recoveries();
  endtask

  // rx reset of one port; a packet waits to start in the first accepted cycle
  task automatic rx_reset(int p, real cycles, int front_gap, int front_stray, bit wait_recovery);
    // The FIFO's unread beats are lost with the clear, so the loss window opens a little earlier
    @(negedge rx_clk[p]);
    #(0.1);
    open_loss(p, $time - 200);
    junk_beats[p] = 1;
    rx_rst_n[p] = 0;
    #(cycles * rx_period[p]);
    tx_queue[p].push_front(front_packet(p, front_gap, front_stray));
    rx_rst_n[p] = 1;
    if (wait_recovery) begin
      pause_recovery(p, 24);
      junk_beats[p] = 0;
    end
  endtask

  // clk_fab reset from now, released at a drive point after at least `cycles` clk_fab cycles.
  // The registers take their reset values at the first clk_fab edge F after the fall, and the
  // reset slot table applies from the first slot-0 read cycle at or after F + 8.
  task automatic fab_reset(int cycles);
    realtime fall_time;
    fall_time = $realtime;
    rst_fab_n = 0;
    @(posedge clk_fab);
    @(negedge clk_core);
    bm.table_from(16'hE4E4, ahb.core_edge + 8);
    while ($realtime < fall_time + real'(cycles) * 4.0 * core_period - 0.01) begin
      @(posedge clk_fab);
      @(negedge clk_core);
    end
    rst_fab_n = 1;
  endtask

  // Checked SLOT write; the new table applies from the first slot-0 read cycle at or after E + 8
  task automatic write_slot(logic [15:0] value);
    bit accepted;
    accepted = slot_valid(value);
    ahb.write_check(SLOT, {16'h0, value}, !accepted);
    if (accepted && !ahb.last_aborted)
      bm.table_from(value, ahb.last_data_edge + 8);
  endtask

  function automatic bit slot_valid(logic [15:0] value);
    bit [3:0] seen0;
    bit [3:0] seen1;
    seen0 = 0;
    seen1 = 0;
    for (int s = 0; s < 4; s++) begin
      seen0[value[2 * s +: 2]] = 1;
      seen1[value[8 + 2 * s +: 2]] = 1;
    end
    return seen0 == 4'hF && seen1 == 4'hF;
  endfunction

  function automatic logic [15:0] random_slot();
    logic [7:0] half [2];
    int order [4];
    for (int b = 0; b < 2; b++) begin
      order = '{0, 1, 2, 3};
      for (int i = 3; i > 0; i--) begin
        int j;
        int t;
        j = random_range(0, i);
        t = order[i];
        order[i] = order[j];
        order[j] = t;
      end
      half[b] = {2'(order[3]), 2'(order[2]), 2'(order[1]), 2'(order[0])};
    end
    return {half[1], half[0]};
  endfunction

  // --------------------------------------------------------------------------
  // Checks at the end of a run
  // --------------------------------------------------------------------------

  task automatic check_counters();
    logic [31:0] value [COUNTERS];
    int base;
    for (int p = 0; p < PORTS; p++) begin
      catch_up_epoch(p, FOREVER);
      for (int k = 0; k < COUNTERS; k++)
        ahb.read_check(counter_address(p, k), value[k], 0);
      if (longint'(value[K_CELLS]) != cells_seen[p])
        fail($sformatf("port %0d: cells counter %0d, %0d cells on the buses", p, value[K_CELLS], cells_seen[p]));
      if (longint'(value[K_PACKETS]) != ends_seen[p])
        fail($sformatf("port %0d: packets counter %0d, %0d ends in the headers", p, value[K_PACKETS], ends_seen[p]));
      if (longint'(value[K_ERRORS]) != errors_seen[p])
        fail($sformatf("port %0d: errors counter %0d, %0d error ends in the headers", p, value[K_ERRORS], errors_seen[p]));
      if (longint'(value[K_PADS]) != pads_seen[p])
        fail($sformatf("port %0d: pads counter %0d, %0d padded cells on the buses", p, value[K_PADS], pads_seen[p]));
      if (overflow_mode[p]) begin
        if (longint'(value[K_DROPS]) != beats_offered[p] - beats_delivered[p])
          fail($sformatf("port %0d: drops counter %0d, %0d beats sent and %0d delivered", p, value[K_DROPS],
                         beats_offered[p], beats_delivered[p]));
      end else if (longint'(value[K_DROPS]) < drops_min[p] || longint'(value[K_DROPS]) > drops_max[p])
        fail($sformatf("port %0d: drops counter %0d, expected %0d to %0d", p, value[K_DROPS], drops_min[p], drops_max[p]));
      if (check_pause_zero && value[K_PAUSE] != 0)
        fail($sformatf("port %0d: pause counter %0d in a run without pause", p, value[K_PAUSE]));
      if (model_counts) begin
        base = 16 + 8 * p;
        for (int k = 0; k < COUNTERS; k++) begin
          if (k == K_PADS) begin
            if (value[k] < expect_mem[base + k] || value[k] > expect_mem[base + 6])
              fail($sformatf("port %0d: pads counter %0d, model %0d to %0d", p, value[k], expect_mem[base + k],
                             expect_mem[base + 6]));
          end else if (value[k] != expect_mem[base + k])
            fail($sformatf("port %0d: counter %0d is %0d, model %0d", p, k, value[k], expect_mem[base + k]));
        end
      end
    end
  endtask

  task automatic final_checks();
    drain();
    for (int p = 0; p < PORTS; p++)
      final_check(p);
    check_counters();
  endtask

  // --------------------------------------------------------------------------
  // Start
  // --------------------------------------------------------------------------

  // Every domain in reset, then out in the order core, fabric, MACs
  task automatic power_up(bit release_core);
    rst_core_n = 0;
    rst_fab_n = 0;
    rx_rst_n = '0;
    #(20.0);
    rst_fab_n = 1;
    #(2.0);
    if (release_core)
      rst_core_n = 1;
    rx_rst_n = '1;
    core_released($time);
    if (release_core) begin
      for (int p = 0; p < PORTS; p++)
        recover(p, 40);
      wait_recoveries();
      wait_core(16);
    end
  endtask

  function automatic void clear_state();
    error_count = 0;
    recoveries = 0;
    expect_cells = 0;
    model_counts = 0;
    check_pause_zero = 0;
    traffic_profile = 0;
    window_first = 0;
    window_last = 0;
    window_start_time = FOREVER;
    window_end_time = 0;
    core_releases.delete();
    for (int p = 0; p < PORTS; p++) begin
      honor_pause[p] = 1;
      scheduled[p] = 0;
      junk_beats[p] = 0;
      mac_busy[p] = 0;
      clear_request[p] = 0;
      overflow_mode[p] = 0;
      packet_open[p] = 0;
      match_index[p] = 0;
      next_seq[p] = 0;
      port_epoch[p] = 0;
      traffic_on[p] = 0;
      next_ident[p] = 0;
      drops_min[p] = 0;
      drops_max[p] = 0;
      beats_offered[p] = 0;
      pause_rx_high[p] = 0;
      pause_rises[p] = 0;
      pause_seen_in_window[p] = 0;
      mac_cycle[p] = 0;
      beats_delivered[p] = 0;
      truncated[p] = 0;
      delivered[p] = 0;
      window_bytes[p] = 0;
      pads_window[p] = 0;
      cells_window[p] = 0;
      tx_queue[p].delete();
      sent_log[p].delete();
      loss_window[p].delete();
      last_cut[p] = 0;
      reset_port_score(p);
    end
  endfunction

  // --------------------------------------------------------------------------
  // Workload: 65-byte packets at line rate on every port
  // --------------------------------------------------------------------------

  task automatic test_workload();
    int count;
    bit started;
    real percent;
    real lowest;
    longint offered;
    int in_window;
    load_case("workload");
    check_pause_zero = 1;
    count = int'(stim_mem[8]);
    window_first = count / 10;
    window_last = count;
    for (int p = 0; p < PORTS; p++) begin
      scheduled[p] = 1;
      honor_pause[p] = 1;
    end
    power_up(1);
    enqueue_phase(0);

    // Measured window, after the warm-up packets
    started = 0;
    while (!started) begin
      wait_core(16);
      started = 1;
      for (int p = 0; p < PORTS; p++)
        if (sent_log[p].size() <= window_first)
          started = 0;
    end
    window_start_time = $time;
    window_end_time = FOREVER;
    while (!all_idle())
      wait_core(16);
    window_end_time = $time;
    final_checks();

    lowest = 1000.0;
    for (int p = 0; p < PORTS; p++) begin
      offered = 0;
      in_window = 0;
      foreach (sent_log[p][j]) begin
        if (sent_log[p][j].window)
          offered += longint'(sent_log[p][j].length);
        if (sent_log[p][j].t_first >= window_start_time && sent_log[p][j].t_first < window_end_time)
          in_window++;
      end
      if (real'(cells_window[p]) > real'(in_window) * merged_cells(65) + 4.0)
        fail($sformatf("port %0d: %0d cells on the bus in the window for %0d packets, more than merged packets take", p,
                       cells_window[p], in_window));
      percent = offered == 0 ? 0.0 : 100.0 * real'(window_bytes[p]) / real'(offered);
      if (percent < lowest)
        lowest = percent;
      if (pause_seen_in_window[p])
        fail($sformatf("port %0d: pause in the measured window", p));
      if (pads_window[p] != 0)
        fail($sformatf("port %0d: %0d padded cells in the measured window", p, pads_window[p]));
      $display("port %0d: %0d of %0d bytes accepted in the window, %0d cells for %0d packets", p, window_bytes[p], offered,
               cells_window[p], in_window);
    end
    $display("FIGURE line_rate_pct %0.2f", lowest);
  endtask

  // --------------------------------------------------------------------------
  // Cell rate: port 0 offered more cells than its read slots take
  // --------------------------------------------------------------------------

  // Gaps of 0 or 1 rx cycle, five ones in every sixteen, so that a packet
  // starts every beats + 0.3125 rx cycles on average (line rate for 65-byte
  // and 1-byte packets)
  function automatic int line_gap(int index);
    return (index + 1) * 5 / 16 - index * 5 / 16;
  endfunction

  task automatic rate_input(string name, int length, int merge_wait, int cycles);
    int p;
    int beats;
    int count;
    int first_log;
    int sent;
    int skipped;
    longint first_pause;
    longint delivered_before;
    longint truncated_before;
    longint rises_before;
    longint high_before;
    longint cells_before;
    longint start_edge;
    longint end_edge;
    longint staged;
    logic [31:0] drops_before;
    logic [31:0] pause_before;
    logic [31:0] drops;
    logic [31:0] pause;
    logic [31:0] taken;
    real used;
    string failed;
    p = 0;
    beats = (length + BEAT_BYTES - 1) / BEAT_BYTES;
    count = int'(real'(cycles) * core_period / (rx_period[p] * (real'(beats) + 0.3125)));

    ahb.write_check(MERGE, 32'(merge_wait), 0);
    ahb.read_check(counter_address(p, K_DROPS), drops_before, 0);
    ahb.read_check(counter_address(p, K_PAUSE), pause_before, 0);
    first_log = sent_log[p].size();
    delivered_before = delivered[p];
    truncated_before = truncated[p];
    rises_before = pause_rises[p];
    high_before = pause_rx_high[p];
    failures_before = error_count;
    wait_core(4);

    // Line-rate schedule; a packet whose start finds pause high is not sent
    start_edge = bm.cycle;
    cells_before = cells_seen[p];
    first_pause = -1;
    for (int k = 0; k < count; k++)
      tx_queue[p].push_back(new_packet(p, length, 0, line_gap(k), 0, 0));
    while (!all_idle()) begin
      wait_core(16);
      if (first_pause < 0 && pause_rises[p] != rises_before)
        first_pause = bm.cycle - start_edge;
    end
    end_edge = bm.cycle;
    used = real'(cells_seen[p] - cells_before) * 4.0 / real'(end_edge - start_edge);
    ahb.read_check(counter_address(p, K_CELLS), taken, 0);
    staged = longint'(taken) - cells_seen[p];

    wait_core(600);
    ahb.read_check(counter_address(p, K_DROPS), drops, 0);
    ahb.read_check(counter_address(p, K_PAUSE), pause, 0);
    sent = 0;
    skipped = 0;
    for (int j = first_log; j < sent_log[p].size(); j++) begin
      if (sent_log[p][j].skipped)
        skipped++;
      else
        sent++;
    end

    // Losses stay with the input that caused them
    if (delivered[p] - delivered_before != sent)
      fail($sformatf("cell_rate %s: %0d of %0d packets sent were delivered", name, delivered[p] - delivered_before, sent));
    match_index[p] = sent_log[p].size();
    if (truncated[p] != truncated_before)
      fail($sformatf("cell_rate %s: %0d packets cut by an abort word", name, truncated[p] - truncated_before));
    if (drops != drops_before)
      fail($sformatf("cell_rate %s: %0d beats counted as drops", name, drops - drops_before));
    if (used < 0.99)
      fail($sformatf("cell_rate %s: %0.1f%% of the read slots used, offered more cells than they take", name, 100.0 * used));

    failed = error_count == failures_before ? "no failure" :
             $sformatf("first failure %0d core cycles in", longint'((first_failure - real'(start_edge) * core_period) / core_period));
    $display("cell_rate %s: %0d packets sent in %0d core cycles, %0d delivered, %0d held back by pause, %s",
             name, sent, end_edge - start_edge, delivered[p] - delivered_before, skipped, failed);
    $display("cell_rate %s: pause rose %0d times (%s), high %0d rx cycles, pause counter %0d, drops counter %0d",
             name, pause_rises[p] - rises_before, first_pause < 0 ? "never" : $sformatf("first %0d core cycles in", first_pause),
             pause_rx_high[p] - high_before, pause - pause_before, drops - drops_before);
    $display("cell_rate %s: %0.1f%% of read slots used, %0d cells staged when the MAC stopped", name, 100.0 * used, staged);
  endtask

  task automatic test_cell_rate();
    scheduled[0] = 1;
    power_up(1);
    rate_input("65-byte packets, merge wait 0", 65, 0, 20000);
    rate_input("1-byte packets, merge wait 0", 1, 0, 4000);
    rate_input("1-byte packets, merge wait 1", 1, 1, 4000);
    rate_input("1-byte packets, merge wait 32", 1, 32, 10000);
    final_checks();
  endtask

  // --------------------------------------------------------------------------
  // Train rate: trains of one-beat packets on port 0, each closed by a long one
  // --------------------------------------------------------------------------

  // Trains of 4 to 80 one-beat packets of 1 to small_max bytes, each train
  // followed by a packet of 65 to 1500 bytes. Back to back, a packet starts in
  // the cycle after the last beat of the one before. Line spaced, it starts
  // (n + 20) / 16 rx cycles after the start of the one before, for n bytes in
  // that one, and the fraction is carried as in line_gap.
  function automatic int train_schedule(int p, int small_max, bit spaced, int cycles);
    int trains;
    int train;
    int length;
    int beats;
    int previous_beats;
    longint total;
    longint position;
    longint start;
    longint previous_start;
    total = 16 * longint'(real'(cycles) * core_period / rx_period[p]);
    position = 0;
    previous_start = 0;
    previous_beats = 0;
    trains = 0;
    while (position < total) begin
      train = random_range(4, 80);
      trains++;
      for (int i = 0; i <= train; i++) begin
        length = i < train ? random_range(1, small_max) : random_range(65, 1500);
        beats = (length + BEAT_BYTES - 1) / BEAT_BYTES;
        start = position / 16;
        tx_queue[p].push_back(new_packet(p, length, 0, int'(start - previous_start) - previous_beats, 0, 0));
        previous_start = start;
        previous_beats = beats;
        position += spaced ? longint'(length + 20) : longint'(16 * beats);
      end
    end
    return trains;
  endfunction

  task automatic train_input(string name, int small_max, bit spaced, int merge_wait, int cycles);
    int p;
    int trains;
    int first_log;
    int sent;
    int skipped;
    longint whole;
    longint cut;
    longint dropped;
    longint delivered_before;
    longint truncated_before;
    longint rises_before;
    longint start_edge;
    longint end_edge;
    logic [31:0] drops_before;
    logic [31:0] drops;
    string failed;
    p = 0;

    ahb.write_check(MERGE, 32'(merge_wait), 0);
    ahb.read_check(counter_address(p, K_DROPS), drops_before, 0);
    first_log = sent_log[p].size();
    delivered_before = delivered[p];
    truncated_before = truncated[p];
    rises_before = pause_rises[p];
    failures_before = error_count;
    wait_core(4);

    // Line-rate trains, queued ahead
    start_edge = bm.cycle;
    trains = train_schedule(p, small_max, spaced, cycles);
    while (!all_idle())
      wait_core(16);
    end_edge = bm.cycle;

    wait_core(600);
    ahb.read_check(counter_address(p, K_DROPS), drops, 0);
    sent = 0;
    skipped = 0;
    for (int j = first_log; j < sent_log[p].size(); j++) begin
      if (sent_log[p][j].skipped)
        skipped++;
      else
        sent++;
    end
    whole = delivered[p] - delivered_before;
    cut = truncated[p] - truncated_before;
    dropped = longint'(sent) - whole - cut;

    // Nothing lost while rows are offered
    if (whole != sent)
      fail($sformatf("train_rate %s: %0d of %0d packets sent were delivered whole", name, whole, sent));
    match_index[p] = sent_log[p].size();
    if (cut != 0)
      fail($sformatf("train_rate %s: %0d packets cut by an abort word", name, cut));
    if (drops != drops_before)
      fail($sformatf("train_rate %s: %0d beats counted as drops", name, drops - drops_before));

    failed = error_count == failures_before ? "no failure" :
             $sformatf("first failure %0d core cycles in", longint'((first_failure - real'(start_edge) * core_period) / core_period));
    $display("train_rate %s: %0d trains in %0d core cycles, %0d packets sent, %0d skipped at pause, %s", name, trains,
             end_edge - start_edge, sent, skipped, failed);
    $display("train_rate %s: %0d delivered, %0d cut, %0d dropped, drops counter %0d, pause rose %0d times", name, whole, cut,
             dropped, drops - drops_before, pause_rises[p] - rises_before);
  endtask

  task automatic test_train_rate();
    scheduled[0] = 1;
    power_up(1);
    train_input("back to back, merge wait 0", 16, 0, 0, 15000);
    train_input("back to back, merge wait 1", 16, 0, 1, 15000);
    train_input("line spaced, merge wait 0", 1, 1, 0, 15000);
    final_checks();
  endtask

  // --------------------------------------------------------------------------
  // Deterministic cases: mixed sizes, errors and runts
  // --------------------------------------------------------------------------

  task automatic test_case(string name);
    load_case(name);
    check_pause_zero = 1;
    for (int p = 0; p < PORTS; p++)
      honor_pause[p] = 0;
    power_up(1);
    for (int phase = 0; phase < phases(); phase++) begin
      if (phase == 0 && merge_wait_of(phase) == 32'h20)
        ahb.read_expect(MERGE, 32'h20);
      else begin
        ahb.write_check(MERGE, 32'(merge_wait_of(phase)), 0);
        ahb.read_expect(MERGE, 32'(merge_wait_of(phase)));
      end
      enqueue_phase(phase);
      while (!all_idle())
        wait_core(16);
      wait_core(800);
    end
    final_checks();
  endtask

  // --------------------------------------------------------------------------
  // Overflow: ports 1 and 5 ignore pause while offers are withheld, then a
  // full FIFO at every entry of every port
  // --------------------------------------------------------------------------

  task automatic test_overflow();
    traffic_profile = 1;
    for (int p = 1; p < PORTS; p += 4) begin
      honor_pause[p] = 0;
      overflow_mode[p] = 1;
    end
    power_up(1);
    traffic(1);
    wait_core(1500);
    for (int episode = 0; episode < 2; episode++) begin
      bm.offer_mode[0] = OFFER_NONE;
      bm.offer_mode[1] = OFFER_NONE;
      wait_core(episode == 0 ? 4000 : 3000);
      bm.offer_mode[0] = OFFER_ALWAYS;
      bm.offer_mode[1] = OFFER_ALWAYS;
      wait_core(2500);
    end
    final_checks();
    for (int p = 1; p < PORTS; p += 4) begin
      if (truncated[p] == 0)
        fail($sformatf("port %0d: no packet was closed by an abort word", p));
      if (beats_offered[p] - beats_delivered[p] == 0)
        fail($sformatf("port %0d: the FIFO never overflowed", p));
      $display("port %0d: %0d packets delivered, %0d cut by the abort word, %0d beats dropped", p, delivered[p],
               truncated[p], beats_offered[p] - beats_delivered[p]);
    end
    full_fifo_sweep();
  endtask

  // A full FIFO holds sixteen words, the abort word included, so its write pointer then names the
  // oldest unread entry. Every port is filled this way once at each of its sixteen entries. A core
  // reset zeroes the pointers, e one-beat packets move them on by e, and the same fill follows.
  task automatic full_fifo_sweep();
    longint cut_before [PORTS];
    for (int p = 0; p < PORTS; p++) begin
      honor_pause[p] = 0;
      overflow_mode[p] = 1;
      cut_before[p] = truncated[p];
    end
    for (int e = 0; e < 16; e++) begin
      core_reset(8.0, 1);
      wait_core(16);
      for (int p = 0; p < PORTS; p++)
        for (int k = 0; k < e; k++)
          tx_queue[p].push_back(new_packet(p, 16, 0, 1, 0, 0));
      while (!all_idle())
        wait_core(16);
      wait_core(200);

      // Staging and the output queue fill first, then the FIFO
      bm.offer_mode[0] = OFFER_NONE;
      bm.offer_mode[1] = OFFER_NONE;
      for (int p = 0; p < PORTS; p++)
        for (int k = 0; k < 4; k++)
          tx_queue[p].push_back(new_packet(p, 1518, 0, 0, 0, 0));
      while (!all_idle())
        wait_core(16);
      bm.offer_mode[0] = OFFER_ALWAYS;
      bm.offer_mode[1] = OFFER_ALWAYS;
      wait_core(800);
    end
    final_checks();
    for (int p = 0; p < PORTS; p++)
      if (truncated[p] - cut_before[p] != 16)
        fail($sformatf("port %0d: %0d of the 16 fills ended in an abort word", p, truncated[p] - cut_before[p]));
  endtask

  // --------------------------------------------------------------------------
  // Credit, watermarks and the pause counter on every port
  // --------------------------------------------------------------------------

  localparam int OP_SEND    = 1;
  localparam int OP_RELEASE = 2;
  localparam int OP_WATER   = 3;
  localparam int OP_CHECK   = 4;
  localparam int OP_CLEAR   = 5;

  logic [31:0] steps [0:255];

  task automatic pause_reads(int p, bit flag);
    logic [31:0] first;
    logic [31:0] second;
    longint edge_first;
    ahb.read_check(counter_address(p, K_PAUSE), first, 0);
    edge_first = ahb.last_address_edge;
    ahb.read_check(counter_address(p, K_PAUSE), second, 0);
    if (second - first != (flag ? 32'(ahb.last_address_edge - edge_first) : 32'd0))
      fail($sformatf("port %0d: pause counter went from %0d to %0d in %0d core cycles with the flag %0d", p, first,
                     second, ahb.last_address_edge - edge_first, flag));
  endtask

  task automatic pause_clear(int p, bit flag);
    logic [31:0] value;
    longint cleared;
    longint span;
    ahb.write_check(counter_address(p, K_PAUSE), 32'hFFFF_FFFF, 0);
    cleared = ahb.last_data_edge;
    pause_high_at_clear[p] = pause_rx_high[p];
    ahb.read_check(counter_address(p, K_PAUSE), value, 0);
    // After edge D the counter holds the increment of cycle D-1 (the flag of cycle D-3), and a read
    // closing at edge A returns the flag up to cycle A-4, so A - D cycles are counted
    span = ahb.last_address_edge - cleared;
    if (flag ? value != 32'(span) : value != 0)
      fail($sformatf("port %0d: pause counter %0d after its clear, expected %0d with the flag %0d", p, value,
                     flag ? span : 0, flag));
  endtask

  task automatic test_pause();
    int op;
    int arg;
    bit flag;
    bit accepted;
    logic [31:0] value;
    real measured;
    $readmemh("tests/cases/pause.steps.hex", steps);
    for (int p = 0; p < PORTS; p++)
      honor_pause[p] = 0;
    power_up(1);
    bm.offer_mode[0] = OFFER_RELEASE;
    bm.offer_mode[1] = OFFER_RELEASE;
    for (int n = 0; steps[n] != 0; n++) begin
      op = int'(steps[n][31:28]);
      flag = steps[n][24];
      accepted = steps[n][20];
      arg = int'(steps[n][19:0]);
      case (op)
        OP_SEND: begin
          for (int p = 0; p < PORTS; p++)
            for (int k = 0; k < arg; k++)
              tx_queue[p].push_back(new_packet(p, 64, 0, 2, 0, 0));
          while (!all_idle())
            wait_core(16);
        end

        // Released offers come every seventh cycle, so any four in a row meet all four slots of a
        // bus, and every port of the bus gets the same share while all hold cells.
        OP_RELEASE: begin
          bm.release_left[0] = 4 * arg;
          bm.release_left[1] = 4 * arg;
          while (bm.release_left[0] != 0 || bm.release_left[1] != 0)
            wait_core(16);
        end
        OP_WATER: begin
          ahb.write_check(WATER, {12'h0, 20'(arg)}, !accepted);
        end
        OP_CHECK: begin
          wait_core(300);
          for (int p = 0; p < PORTS; p++) begin
            if (rx_pause[p] !== flag)
              fail($sformatf("step %0d: port %0d pause is %b, the model gives %0d", n, p, rx_pause[p], flag));
            pause_reads(p, flag);
          end
        end
        OP_CLEAR: begin
          wait_core(300);
          for (int p = 0; p < PORTS; p++)
            pause_clear(p, flag);
        end
        default: fail($sformatf("step %0d: unknown operation %0d", n, op));
      endcase
      wait_core(200);
    end

    // Counter against the time that the pin was high since the last clear
    for (int p = 0; p < PORTS; p++) begin
      ahb.read_check(counter_address(p, K_PAUSE), value, 0);
      measured = real'(pause_rx_high[p] - pause_high_at_clear[p]) * rx_period[p] / core_period;
      if (real'(value) < measured - 24.0 || real'(value) > measured + 24.0)
        fail($sformatf("port %0d: pause counter %0d, pin high for %0.1f core cycles", p, value, measured));
    end
    single_settings();
    end_level_sweep();
    final_checks();
  endtask

  // --------------------------------------------------------------------------
  // Credit-low settings of one core cycle
  // --------------------------------------------------------------------------

  // Two staged cells leave credit 62, which xoff 61 and xon 63 leave clear.
  // WATER = 0x3F3E reaches the partitions at core edge E+4, and the offer of
  // cycle E+1 returns a credit in cycle E+4, so credit 62 meets xoff 62 in that
  // cycle alone and the flag is set in cycle E+5 only. Traffic cannot make a
  // setting this short, because a port takes no beat in its read cycle.
  localparam int PHASE_BINS = 8;

  int settings_seen;
  int settings_missed;
  int phase_count [PHASE_BINS];

  // Position of a time in port p's rx cycle, from 0 at a rising edge to 1
  function automatic real rx_phase(int p, realtime moment);
    real phase;
    phase = (moment - rx_rise[p]) / rx_period[p];
    return phase - $floor(phase);
  endfunction

  // Pause must be low up to the setting, high in an rx cycle that starts
  // within 4 rx cycles of its end, and low again once the flag has cleared
  task automatic watch_setting(int p, longint set_edge, output real phase);
    realtime set_time;
    realtime raised;
    bit early;
    early = 0;
    while (ahb.core_edge < set_edge) begin
      @(negedge clk_core);
      if (rx_pause[p] !== 1'b0)
        early = 1;
    end
    set_time = $realtime - core_period / 2.0;
    phase = rx_phase(p, set_time);
    if (early)
      fail($sformatf("port %0d: pause high before the one-cycle setting of core cycle %0d", p, set_edge));

    raised = 0;
    while ($realtime < set_time + core_period + 4.5 * rx_period[p]) begin
      @(negedge rx_clk[p]);
      if (raised == 0 && rx_pause[p] === 1'b1 && $realtime <= set_time + core_period + 4.5 * rx_period[p])
        raised = $realtime;
    end
    while ($realtime < set_time + 2.0 * core_period + 5.0 * rx_period[p])
      @(negedge rx_clk[p]);

    settings_seen++;
    phase_count[int'($floor(phase * PHASE_BINS))]++;
    if (raised == 0) begin
      settings_missed++;
      fail($sformatf("port %0d: credit-low setting of core cycle %0d alone, %0.2f rx cycles after an rx edge, raised no pause within 4 rx cycles",
                     p, set_edge, phase));
    end else if (trace)
      $display("port %0d: setting of core cycle %0d at rx phase %0.2f, pause seen %0.2f rx cycles later", p, set_edge, phase,
               (raised - set_time) / rx_period[p]);
    if (rx_pause[p] !== 1'b0)
      fail($sformatf("port %0d: pause still high 5 rx cycles after the one-cycle setting of core cycle %0d", p, set_edge));
  endtask

  task automatic single_settings();
    int slot;
    int port [2];
    real phase [2];
    logic [7:0] half;
    logic [31:0] count_first [2];
    logic [31:0] count_last [2];
    longint closing;
    longint aimed;
    int phases_hit;
    settings_seen = 0;
    settings_missed = 0;
    for (int i = 0; i < PHASE_BINS; i++)
      phase_count[i] = 0;
    bm.offer_mode[0] = OFFER_NONE;
    bm.offer_mode[1] = OFFER_NONE;

    // Every clk_fab edge falls in the same slot, so the offer of cycle E+1 does too
    ahb.step();
    slot = bm.slot_at(ahb.core_edge + 1);

    // Each rotation of the slot table gives that slot to ports r and 4+r
    for (int rotation = 0; rotation < 4; rotation++) begin
      port[0] = rotation;
      port[1] = 4 + rotation;
      for (int s = 0; s < 4; s++)
        half[2 * s +: 2] = 2'(s - slot + rotation);
      write_slot({half, half});
      wait_core(40);

      for (int third = 0; third < 3; third++) begin
        ahb.write_check(WATER, 32'h3F3D, 0);
        for (int b = 0; b < 2; b++)
          for (int k = 0; k < 2; k++)
            tx_queue[port[b]].push_back(new_packet(port[b], 64, 0, 2, 0, 0));
        while (!all_idle())
          wait_core(16);
        wait_core(100);
        for (int b = 0; b < 2; b++)
          ahb.read_check(counter_address(port[b], K_PAUSE), count_first[b], 0);

        // The checked write closes at the fourth clk_fab edge from here, so the
        // setting follows this edge by 21 core cycles. Each clk_fab cycle of
        // waiting moves it by two thirds of an rx cycle.
        do begin
          ahb.step();
          aimed = ahb.core_edge + 21;
        end while (int'($floor(3.0 * rx_phase(port[0], $realtime + (20.5 * core_period)))) != third);
        ahb.write_check(WATER, 32'h3F3E, 0);
        closing = ahb.last_data_edge;
        for (int b = 0; b < 2; b++) begin
          bm.offer_once[b] = closing + 1;
          bm.offer_mode[b] = OFFER_ONCE;
        end
        fork
          watch_setting(port[0], closing + 5, phase[0]);
          watch_setting(port[1], closing + 5, phase[1]);
        join
        if (closing + 5 != aimed || int'($floor(3.0 * phase[0])) != third)
          fail($sformatf("port %0d: setting in core cycle %0d at rx phase %0.2f, aimed at cycle %0d in third %0d", port[0],
                         closing + 5, phase[0], aimed, third));

        wait_core(20);
        for (int b = 0; b < 2; b++) begin
          ahb.read_check(counter_address(port[b], K_PAUSE), count_last[b], 0);
          if (count_last[b] - count_first[b] != 32'd1)
            fail($sformatf("port %0d: pause counter rose by %0d for WATER 3F3E at core edge %0d and a credit returned in cycle %0d, expected 1",
                           port[b], count_last[b] - count_first[b], closing + 4, closing + 4));
        end

        // Last staged cell out
        bm.offer_mode[0] = OFFER_ALWAYS;
        bm.offer_mode[1] = OFFER_ALWAYS;
        wait_core(60);
        bm.offer_mode[0] = OFFER_NONE;
        bm.offer_mode[1] = OFFER_NONE;
      end
    end
    write_slot(16'hE4E4);
    ahb.write_check(WATER, 32'h3020, 0);
    bm.offer_mode[0] = OFFER_ALWAYS;
    bm.offer_mode[1] = OFFER_ALWAYS;

    phases_hit = 0;
    for (int i = 0; i < PHASE_BINS; i++)
      phases_hit += phase_count[i] != 0;
    $display("pause: %0d credit-low settings of one core cycle over %0d of %0d eighths of the rx cycle, %0d raised no pause",
             settings_seen, phases_hit, PHASE_BINS, settings_missed);
  endtask

  // --------------------------------------------------------------------------
  // FIFO end level at every entry
  // --------------------------------------------------------------------------

  // A start of packet inside an open packet is not an end in the FIFO's count,
  // yet at merge wait 0 the packer spends three core cycles on it (error end,
  // pad, head), two rx cycles, so a train of them stays in the FIFO while the
  // MAC writes a beat a cycle. Six such starts, three one-beat packets and two
  // more starts put three ends among eleven entries, which must leave pause
  // low, and the last two starts are written while the three ends are still
  // held. Eleven entries a trial move the pointers through every entry in
  // sixteen trials. The last start stays open until the next trial ends it.
  localparam int LEVEL_TRIALS = 16;
  localparam int LEVEL_STARTS = 6;
  localparam int LEVEL_ENDS   = 3;
  localparam int LEVEL_TAIL   = 2;

  bit level_watch;
  int level_trial;
  int level_high [PORTS];
  int level_failed [PORTS];

  for (genvar p = 0; p < PORTS; p++) begin : level_monitor
    always @(negedge rx_clk[p]) begin
      if (level_watch && rx_pause[p] !== 1'b0) begin
        level_high[p]++;
        if (level_failed[p] != level_trial)
          fail($sformatf("port %0d: pause high in end-level trial %0d, with %0d ends among %0d entries written since the FIFO was empty",
                         p, level_trial, LEVEL_ENDS, LEVEL_STARTS + LEVEL_ENDS + LEVEL_TAIL));
        level_failed[p] = level_trial;
      end
    end
  end

  task automatic end_level_sweep();
    int total;
    longint rises_before [PORTS];

    // Merge wait 0, credit far above xoff
    ahb.write_check(MERGE, 32'h0, 0);
    wait_core(400);

    level_trial = 0;
    for (int p = 0; p < PORTS; p++) begin
      level_high[p] = 0;
      level_failed[p] = -1;
    end
    level_watch = 1;

    // Trains back to back, each after an empty FIFO
    for (int trial = 0; trial < LEVEL_TRIALS; trial++) begin
      level_trial = trial;
      for (int p = 0; p < PORTS; p++) begin
        for (int k = 0; k < LEVEL_STARTS; k++)
          tx_queue[p].push_back(new_packet(p, 32, 0, 0, 0, 1));
        for (int k = 0; k < LEVEL_ENDS; k++)
          tx_queue[p].push_back(new_packet(p, 16, 0, 0, 0, 0));
        for (int k = 0; k < LEVEL_TAIL; k++)
          tx_queue[p].push_back(new_packet(p, 32, 0, 0, 0, 1));
      end
      while (!all_idle())
        wait_core(16);
      wait_core(200);
    end
    level_watch = 0;
    wait_core(8);

    // With a fourth one-beat packet the level must be reached
    for (int p = 0; p < PORTS; p++) begin
      for (int k = 0; k < LEVEL_STARTS; k++)
        tx_queue[p].push_back(new_packet(p, 32, 0, 0, 0, 1));
      for (int k = 0; k <= LEVEL_ENDS; k++)
        tx_queue[p].push_back(new_packet(p, 16, 0, 0, 0, 0));
    end
    rises_before = pause_rises;
    while (!all_idle())
      wait_core(16);
    wait_core(200);
    for (int p = 0; p < PORTS; p++)
      if (pause_rises[p] == rises_before[p])
        fail($sformatf("port %0d: pause did not rise with %0d ends held", p, LEVEL_ENDS + 1));

    ahb.write_check(MERGE, 32'h20, 0);
    total = 0;
    for (int p = 0; p < PORTS; p++)
      total += level_high[p];
    $display("pause: %0d end-level trials on every port, each %0d starts, %0d one-beat packets and %0d starts, pause high in %0d rx cycles",
             LEVEL_TRIALS, LEVEL_STARTS, LEVEL_ENDS, LEVEL_TAIL, total);
  endtask

  // --------------------------------------------------------------------------
  // Registers: map, reset values, checked writes, table change in traffic
  // --------------------------------------------------------------------------

  task automatic test_registers();
    logic [31:0] value;
    bit error;
    logic [11:0] unmapped [10];
    logic [15:0] table_value;
    unmapped = '{12'h014, 12'h018, 12'h0FC, 12'h118, 12'h11C, 12'h1F8, 12'h1FC, 12'h200, 12'h400, 12'hFFC};

    // Core still in reset
    power_up(0);
    repeat (4) ahb.step();
    ahb.read_expect(STATUS, 32'h1);
    ahb.read_check(counter_address(0, K_CELLS), value, 1);
    ahb.write_check(counter_address(3, K_ERRORS), 32'h0, 1);
    ahb.read_expect(CTRL, 32'hFF);
    ahb.read_expect(SLOT, 32'hE4E4);
    rst_core_n = 1;
    core_released($time);
    for (int p = 0; p < PORTS; p++)
      recover(p, 40);
    wait_recoveries();
    wait_core(64);

    // Reset values
    ahb.read_expect(STATUS, 32'h2);
    ahb.read_expect(CTRL, 32'hFF);
    ahb.read_expect(SLOT, 32'hE4E4);
    ahb.read_expect(WATER, 32'h3020);
    ahb.read_expect(MERGE, 32'h20);
    for (int p = 0; p < PORTS; p++)
      for (int k = 0; k < COUNTERS; k++)
        ahb.read_expect(counter_address(p, k), 32'h0);

    // Map
    foreach (unmapped[i]) begin
      ahb.read_check(unmapped[i], value, 1);
      ahb.write_check(unmapped[i], 32'h5A5A_5A5A, 1);
    end
    ahb.write_check(STATUS, 32'h0, 1);
    ahb.read_expect(STATUS, 32'h2);
    ahb.transfer(0, CTRL, 32'h0, 3'd0, value, error);
    if (!error)
      fail("byte read of CTRL not refused");
    ahb.transfer(0, MERGE, 32'h0, 3'd1, value, error);
    if (!error)
      fail("halfword read of MERGE not refused");
    ahb.transfer(1, MERGE, 32'h55, 3'd0, value, error);
    if (!error)
      fail("byte write to MERGE not refused");
    ahb.read_expect(MERGE, 32'h20);
    ahb.read_check(12'h002, value, 1);
    ahb.write_check(12'h00D, 32'h44, 1);
    ahb.read_expect(MERGE, 32'h20);

    // A read in the data phase of a write to the same register gets the old value
    ahb.write_then_read(MERGE, 32'h33, 32'h20);
    ahb.read_expect(MERGE, 32'h33);
    ahb.write_check(MERGE, 32'h20, 0);

    // Plain registers
    ahb.write_check(MERGE, 32'hFFFF_FFFF, 0);
    ahb.read_expect(MERGE, 32'hFF);
    ahb.write_check(MERGE, 32'h20, 0);
    ahb.write_check(CTRL, 32'hFFFF_FF5A, 0);
    ahb.read_expect(CTRL, 32'h5A);
    wait_core(200);
    for (int p = 0; p < PORTS; p++)
      if (rx_pause[p] !== !(8'h5A >> p & 1))
        fail($sformatf("port %0d: pause %b with its enable bit %0d", p, rx_pause[p], 8'h5A >> p & 1));
    for (int p = 0; p < PORTS; p++)
      if (!(8'h5A >> p & 1))
        clear_request[p] = 1;
    ahb.write_check(CTRL, 32'hFF, 0);
    for (int p = 0; p < PORTS; p++)
      if (!(8'h5A >> p & 1))
        recover(p, 10);
    wait_recoveries();

    // Watermarks
    ahb.write_check(WATER, 32'hFFFF_A890, 0);
    ahb.read_expect(WATER, 32'h2810);
    ahb.write_check(WATER, 32'h4110, 1);
    ahb.write_check(WATER, 32'h1010, 1);
    ahb.write_check(WATER, 32'h1020, 1);
    ahb.write_check(WATER, 32'h0000, 1);
    ahb.write_check(WATER, 32'h7F7F, 1);
    ahb.read_expect(WATER, 32'h2810);
    ahb.write_check(WATER, 32'h4000, 0);
    ahb.read_expect(WATER, 32'h4000);
    ahb.write_check(WATER, 32'h3020, 0);

    // Slot table
    write_slot(16'h1B1B);
    ahb.read_expect(SLOT, 32'h1B1B);
    write_slot(16'hE4E0);
    write_slot(16'h00E4);
    write_slot(16'hE5E4);
    ahb.read_expect(SLOT, 32'h1B1B);
    write_slot(16'hE4E4);
    ahb.read_expect(SLOT, 32'hE4E4);

    // Counter clear
    ahb.write_check(counter_address(5, K_DROPS), 32'h1234, 0);
    ahb.read_expect(counter_address(5, K_DROPS), 32'h0);

    // Table changes and a refused table in traffic, with offers in 70% of the cycles
    bm.offer_mode[0] = OFFER_RANDOM;
    bm.offer_mode[1] = OFFER_RANDOM;
    bm.offer_percent[0] = 70;
    bm.offer_percent[1] = 70;
    traffic(1);
    wait_core(2000);
    for (int i = 0; i < 3; i++) begin
      table_value = random_slot();
      write_slot(table_value);
      wait_core(1200);
    end
    write_slot(16'hE4E1);
    wait_core(800);
    bm.phase_offset = 5;
    wait_core(800);
    write_slot(16'hB1B1);
    wait_core(800);

    // Port 3 disabled and enabled in traffic
    open_loss(3, $time);
    clear_request[3] = 1;
    ahb.write_check(CTRL, 32'hF7, 0);
    wait_rx(3, 10);
    if (rx_pause[3] !== 1'b1)
      fail("port 3: pause still low 10 rx cycles after the port was disabled");
    wait_core(1200);
    if (rx_pause[3] !== 1'b1)
      fail("port 3: pause low while the port is disabled");
    ahb.write_check(CTRL, 32'hFF, 0);
    pause_recovery(3, 10);

    // Watermarks and merge wait in traffic
    ahb.write_check(WATER, 32'h2810, 0);
    ahb.write_check(MERGE, 32'h08, 0);
    wait_core(1500);
    final_checks();
  endtask

  // --------------------------------------------------------------------------
  // rx resets alone
  // --------------------------------------------------------------------------

  task automatic test_rx_reset();
    power_up(1);
    traffic(1);
    wait_core(1500);

    // Each port alone, in mid-traffic, with a start of packet in the first accepted cycle
    for (int p = 0; p < PORTS; p++) begin
      rx_reset(p, 8.0, 0, p == 3 ? 3 : 0, 1);
      wait_core(random_range(100, 400));
    end

    // Port 0 again in each cycle of the clear that the previous reset started
    for (int k = 0; k <= 30; k++) begin
      rx_reset(0, 8.0, 0, 0, 0);
      wait_rx(0, k);
    end
    rx_reset(0, 8.0, 0, 0, 1);
    wait_core(800);

    // Two ports at once, of different lengths
    fork
      rx_reset(5, 8.0, 0, 0, 1);
      rx_reset(6, 13.0, 0, 0, 1);
    join
    final_checks();
  endtask

  // --------------------------------------------------------------------------
  // Core resets alone
  // --------------------------------------------------------------------------

  // Reads across a core reset. A read taken at edge A sees the core state of cycle A-1, so it gets
  // ERROR for A from the third edge after the fall plus one up to R; the two end values may go either way.
  longint      read_edge [$];
  bit          read_error [$];
  logic [31:0] read_value [$];
  bit          reading;

  task automatic read_loop(logic [11:0] address);
    logic [31:0] value;
    bit error;
    read_edge.delete();
    read_error.delete();
    read_value.delete();
    while (reading) begin
      ahb.transfer(0, address, 32'h0, 3'd2, value, error);
      read_edge.push_back(ahb.last_address_edge);
      read_error.push_back(error);
      read_value.push_back(value);
    end
  endtask

  task automatic judge_reads(string what, logic [31:0] old_value, bit status);
    longint in_reset_from;
    longint runs_from;
    bit refused;
    in_reset_from = bm.fall_edge + 2;
    runs_from = bm.run_from;
    refused = 0;
    foreach (read_edge[i]) begin
      if (trace)
        $display("%s read closing at %0d: error %0d value %08x, reset from %0d to %0d", what, read_edge[i], read_error[i],
                 read_value[i], in_reset_from, runs_from);
      if (read_edge[i] >= in_reset_from + 1 && read_edge[i] <= runs_from - 1) begin
        refused = 1;
        if (!status && !read_error[i])
          fail($sformatf("%s read closing at core edge %0d got OKAY, the core is in reset from edge %0d to cycle %0d", what,
                         read_edge[i], in_reset_from, runs_from));
        if (status && (read_error[i] || read_value[i][0] !== 1'b1))
          fail($sformatf("%s read closing at core edge %0d gave %08x inside the core reset", what, read_edge[i], read_value[i]));
      end else if (read_edge[i] <= in_reset_from - 1 || read_edge[i] >= runs_from + 1) begin
        if (read_error[i])
          fail($sformatf("%s read closing at core edge %0d got ERROR, the core is in reset from edge %0d to cycle %0d", what,
                         read_edge[i], in_reset_from, runs_from));
        else if (status && read_value[i][0] !== 1'b0)
          fail($sformatf("%s read closing at core edge %0d gave %08x outside the core reset", what, read_edge[i], read_value[i]));
        else if (!status && read_edge[i] >= runs_from + 1 && read_value[i] > 32)
          fail($sformatf("%s read after the core reset gave %0d, the old count was %0d", what, read_value[i], old_value));
      end
    end
    if (!refused)
      fail($sformatf("no %s read fell inside the core reset", what));
  endtask

  task automatic test_core_reset();
    logic [31:0] value;
    logic [31:0] old_count;
    bit error;
    int polls;
    logic [15:0] tables [2];
    tables = '{16'hB1B1, 16'h4E1B};
    power_up(1);
    write_slot(16'hB1B1);
    ahb.write_check(MERGE, 32'h28, 0);
    ahb.write_check(WATER, 32'h2818, 0);
    traffic(1);
    wait_core(2500);

    // Minimum length, counter reads across it, and the bank phase withheld after it
    ahb.read_check(counter_address(0, K_PACKETS), old_count, 0);
    traffic_on[2] = 0;
    while (mac_busy[2])
      wait_core(4);
    bm.phase_enable = 0;
    reading = 1;
    fork
      read_loop(counter_address(0, K_PACKETS));
      begin
        wait_core(random_range(20, 40));
        #(0.1 + real'(random_range(0, 700)) / 1000.0);
        core_reset(8.0, 0);
        if (rx_pause[2] !== 1'b1)
          fail("port 2: pause low at the end of a core reset");
        tx_queue[2].push_front(front_packet(2, 0, 0));
        traffic_on[2] = 1;
        wait_core(60);
        reading = 0;
      end
    join
    judge_reads("counter", old_count, 0);
    wait_core(200);
    ahb.read_expect(STATUS, 32'h0);
    bm.phase_offset = 3;
    bm.phase_enable = 1;
    wait_recoveries();
    wait_core(100);
    ahb.read_expect(STATUS, 32'h2);
    ahb.read_expect(SLOT, 32'hB1B1);
    ahb.read_expect(MERGE, 32'h28);
    ahb.read_expect(WATER, 32'h2818);
    wait_core(1500);

    // Minimum length with STATUS reads across it
    reading = 1;
    fork
      read_loop(STATUS);
      begin
        wait_core(random_range(20, 40));
        #(0.1 + real'(random_range(0, 700)) / 1000.0);
        core_reset(8.0, 1);
        wait_core(60);
        reading = 0;
      end
    join
    judge_reads("STATUS", 0, 1);
    wait_core(1500);

    // Long reset: accesses inside it, and the first counter read accepted after it is fresh
    ahb.read_check(counter_address(0, K_PACKETS), old_count, 0);
    fork
      core_reset(64.0, 1);
      begin
        repeat (4) ahb.step();
        ahb.read_check(counter_address(0, K_PACKETS), value, 1);
        ahb.write_check(counter_address(0, K_PACKETS), 32'h0, 1);
        ahb.read_expect(STATUS, 32'h1);
        polls = 0;
        do begin
          ahb.transfer(0, counter_address(0, K_PACKETS), 32'h0, 3'd2, value, error);
          polls++;
        end while (error && polls < 40);
        if (error)
          fail("counters still refused long after the core reset");
        else if (value > 32)
          fail($sformatf("first counter read after the core reset gives %0d, the old count was %0d", value, old_count));
      end
    join
    wait_core(1500);

    // Minimum length at each rx cycle of a port 3 clear
    for (int k = 0; k <= 40; k++) begin
      rx_reset(3, 8.0, 0, 0, 0);
      wait_rx(3, k);
      core_reset(8.0, 1);
    end
    junk_beats[3] = 0;
    wait_core(500);

    // rx reset of port 6 at each rx cycle of the clear after a core reset
    for (int k = 0; k <= 40; k++) begin
      core_reset(8.0, 0);
      wait_rx(6, k);
      rx_reset(6, 8.0, 0, 0, 1);
      wait_recoveries();
    end
    junk_beats[6] = 0;
    wait_core(500);

    // Core reset at each cycle of the copy of a new slot table; the table is kept
    for (int k = 0; k <= 11; k++) begin
      write_slot(tables[k % 2]);
      wait_core(k);
      core_reset(8.0, 1);
      wait_core(200);
      ahb.read_expect(SLOT, {16'h0, tables[k % 2]});
    end
    wait_core(1000);
    final_checks();
  endtask

  // --------------------------------------------------------------------------
  // Fabric resets alone: registers to reset values, traffic untouched
  // --------------------------------------------------------------------------

  task automatic test_fab_reset();
    power_up(1);
    write_slot(16'hB1B1);
    ahb.write_check(MERGE, 32'h30, 0);
    ahb.write_check(WATER, 32'h2818, 0);
    ahb.write_check(CTRL, 32'hFF, 0);
    traffic(1);
    wait_core(2000);

    // Minimum length, then a write whose address phase starts in the first cycle after it
    ahb.step();
    fab_reset(4);
    ahb.write_check(MERGE, 32'h21, 0);
    ahb.read_expect(CTRL, 32'hFF);
    ahb.read_expect(SLOT, 32'hE4E4);
    ahb.read_expect(WATER, 32'h3020);
    ahb.read_expect(MERGE, 32'h21);
    ahb.read_expect(STATUS, 32'h2);
    wait_core(1000);

    // At each cycle of a checked write, which then may or may not have applied
    for (int k = 0; k <= 3; k++) begin
      bm.slot_extra[0] = 8'hB1;
      bm.slot_extra[1] = 8'hB1;
      bm.lenient_from = bm.cycle;
      fork
        begin
          logic [31:0] unused;
          bit error;
          ahb.transfer(1, SLOT, 32'hB1B1, 3'd2, unused, error);
        end
        begin
          ahb.step();
          repeat (k) ahb.step();
          fab_reset(4);
        end
      join
      bm.lenient_upto = bm.slot_switch_at - 1;
      ahb.read_expect(SLOT, 32'hE4E4);
      wait_core(400);
    end

    // At each core cycle of the copy of a new slot table
    for (int k = 0; k <= 8; k++) begin
      write_slot(16'hB1B1);
      bm.slot_extra[0] = 8'hB1;
      bm.slot_extra[1] = 8'hB1;
      bm.lenient_from = bm.slot_switch_at;
      wait_core(k);
      #(0.1);
      fab_reset(4);
      bm.lenient_upto = bm.slot_switch_at - 1;
      ahb.read_expect(SLOT, 32'hE4E4);
      wait_core(400);
    end
    final_checks();
  endtask

  // --------------------------------------------------------------------------
  // All resets together, from a random state
  // --------------------------------------------------------------------------

  task automatic test_all_resets();
    int xoff;
    int xon;
    real core_length;
    real fab_length;
    real rx_length [PORTS];
    power_up(1);
    bm.offer_mode[0] = OFFER_RANDOM;
    bm.offer_mode[1] = OFFER_RANDOM;
    bm.offer_percent[0] = random_range(50, 100);
    bm.offer_percent[1] = random_range(50, 100);
    for (int round = 0; round < 4; round++) begin
      write_slot(random_slot());
      ahb.write_check(MERGE, 32'(random_range(8, 96)), 0);
      xoff = random_range(8, 40);
      xon = random_range(xoff + 1, 64);
      ahb.write_check(WATER, 32'(xoff | xon << 8), 0);
      traffic(1);
      wait_core(random_range(1200, 2500));
      #(real'(random_range(0, 850)) / 1000.0);

      // Every reset at once, each released after its own length
      fab_done = 0;
      core_reset_marks();
      core_length = 8.0 + real'(random_range(0, 12));
      fab_length = 4.0 + real'(random_range(0, 4));
      for (int p = 0; p < PORTS; p++) begin
        rx_length[p] = 8.0 + real'(random_range(0, 8));
        open_loss(p, $time);
        junk_beats[p] = 1;
      end
      rst_core_n = 0;
      rst_fab_n = 0;
      rx_rst_n = '0;
      fork
        begin
          #(core_length * core_period);
          rst_core_n = 1;
          core_released($time);
        end
        begin
          @(posedge clk_fab);
          @(negedge clk_core);
          bm.table_from(16'hE4E4, ahb.core_edge + 8);
        end
        begin
          #(fab_length * 4.0 * core_period);
          @(posedge clk_fab);
          @(negedge clk_core);
          rst_fab_n = 1;
          ahb.write_check(MERGE, 32'h44, 0);
          fab_done = 1;
        end
      join_none
      for (int p = 0; p < PORTS; p++) begin
        recoveries++;
        fork
          begin
            automatic int q = p;
            #(rx_length[q] * rx_period[q]);
            tx_queue[q].push_front(front_packet(q, 0, 0));
            rx_rst_n[q] = 1;
            wait (rst_core_n === 1'b1);
            pause_recovery(q, 40);
            junk_beats[q] = 0;
            recoveries--;
          end
        join_none
      end
      wait_recoveries();
      wait (rst_fab_n === 1'b1 && fab_done);
      wait_core(100);
      ahb.read_expect(STATUS, 32'h2);
      ahb.read_expect(CTRL, 32'hFF);
      ahb.read_expect(SLOT, 32'hE4E4);
      ahb.read_expect(WATER, 32'h3020);
      ahb.read_expect(MERGE, 32'h44);
      wait_core(1500);
    end
    final_checks();
  endtask

  // --------------------------------------------------------------------------
  // Dispatch
  // --------------------------------------------------------------------------

  initial begin
    string name;
    clear_state();
    rst_core_n = 0;
    rst_fab_n = 0;
    rx_rst_n = '0;
    if (!$value$plusargs("test=%s", name))
      name = "workload";
    test_name = name;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    trace = $test$plusargs("trace");
    seed_random(seed);
    case (name)
      "workload":   test_workload();
      "mixed":      test_case("mixed");
      "runts":      test_case("runts");
      "overflow":   test_overflow();
      "pause":      test_pause();
      "cell_rate":  test_cell_rate();
      "train_rate": test_train_rate();
      "registers":  test_registers();
      "rx_reset":   test_rx_reset();
      "core_reset": test_core_reset();
      "fab_reset":  test_fab_reset();
      "all_resets": test_all_resets();
      default:      fail($sformatf("unknown test %s", name));
    endcase
    finish_run();
  end

endmodule

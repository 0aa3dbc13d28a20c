// ============================================================================
// iwb_tb_bm.sv : buffer manager model and write-bus checker
// ============================================================================

`timescale 1ns/1fs

module iwb_tb_bm
  import iwb_tb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_core_n,
  output logic         fp0_valid,
  output logic [12:0]  fp0_row,
  output logic         fp1_valid,
  output logic [12:0]  fp1_row,
  output logic         fp_phase,
  input  logic         fp0_used,
  input  logic         fp1_used,
  input  logic         wb0_valid,
  input  logic [2:0]   wb0_bank,
  input  logic [12:0]  wb0_row,
  input  logic [27:0]  wb0_hdr,
  input  logic [511:0] wb0_data,
  input  logic         wb1_valid,
  input  logic [2:0]   wb1_bank,
  input  logic [12:0]  wb1_row,
  input  logic [27:0]  wb1_hdr,
  input  logic [511:0] wb1_data
);

  localparam int HISTORY = 16;
  localparam longint FOREVER = 64'h7FFF_FFFF_FFFF_FFFF;

  // The core reset reaches the units through a pipeline, so they act on the pins for a few cycles more
  localparam int RESET_LAG = 4;

  // --------------------------------------------------------------------------
  // Controls, set by the tests
  // --------------------------------------------------------------------------

  int      offer_mode [2];
  int      offer_percent [2];
  int      release_left [2];
  longint  offer_once [2];
  bit      phase_enable;
  int      phase_offset;
  logic [7:0] slot_old [2];
  logic [7:0] slot_new [2];
  logic [7:0] slot_extra [2];
  longint  slot_switch_at;
  longint  lenient_from;
  longint  lenient_upto;

  // --------------------------------------------------------------------------
  // State
  // --------------------------------------------------------------------------

  longint  cycle;
  longint  edge_count;
  longint  last_phase;
  longint  phase_first;
  longint  reset_at;
  bit      in_reset;
  bit      core_runs;
  longint  run_from;
  longint  run_from_before;
  longint  fall_edge;
  logic [12:0] row_next [2];
  bit      offer_valid [2][HISTORY];
  logic [12:0] offer_row [2][HISTORY];
  logic [2:0]  offer_bank [2][HISTORY];
  bit      used_hist [2][HISTORY];
  longint  offer_at [2][HISTORY];

  initial begin
    fp0_valid = 0;
    fp1_valid = 0;
    fp0_row = '0;
    fp1_row = '0;
    fp_phase = 0;
    cycle = 0;
    edge_count = 0;
    last_phase = -1;
    phase_first = FOREVER;
    phase_enable = 1;
    phase_offset = 0;
    reset_at = 0;
    in_reset = 1;
    core_runs = 0;
    run_from = FOREVER;
    run_from_before = FOREVER;
    fall_edge = 0;
    slot_switch_at = FOREVER;
    lenient_from = FOREVER;
    lenient_upto = FOREVER;
    for (int b = 0; b < 2; b++) begin
      offer_mode[b] = OFFER_ALWAYS;
      offer_percent[b] = 100;
      release_left[b] = 0;
      offer_once[b] = FOREVER;
      row_next[b] = 13'(b * 4096);
      slot_old[b] = 8'hE4;
      slot_new[b] = 8'hE4;
      slot_extra[b] = 8'hE4;
      for (int i = 0; i < HISTORY; i++) begin
        offer_valid[b][i] = 0;
        used_hist[b][i] = 0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Slot table check
  // --------------------------------------------------------------------------

  function automatic int slot_of(logic [7:0] table_value, int port);
    for (int s = 0; s < 4; s++)
      if (int'(table_value[2 * s +: 2]) == port % 4)
        return s;
    return -1;
  endfunction

  // The offer of cycle c serves slot (c - R - 1) mod 4, R being the first cycle out of the core reset
  function automatic int slot_at(longint offer_cycle);
    longint from;
    from = offer_cycle + 1 >= run_from ? run_from : run_from_before;
    return int'(((offer_cycle - from - 1) % 4 + 4) % 4);
  endfunction

  // A table that applies from the first slot-0 read cycle at or after core cycle `start`
  function automatic void table_from(logic [15:0] value, longint start);
    longint c;
    c = start - 2;
    while (slot_at(c) != 0)
      c++;
    slot_new[0] = value[7:0];
    slot_new[1] = value[15:8];
    slot_switch_at = c;
  endfunction

  function automatic void check_slot(int b, longint offer_cycle, int port);
    int s;
    s = slot_at(offer_cycle);
    if (offer_cycle >= lenient_from && offer_cycle <= lenient_upto) begin
      if (s != slot_of(slot_old[b], port) && s != slot_of(slot_new[b], port) && s != slot_of(slot_extra[b], port))
        fail($sformatf("bus %0d: port %0d served in slot %0d, no table of the change window gives it", b, port, s));
    end else if (offer_cycle >= slot_switch_at) begin
      if (s != slot_of(slot_new[b], port))
        fail($sformatf("bus %0d: offer of cycle %0d served port %0d in slot %0d, the new table %02x from cycle %0d gives slot %0d",
                       b, offer_cycle, port, s, slot_new[b], slot_switch_at, slot_of(slot_new[b], port)));
    end else if (s != slot_of(slot_old[b], port))
      fail($sformatf("bus %0d: offer of cycle %0d served port %0d in slot %0d, the table %02x gives slot %0d", b, offer_cycle,
                     port, s, slot_old[b], slot_of(slot_old[b], port)));
  endfunction

  function automatic void settle_slot();
    if (slot_switch_at != FOREVER && cycle - 16 > slot_switch_at && (lenient_upto == FOREVER || cycle - 16 > lenient_upto)) begin
      slot_old = slot_new;
      slot_switch_at = FOREVER;
      lenient_from = FOREVER;
      lenient_upto = FOREVER;
    end
  endfunction

  // --------------------------------------------------------------------------
  // Per-cycle checks
  // --------------------------------------------------------------------------

  function automatic void bus_cycle(int b, bit used, bit wb_valid, logic [2:0] wb_bank, logic [12:0] wb_row,
                                    logic [27:0] wb_hdr, logic [511:0] wb_data);
    int used_slot;
    int cell_slot;
    int port;
    bit quiet;
    used_slot = int'((cycle - 2) % HISTORY);
    cell_slot = int'((cycle - 6) % HISTORY);

    // Outputs are judged only once the first reset has acted
    if (cycle < RESET_LAG + 8)
      return;
    quiet = cycle >= reset_at + RESET_LAG + 8 && (!core_runs || cycle <= run_from + 2);

    // Offer use, two cycles after the offer
    used_hist[b][used_slot] = 0;
    if (used) begin
      if (quiet)
        fail($sformatf("bus %0d: fp_used while the core is in reset", b));
      else if (!offer_valid[b][used_slot])
        fail($sformatf("bus %0d: fp_used for cycle %0d without an offer", b, cycle - 2));
      else if (offer_at[b][used_slot] >= reset_at + RESET_LAG && offer_at[b][used_slot] <= phase_first) begin
        if (phase_first == FOREVER)
          fail($sformatf("bus %0d: offer of cycle %0d used before the first fp_phase after the core reset", b, cycle - 2));
        else
          fail($sformatf("bus %0d: offer of cycle %0d used, the first fp_phase after the core reset is in cycle %0d", b,
                         cycle - 2, phase_first));
      end
      else begin
        used_hist[b][used_slot] = 1;
        if (offer_mode[b] == OFFER_RELEASE && release_left[b] > 0)
          release_left[b]--;
      end
    end

    // Cell, four cycles after the use
    if (wb_valid) begin
      port = int'(wb_hdr[27:25]);
      if (quiet)
        fail($sformatf("bus %0d: cell while the core is in reset", b));
      else if (!used_hist[b][cell_slot] || offer_at[b][cell_slot] != cycle - 6)
        fail($sformatf("bus %0d: cell without a used offer six cycles earlier", b));
      else begin
        if (wb_row != offer_row[b][cell_slot])
          fail($sformatf("bus %0d: row %0d, offered %0d", b, wb_row, offer_row[b][cell_slot]));
        if (wb_bank != offer_bank[b][cell_slot])
          fail($sformatf("bus %0d: bank %0d, offer of cycle %0d was for bank %0d", b, wb_bank, cycle - 6,
                         offer_bank[b][cell_slot]));
        if (port / 4 != b)
          fail($sformatf("bus %0d: cell of port %0d", b, port));
        else begin
          if (trace)
            $display("%0.3f ns: bus %0d cycle %0d offer %0d port %0d header %07x", $realtime, b, cycle, cycle - 6, port, wb_hdr);
          if (offer_at[b][cell_slot] >= run_from || offer_at[b][cell_slot] < reset_at)
            check_slot(b, cycle - 6, port);
          cell_arrived(port, wb_hdr, wb_data, $time);
        end
      end
      used_hist[b][cell_slot] = 0;
    end else if (used_hist[b][cell_slot] && offer_at[b][cell_slot] == cycle - 6) begin
      if (!(cycle >= reset_at && (!core_runs || cycle <= run_from + 8)))
        fail($sformatf("bus %0d: offer of cycle %0d used but no cell followed", b, cycle - 6));
      used_hist[b][cell_slot] = 0;
    end
  endfunction

  function automatic void drive_offer(int b);
    int slot;
    bit valid;
    slot = int'(cycle % HISTORY);
    case (offer_mode[b])
      OFFER_ALWAYS:  valid = 1;
      OFFER_RANDOM:  valid = int'(random_word() % 100) < offer_percent[b];
      OFFER_RELEASE: valid = release_left[b] > 0 && cycle % 7 == 0;
      OFFER_ONCE:    valid = cycle == offer_once[b];
      default:       valid = 0;
    endcase
    offer_valid[b][slot] = valid;
    offer_at[b][slot] = cycle;
    offer_row[b][slot] = row_next[b];
    offer_bank[b][slot] = 3'((cycle - last_phase + 4 * b) % 8);
    if (b == 0) begin
      fp0_valid <= valid;
      fp0_row <= valid ? row_next[b] : 13'(random_word());
    end else begin
      fp1_valid <= valid;
      fp1_row <= valid ? row_next[b] : 13'(random_word());
    end
    if (valid)
      row_next[b] = row_next[b] + 13'd1029;
  endfunction

  // Edge k is the first to sample the reset released; the core runs from R = k + 4
  always @(posedge clk) begin
    edge_count++;
    if (rst_core_n === 1'b1 && !core_runs) begin
      core_runs = 1;
      run_from_before = run_from;
      run_from = edge_count + 4;
      phase_first = FOREVER;
      if (trace)
        $display("%0.3f ns: core reset released at edge %0d, runs from cycle %0d", $realtime, edge_count, run_from);
    end else if (rst_core_n !== 1'b1 && core_runs) begin
      core_runs = 0;
      fall_edge = edge_count;
    end
  end

  // Sample in the middle of each core cycle, then drive the next one. The cycle takes the number
  // of the rising edge before it, which also holds for a falling edge at time zero.
  always @(negedge clk) begin
    cycle = edge_count;

    // Core reset seen at the pins. Offers from RESET_LAG cycles into the reset up to the first
    // fp_phase at or after R, that cycle included, must go unused.
    if (!rst_core_n && !in_reset) begin
      in_reset = 1;
      reset_at = cycle;
      phase_first = FOREVER;
      if (trace)
        $display("%0.3f ns: core reset asserted in cycle %0d", $realtime, cycle);
    end
    if (rst_core_n && in_reset)
      in_reset = 0;

    bus_cycle(0, fp0_used, wb0_valid, wb0_bank, wb0_row, wb0_hdr, wb0_data);
    bus_cycle(1, fp1_used, wb1_valid, wb1_bank, wb1_row, wb1_hdr, wb1_data);
    settle_slot();

    // Phase every eight cycles
    if (phase_enable && (cycle - longint'(phase_offset)) % 8 == 0) begin
      fp_phase <= 1;
      last_phase = cycle;
      if (core_runs && cycle >= run_from && phase_first == FOREVER)
        phase_first = cycle;
    end else
      fp_phase <= 0;
    drive_offer(0);
    drive_offer(1);
  end

endmodule

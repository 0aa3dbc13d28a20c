// ============================================================================
// iwb_tb_pkg.sv : testbench types, shared state and scoreboard
// ============================================================================

`timescale 1ns/1fs

package iwb_tb_pkg;

  localparam int PORTS        = 8;
  localparam int CELL_BYTES   = 64;
  localparam int BEAT_BYTES   = 16;
  localparam int COUNTERS     = 6;
  localparam int MAX_ERRORS   = 20;

`ifdef IWB_MERGE_ALIGN
  localparam int MERGE_ALIGN  = `IWB_MERGE_ALIGN;
`else
  localparam int MERGE_ALIGN  = 1;
`endif

  // Offer modes of the buffer manager
  localparam int OFFER_NONE    = 0;
  localparam int OFFER_ALWAYS  = 1;
  localparam int OFFER_RANDOM  = 2;
  localparam int OFFER_RELEASE = 3;
  localparam int OFFER_ONCE    = 4;

  // Counter numbers
  localparam int K_CELLS      = 0;
  localparam int K_PACKETS    = 1;
  localparam int K_ERRORS     = 2;
  localparam int K_PADS       = 3;
  localparam int K_DROPS      = 4;
  localparam int K_PAUSE      = 5;

  // --------------------------------------------------------------------------
  // Types
  // --------------------------------------------------------------------------

  typedef struct packed {
    logic [31:0] ident;
    logic [15:0] length;
    logic        err;
    logic [7:0]  cut;
    logic [15:0] gap;
    logic [7:0]  stray;
    logic [3:0]  phase;
  } packet_t;

  typedef struct packed {
    logic [31:0] ident;
    logic [15:0] length;
    logic        err;
    logic [7:0]  cut;
    logic [15:0] beats_sent;
    logic        complete;
    logic        skipped;
    logic        window;
    logic [63:0] t_first;
    logic [63:0] t_last;
  } sent_t;

  typedef struct packed {
    logic [63:0] from;
    logic [63:0] upto;
  } window_t;

  // --------------------------------------------------------------------------
  // Run state
  // --------------------------------------------------------------------------

  int      error_count;
  int      failures_before;
  realtime first_failure;
  bit      trace;
  string   test_name;

  // MAC side
  packet_t tx_queue      [PORTS][$];
  sent_t   sent_log      [PORTS][$];
  bit      honor_pause   [PORTS];
  bit      scheduled     [PORTS];
  bit      junk_beats    [PORTS];
  bit      mac_busy      [PORTS];
  bit      clear_request [PORTS];
  int      window_first;
  int      window_last;
  longint  drops_min     [PORTS];
  longint  drops_max     [PORTS];
  longint  beats_offered [PORTS];
  longint  pause_rx_high [PORTS];
  longint  pause_rises   [PORTS];
  bit      pause_seen_in_window [PORTS];
  longint  mac_cycle     [PORTS];

  // Scoreboard
  bit      overflow_mode [PORTS];
  window_t loss_window   [PORTS][$];
  byte unsigned rebuilt  [PORTS][$];
  bit      packet_open   [PORTS];
  int      match_index   [PORTS];
  int      next_seq      [PORTS];
  longint  core_releases [$];
  int      port_epoch    [PORTS];
  longint  cells_seen    [PORTS];
  longint  ends_seen     [PORTS];
  longint  errors_seen   [PORTS];
  longint  pads_seen     [PORTS];
  longint  pads_window   [PORTS];
  longint  cells_window  [PORTS];
  longint  beats_delivered [PORTS];
  longint  truncated     [PORTS];
  longint  delivered     [PORTS];
  longint  window_bytes  [PORTS];
  longint  window_start_time;
  longint  window_end_time;

  // Expected cells of a deterministic run
  bit          expect_cells;
  logic [31:0] expect_mem [0:65535];

  // --------------------------------------------------------------------------
  // Reporting
  // --------------------------------------------------------------------------

  function automatic void fail(string text);
    error_count++;
    if (error_count == failures_before + 1)
      first_failure = $realtime;
    if (error_count <= MAX_ERRORS)
      $display("BENCH FAIL at %0.3f ns: %s", $realtime, text);
    if (error_count == MAX_ERRORS)
      $display("BENCH FAIL further failures are not printed");
  endfunction

  // --------------------------------------------------------------------------
  // Payload
  // --------------------------------------------------------------------------

  // Same hash as the reference model
  function automatic logic [7:0] packet_byte(int port, int unsigned ident, int index);
    logic [31:0] x;
    x = 32'(port) * 32'h9E3779B1 + ident * 32'h85EBCA77 + 32'(index) * 32'hC2B2AE3D + 32'h27D4EB2F;
    x = x ^ (x >> 15);
    x = x * 32'h2C1B3C6D;
    x = x ^ (x >> 12);
    x = x * 32'h297A2D39;
    x = x ^ (x >> 15);
    return x[7:0];
  endfunction

  // --------------------------------------------------------------------------
  // Random numbers
  // --------------------------------------------------------------------------

  // Own generator, so that the stimulus stays the same when $urandom is reseeded
  longint unsigned random_state = 64'h2545F4914F6CDD1D;

  function automatic void seed_random(int seed);
    random_state = 64'h2545F4914F6CDD1D ^ (64'(seed) * 64'h9E3779B97F4A7C15);
    if (random_state == 0)
      random_state = 1;
  endfunction

  function automatic int unsigned random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[47:16];
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random_word() % (high - low + 1));
  endfunction

  // --------------------------------------------------------------------------
  // Scoreboard
  // --------------------------------------------------------------------------

  function automatic void reset_port_score(int p);
    rebuilt[p].delete();
    packet_open[p] = 0;
    next_seq[p] = 0;
    cells_seen[p] = 0;
    ends_seen[p] = 0;
    errors_seen[p] = 0;
    pads_seen[p] = 0;
    beats_delivered[p] = 0;
  endfunction

  // Cells that packets of `bytes` each take when every head is merged
  function automatic real merged_cells(int bytes);
    return real'((bytes + MERGE_ALIGN - 1) / MERGE_ALIGN * MERGE_ALIGN) / real'(CELL_BYTES);
  endfunction

  // A cell belongs to the epoch of the last core reset released before it
  function automatic void catch_up_epoch(int p, longint now);
    int epoch;
    epoch = port_epoch[p];
    while (epoch + 1 < core_releases.size() && core_releases[epoch + 1] < now)
      epoch++;
    if (epoch != port_epoch[p]) begin
      port_epoch[p] = epoch;
      reset_port_score(p);
    end
  endfunction

  function automatic void core_released(longint now);
    core_releases.push_back(now);
  endfunction

  function automatic bit lossable(int p, sent_t entry);
    if (overflow_mode[p])
      return 1;
    foreach (loss_window[p][w]) begin
      if (entry.t_last >= loss_window[p][w].from && entry.t_first <= loss_window[p][w].upto)
        return 1;
    end
    return 0;
  endfunction

  // 2 exact, 1 truncated, 0 no match
  function automatic int compare_packet(int p, sent_t entry, bit err, bit allow_truncated);
    int length;
    int full;
    bit full_err;
    length = rebuilt[p].size();
    full = entry.cut != 0 ? 16 * int'(entry.cut) : int'(entry.length);
    full_err = entry.cut != 0 ? 1'b1 : entry.err;
    if (length > full || length == 0)
      return 0;
    for (int i = 0; i < length; i++) begin
      if (rebuilt[p][i] != packet_byte(p, entry.ident, i))
        return 0;
    end
    if (length == full && err == full_err && entry.complete)
      return 2;
    if (allow_truncated && err && length % BEAT_BYTES == 0 && length <= 16 * int'(entry.beats_sent))
      return 1;
    return 0;
  endfunction

  function automatic string describe(int p, int j);
    sent_t entry;
    entry = sent_log[p][j];
    return $sformatf("port %0d packet %0d (length %0d, err %0d, cut %0d, beats sent %0d, sent at %0t)",
                     p, entry.ident, entry.length, entry.err, entry.cut, entry.beats_sent, entry.t_first);
  endfunction

  // A packet that matches a later entry exactly reports the entries before it
  // as lost and moves j on to it, so that one loss is reported once
  localparam int RESYNC_DEPTH = 32;

  function automatic int resync(int p, ref int j, input bit err);
    int lost;
    for (int k = j + 1; k < sent_log[p].size() && k <= j + RESYNC_DEPTH; k++) begin
      if (!sent_log[p][k].skipped && compare_packet(p, sent_log[p][k], err, 0) == 2) begin
        lost = 0;
        for (int i = j; i < k; i++)
          lost += !sent_log[p][i].skipped && !lossable(p, sent_log[p][i]);
        fail($sformatf("lost %s and %0d more before packet %0d", describe(p, j), lost - 1, sent_log[p][k].ident));
        j = k;
        return 2;
      end
    end
    return 0;
  endfunction

  function automatic void packet_done(int p, bit err);
    int j;
    int kind;
    int length;
    length = rebuilt[p].size();
    j = match_index[p];
    kind = 0;
    while (j < sent_log[p].size()) begin
      if (!sent_log[p][j].skipped) begin
        kind = compare_packet(p, sent_log[p][j], err, 1);
        if (kind != 0)
          break;
        if (!lossable(p, sent_log[p][j])) begin
          kind = resync(p, j, err);
          if (kind != 0)
            break;
          fail($sformatf("port %0d: rebuilt packet of %0d bytes, err %0d, does not match %s", p, length, err,
                         describe(p, j)));
          rebuilt[p].delete();
          match_index[p] = j + 1;
          return;
        end
      end
      j++;
    end
    if (kind == 0) begin
      fail($sformatf("port %0d: rebuilt packet of %0d bytes, err %0d, matches no packet sent", p, length, err));
      rebuilt[p].delete();
      return;
    end
    match_index[p] = j + 1;
    beats_delivered[p] += (length + BEAT_BYTES - 1) / BEAT_BYTES;
    if (kind == 1)
      truncated[p]++;

    // A packet closed early by an error end outside a loss window is counted as cut, not delivered
    if (kind == 1 && !lossable(p, sent_log[p][j])) begin
      fail($sformatf("%s cut to %0d bytes by an error end", describe(p, j), length));
      rebuilt[p].delete();
      return;
    end
    delivered[p]++;
    if (kind == 2 && sent_log[p][j].window)
      window_bytes[p] += length;
    rebuilt[p].delete();
  endfunction

  function automatic void take_bytes(int p, logic [511:0] data, int from, int upto);
    for (int i = from; i < upto; i++)
      rebuilt[p].push_back(data[8 * i +: 8]);
  endfunction

  function automatic void check_zero(int p, logic [511:0] data, int from, string what);
    for (int i = from; i < CELL_BYTES; i++) begin
      if (data[8 * i +: 8] != 0) begin
        fail($sformatf("port %0d: %s byte %0d is %02x, not zero padding", p, what, i, data[8 * i +: 8]));
        return;
      end
    end
  endfunction

  // Rebuilds packets from one cell of port p
  function automatic void cell_arrived(int p, logic [27:0] header, logic [511:0] data, longint now);
    bit head;
    bit end0;
    bit end1;
    bit pad;
    bit end0_err;
    bit end1_err;
    bit entry_open;
    bit starts_here;
    int end0_pos;
    int end1_pos;
    int position;
    int start;
    int index;
    string where;

    catch_up_epoch(p, now);

    head = header[19];
    end0 = header[18];
    end0_pos = int'(header[17:11]);
    end0_err = header[10];
    end1 = header[9];
    end1_pos = int'(header[8:2]);
    end1_err = header[1];
    pad = header[0];
    where = $sformatf("port %0d cell %0d (header %07x)", p, cells_seen[p], header);

    // Order and model
    if (int'(header[24:20]) != next_seq[p] % 32)
      fail($sformatf("%s: seq %0d, expected %0d", where, header[24:20], next_seq[p] % 32));
    next_seq[p] = int'(header[24:20]) + 1;
    if (expect_cells) begin
      index = int'(expect_mem[p]) + int'(cells_seen[p]);
      if (cells_seen[p] >= longint'(expect_mem[8 + p]))
        fail($sformatf("%s: more cells than the model's %0d", where, expect_mem[8 + p]));
      else if ((expect_mem[index][28] ? header | 28'h1 : header) != (expect_mem[index][27:0] | 28'(expect_mem[index][28])))
        fail($sformatf("%s: model header %07x", where, expect_mem[index][27:0]));
    end
    cells_seen[p]++;
    ends_seen[p] += end0 + end1;
    errors_seen[p] += (end0 & end0_err) + (end1 & end1_err);
    pads_seen[p] += pad;
    if (now >= window_start_time && now < window_end_time) begin
      cells_window[p]++;
      pads_window[p] += pad;
    end

    // Fields
    if (end0_pos > CELL_BYTES || end1_pos > CELL_BYTES)
      fail($sformatf("%s: end position beyond the cell", where));
    if (end1 && !end0)
      fail($sformatf("%s: end1 without end0", where));
    if (!end0 && end0_pos != 0 || !end1 && end1_pos != 0)
      fail($sformatf("%s: position without an end", where));

    // Packet that runs into this cell
    entry_open = packet_open[p];
    position = 0;
    if (!entry_open && !head) begin
      fail($sformatf("%s: bytes of a packet whose head was never seen", where));
      return;
    end
    if (!end0) begin
      if (entry_open && head || end1 || pad)
        fail($sformatf("%s: cell without an end has head behind an open packet, end1 or pad", where));
      if (!entry_open)
        rebuilt[p].delete();
      take_bytes(p, data, 0, CELL_BYTES);
      packet_open[p] = 1;
      return;
    end
    if (!entry_open) begin
      rebuilt[p].delete();
      if (end0_pos == 0)
        fail($sformatf("%s: end of an empty packet", where));
    end
    if (end0_pos == 0 && !end0_err)
      fail($sformatf("%s: end of zero bytes without error", where));
    take_bytes(p, data, 0, end0_pos);
    packet_done(p, end0_err);
    packet_open[p] = 0;
    position = end0_pos;

    // Packet behind the first end
    start = (position + MERGE_ALIGN - 1) / MERGE_ALIGN * MERGE_ALIGN;
    starts_here = end1 || (!pad && start < CELL_BYTES);
    if (entry_open && head != (starts_here && start == 0))
      fail($sformatf("%s: head does not match the packet starts", where));
    if (end1) begin
      if (end1_pos <= start)
        fail($sformatf("%s: second end at %0d before its start %0d", where, end1_pos, start));
      else begin
        take_bytes(p, data, start, end1_pos);
        packet_done(p, end1_err);
      end
      if (!pad && end1_pos < CELL_BYTES)
        fail($sformatf("%s: cell with two ends is not padded", where));
      check_zero(p, data, end1_pos, where);
    end else if (pad) begin
      check_zero(p, data, position, where);
    end else if (start < CELL_BYTES) begin
      take_bytes(p, data, start, CELL_BYTES);
      packet_open[p] = 1;
    end
  endfunction

  // Every packet not lost by rule must have arrived
  function automatic void final_check(int p);
    if (packet_open[p])
      fail($sformatf("port %0d: a packet is still open after the drain", p));
    for (int j = match_index[p]; j < sent_log[p].size(); j++) begin
      if (!sent_log[p][j].skipped && !lossable(p, sent_log[p][j])) begin
        fail($sformatf("lost %s", describe(p, j)));
        break;
      end
    end
    if (expect_cells && cells_seen[p] != longint'(expect_mem[8 + p]))
      fail($sformatf("port %0d: %0d cells, the model has %0d", p, cells_seen[p], expect_mem[8 + p]));
  endfunction

endpackage

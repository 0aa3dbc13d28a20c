// ============================================================================
// iwb_tb_mac.sv : MAC receive driver for one port
// ============================================================================

`timescale 1ns/1fs

module iwb_tb_mac
  import iwb_tb_pkg::*;
(
  input  int           port,
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pause,
  output logic         valid,
  output logic         sop,
  output logic         eop,
  output logic         err,
  output logic [3:0]   empty,
  output logic [127:0] data
);

  typedef enum logic [1:0] {IDLE, GAP, SEND} state_t;

  state_t  state;
  packet_t packet;
  int      beat;
  int      beats;
  int      gap_left;
  int      stray_left;
  int      log_index;
  longint  next_start;
  bit      accepting;
  bit      clearing;
  bit      port_open;
  bit      in_window;
  bit      pause_before;

  initial begin
    state = IDLE;
    valid = 0;
    sop = 0;
    eop = 0;
    err = 0;
    empty = 0;
    data = '0;
    accepting = 0;
    clearing = 1;
    port_open = 0;
    gap_left = 0;
    stray_left = 0;
    next_start = 0;
    in_window = 0;
    pause_before = 0;
    packet = '0;
  end

  function automatic logic [127:0] junk();
    logic [127:0] value;
    for (int i = 0; i < 4; i++)
      value[32 * i +: 32] = random_word() | 32'h01010101;
    return value;
  endfunction

  // Idle lines carry junk, which the port must ignore
  task automatic drive_idle();
    valid <= 0;
    sop <= random_word() % 2;
    eop <= random_word() % 2;
    err <= random_word() % 2;
    empty <= 4'(random_word());
    data <= junk();
  endtask

  task automatic drive_stray(bit with_sop);
    valid <= 1;
    sop <= with_sop;
    eop <= with_sop ? 1'b1 : 1'(random_word() % 2);
    err <= random_word() % 2;
    empty <= 4'(random_word());
    data <= junk();
  endtask

  // Drop tally for one beat, by the acceptance rules of the interface
  task automatic tally(bit with_sop, bit with_eop);
    if (!accepting)
      return;
    beats_offered[port]++;
    if (with_sop)
      port_open = 1;
    else if (!port_open) begin
      drops_min[port]++;
      drops_max[port]++;
    end
    if (with_eop)
      port_open = 0;
  endtask

  task automatic start_packet();
    sent_t entry;
    packet = tx_queue[port].pop_front();
    beats = packet.cut != 0 ? int'(packet.cut) : (int'(packet.length) + BEAT_BYTES - 1) / BEAT_BYTES;
    beat = 0;
    entry = '0;
    entry.ident = packet.ident;
    entry.length = packet.length;
    entry.err = packet.err;
    entry.cut = packet.cut;
    entry.window = int'(packet.ident) >= window_first && int'(packet.ident) < window_last;
    entry.t_first = $time;
    entry.t_last = $time;
    sent_log[port].push_back(entry);
    log_index = sent_log[port].size() - 1;
  endtask

  task automatic skip_packet();
    sent_t entry;
    packet = tx_queue[port].pop_front();
    entry = '0;
    entry.ident = packet.ident;
    entry.length = packet.length;
    entry.skipped = 1;
    entry.window = int'(packet.ident) >= window_first && int'(packet.ident) < window_last;
    entry.t_first = $time;
    entry.t_last = $time;
    sent_log[port].push_back(entry);
  endtask

  task automatic drive_beat();
    int count;
    int first;
    bit last;
    logic [127:0] value;
    first = beat * BEAT_BYTES;
    count = int'(packet.length) - first;
    if (count > BEAT_BYTES)
      count = BEAT_BYTES;
    last = beat == beats - 1;
    value = junk();
    for (int i = 0; i < count; i++)
      value[8 * i +: 8] = packet_byte(port, packet.ident, first + i);
    valid <= 1;
    sop <= beat == 0;
    eop <= last && packet.cut == 0;
    err <= last && packet.cut == 0 ? packet.err : 1'(random_word() % 2);
    empty <= last && packet.cut == 0 ? 4'(BEAT_BYTES - count) : 4'(random_word());
    data <= value;
    tally(beat == 0, last && packet.cut == 0);
    sent_log[port][log_index].beats_sent = 16'(beat + 1);
    sent_log[port][log_index].t_last = $time;
    if (last)
      sent_log[port][log_index].complete = 1;
    beat++;
  endtask

  task automatic send_first_beat();
    start_packet();
    state = SEND;
    drive_beat();
    if (beat == beats)
      state = IDLE;
  endtask

  // Junk only while the port is in reset or clearing, never in its first accepted cycles
  task automatic drive_gap();
    if (stray_left > 0) begin
      drive_stray(0);
      tally(0, 0);
      stray_left--;
    end else if (junk_beats[port] && !accepting && pause && random_word() % 2 == 0)
      drive_stray(random_word() % 2);
    else
      drive_idle();
  endtask

  // Inputs change at the falling edge, half a cycle from the port's sampling edge
  always @(negedge clk) begin
    bit may_start;
    mac_cycle[port]++;

    // After a clear, beats are accepted from the first cycle in which pause is low again
    if (clear_request[port]) begin
      clear_request[port] = 0;
      accepting = 0;
      clearing = 1;
      port_open = 0;
    end
    if (clearing && pause)
      clearing = 0;
    else if (!accepting && !clearing && !pause && rst_n)
      accepting = 1;
    if (pause)
      pause_rx_high[port]++;
    if (pause === 1'b1 && !pause_before)
      pause_rises[port]++;
    pause_before = pause === 1'b1;
    if (pause && in_window)
      pause_seen_in_window[port] = 1;

    if (!rst_n) begin
      // MAC reset: the packet in flight is cut short
      if (state == SEND)
        sent_log[port][log_index].t_last = $time;
      state = IDLE;
      gap_left = 0;
      stray_left = 0;
      accepting = 0;
      clearing = 1;
      port_open = 0;
      if (junk_beats[port] && random_word() % 2 == 0)
        drive_stray(random_word() % 2);
      else
        drive_idle();
    end else begin
      may_start = !honor_pause[port] || !pause;
      if (state == IDLE && tx_queue[port].size() != 0 && !scheduled[port]) begin
        gap_left = int'(tx_queue[port][0].gap);
        stray_left = int'(tx_queue[port][0].stray);
        state = GAP;
      end
      case (state)
        SEND: begin
          drive_beat();
          if (beat == beats)
            state = IDLE;
        end
        GAP: begin
          // The gap runs only once the port accepts, so stray beats land after a clear
          if (gap_left > 0) begin
            drive_gap();
            if (accepting || !honor_pause[port])
              gap_left--;
          end else if (may_start)
            send_first_beat();
          else
            drive_gap();
        end
        default: begin
          if (tx_queue[port].size() == 0 || !scheduled[port])
            drive_gap();
          else begin
            // Line-rate schedule: a packet whose start finds pause high is skipped
            if (next_start == 0)
              next_start = mac_cycle[port] + longint'(tx_queue[port][0].gap);
            if (mac_cycle[port] < next_start)
              drive_idle();
            else begin
              next_start = mac_cycle[port] + longint'((int'(tx_queue[port][0].length) + BEAT_BYTES - 1) / BEAT_BYTES);
              if (tx_queue[port].size() > 1)
                next_start += longint'(tx_queue[port][1].gap);
              if (int'(tx_queue[port][0].ident) == window_first)
                in_window = 1;
              if (may_start)
                send_first_beat();
              else begin
                skip_packet();
                drive_idle();
              end
            end
          end
        end
      endcase
    end
    if (state == IDLE && in_window && int'(packet.ident) >= window_last - 1)
      in_window = 0;
    mac_busy[port] = state != IDLE || tx_queue[port].size() != 0;
  end

endmodule

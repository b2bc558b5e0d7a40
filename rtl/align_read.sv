module align_read
  import recombiner_pkg::*;
(
  input  logic               clk,
  input  logic               reset_n,
  input  logic               packet_in_reset,
  input  core_config_t       config_core,
  input  logic               config_valid,

  input  logic [7:0]         message_request,
  input  logic [7:0][91:0]   message_data,
  output logic [7:0]         message_ack,
  input  logic               start_request,
  input  logic [103:0]       start_data,

  output logic [39:0]        position_gray,
  output logic               timeline_running,
  output logic               timeline_waiting,
  output logic               timeline_epoch,
  output logic [3:0]         start_margin,

  output logic               buffer_read,
  output logic [2:0]         buffer_channel,
  output logic [8:0]         buffer_index,
  input  logic [31:0]        buffer_sample,

  output logic               read_valid,
  output logic [2:0]         read_channel,
  output sample_t            read_sample,
  output logic               read_filled,
  output logic               read_first,
  output logic [31:0]        timeline_seconds,
  output logic [31:0]        timeline_count,

  output align_core_status_t status_core
);

  localparam int HOLE_SLOTS = 4;
  localparam logic [39:0] WINDOW_AHEAD = 40'd510;
  localparam logic [1:0] KIND_OPEN = 2'd1;
  localparam logic [1:0] KIND_GAP = 2'd2;

  logic enable;
  logic enable_q;
  logic rise;

  assign enable = config_core.enable & config_valid;
  assign rise = enable & ~enable_q;

  // The ingress returns its request toggles to zero at the first clk_pkt
  // edge of its reset, up to one clk_pkt period after rst_pkt_n falls, and
  // a short pulse can end before that return has passed the synchronizer.
  // The receivers stay masked for four core cycles after the packet reset,
  // so that the return is never taken as a transfer.
  logic [3:0] packet_reset_tail;
  logic       packet_mask;

  always_ff @(posedge clk) begin
    if (packet_in_reset) begin
      packet_reset_tail <= '1;
    end else begin
      packet_reset_tail <= {packet_reset_tail[2:0], 1'b0};
    end
  end

  assign packet_mask = packet_in_reset | packet_reset_tail[3];

  // message receivers
  logic [7:0]       request_sync;
  logic [7:0]       request_last;
  logic [7:0]       message_valid;
  logic [7:0][91:0] message;

  synchronizer #(.WIDTH(8), .STAGES(2)) u_request_sync (
    .clk (clk),
    .d   (message_request),
    .q   (request_sync)
  );

  // the acknowledge follows the request in reset too, so neither side sees a
  // transfer that the other did not make
  always_ff @(posedge clk) begin
    request_last <= request_sync;
    message_ack <= request_sync;
  end

  always_ff @(posedge clk) begin
    if (!reset_n || packet_mask) begin
      message_valid <= '0;
    end else begin
      message_valid <= request_sync ^ request_last;
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < CHANNELS; c++) begin
      if (request_sync[c] != request_last[c]) begin
        message[c] <= message_data[c];
      end
    end
  end

  logic         start_sync;
  logic         start_last;
  logic         start_valid;
  logic [103:0] start_message;

  synchronizer #(.WIDTH(1), .STAGES(2)) u_start_sync (
    .clk (clk),
    .d   (start_request),
    .q   (start_sync)
  );

  always_ff @(posedge clk) begin
    start_last <= start_sync;
  end

  always_ff @(posedge clk) begin
    if (!reset_n || packet_mask) begin
      start_valid <= 1'b0;
    end else begin
      start_valid <= start_sync ^ start_last;
    end
  end

  always_ff @(posedge clk) begin
    if (start_sync != start_last) begin
      start_message <= start_data;
    end
  end

  // message fields
  logic [7:0]       message_epoch;
  logic [7:0][1:0]  message_kind;
  logic [7:0][39:0] message_first;
  logic [7:0][8:0]  message_length;
  logic [7:0][39:0] message_newest;

  for (genvar c = 0; c < CHANNELS; c++) begin : message_fields
    assign message_epoch[c] = message[c][91];
    assign message_kind[c] = message[c][90:89];
    assign message_first[c] = message[c][88:49];
    assign message_length[c] = message[c][48:40];
    assign message_newest[c] = message[c][39:0];
  end

  // timeline
  logic        epoch;
  logic        waiting;
  logic        running;
  logic        armed;
  logic [2:0]  delay;
  logic [2:0]  slot;
  logic [39:0] position;
  logic        first_pending;
  logic [31:0] start_seconds;
  logic [31:0] start_count;

  logic        start_epoch;
  logic [2:0]  start_channel;
  logic [39:0] start_first;
  logic [31:0] start_message_seconds;
  logic [27:0] start_message_count;
  logic        start_take;

  assign start_epoch = start_message[103];
  assign start_channel = start_message[102:100];
  assign start_first = start_message[99:60];
  assign start_message_seconds = start_message[59:28];
  assign start_message_count = start_message[27:0];
  assign start_take = reset_n & start_valid & waiting & enable & (start_epoch == epoch);

  // next slot, decoded into one select per channel a cycle ahead
  logic       running_next;
  logic [2:0] slot_next;
  logic [7:0] pick;
  logic       advance;

  always_comb begin
    running_next = running;
    slot_next = slot;
    if (running) begin
      slot_next = slot + 3'd1;
    end
    if (armed && delay == '0) begin
      running_next = 1'b1;
      slot_next = '0;
    end
    if (!enable) begin
      running_next = 1'b0;
      slot_next = '0;
    end
    if (!reset_n) begin
      running_next = 1'b0;
      slot_next = '0;
    end
  end

  always_ff @(posedge clk) begin
    running <= running_next;
    slot <= slot_next;
    advance <= running_next & (slot_next == 3'd7);
    for (int c = 0; c < CHANNELS; c++) begin
      pick[c] <= slot_next == 3'(c);
    end
  end

  // The increment works from the registered position in two steps, low half
  // then high half, so it is two cycles behind. The position moves at most
  // once a frame, and the first advance after a preset is at least eight
  // cycles away.
  logic [20:0] position_low_plus;
  logic [39:0] position_plus;
  logic [39:0] position_next;

  always_comb begin
    position_next = position;
    if (reset_n && advance) begin
      position_next = position_plus;
    end
    if (start_take) begin
      position_next = start_first;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      epoch <= 1'b0;
      waiting <= 1'b0;
      armed <= 1'b0;
      delay <= '0;
      first_pending <= 1'b0;
      start_seconds <= '0;
      start_count <= '0;
      enable_q <= 1'b0;
      start_margin <= '0;
    end else begin
      enable_q <= enable;
      start_margin <= config_core.start_margin;
      if (running) begin
        if (slot == 3'd7) begin
          first_pending <= 1'b0;
        end
      end
      if (armed) begin
        if (delay == '0) begin
          armed <= 1'b0;
          first_pending <= 1'b1;
        end else begin
          delay <= delay - 3'd1;
        end
      end

      // the first frame is placed so that the start channel reads the preset
      // one cycle after the start arrives, whatever its slot
      if (start_take) begin
        delay <= 3'd0 - start_channel;
        start_seconds <= start_message_seconds;
        start_count <= 32'(start_message_count);
        armed <= 1'b1;
        waiting <= 1'b0;
      end
      if (rise) begin
        epoch <= ~epoch;
        waiting <= 1'b1;
      end
      if (!enable) begin
        waiting <= 1'b0;
        armed <= 1'b0;
        first_pending <= 1'b0;
      end
    end
  end

  // the position keeps its value through a core reset, so that the ingress
  // never sees a position of zero while it still sees the timeline running
  always_ff @(posedge clk) begin
    position <= position_next;
    position_low_plus <= {1'b0, position[19:0]} + 21'd1;
    position_plus <= {position[39:20] + 20'(position_low_plus[20]), position_low_plus[19:0]};
    position_gray <= position_next ^ (position_next >> 1);
  end

  assign timeline_running = running;
  assign timeline_waiting = waiting;
  assign timeline_epoch = epoch;

  // channel segments
  logic [7:0]                        seg_open;
  logic [7:0][39:0]                  seg_start;
  logic [7:0][39:0]                  newest;
  logic [7:0][HOLE_SLOTS-1:0]        hole_valid;
  logic [7:0][HOLE_SLOTS-1:0][39:0]  hole_end;
  logic [7:0][HOLE_SLOTS-1:0][8:0]   hole_length;
  logic [7:0]                        changed;

  logic [7:0]                 apply;
  logic [7:0]                 restart;
  logic [7:0]                 allocate;
  logic [7:0][HOLE_SLOTS-1:0] allocate_slot;
  logic [7:0][HOLE_SLOTS-1:0] retire;

  logic [2:0]  f3_channel;
  logic        f3_valid;
  logic [HOLE_SLOTS-1:0] f3_passed;

  for (genvar c = 0; c < CHANNELS; c++) begin : segment_control
    logic [HOLE_SLOTS-1:0] free_slot;

    always_comb begin
      free_slot = '0;
      for (int k = HOLE_SLOTS - 1; k >= 0; k--) begin
        if (!hole_valid[c][k]) begin
          free_slot = '0;
          free_slot[k] = 1'b1;
        end
      end
    end

    assign apply[c] = message_valid[c] & (message_epoch[c] == epoch) & enable;
    assign allocate_slot[c] = free_slot;
    assign allocate[c] = apply[c] & seg_open[c] & (message_kind[c] == KIND_GAP) & ~&hole_valid[c];
    assign restart[c] = apply[c] & seg_open[c] & (message_kind[c] == KIND_GAP) & (&hole_valid[c]);
    assign retire[c] = (f3_valid && f3_channel == 3'(c) && !changed[c]) ? f3_passed : '0;
  end

  for (genvar c = 0; c < CHANNELS; c++) begin : segments
    always_ff @(posedge clk) begin
      if (!reset_n) begin
        seg_open[c] <= 1'b0;
        seg_start[c] <= '0;
        newest[c] <= '0;
        hole_valid[c] <= '0;
        hole_end[c] <= '0;
        hole_length[c] <= '0;
        changed[c] <= 1'b0;
      end else begin
        hole_valid[c] <= hole_valid[c] & ~retire[c];
        if (running && pick[c]) begin
          changed[c] <= 1'b0;
        end
        if (apply[c] && message_kind[c] == KIND_OPEN) begin
          seg_open[c] <= 1'b1;
          seg_start[c] <= message_first[c];
          newest[c] <= message_newest[c];
          hole_valid[c] <= '0;
          changed[c] <= 1'b1;
        end else if (apply[c] && seg_open[c]) begin
          newest[c] <= message_newest[c];
          if (allocate[c]) begin
            hole_valid[c] <= (hole_valid[c] & ~retire[c]) | allocate_slot[c];
            for (int k = 0; k < HOLE_SLOTS; k++) begin
              if (allocate_slot[c][k]) begin
                hole_end[c][k] <= message_first[c];
                hole_length[c][k] <= message_length[c];
              end
            end
          end
          if (restart[c]) begin
            seg_start[c] <= message_first[c];
            hole_valid[c] <= '0;
            changed[c] <= 1'b1;
          end
        end
        if (rise || packet_in_reset) begin
          seg_open[c] <= 1'b0;
        end
      end
    end
  end

  // read request to the buffer
  assign buffer_read = running;
  assign buffer_channel = slot;
  assign buffer_index = position[8:0];

  // zero-fill decision, aligned with the buffer's read pipeline
  logic        f1_valid;
  logic [2:0]  f1_channel;
  logic [39:0] f1_position;
  logic [29:0] f1_high_plus;
  logic        f1_first;
  logic        f1_enabled;
  logic        f1_open;
  logic [39:0] f1_start;
  logic [39:0] f1_newest;
  logic [HOLE_SLOTS-1:0]       f1_hole_valid;
  logic [HOLE_SLOTS-1:0][39:0] f1_hole_end;
  logic [HOLE_SLOTS-1:0][8:0]  f1_hole_length;

  // AND-OR select on the one-hot pick, so that each select drives only its
  // own channel's state
  localparam int STATE_WIDTH = 2 + 80 + HOLE_SLOTS * 50;

  logic [STATE_WIDTH-1:0] channel_state [CHANNELS];
  logic [STATE_WIDTH-1:0] picked_state [CHANNELS];
  logic [STATE_WIDTH-1:0] state_next;

  for (genvar c = 0; c < CHANNELS; c++) begin : pick_states
    assign channel_state[c] = {config_core.channel_enable[c], seg_open[c], seg_start[c], newest[c], hole_valid[c],
                               hole_end[c], hole_length[c]};
    assign picked_state[c] = pick[c] ? channel_state[c] : '0;
  end

  always_comb begin
    state_next = '0;
    for (int c = 0; c < CHANNELS; c++) begin
      state_next = state_next | picked_state[c];
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      f1_valid <= 1'b0;
    end else begin
      f1_valid <= running;
    end
  end

  // the stage loads every cycle, because nothing reads it while f1_valid is low
  always_ff @(posedge clk) begin
    f1_channel <= slot;
    f1_position <= position;
    f1_high_plus <= position[38:9] + 30'd1;
    f1_first <= first_pending & pick[0];
    {f1_enabled, f1_open, f1_start, f1_newest, f1_hole_valid, f1_hole_end, f1_hole_length} <= state_next;
  end

  // Every compare is split at bit 9. The low nine bits are subtracted here,
  // and the upper bits are only compared (less than, equal, equal to the
  // position plus 512), so that no borrow runs through all 40 bits in one
  // cycle. The next stage joins the parts into the same outcome as the signed
  // 40-bit difference.
  logic [29:0] position_high;
  logic [29:0] start_high;
  logic [29:0] newest_high;
  logic [9:0]  start_low;
  logic [9:0]  newest_low;
  logic [HOLE_SLOTS-1:0][29:0] end_high;
  logic [HOLE_SLOTS-1:0][9:0]  end_low;
  logic [39:0] compared_end;

  always_comb begin
    position_high = f1_position[38:9];
    start_high = f1_start[38:9];
    newest_high = f1_newest[38:9];
    start_low = {1'b0, f1_position[8:0]} - {1'b0, f1_start[8:0]};
    newest_low = {1'b0, f1_newest[8:0]} - {1'b0, f1_position[8:0]};
    compared_end = '0;
    for (int k = 0; k < HOLE_SLOTS; k++) begin
      compared_end = f1_hole_end[k];
      end_high[k] = compared_end[38:9];
      end_low[k] = {1'b0, f1_position[8:0]} - {1'b0, compared_end[8:0]};
    end
  end

  logic        f2_valid;
  logic [2:0]  f2_channel;
  logic        f2_first;
  logic        f2_enabled;
  logic        f2_open;
  logic        f2_start_sign;
  logic        f2_start_below;
  logic        f2_start_equal;
  logic        f2_start_borrow;
  logic        f2_newest_sign;
  logic        f2_newest_below;
  logic        f2_newest_equal;
  logic        f2_newest_next;
  logic        f2_newest_borrow;
  logic [8:0]  f2_newest_low;
  logic [HOLE_SLOTS-1:0]      f2_hole_valid;
  logic [HOLE_SLOTS-1:0]      f2_hole_sign;
  logic [HOLE_SLOTS-1:0]      f2_hole_below;
  logic [HOLE_SLOTS-1:0]      f2_hole_equal;
  logic [HOLE_SLOTS-1:0]      f2_hole_next;
  logic [HOLE_SLOTS-1:0]      f2_hole_borrow;
  logic [HOLE_SLOTS-1:0][8:0] f2_hole_distance;
  logic [HOLE_SLOTS-1:0][8:0] f2_hole_length;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      f2_valid <= 1'b0;
    end else begin
      f2_valid <= f1_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (f1_valid) begin
      f2_channel <= f1_channel;
      f2_first <= f1_first;
      f2_enabled <= f1_enabled;
      f2_open <= f1_open;
      f2_start_sign <= f1_position[39] ^ f1_start[39];
      f2_start_below <= position_high < start_high;
      f2_start_equal <= position_high == start_high;
      f2_start_borrow <= start_low[9];
      f2_newest_sign <= f1_newest[39] ^ f1_position[39];
      f2_newest_below <= newest_high < position_high;
      f2_newest_equal <= newest_high == position_high;
      f2_newest_next <= newest_high == f1_high_plus;
      f2_newest_borrow <= newest_low[9];
      f2_newest_low <= newest_low[8:0];
      f2_hole_valid <= f1_hole_valid;
      f2_hole_length <= f1_hole_length;
    end
  end

  for (genvar k = 0; k < HOLE_SLOTS; k++) begin : hole_compares
    always_ff @(posedge clk) begin
      if (f1_valid) begin
        f2_hole_sign[k] <= f1_position[39] ^ f1_hole_end[k][39];
        f2_hole_below[k] <= position_high < end_high[k];
        f2_hole_equal[k] <= position_high == end_high[k];
        f2_hole_next[k] <= end_high[k] == f1_high_plus;
        f2_hole_borrow[k] <= end_low[k][9];
        f2_hole_distance[k] <= end_low[k][8:0];
      end
    end
  end

  // Bit 39 of a difference is the two sign bits and the borrow out of bit 38.
  // Bits 38 to 9 are all ones when the upper parts differ by the borrow less
  // one, and all zeros when they differ by the borrow.
  logic f2_after_start;
  logic f2_before_newest;
  logic f2_newest_high;

  assign f2_after_start = ~(f2_start_sign ^ (f2_start_below | (f2_start_equal & f2_start_borrow)));
  assign f2_before_newest = ~(f2_newest_sign ^ (f2_newest_below | (f2_newest_equal & f2_newest_borrow)));
  assign f2_newest_high = f2_newest_borrow ? ~f2_newest_next : ~f2_newest_equal;

  // A hole covers the length indices below its end. R lies in it when R - end
  // is in [-length, -1], and has passed it when R - end is in
  // [0, 2^39 - length), which is the same outcome as comparing against the
  // hole's lowest index, without a 40-bit subtract at the message.
  logic                  within_window;
  logic [HOLE_SLOTS-1:0] in_hole;
  logic [HOLE_SLOTS-1:0] passed;

  assign within_window = ~f2_before_newest | (~f2_newest_high & (f2_newest_low <= 9'(WINDOW_AHEAD)));

  for (genvar k = 0; k < HOLE_SLOTS; k++) begin : hole_checks
    logic       below_end;
    logic       near;
    logic [9:0] reach;
    logic       crossing;

    assign below_end = f2_hole_sign[k] ^ (f2_hole_below[k] | (f2_hole_equal[k] & f2_hole_borrow[k]));
    assign near = f2_hole_borrow[k] ? f2_hole_equal[k] : f2_hole_next[k];
    assign reach = {1'b0, f2_hole_distance[k]} + {1'b0, f2_hole_length[k]};
    assign crossing = near & reach[9];
    assign in_hole[k] = f2_hole_valid[k] & below_end & crossing;
    assign passed[k] = f2_hole_valid[k] & ~below_end & ~crossing;
  end

  logic f3_readable;
  logic f3_first;
  logic f3_enabled;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      f3_valid <= 1'b0;
    end else begin
      f3_valid <= f2_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (f2_valid) begin
      f3_channel <= f2_channel;
      f3_readable <= f2_enabled & f2_open & f2_after_start & f2_before_newest & within_window & ~|in_hole;
      f3_passed <= passed;
      f3_first <= f2_first;
      f3_enabled <= f2_enabled;
    end
  end

  logic       f4_valid;
  logic [2:0] f4_channel;
  logic       f4_filled;
  logic       f4_first;
  logic       f4_enabled;
  logic [7:0] f4_pick;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      f4_valid <= 1'b0;
    end else begin
      f4_valid <= f3_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (f3_valid) begin
      f4_channel <= f3_channel;
      for (int c = 0; c < CHANNELS; c++) begin
        f4_pick[c] <= f3_channel == 3'(c);
      end
      f4_filled <= ~f3_readable;
      f4_first <= f3_first;
      f4_enabled <= f3_enabled;
    end
  end

  // wait for the buffer's repeated reads
  logic [3:0]      vote_valid;
  logic [3:0][5:0] vote_flags;
  logic [3:0][7:0] vote_pick;
  logic [7:0]      out_pick;
  logic            out_valid;
  logic [2:0]      out_channel;
  logic            out_filled;
  logic            out_first;
  logic            out_enabled;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      vote_valid <= '0;
    end else begin
      vote_valid <= {vote_valid[2:0], f4_valid};
    end
  end

  always_ff @(posedge clk) begin
    vote_flags <= {vote_flags[2:0], {f4_channel, f4_filled, f4_first, f4_enabled}};
    vote_pick <= {vote_pick[2:0], f4_pick};
  end

  assign out_pick = vote_pick[3];

  assign out_valid = vote_valid[3];
  assign {out_channel, out_filled, out_first, out_enabled} = vote_flags[3];

  // output with zero fill
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_valid <= 1'b0;
      read_channel <= '0;
      read_sample <= '0;
      read_filled <= 1'b0;
      read_first <= 1'b0;
      timeline_seconds <= '0;
      timeline_count <= '0;
    end else begin
      read_valid <= out_valid;
      if (out_valid) begin
        read_channel <= out_channel;
        read_sample <= out_filled ? '0 : buffer_sample;
        read_filled <= out_filled;
        read_first <= out_first;
        if (out_first) begin
          timeline_seconds <= start_seconds;
          timeline_count <= start_count;
        end
      end else begin
        read_first <= 1'b0;
      end
    end
  end

  // counters
  logic [15:0]      starts_count;
  logic [7:0][15:0] filled_count;
  logic [7:0][15:0] holes_count;
  logic [7:0][15:0] restarts_count;

  always_ff @(posedge clk) begin
    if (!reset_n || rise) begin
      starts_count <= '0;
      filled_count <= '0;
      holes_count <= '0;
      restarts_count <= '0;
    end else begin
      if (start_take && starts_count != '1) begin
        starts_count <= starts_count + 16'd1;
      end
      for (int c = 0; c < CHANNELS; c++) begin
        if (out_valid && out_filled && out_enabled && out_pick[c] && filled_count[c] != '1) begin
          filled_count[c] <= filled_count[c] + 16'd1;
        end
        if (allocate[c] && holes_count[c] != '1) begin
          holes_count[c] <= holes_count[c] + 16'd1;
        end
        if ((restart[c] || (apply[c] && message_kind[c] == KIND_OPEN && seg_open[c]))
            && restarts_count[c] != '1) begin
          restarts_count[c] <= restarts_count[c] + 16'd1;
        end
      end
    end
  end

  assign status_core.timeline_running = running;
  assign status_core.timeline_starts = starts_count;
  assign status_core.zero_filled = filled_count;
  assign status_core.holes = holes_count;
  assign status_core.segment_restarts = restarts_count;

endmodule

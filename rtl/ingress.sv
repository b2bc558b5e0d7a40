module ingress
  import recombiner_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset_n,
  input  logic                 core_in_reset,
  input  packet_config_t       config_packet,
  input  logic                 config_valid,

  input  logic [63:0]          ing_tdata,
  input  logic [7:0]           ing_tkeep,
  input  logic [127:0]         ing_tuser,
  input  logic                 ing_tlast,
  input  logic                 ing_tvalid,
  output logic                 ing_tready,

  input  logic [39:0]          position_gray,
  input  logic                 timeline_running,
  input  logic                 timeline_waiting,
  input  logic                 timeline_epoch,
  input  logic [3:0]           start_margin,
  output logic [7:0]           message_request,
  output logic [7:0][91:0]     message_data,
  input  logic [7:0]           message_ack,
  output logic                 start_request,
  output logic [103:0]         start_data,

  output logic [2:0]           write_channel,
  output logic [1:0]           write_enable,
  output logic [1:0][6:0]      write_address,
  output logic [1:0]           write_half,
  output logic [1:0][31:0]     write_sample,

  output align_packet_status_t status_packet
);

  localparam logic [39:0] WINDOW_AHEAD = 40'd510;
  localparam logic [39:0] JUMP_LIMIT = 40'd511;
  localparam logic [27:0] SECOND = 28'(SAMPLES_PER_SECOND);
  localparam logic [23:0] LAG_SLACK = 24'd9;
  localparam logic [23:0] SKEW_ROOM = 24'd25300;
  localparam logic [1:0] KIND_NEWEST = 2'd0;
  localparam logic [1:0] KIND_OPEN = 2'd1;
  localparam logic [1:0] KIND_GAP = 2'd2;

  // core domain inputs

  logic [39:0] gray_sync;
  logic        running_sync;
  logic        waiting_sync;
  logic        epoch_sync;
  logic [3:0]  margin_sync;
  logic [7:0]  ack_sync;

  synchronizer #(.WIDTH(40), .STAGES(2)) u_gray_sync (
    .clk (clk),
    .d   (position_gray),
    .q   (gray_sync)
  );

  // one stage more than the position, so that a preset is settled when the
  // running flag is seen
  synchronizer #(.WIDTH(1), .STAGES(3)) u_running_sync (
    .clk (clk),
    .d   (timeline_running),
    .q   (running_sync)
  );

  synchronizer #(.WIDTH(2), .STAGES(2)) u_state_sync (
    .clk (clk),
    .d   ({timeline_waiting, timeline_epoch}),
    .q   ({waiting_sync, epoch_sync})
  );

  // the margin only changes while the timeline is stopped
  synchronizer #(.WIDTH(4), .STAGES(2)) u_margin_sync (
    .clk (clk),
    .d   (start_margin),
    .q   (margin_sync)
  );

  synchronizer #(.WIDTH(8), .STAGES(2)) u_ack_sync (
    .clk (clk),
    .d   (message_ack),
    .q   (ack_sync)
  );

  // the margin is taken only once two samples agree, so a change caught
  // half way through the synchronizer never reaches the preset
  logic [3:0] margin_last;
  logic [3:0] margin_held;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      margin_last <= '0;
      margin_held <= '0;
    end else begin
      margin_last <= margin_sync;
      if (margin_sync == margin_last) begin
        margin_held <= margin_sync;
      end
    end
  end

  logic [39:0] position_binary;
  logic [39:0] position;
  logic        running_seen;
  logic        waiting_seen;
  logic        epoch_seen;
  logic        epoch_last;
  logic        epoch_change;

  // gray to binary in six xor levels
  logic [39:0] prefix1;
  logic [39:0] prefix2;
  logic [39:0] prefix4;
  logic [39:0] prefix8;
  logic [39:0] prefix16;

  assign prefix1 = gray_sync ^ (gray_sync >> 1);
  assign prefix2 = prefix1 ^ (prefix1 >> 2);
  assign prefix4 = prefix2 ^ (prefix2 >> 4);
  assign prefix8 = prefix4 ^ (prefix4 >> 8);
  assign prefix16 = prefix8 ^ (prefix8 >> 16);
  assign position_binary = prefix16 ^ (prefix16 >> 32);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      position <= '0;
      running_seen <= 1'b0;
      waiting_seen <= 1'b0;
      epoch_seen <= 1'b0;
    end else begin
      position <= position_binary;
      running_seen <= running_sync;
      waiting_seen <= waiting_sync;
      epoch_seen <= epoch_sync;
    end
  end

  assign epoch_change = epoch_sync != epoch_last;

  logic enable;
  logic enable_q;
  logic clear;
  logic link_down;

  assign enable = config_packet.enable & config_valid;
  assign clear = enable & ~enable_q;
  assign link_down = core_in_reset;

  // port registers

  logic        ready;
  logic        accept;
  logic        s0_valid;
  logic [63:0] s0_data;
  logic        s0_two;
  logic [127:0] s0_user;
  logic        s0_last;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ready <= 1'b0;
      s0_valid <= 1'b0;
    end else begin
      ready <= ~core_in_reset & config_valid;
      s0_valid <= ing_tvalid & accept;
    end
  end

  always_ff @(posedge clk) begin
    if (ing_tvalid && accept) begin
      s0_data <= ing_tdata;
      s0_two <= ing_tkeep[4];
      s0_user <= ing_tuser;
      s0_last <= ing_tlast;
    end
  end

  // the core reset asserts without a clock, so ready falls with it. The
  // ingress takes exactly the beats that the port accepts.
  assign accept = ready & ~core_in_reset;
  assign ing_tready = accept;

  // stream match and partial products

  logic       discarding;
  logic       skipping;
  logic       in_packet;
  logic [7:0] match;

  for (genvar c = 0; c < CHANNELS; c++) begin : stream_match
    assign match[c] = config_packet.channel_enable[c] & (s0_user[31:0] == config_packet.stream_id[c]);
  end

  logic        s1_valid;
  logic        s1_header;
  logic [7:0]  s1_match;
  logic [3:0][35:0] s1_product;
  logic [39:0] s1_count;
  logic [31:0] s1_seconds;
  logic [63:0] s1_data;
  logic        s1_two;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      discarding <= 1'b1;
      skipping <= 1'b0;
      in_packet <= 1'b0;
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= s0_valid & ~discarding & ~skipping & enable;
      // a packet with a beat ignored while ENABLE is 0 is ignored up to its
      // last beat, because only its first beat names the channel and index
      if (s0_valid) begin
        in_packet <= ~s0_last;
        skipping <= (skipping | ~enable) & ~s0_last;
      end
      if (s0_valid && discarding && s0_last) begin
        discarding <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (s0_valid) begin
      s1_header <= ~in_packet;
      s1_match <= match;
      for (int k = 0; k < 4; k++) begin
        s1_product[k] <= s0_user[32+8*k +: 8] * SECOND;
      end
      s1_count <= s0_user[103:64];
      s1_seconds <= s0_user[63:32];
      s1_data <= s0_data;
      s1_two <= s0_two;
    end
  end

  // packet channel and pair sums

  logic       packet_known;
  logic [2:0] packet_channel;
  logic       match_known;
  logic [2:0] match_channel;
  logic       beat_known;
  logic [2:0] beat_channel;

  always_comb begin
    match_known = |s1_match;
    match_channel = '0;
    for (int c = CHANNELS - 1; c >= 0; c--) begin
      if (s1_match[c]) begin
        match_channel = 3'(c);
      end
    end
    beat_known = s1_header ? match_known : packet_known;
    beat_channel = s1_header ? match_channel : packet_channel;
  end

  logic        s2_valid;
  logic        s2_header;
  logic [2:0]  s2_channel;
  logic [39:0] s2_sum_low;
  logic [39:0] s2_sum_high;
  logic [31:0] s2_seconds;
  logic [27:0] s2_count;
  logic [63:0] s2_data;
  logic        s2_two;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      packet_known <= 1'b0;
      packet_channel <= '0;
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid & beat_known;
      if (s1_valid && s1_header) begin
        packet_known <= match_known;
        packet_channel <= match_channel;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (s1_valid) begin
      s2_header <= s1_header;
      s2_channel <= beat_channel;
      s2_sum_low <= 40'(s1_product[0]) + 40'({s1_product[1], 8'd0});
      s2_sum_high <= 40'({s1_product[2], 16'd0}) + 40'({s1_product[3], 24'd0}) + s1_count;
      s2_seconds <= s1_seconds;
      s2_count <= s1_count[27:0];
      s2_data <= s1_data;
      s2_two <= s1_two;
    end
  end

  // header index

  logic        s3_valid;
  logic        s3_header;
  logic [2:0]  s3_channel;
  logic [39:0] s3_first;
  logic [31:0] s3_seconds;
  logic [27:0] s3_count;
  logic [63:0] s3_data;
  logic        s3_two;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      s3_valid <= 1'b0;
    end else begin
      s3_valid <= s2_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (s2_valid) begin
      s3_header <= s2_header;
      s3_channel <= s2_channel;
      s3_first <= s2_sum_low + s2_sum_high;
      s3_seconds <= s2_seconds;
      s3_count <= s2_count;
      s3_data <= s2_data;
      s3_two <= s2_two;
    end
  end

  // beat index, and the header's lag against each channel's latest header

  logic [23:0]      packet_time;
  logic [7:0][23:0] header_lag;
  logic [7:0][23:0] header_peak;
  logic [7:0][1:0]  header_count;
  logic [23:0]      s4_lag;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      packet_time <= '0;
    end else begin
      packet_time <= packet_time + 24'd1;
    end
  end

  // one sample lasts 50/9 clk_pkt cycles, so 9 x cycle - 50 x index stays
  // constant along a channel's schedule and grows with its lag
  always_ff @(posedge clk) begin
    if (s3_valid) begin
      s4_lag <= packet_time * 24'd9 - s3_first[23:0] * 24'd50;
    end
  end

  logic [39:0] next_index;
  logic [39:0] beat_index;
  logic        s4_valid;
  logic        s4_header;
  logic [2:0]  s4_channel;
  logic [7:0]  s4_pick;
  logic [39:0] s4_index;
  logic [31:0] s4_seconds;
  logic [31:0] s4_seconds_before;
  logic [27:0] s4_count;
  logic [63:0] s4_data;
  logic        s4_two;

  assign beat_index = s3_header ? s3_first : next_index;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      s4_valid <= 1'b0;
      next_index <= '0;
    end else begin
      s4_valid <= s3_valid;
      if (s3_valid) begin
        next_index <= beat_index + (s3_two ? 40'd2 : 40'd1);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (s3_valid) begin
      s4_header <= s3_header;
      s4_channel <= s3_channel;
      for (int c = 0; c < CHANNELS; c++) begin
        s4_pick[c] <= s3_channel == 3'(c);
      end
      s4_index <= beat_index;
      s4_seconds <= s3_seconds;
      s4_seconds_before <= s3_seconds - 32'd1;
      s4_count <= s3_count;
      s4_data <= s3_data;
      s4_two <= s3_two;
    end
  end

  // state and window comparisons

  logic [7:0]       needs_open;
  logic [7:0][39:0] newest;
  logic             packet_dropped;
  logic [7:0][39:0] segment_first;
  logic [7:0]       counted;
  logic             start_sent;
  logic [23:0]      earliest_lag;
  logic             earliest_valid;
  logic [23:0]      top_lag;
  logic             top_valid;

  logic             s6_valid;
  logic             s6_live;
  logic             s6_header;
  logic [2:0]       s6_channel;
  logic [39:0]      s6_index;
  logic [39:0]      s6_index_next;
  logic [63:0]      s6_data;
  logic             s6_two;
  logic             s6_drop;
  logic             s6_opening;
  logic             s6_late0;
  logic             s6_late1;
  logic             s6_early0;
  logic             s6_early1;
  logic [1:0]       s6_gap_zero;
  logic [1:0]       s6_gap_range;
  logic [1:0][8:0]  s6_gap_length;
  logic             s6_start_ready;
  logic [39:0]      s6_preset;
  logic [31:0]      s6_start_seconds;
  logic [27:0]      s6_start_count;
  logic [23:0]      s6_lag;
  logic             s6_floor_valid;
  logic [39:0]      s6_floor;

  logic        take0;
  logic        take1;
  logic        take_any;
  logic [39:0] last_taken;
  logic        start;
  logic        segment_load;
  logic        segment_loaded;

  // the beat one stage ahead may belong to the same channel, so its result
  // is forwarded. The match and the channel selects are decoded a cycle
  // early to keep the channel number's fanout off the window decisions.
  logic        forward;
  logic [39:0] channel_newest;
  logic        channel_needs;
  logic        opening;
  logic [39:0] behind;
  logic        drop;
  logic [39:0] ahead;
  logic [39:0] gap_first;
  logic [39:0] gap_second;
  logic        backward;
  logic        floor_seen_valid;
  logic [39:0] floor_seen;
  logic [39:0] floor_distance;
  logic        below_floor0;
  logic        below_floor1;

  // after a backward restart, samples at or below the old segment's newest
  // index are refused while the timeline runs, because the read side may
  // still read that segment from the same words
  logic [7:0]       floor_valid;
  logic [7:0][39:0] floor_index;

  logic [39:0] newest_term [CHANNELS];
  logic [39:0] floor_term [CHANNELS];
  logic [39:0] picked_newest;
  logic [39:0] picked_floor;

  for (genvar c = 0; c < CHANNELS; c++) begin : channel_picks
    assign newest_term[c] = s4_pick[c] ? newest[c] : '0;
    assign floor_term[c] = s4_pick[c] ? floor_index[c] : '0;
  end

  always_comb begin
    picked_newest = '0;
    picked_floor = '0;
    for (int c = 0; c < CHANNELS; c++) begin
      picked_newest = picked_newest | newest_term[c];
      picked_floor = picked_floor | floor_term[c];
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      forward <= 1'b0;
    end else begin
      forward <= s4_valid & ~epoch_change & ~link_down & ((s3_valid ? s3_channel : s4_channel) == s4_channel);
    end
  end

  always_comb begin
    channel_newest = (forward && take_any) ? last_taken : picked_newest;
    channel_needs = forward ? (~take_any & s6_opening) : |(needs_open & s4_pick);
    behind = s4_index - channel_newest;
    opening = channel_needs;
    drop = packet_dropped;
    backward = 1'b0;
    if (s4_header) begin
      drop = 1'b0;
      if (!channel_needs) begin
        if (behind[39] ? (behind >= -JUMP_LIMIT) : (behind == '0)) begin
          drop = 1'b1;
        end else if (behind[39] || behind > JUMP_LIMIT + 40'd1) begin
          opening = 1'b1;
          backward = behind[39];
        end
      end
    end
    // a backward header lies more than 511 below its own floor, so its
    // comparison is known without the subtraction
    floor_seen_valid = running_seen & (forward ? s6_floor_valid : |(floor_valid & s4_pick));
    floor_seen = forward ? s6_floor : picked_floor;
    floor_distance = floor_seen - s4_index;
    below_floor0 = floor_seen_valid & ~floor_distance[39];
    below_floor1 = floor_seen_valid & ~floor_distance[39] & (floor_distance != '0);
    if (backward && running_seen) begin
      floor_seen_valid = 1'b1;
      floor_seen = channel_newest;
      below_floor0 = 1'b1;
      below_floor1 = 1'b1;
    end
    ahead = s4_index - position;
    gap_first = behind - 40'd1;
    gap_second = behind;
  end

  // start on a header of the channel that delivers the index last, with the
  // preset already moved to the first frame that the core reads whole
  logic [3:0]  margin_floor;
  logic [3:0]  margin_first;
  logic [7:0]  other_ready;
  logic [39:0] preset;
  logic [7:0]  preset_ready;
  logic        start_ready;
  logic [39:0] other_distance [CHANNELS];
  logic [39:0] first_distance [CHANNELS];
  logic [7:0]  slower;
  logic [7:0]  lag_ready;
  logic [23:0] lag_difference [CHANNELS];

  // every enabled channel needs two written headers, the trigger's own
  // channel counting the trigger, and none may lag more than one clk_pkt
  // cycle (9 lag units) behind the trigger, because header arrival is
  // rounded to a clk_pkt edge
  for (genvar c = 0; c < CHANNELS; c++) begin : start_checks
    logic settled;

    assign settled = s4_pick[c] ? (header_count[c] != 2'd0) : (header_count[c] == 2'd2);
    assign lag_difference[c] = s4_lag + LAG_SLACK - header_peak[c];
    assign slower[c] = lag_difference[c][23];
    assign lag_ready[c] = ~config_packet.channel_enable[c] | (settled & ~slower[c]);
    assign other_distance[c] = newest[c] - s4_index;
    assign other_ready[c] = s4_pick[c] | ~config_packet.channel_enable[c]
                            | (~needs_open[c] & ~other_distance[c][39]);
    assign first_distance[c] = preset - segment_first[c];
    assign preset_ready[c] = ~counted[c] | ~first_distance[c][39];
  end

  // the start rule and the spare margin's cut follow the present segments
  // of the enabled channels, which a restart or a disable can lower
  assign counted = config_packet.channel_enable & ~needs_open;

  assign margin_floor = (margin_held == '0) ? 4'd1 : margin_held;
  assign margin_first = margin_floor - {3'd0, ~s4_pick[0]};

  always_comb begin
    preset = s4_index - 40'(margin_first);
    start_ready = s4_header & ~opening & (&other_ready) & (&lag_ready) & (|counted) & (&preset_ready)
                  & waiting_seen & ~running_seen & ~start_sent & ~start & ~(s6_live & s6_opening)
                  & (epoch_seen == epoch_last);
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      s6_valid <= 1'b0;
      s6_live <= 1'b0;
      packet_dropped <= 1'b0;
    end else begin
      s6_valid <= s4_valid;
      s6_live <= s4_valid & ~epoch_change & ~link_down;
      if (s4_valid) begin
        packet_dropped <= drop;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (s4_valid) begin
      s6_header <= s4_header;
      s6_channel <= s4_channel;
      s6_index <= s4_index;
      s6_index_next <= s4_index + 40'd1;
      s6_data <= s4_data;
      s6_two <= s4_two;
      s6_drop <= drop;
      s6_opening <= opening;
      s6_late0 <= (running_seen & ahead[39]) | below_floor0;
      s6_late1 <= (running_seen & ahead[39] & (ahead != '1)) | below_floor1;
      s6_early0 <= running_seen & ~ahead[39] & (ahead > WINDOW_AHEAD) & ~below_floor0;
      s6_early1 <= running_seen & ~ahead[39] & (ahead > WINDOW_AHEAD - 40'd1) & ~below_floor1;
      s6_floor_valid <= floor_seen_valid;
      s6_floor <= floor_seen;
      s6_gap_zero[0] <= gap_first == '0;
      s6_gap_zero[1] <= gap_second == '0;
      s6_gap_range[0] <= ~gap_first[39] & (gap_first <= JUMP_LIMIT);
      s6_gap_range[1] <= ~gap_second[39] & (gap_second <= JUMP_LIMIT);
      s6_gap_length[0] <= gap_first[8:0];
      s6_gap_length[1] <= gap_second[8:0];
      s6_start_ready <= start_ready;
      s6_preset <= preset;
      s6_lag <= s4_lag;
      if (s4_count >= 28'(margin_first)) begin
        s6_start_seconds <= s4_seconds;
        s6_start_count <= s4_count - 28'(margin_first);
      end else begin
        s6_start_seconds <= s4_seconds_before;
        s6_start_count <= s4_count - 28'(margin_first) + SECOND;
      end
    end
  end

  // decisions and state update

  logic [1:0]  late_step;
  logic [1:0]  early_step;
  logic [39:0] first_taken;
  logic        event_valid;
  logic [1:0]  event_kind;
  logic [8:0]  event_length;
  logic [23:0] peak_step;
  logic [23:0] lag_peak;
  logic [23:0] earliest_step;
  logic [23:0] top_step;
  logic        written_valid;
  logic [23:0] written_lag;

  always_comb begin
    take0 = ~s6_drop & ~s6_late0 & ~s6_early0;
    take1 = s6_two & ~s6_drop & ~s6_late1 & ~s6_early1;
    take_any = take0 | take1;
    late_step = s6_drop ? 2'd0 : 2'(s6_late0) + 2'(s6_two & s6_late1);
    early_step = s6_drop ? 2'd0 : 2'(s6_early0) + 2'(s6_two & s6_early1);
    first_taken = take0 ? s6_index : s6_index_next;
    last_taken = take1 ? s6_index_next : s6_index;
    event_valid = s6_live & take_any;
    event_length = take0 ? s6_gap_length[0] : s6_gap_length[1];
    if (s6_opening) begin
      event_kind = KIND_OPEN;
    end else if (take0 ? s6_gap_zero[0] : s6_gap_zero[1]) begin
      event_kind = KIND_NEWEST;
    end else if (take0 ? s6_gap_range[0] : s6_gap_range[1]) begin
      event_kind = KIND_GAP;
    end else begin
      event_kind = KIND_OPEN;
    end
    start = s6_live & s6_start_ready & take0 & ~segment_loaded;
    peak_step = s6_lag - header_lag[s6_channel];
    lag_peak = (header_count[s6_channel] == 2'd0 || !peak_step[23]) ? s6_lag : header_lag[s6_channel];
    earliest_step = written_lag - earliest_lag;
    top_step = s6_lag - top_lag;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      needs_open <= '1;
      newest <= '0;
      start_sent <= 1'b0;
      earliest_lag <= '0;
      earliest_valid <= 1'b0;
      top_lag <= '0;
      top_valid <= 1'b0;
      header_lag <= '0;
      header_peak <= '0;
      header_count <= '0;
      floor_valid <= '0;
      epoch_last <= 1'b0;
    end else begin
      if (s6_live) begin
        if (take_any) begin
          newest[s6_channel] <= last_taken;
          needs_open[s6_channel] <= 1'b0;
        end else begin
          needs_open[s6_channel] <= s6_opening;
        end
      end
      if (written_valid && (!earliest_valid || earliest_step[23])) begin
        earliest_lag <= written_lag;
        earliest_valid <= 1'b1;
      end
      if (s6_live && s6_header && take0 && (!top_valid || !top_step[23])) begin
        top_lag <= s6_lag;
        top_valid <= 1'b1;
      end
      if (s6_live && s6_header && take0) begin
        header_lag[s6_channel] <= s6_lag;
        header_peak[s6_channel] <= lag_peak;
        if (header_count[s6_channel] != 2'd2) begin
          header_count[s6_channel] <= header_count[s6_channel] + 2'd1;
        end
      end
      if (s6_live) begin
        floor_valid[s6_channel] <= s6_floor_valid;
      end
      if (!running_seen) begin
        floor_valid <= '0;
      end
      if (start) begin
        start_sent <= 1'b1;
      end
      if (epoch_change || link_down) begin
        needs_open <= '1;
        start_sent <= 1'b0;
        earliest_valid <= 1'b0;
        top_valid <= 1'b0;
        header_count <= '0;
        floor_valid <= '0;
        epoch_last <= epoch_sync;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (s6_live) begin
      floor_index[s6_channel] <= s6_floor;
    end
  end

  // lag of the last sample written, one cycle later, kept off the index's
  // own decision paths. The time is two cycles on from the header lag's, so
  // 18 units come off, and 50 more for the beat's second sample.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      written_valid <= 1'b0;
    end else begin
      written_valid <= s6_live & take_any & ~epoch_change & ~link_down;
    end
  end

  always_ff @(posedge clk) begin
    if (s6_live) begin
      written_lag <= packet_time * 24'd9 - s6_index[23:0] * 24'd50 - (take1 ? 24'd68 : 24'd18);
    end
  end

  // buffer write bus
  logic [1:0]       bank_take;
  logic [1:0][39:0] bank_index;
  logic [1:0][31:0] bank_sample;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      bank_take[b] = 1'b0;
      bank_index[b] = s6_index;
      bank_sample[b] = s6_data[31:0];
    end
    if (s6_index[0]) begin
      bank_take[1] = take0;
      bank_take[0] = take1;
      bank_index[0] = s6_index_next;
      bank_sample[1] = s6_data[31:0];
      bank_sample[0] = s6_data[63:32];
    end else begin
      bank_take[0] = take0;
      bank_take[1] = take1;
      bank_index[1] = s6_index_next;
      bank_sample[0] = s6_data[31:0];
      bank_sample[1] = s6_data[63:32];
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_enable <= '0;
    end else begin
      write_enable <= {2{s6_valid}} & bank_take;
    end
  end

  always_ff @(posedge clk) begin
    if (s6_valid) begin
      write_channel <= s6_channel;
    end
  end

  for (genvar b = 0; b < 2; b++) begin : write_banks
    always_ff @(posedge clk) begin
      if (s6_valid) begin
        write_address[b] <= bank_index[b][8:2];
        write_half[b] <= bank_index[b][1];
        write_sample[b] <= bank_sample[b];
      end
    end
  end

  // segment messages to the core

  logic [7:0]       busy;
  logic [7:0]       ack_last;
  logic [7:0]       pending_valid;
  logic [7:0][1:0]  pending_kind;
  logic [7:0][39:0] pending_first;
  logic [7:0][8:0]  pending_length;
  logic [7:0][39:0] pending_newest;
  logic [7:0]       load;

  assign load = ~busy & pending_valid;

  // while the core is in reset its receivers copy the request into the
  // acknowledge, so the sender takes its own request as acknowledged
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      busy <= '0;
      ack_last <= '0;
      message_request <= '0;
    end else if (link_down) begin
      busy <= '0;
      ack_last <= message_request;
    end else begin
      for (int c = 0; c < CHANNELS; c++) begin
        if (ack_sync[c] != ack_last[c]) begin
          busy[c] <= 1'b0;
          ack_last[c] <= ack_sync[c];
        end
        if (load[c]) begin
          busy[c] <= 1'b1;
          message_request[c] <= ~message_request[c];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < CHANNELS; c++) begin
      if (load[c]) begin
        message_data[c] <= {epoch_last, pending_kind[c], pending_first[c], pending_length[c], pending_newest[c]};
      end
    end
  end

  logic fold_valid;

  assign fold_valid = pending_valid[s6_channel] & ~load[s6_channel];

  // A segment opens on every event sent as KIND_OPEN, a folded second hole
  // included. The start decision two stages back could not see the new
  // first index, so no start is taken in the cycle after one opens.
  assign segment_load = event_valid & ((event_kind == KIND_OPEN)
                        | (event_kind == KIND_GAP & fold_valid & (pending_kind[s6_channel] != KIND_NEWEST)));

  always_ff @(posedge clk) begin
    if (segment_load) begin
      segment_first[s6_channel] <= first_taken;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      segment_loaded <= 1'b0;
    end else begin
      segment_loaded <= segment_load;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n || link_down || epoch_change) begin
      pending_valid <= '0;
    end else begin
      for (int c = 0; c < CHANNELS; c++) begin
        if (load[c]) begin
          pending_valid[c] <= 1'b0;
        end
      end
      if (event_valid) begin
        pending_valid[s6_channel] <= 1'b1;
      end
    end
  end

  // a second unsent hole restarts the segment at the later packet
  always_ff @(posedge clk) begin
    if (event_valid) begin
      pending_newest[s6_channel] <= last_taken;
      if (event_kind == KIND_NEWEST) begin
        if (!fold_valid) begin
          pending_kind[s6_channel] <= KIND_NEWEST;
        end
      end else if (event_kind == KIND_GAP && fold_valid && pending_kind[s6_channel] != KIND_NEWEST) begin
        pending_kind[s6_channel] <= KIND_OPEN;
        pending_first[s6_channel] <= first_taken;
      end else begin
        pending_kind[s6_channel] <= event_kind;
        pending_first[s6_channel] <= first_taken;
        pending_length[s6_channel] <= event_length;
      end
    end
  end

  // spare start margin, half the window that the skew seen in the epoch
  // leaves unused, 50 lag units a sample
  logic [23:0] slack_units;
  logic        slack_valid;
  logic [20:0] slack_scaled;
  logic [7:0]  spare;

  assign slack_scaled = 21'(slack_units[14:0]) * 21'd41;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      slack_units <= '0;
      slack_valid <= 1'b0;
      spare <= '0;
    end else begin
      slack_units <= SKEW_ROOM - top_lag + earliest_lag;
      slack_valid <= top_valid & earliest_valid;
      spare <= (slack_valid && !slack_units[23]) ? slack_scaled[19:12] : '0;
    end
  end

  // timeline start, a cycle after the decision, with the preset moved back
  // by the spare margin but never below the latest first index
  logic        start_pending;
  logic        start_epoch;
  logic [2:0]  start_channel;
  logic [39:0] start_preset;
  logic [31:0] start_seconds;
  logic [31:0] start_seconds_before;
  logic [27:0] start_count;
  logic [27:0] start_count_wrapped;
  logic [7:0]  start_extra;
  logic [39:0] room_distance [CHANNELS];
  logic [7:0]  room_term [CHANNELS];
  logic [7:0]  room_pair [4];
  logic [7:0]  room_quad [2];
  logic [7:0]  room;

  for (genvar c = 0; c < CHANNELS; c++) begin : room_terms
    assign room_distance[c] = s6_preset - segment_first[c];

    always_comb begin
      if (!counted[c] || (!room_distance[c][39] && room_distance[c][38:8] != '0)) begin
        room_term[c] = 8'hFF;
      end else if (room_distance[c][39]) begin
        room_term[c] = '0;
      end else begin
        room_term[c] = room_distance[c][7:0];
      end
    end
  end

  // smallest room over the channels, as a tree
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      room_pair[k] = (room_term[2*k] < room_term[2*k+1]) ? room_term[2*k] : room_term[2*k+1];
    end
    for (int k = 0; k < 2; k++) begin
      room_quad[k] = (room_pair[2*k] < room_pair[2*k+1]) ? room_pair[2*k] : room_pair[2*k+1];
    end
    room = (room_quad[0] < room_quad[1]) ? room_quad[0] : room_quad[1];
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      start_pending <= 1'b0;
    end else begin
      start_pending <= start;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      start_epoch <= epoch_last;
      start_channel <= s6_channel;
      start_preset <= s6_preset;
      start_seconds <= s6_start_seconds;
      start_seconds_before <= s6_start_seconds - 32'd1;
      start_count <= s6_start_count;
      start_count_wrapped <= s6_start_count + SECOND;
      start_extra <= (spare < room) ? spare : room;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      start_request <= 1'b0;
    end else if (start_pending) begin
      start_request <= ~start_request;
    end
  end

  always_ff @(posedge clk) begin
    if (start_pending) begin
      if (start_count >= 28'(start_extra)) begin
        start_data <= {start_epoch, start_channel, start_preset - 40'(start_extra), start_seconds,
                       start_count - 28'(start_extra)};
      end else begin
        start_data <= {start_epoch, start_channel, start_preset - 40'(start_extra), start_seconds_before,
                       start_count_wrapped - 28'(start_extra)};
      end
    end
  end

  // counters
  logic [15:0]      discarded_count;
  logic [15:0]      unknown_count;
  logic [7:0][15:0] late_count;
  logic [7:0][15:0] early_count;
  logic [7:0][15:0] dropped_count;

  always_ff @(posedge clk) begin
    if (!reset_n || clear) begin
      discarded_count <= '0;
      unknown_count <= '0;
      late_count <= '0;
      early_count <= '0;
      dropped_count <= '0;
    end else begin
      if (s0_valid && discarding && discarded_count != '1) begin
        discarded_count <= discarded_count + 16'd1;
      end
      if (s1_valid && s1_header && !match_known && unknown_count != '1) begin
        unknown_count <= unknown_count + 16'd1;
      end
      if (s6_valid) begin
        late_count[s6_channel] <= saturate(late_count[s6_channel], late_step);
        early_count[s6_channel] <= saturate(early_count[s6_channel], early_step);
        if (s6_header && s6_drop && dropped_count[s6_channel] != '1) begin
          dropped_count[s6_channel] <= dropped_count[s6_channel] + 16'd1;
        end
      end
    end
  end

  assign status_packet.unknown_stream = unknown_count;
  assign status_packet.discarded_after_reset = discarded_count;
  assign status_packet.late = late_count;
  assign status_packet.early = early_count;
  assign status_packet.dropped_packets = dropped_count;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      enable_q <= 1'b0;
    end else begin
      enable_q <= enable;
    end
  end

  function automatic logic [15:0] saturate(input logic [15:0] count, input logic [1:0] step);
    logic [16:0] sum;
    sum = {1'b0, count} + 17'(step);
    return sum[16] ? 16'hFFFF : sum[15:0];
  endfunction

endmodule

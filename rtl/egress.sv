module egress
  import recombiner_pkg::*;
(
  input  logic           clk,
  input  logic           reset_n,
  input  core_config_t   config_core,

  input  logic           timeline_start,
  input  logic [31:0]    timeline_seconds,
  input  logic [31:0]    timeline_count,

  input  logic           wideband_valid,
  input  sample_t        wideband_sample,
  input  logic           wideband_first,
  input  logic           wideband_last,

  output logic [63:0]    egr_tdata,
  output logic [95:0]    egr_tuser,
  output logic           egr_tlast,
  output logic           egr_tvalid,
  input  logic           egr_tready,

  output egress_status_t egress_status
);

  localparam int STORAGE = 15;
  localparam int HEADERS = 4;
  localparam logic [29:0] COUNT_WRAP = 30'(WIDEBAND_PER_SECOND);

  // time of the next run's first sample
  logic [31:0] pending_seconds;
  logic [29:0] pending_count;

  always_ff @(posedge clk) begin
    if (timeline_start) begin
      pending_seconds <= timeline_seconds;
      pending_count <= {timeline_count[27:0], 2'b00};
    end
  end

  // two samples a beat, older in the low half
  sample_t     lower_sample;
  logic        lower_first;
  logic        have_lower;
  logic        beat_valid;
  logic [63:0] beat_data;
  logic        beat_run_first;
  logic        beat_run_last;
  logic        completes;

  assign completes = wideband_valid && have_lower && !wideband_first;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      have_lower <= 1'b0;
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= completes;
      if (wideband_valid) begin
        have_lower <= !completes;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (wideband_valid && !completes) begin
      lower_sample <= wideband_sample;
      lower_first <= wideband_first;
    end
    if (completes) begin
      beat_data <= {wideband_sample, lower_sample};
      beat_run_first <= lower_first;
      beat_run_last <= wideband_last;
    end
  end

  // block position, timestamp and overflow rule
  logic [7:0]  beat_index;
  logic [7:0]  last_index;
  logic        discarding;
  logic [31:0] running_seconds;
  logic [29:0] running_count;
  logic [4:0]  storage_count;
  logic [2:0]  headers_used;
  logic        out_valid;

  logic [7:0]  index_now;
  logic        block_start;
  logic [7:0]  last_index_now;
  logic        block_end;
  logic [31:0] stamp_seconds;
  logic [29:0] stamp_count;
  logic [4:0]  occupancy;
  logic        discard_now;
  logic        accept;
  logic        cut;
  logic        drop;
  logic        push;

  always_comb begin
    index_now = beat_run_first ? 8'd0 : beat_index;
    block_start = index_now == 8'd0;
    last_index_now = block_start ? config_core.block_beats - 8'd1 : last_index;
    block_end = index_now == last_index_now || beat_run_last;
    stamp_seconds = beat_run_first ? pending_seconds : running_seconds;
    stamp_count = beat_run_first ? pending_count : running_count;
    occupancy = storage_count + {4'd0, out_valid};
    discard_now = discarding && !block_start;
    accept = !discard_now && (occupancy < 5'(STORAGE) || (occupancy == 5'(STORAGE) && block_end)) && (!block_start || headers_used < 3'(HEADERS));
    cut = !discard_now && !accept && occupancy == 5'(STORAGE) && !block_start;
    drop = !discard_now && !accept && !cut;
    push = beat_valid && (accept || cut);
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      beat_index <= 8'd0;
      last_index <= 8'd0;
      discarding <= 1'b0;
    end else if (beat_valid) begin
      last_index <= last_index_now;
      if (block_end) begin
        beat_index <= 8'd0;
        discarding <= 1'b0;
      end else begin
        beat_index <= index_now + 8'd1;
        discarding <= discard_now || cut || drop;
      end
    end
  end

  // the count wraps at one second of wideband samples
  // The step to the next beat's time is taken in the cycle after each beat,
  // because the wrap compare and the seconds increment do not fit in one
  // cycle behind the first-beat select. A beat needs a held lower sample, so
  // two beats are never in consecutive cycles and the next beat always sees
  // the stepped time.
  logic        step_pending;
  logic [31:0] step_seconds;
  logic [29:0] step_count;
  logic        step_wraps;

  always_ff @(posedge clk) begin
    if (beat_valid) begin
      step_seconds <= stamp_seconds;
      step_count <= stamp_count;
      step_wraps <= stamp_count >= COUNT_WRAP - 30'd2;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      step_pending <= 1'b0;
      running_seconds <= 32'd0;
      running_count <= 30'd0;
    end else begin
      step_pending <= beat_valid;
      if (step_pending) begin
        if (step_wraps) begin
          running_seconds <= step_seconds + 32'd1;
          running_count <= step_count + 30'd2 - COUNT_WRAP;
        end else begin
          running_seconds <= step_seconds;
          running_count <= step_count + 30'd2;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset_n && step_pending) begin
      assert (!beat_valid);
    end
  end

  // overflow count, cleared at every enable
  logic enable_previous;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      enable_previous <= 1'b0;
      egress_status.egress_overflows <= 16'd0;
    end else begin
      enable_previous <= config_core.enable;
      if (config_core.enable && !enable_previous) begin
        egress_status.egress_overflows <= 16'd0;
      end else if (beat_valid && (cut || drop) && egress_status.egress_overflows != 16'hffff) begin
        egress_status.egress_overflows <= egress_status.egress_overflows + 16'd1;
      end
    end
  end

  // fifo of 15 beats behind the output register, one entry kept for a cut.
  // Block timestamps wait in a separate fifo of four, which only
  // BLOCK_BEATS below 5 can fill. Pointers are one-hot so that no single
  // register selects the whole read word.
  logic [63:0]          entry_data [STORAGE];
  logic                 entry_start [STORAGE];
  logic                 entry_last [STORAGE];
  logic [31:0]          header_seconds [HEADERS];
  logic [29:0]          header_count [HEADERS];
  logic [STORAGE-1:0]   write_select;
  logic [STORAGE-1:0]   read_select;
  logic [HEADERS-1:0]   header_write_select;
  logic [HEADERS-1:0]   header_read_select;
  logic                 pop;
  logic                 push_header;
  logic                 pop_header;
  logic                 read_start;
  logic                 read_last;
  logic [63:0]          read_data;
  logic [31:0]          read_seconds;
  logic [29:0]          read_count;

  always_comb begin
    read_start = 1'b0;
    read_last = 1'b0;
    read_data = '0;
    for (int e = 0; e < STORAGE; e++) begin
      read_start = read_start | (read_select[e] & entry_start[e]);
      read_last = read_last | (read_select[e] & entry_last[e]);
      read_data = read_data | ({64{read_select[e]}} & entry_data[e]);
    end
    read_seconds = '0;
    read_count = '0;
    for (int h = 0; h < HEADERS; h++) begin
      read_seconds = read_seconds | ({32{header_read_select[h]}} & header_seconds[h]);
      read_count = read_count | ({30{header_read_select[h]}} & header_count[h]);
    end
  end

  // egr_tready reaches only the pop and egr_tvalid, because the port budget
  // leaves about half a period after it
  logic storage_any;

  assign pop = storage_any && (!out_valid || egr_tready);
  assign push_header = push && block_start;
  assign pop_header = pop && read_start;

  always_ff @(posedge clk) begin
    for (int e = 0; e < STORAGE; e++) begin
      if (push && write_select[e]) begin
        entry_data[e] <= beat_data;
        entry_start[e] <= block_start;
        entry_last[e] <= block_end || cut;
      end
    end
    for (int h = 0; h < HEADERS; h++) begin
      if (push_header && header_write_select[h]) begin
        header_seconds[h] <= stamp_seconds;
        header_count[h] <= stamp_count;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_select <= STORAGE'(1);
      read_select <= STORAGE'(1);
      storage_count <= 5'd0;
      storage_any <= 1'b0;
      header_write_select <= HEADERS'(1);
      header_read_select <= HEADERS'(1);
      headers_used <= 3'd0;
      out_valid <= 1'b0;
    end else begin
      if (push) begin
        write_select <= {write_select[STORAGE-2:0], write_select[STORAGE-1]};
      end
      if (pop) begin
        read_select <= {read_select[STORAGE-2:0], read_select[STORAGE-1]};
      end
      if (push_header) begin
        header_write_select <= {header_write_select[HEADERS-2:0], header_write_select[HEADERS-1]};
      end
      if (pop_header) begin
        header_read_select <= {header_read_select[HEADERS-2:0], header_read_select[HEADERS-1]};
      end
      storage_count <= storage_count + {4'd0, push} - {4'd0, pop};
      storage_any <= storage_count + {4'd0, push} != {4'd0, pop};
      headers_used <= headers_used + {2'd0, push_header} - {2'd0, pop_header};
      out_valid <= storage_any || (out_valid && !egr_tready);
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      egr_tdata <= 64'd0;
      egr_tuser <= 96'd0;
      egr_tlast <= 1'b0;
    end else if (pop) begin
      egr_tdata <= read_data;
      egr_tuser <= read_start ? {34'd0, read_count, read_seconds} : 96'd0;
      egr_tlast <= read_last;
    end
  end

  assign egr_tvalid = out_valid;

endmodule

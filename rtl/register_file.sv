module register_file
  import recombiner_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset_n,

  input  logic                 write_strobe,
  input  logic                 read_strobe,
  input  logic [1:0]           node,
  input  logic [5:0]           address,
  input  logic [15:0]          write_data,
  output logic [15:0]          read_data,

  output core_config_t         core_config,
  output packet_config_t       packet_config,
  output logic                 core_config_written,
  output logic                 packet_config_written,

  input  align_core_status_t   align_core_status,
  input  align_packet_status_t align_packet_status,
  input  correction_status_t   correction_status,
  input  egress_status_t       egress_status,
  input  logic                 core_in_reset,
  input  logic                 packet_in_reset,
  input  logic                 config_busy,

  output logic                 table_start,
  output logic                 table_write,
  output logic [7:0]           table_address,
  output logic [31:0]          table_write_data,
  input  logic                 table_accepted,
  input  logic                 table_refused,
  input  logic                 table_busy,
  input  logic [31:0]          table_read_data
);

  localparam logic [15:0] IDENT = 16'h5242;
  localparam logic [15:0] VERSION = 16'h0001;

  // loop settings at reset, the values the correction model settles with
  localparam logic [15:0] PHASE_GAIN_P_RESET = 16'h0A0D;
  localparam logic [15:0] PHASE_GAIN_I_RESET = 16'h0000;
  localparam logic [15:0] DELAY_GAIN_P_RESET = 16'h090F;
  localparam logic [15:0] DELAY_GAIN_I_RESET = 16'h0000;
  localparam logic [15:0] DELAY_NOMINAL_RESET = 16'h8000;

  logic [3:0]       control;
  logic [7:0]       channel_enable;
  logic [7:0]       block_beats;
  logic [3:0]       start_margin;
  logic [15:0]      phase_gain_p;
  logic [15:0]      phase_gain_i;
  logic [15:0]      delay_gain_p;
  logic [15:0]      delay_gain_i;
  logic [31:0]      stream_id [CHANNELS];
  logic [15:0]      delay_nominal [CHANNELS];
  logic [15:0]      phase_offset [CHANNELS];
  logic [7:0][31:0] stream_id_packed;
  logic [7:0][15:0] delay_nominal_packed;
  logic [7:0][15:0] phase_offset_packed;
  logic [7:0]       table_pointer;
  logic             table_refused_flag;
  logic [15:0]      write_staging;
  logic [15:0]      read_shadow;
  logic [3:0]       read_shadow_pair;
  logic             read_shadow_valid;

  logic             write_node_0;
  logic             write_node_1;
  logic [2:0]       channel;
  logic             read_high;
  logic [3:0]       read_pair;
  logic [15:0]      read_low;
  logic [15:0]      read_low_current;
  logic [15:0]      node_0_data;
  logic [15:0]      node_1_words [64];
  logic [15:0]      node_2_words [64];

  assign write_node_0 = write_strobe && node == 2'd0;
  assign write_node_1 = write_strobe && node == 2'd1;
  assign channel = address[2:0];

  // configuration registers
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      control <= 4'd0;
      channel_enable <= 8'hFF;
      block_beats <= 8'd64;
      start_margin <= 4'd2;
      phase_gain_p <= PHASE_GAIN_P_RESET;
      phase_gain_i <= PHASE_GAIN_I_RESET;
      delay_gain_p <= DELAY_GAIN_P_RESET;
      delay_gain_i <= DELAY_GAIN_I_RESET;
      for (int index = 0; index < CHANNELS; index++) begin
        stream_id[index] <= 32'd0;
        delay_nominal[index] <= DELAY_NOMINAL_RESET;
        phase_offset[index] <= 16'd0;
      end
    end else begin
      if (write_node_0) begin
        case (address)
          6'h02: control <= write_data[3:0];
          6'h03: channel_enable <= write_data[7:0];
          6'h04: block_beats <= write_data[7:0];
          6'h05: start_margin <= write_data[3:0];
          6'h08: phase_gain_p <= write_data;
          6'h09: phase_gain_i <= write_data;
          6'h0A: delay_gain_p <= write_data;
          6'h0B: delay_gain_i <= write_data;
          default: ;
        endcase
      end
      if (write_node_1) begin
        if (address[5:4] == 2'b00 && address[0]) begin
          stream_id[address[3:1]] <= {write_staging, write_data};
        end
        if (address[5:3] == 3'b010) begin
          delay_nominal[channel] <= write_data;
        end
        if (address[5:3] == 3'b011) begin
          phase_offset[channel] <= write_data;
        end
      end
    end
  end

  // high words wait here for their low word
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_staging <= 16'd0;
    end else if (write_node_0 && address == 6'h11) begin
      write_staging <= write_data;
    end else if (write_node_1 && address[5:4] == 2'b00 && !address[0]) begin
      write_staging <= write_data;
    end
  end

  // configuration changes for the crossings
  always_comb begin
    core_config_written = 1'b0;
    packet_config_written = 1'b0;
    if (write_node_0) begin
      case (address)
        6'h02, 6'h03: begin
          core_config_written = 1'b1;
          packet_config_written = 1'b1;
        end
        6'h04, 6'h05, 6'h08, 6'h09, 6'h0A, 6'h0B: core_config_written = 1'b1;
        default: ;
      endcase
    end
    if (write_node_1) begin
      if (address[5:4] == 2'b00 && address[0]) begin
        packet_config_written = 1'b1;
      end
      if (address[5:4] == 2'b01) begin
        core_config_written = 1'b1;
      end
    end
  end

  assign core_config.enable = control[0];
  assign core_config.nco_enable = control[1];
  assign core_config.phase_loop = control[2];
  assign core_config.delay_loop = control[3];
  assign core_config.channel_enable = channel_enable;
  assign core_config.block_beats = block_beats;
  assign core_config.start_margin = start_margin;
  assign core_config.phase_gain_p = phase_gain_p;
  assign core_config.phase_gain_i = phase_gain_i;
  assign core_config.delay_gain_p = delay_gain_p;
  assign core_config.delay_gain_i = delay_gain_i;

  assign core_config.delay_nominal = delay_nominal_packed;
  assign core_config.phase_offset = phase_offset_packed;

  assign packet_config.enable = control[0];
  assign packet_config.channel_enable = channel_enable;
  assign packet_config.stream_id = stream_id_packed;

  // per-channel words, also laid out by address for the reads
  for (genvar index = 0; index < CHANNELS; index++) begin : channels
    assign delay_nominal_packed[index] = delay_nominal[index];
    assign phase_offset_packed[index] = phase_offset[index];
    assign stream_id_packed[index] = stream_id[index];

    assign node_1_words[2 * index] = stream_id[index][31:16];
    assign node_1_words[2 * index + 1] = read_low;
    assign node_1_words[16 + index] = delay_nominal[index];
    assign node_1_words[24 + index] = phase_offset[index];
    assign node_1_words[32 + index] = correction_status.phase_readback[index];
    assign node_1_words[40 + index] = correction_status.delay_readback[index];
    assign node_1_words[48 + index] = 16'd0;
    assign node_1_words[56 + index] = 16'd0;

    assign node_2_words[index] = align_packet_status.late[index];
    assign node_2_words[8 + index] = align_packet_status.early[index];
    assign node_2_words[16 + index] = align_core_status.zero_filled[index];
    assign node_2_words[24 + index] = align_packet_status.dropped_packets[index];
    assign node_2_words[32 + index] = align_core_status.holes[index];
    assign node_2_words[40 + index] = align_core_status.segment_restarts[index];
    assign node_2_words[48 + index] = 16'd0;
    assign node_2_words[56 + index] = 16'd0;
  end

  // table access
  assign table_start = write_node_0 && (address == 6'h10 || address == 6'h12);
  assign table_write = address == 6'h12;
  assign table_address = address == 6'h10 ? write_data[7:0] : table_pointer;
  assign table_write_data = {write_staging, write_data};

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      table_pointer <= 8'd0;
    end else if (write_node_0 && address == 6'h10) begin
      table_pointer <= write_data[7:0];
    end else if (write_node_0 && address == 6'h12 && table_accepted) begin
      table_pointer <= table_pointer + 8'd1;
    end
  end

  // refused flag, cleared by writing one
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      table_refused_flag <= 1'b0;
    end else if (table_refused) begin
      table_refused_flag <= 1'b1;
    end else if (write_node_0 && address == 6'h15 && write_data[1]) begin
      table_refused_flag <= 1'b0;
    end
  end

  // node 0 reads
  always_comb begin
    case (address)
      6'h00: node_0_data = IDENT;
      6'h01: node_0_data = VERSION;
      6'h02: node_0_data = {12'd0, control};
      6'h03: node_0_data = {8'd0, channel_enable};
      6'h04: node_0_data = {8'd0, block_beats};
      6'h05: node_0_data = {12'd0, start_margin};
      6'h08: node_0_data = phase_gain_p;
      6'h09: node_0_data = phase_gain_i;
      6'h0A: node_0_data = delay_gain_p;
      6'h0B: node_0_data = delay_gain_i;
      6'h10: node_0_data = {8'd0, table_pointer};
      6'h13: node_0_data = table_read_data[31:16];
      6'h14: node_0_data = read_low;
      6'h15: node_0_data = {14'd0, table_refused_flag, table_busy};
      6'h18: node_0_data = {12'd0, config_busy, packet_in_reset, core_in_reset, align_core_status.timeline_running};
      6'h19: node_0_data = egress_status.egress_overflows;
      6'h1A: node_0_data = align_packet_status.unknown_stream;
      6'h1B: node_0_data = align_packet_status.discarded_after_reset;
      6'h1C: node_0_data = align_core_status.timeline_starts;
      6'h1D: node_0_data = {8'd0, correction_status.delay_saturated};
      default: node_0_data = 16'd0;
    endcase
  end

  always_comb begin
    case (node)
      2'd0: read_data = node_0_data;
      2'd1: read_data = node_1_words[address];
      2'd2: read_data = node_2_words[address];
      default: read_data = 16'd0;
    endcase
  end

  // two-word reads: pairs 0 to 7 are the stream IDs, pair 8 the table word
  always_comb begin
    read_high = 1'b0;
    read_pair = 4'd8;
    if (node == 2'd0 && address == 6'h13) begin
      read_high = 1'b1;
    end
    if (node == 2'd1 && address[5:4] == 2'b00) begin
      read_high = !address[0];
      read_pair = {1'b0, address[3:1]};
    end
  end

  // a high read latches its low word for the next read, and any write drops the latch
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_shadow <= 16'd0;
      read_shadow_pair <= 4'd0;
      read_shadow_valid <= 1'b0;
    end else if (write_strobe) begin
      read_shadow_valid <= 1'b0;
    end else if (read_strobe && read_high) begin
      read_shadow <= read_low_current;
      read_shadow_pair <= read_pair;
      read_shadow_valid <= 1'b1;
    end
  end

  assign read_low_current = read_pair == 4'd8 ? table_read_data[15:0] : stream_id[read_pair[2:0]][15:0];
  assign read_low = read_shadow_valid && read_shadow_pair == read_pair ? read_shadow : read_low_current;

endmodule

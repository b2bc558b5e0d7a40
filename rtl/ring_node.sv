module ring_node
  import recombiner_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset_n,
  input  logic [6:0]           node_id,
  input  logic [15:0]          in_data,
  input  logic                 in_frame,
  input  logic                 in_valid,
  output logic [15:0]          out_data,
  output logic                 out_frame,
  output logic                 out_valid,

  input  logic                 core_clk,
  input  logic                 core_reset_n,
  output core_config_t         config_core,
  output logic                 core_config_valid,
  input  align_core_status_t   align_core_status,
  input  correction_status_t   correction_status,
  input  egress_status_t       egress_status,
  output logic                 table_request,
  output logic                 table_write,
  output logic [7:0]           table_address,
  output logic [31:0]          table_write_data,
  input  logic                 table_done,
  input  logic [31:0]          table_read_data,

  input  logic                 packet_clk,
  input  logic                 packet_reset_n,
  output packet_config_t       config_packet,
  output logic                 packet_config_valid,
  input  align_packet_status_t align_packet_status
);

  logic [15:0] word;
  logic        word_frame;
  logic        word_valid;
  logic        header;
  logic        data_word;
  logic        pending;
  logic        pending_write;
  logic        write_strobe;
  logic        read_strobe;
  logic [1:0]  node;
  logic [5:0]  address;
  logic [15:0] write_data;
  logic [15:0] read_data;

  // port registers
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      word <= 16'd0;
      word_frame <= 1'b0;
      word_valid <= 1'b0;
    end else begin
      word <= in_data;
      word_frame <= in_frame;
      word_valid <= in_valid;
    end
  end

  assign header = word_valid && word_frame;
  assign data_word = word_valid && !word_frame && pending;

  // a header for one of our four IDs opens a frame, and its next valid word is the data
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pending <= 1'b0;
      pending_write <= 1'b0;
      node <= 2'd0;
      address <= 6'd0;
    end else if (header) begin
      pending <= word[14:8] == node_id;
      pending_write <= word[15];
      node <= word[7:6];
      address <= word[5:0];
    end else if (data_word) begin
      pending <= 1'b0;
    end
  end

  assign write_strobe = data_word && pending_write;
  assign read_strobe = data_word && !pending_write;
  assign write_data = word;

  // reads replace the data word, everything else passes unchanged
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      out_data <= 16'd0;
      out_frame <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      out_data <= read_strobe ? read_data : word;
      out_frame <= word_frame;
      out_valid <= word_valid;
    end
  end

  // registers
  core_config_t         ring_core_config;
  packet_config_t       ring_packet_config;
  logic                 core_config_written;
  logic                 packet_config_written;
  align_core_status_t   ring_align_core_status;
  correction_status_t   ring_correction_status;
  egress_status_t       ring_egress_status;
  align_packet_status_t ring_align_packet_status;
  logic                 core_in_reset;
  logic                 packet_in_reset;
  logic                 core_config_busy;
  logic                 packet_config_busy;
  logic                 table_start;
  logic                 table_start_write;
  logic [7:0]           table_start_address;
  logic [31:0]          table_start_data;
  logic                 table_accepted;
  logic                 table_refused;
  logic                 table_busy;
  logic                 table_active;
  logic [31:0]          table_word;

  register_file registers (
    .clk                   (clk),
    .reset_n               (reset_n),
    .write_strobe          (write_strobe),
    .read_strobe           (read_strobe),
    .node                  (node),
    .address               (address),
    .write_data            (write_data),
    .read_data             (read_data),
    .core_config           (ring_core_config),
    .packet_config         (ring_packet_config),
    .core_config_written   (core_config_written),
    .packet_config_written (packet_config_written),
    .align_core_status     (ring_align_core_status),
    .align_packet_status   (ring_align_packet_status),
    .correction_status     (ring_correction_status),
    .egress_status         (ring_egress_status),
    .core_in_reset         (core_in_reset),
    .packet_in_reset       (packet_in_reset),
    .config_busy           (core_config_busy | packet_config_busy),
    .table_start           (table_start),
    .table_write           (table_start_write),
    .table_address         (table_start_address),
    .table_write_data      (table_start_data),
    .table_accepted        (table_accepted),
    .table_refused         (table_refused),
    .table_busy            (table_busy),
    .table_read_data       (table_word)
  );

  // configuration out, the core copy held while a table access is under way
  config_crossing #(
    .WIDTH ($bits(core_config_t))
  ) core_config_crossing (
    .ring_clk             (clk),
    .ring_reset_n         (reset_n),
    .ring_config          (ring_core_config),
    .written              (core_config_written),
    .hold                 (table_active),
    .busy                 (core_config_busy),
    .destination_in_reset (core_in_reset),
    .destination_clk      (core_clk),
    .destination_reset_n  (core_reset_n),
    .destination_config   (config_core),
    .configuration_valid  (core_config_valid)
  );

  config_crossing #(
    .WIDTH ($bits(packet_config_t))
  ) packet_config_crossing (
    .ring_clk             (clk),
    .ring_reset_n         (reset_n),
    .ring_config          (ring_packet_config),
    .written              (packet_config_written),
    .hold                 (1'b0),
    .busy                 (packet_config_busy),
    .destination_in_reset (packet_in_reset),
    .destination_clk      (packet_clk),
    .destination_reset_n  (packet_reset_n),
    .destination_config   (config_packet),
    .configuration_valid  (packet_config_valid)
  );

  // table access
  table_crossing table_access (
    .ring_clk           (clk),
    .ring_reset_n       (reset_n),
    .start              (table_start),
    .write              (table_start_write),
    .address            (table_start_address),
    .write_data         (table_start_data),
    .nco_enable         (ring_core_config.nco_enable),
    .core_in_reset      (core_in_reset),
    .configuration_busy (core_config_busy),
    .accepted           (table_accepted),
    .refused            (table_refused),
    .busy               (table_busy),
    .active             (table_active),
    .read_data          (table_word),
    .core_clk           (core_clk),
    .core_reset_n       (core_reset_n),
    .table_request      (table_request),
    .table_write        (table_write),
    .table_address      (table_address),
    .table_write_data   (table_write_data),
    .table_done         (table_done),
    .table_read_data    (table_read_data)
  );

  // status in
  // The crossing refreshes one 16-bit word at a time, so every 16-bit
  // register starts on a word boundary and is read whole, old or new. The
  // two narrow fields share the top word.
  localparam int CORE_STATUS_BITS = $bits(align_core_status_t) + $bits(correction_status_t) + $bits(egress_status_t);

  logic [CORE_STATUS_BITS-1:0] core_status_words;
  logic [CORE_STATUS_BITS-1:0] ring_core_status_words;

  assign core_status_words = {align_core_status.timeline_running,
                              correction_status.delay_saturated,
                              align_core_status.timeline_starts,
                              align_core_status.zero_filled,
                              align_core_status.holes,
                              align_core_status.segment_restarts,
                              correction_status.phase_readback,
                              correction_status.delay_readback,
                              egress_status};

  assign {ring_align_core_status.timeline_running,
          ring_correction_status.delay_saturated,
          ring_align_core_status.timeline_starts,
          ring_align_core_status.zero_filled,
          ring_align_core_status.holes,
          ring_align_core_status.segment_restarts,
          ring_correction_status.phase_readback,
          ring_correction_status.delay_readback,
          ring_egress_status} = ring_core_status_words;

  status_crossing #(
    .WIDTH (CORE_STATUS_BITS)
  ) core_status_crossing (
    .source_clk     (core_clk),
    .source_reset_n (core_reset_n),
    .source_status  (core_status_words),
    .ring_clk       (clk),
    .ring_reset_n   (reset_n),
    .mirror         (ring_core_status_words)
  );

  status_crossing #(
    .WIDTH ($bits(align_packet_status_t))
  ) packet_status_crossing (
    .source_clk     (packet_clk),
    .source_reset_n (packet_reset_n),
    .source_status  (align_packet_status),
    .ring_clk       (clk),
    .ring_reset_n   (reset_n),
    .mirror         (ring_align_packet_status)
  );

endmodule

module table_crossing (
  input  logic        ring_clk,
  input  logic        ring_reset_n,
  input  logic        start,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [31:0] write_data,
  input  logic        nco_enable,
  input  logic        core_in_reset,
  input  logic        configuration_busy,
  output logic        accepted,
  output logic        refused,
  output logic        busy,
  output logic        active,
  output logic [31:0] read_data,

  input  logic        core_clk,
  input  logic        core_reset_n,
  output logic        table_request,
  output logic        table_write,
  output logic [7:0]  table_address,
  output logic [31:0] table_write_data,
  input  logic        table_done,
  input  logic [31:0] table_read_data
);

  logic        pending;
  logic        request;
  logic        acknowledge_synced;
  logic        held_write;
  logic [7:0]  held_address;
  logic [31:0] held_data;
  logic        raise;
  logic        late_refusal;
  logic        request_synced;
  logic        acknowledge;
  logic        waiting;
  logic [31:0] answer;

  synchronizer #(
    .WIDTH  (1),
    .STAGES (2)
  ) acknowledge_sync (
    .clk (ring_clk),
    .d   (acknowledge),
    .q   (acknowledge_synced)
  );

  assign active = request | acknowledge_synced;
  assign busy = pending | active;
  assign accepted = start && !busy && !nco_enable && !core_in_reset;

  // the request waits until the core holds the current configuration, and is refused if the NCO was enabled meanwhile
  assign raise = pending && !configuration_busy && !nco_enable;
  assign late_refusal = pending && !configuration_busy && nco_enable;
  assign refused = (start && !accepted) || late_refusal;

  // ring side, four-phase so that a core reset leaves the request standing
  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n) begin
      pending <= 1'b0;
      request <= 1'b0;
      read_data <= 32'd0;
    end else begin
      if (accepted) begin
        pending <= 1'b1;
      end else if (raise || late_refusal) begin
        pending <= 1'b0;
      end
      if (raise) begin
        request <= 1'b1;
      end else if (request && acknowledge_synced) begin
        request <= 1'b0;
      end
      if (request && acknowledge_synced && !held_write) begin
        read_data <= answer;
      end
    end
  end

  // held without reset, so a ring reset never changes them under a running access
  always_ff @(posedge ring_clk) begin
    if (accepted) begin
      held_write <= write;
      held_address <= address;
      held_data <= write_data;
    end
  end

  // core side
  synchronizer #(
    .WIDTH  (1),
    .STAGES (2)
  ) request_sync (
    .clk (core_clk),
    .d   (request),
    .q   (request_synced)
  );

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      table_request <= 1'b0;
      waiting <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      table_request <= request_synced && !acknowledge && !waiting;
      if (request_synced && !acknowledge && !waiting) begin
        waiting <= 1'b1;
      end else if (waiting && table_done) begin
        waiting <= 1'b0;
        acknowledge <= 1'b1;
      end else if (!request_synced && !waiting) begin
        acknowledge <= 1'b0;
      end
    end
  end

  // access fields and answer, both steady while the other side samples them
  always_ff @(posedge core_clk) begin
    if (request_synced && !acknowledge && !waiting) begin
      table_write <= held_write;
      table_address <= held_address;
      table_write_data <= held_data;
    end
    if (waiting && table_done) begin
      answer <= table_read_data;
    end
  end

endmodule

module config_crossing #(
  parameter int WIDTH = 1
) (
  input  logic             ring_clk,
  input  logic             ring_reset_n,
  input  logic [WIDTH-1:0] ring_config,
  input  logic             written,
  input  logic             hold,
  output logic             busy,
  output logic             destination_in_reset,

  input  logic             destination_clk,
  input  logic             destination_reset_n,
  output logic [WIDTH-1:0] destination_config,
  output logic             configuration_valid
);

  logic             request;
  logic             dirty;
  logic [2:0]       returned;
  logic             acknowledge_synced;
  logic             valid_synced;
  logic             start;
  logic             request_synced;
  logic             seen;
  logic             in_flight;

  // destination state seen in the ring clock
  synchronizer #(
    .WIDTH  (3),
    .STAGES (2)
  ) return_sync (
    .clk (ring_clk),
    .d   ({seen, configuration_valid, ~destination_reset_n}),
    .q   (returned)
  );

  assign acknowledge_synced = returned[2];
  assign valid_synced = returned[1];
  assign destination_in_reset = returned[0];

  assign in_flight = request != acknowledge_synced;
  assign busy = in_flight | dirty | ~valid_synced;

  // send after a change, and again whenever the destination has lost its copy to a reset
  assign start = !in_flight && (dirty || !valid_synced) && !hold;

  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n) begin
      request <= 1'b0;
      dirty <= 1'b1;
    end else begin
      if (start) begin
        request <= ~request;
      end
      dirty <= written | (dirty & ~start);
    end
  end

  // destination loads on each toggle, and in reset takes the toggle without loading. The ring registers are loaded
  // straight, with no copy, because they change only on ring edges and the load comes at most four destination
  // cycles after the toggle, well within one ring cycle at the functional clock ratios.
  synchronizer #(
    .WIDTH  (1),
    .STAGES (2)
  ) request_sync (
    .clk (destination_clk),
    .d   (request),
    .q   (request_synced)
  );

  always_ff @(posedge destination_clk) begin
    if (!destination_reset_n) begin
      seen <= request_synced;
      destination_config <= '0;
      configuration_valid <= 1'b0;
    end else if (request_synced != seen) begin
      seen <= request_synced;
      destination_config <= ring_config;
      configuration_valid <= 1'b1;
    end
  end

endmodule

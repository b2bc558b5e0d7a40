module occ (
  input  logic       fast_clk,
  input  logic       shift_clk,
  input  logic       test_mode,
  input  logic       scan_en,
  input  logic [1:0] pulse_count,
  output logic       clk_out
);

  logic [1:0] mode_synced;
  logic       test_synced;
  logic       shift_synced;
  logic       shift_delayed;
  logic       capture_start;
  logic [1:0] remaining;
  logic       gate_enable;
  logic       gated_clk;
  logic       shift_select;

  // mode pins seen in the fast clock
  synchronizer #(
    .WIDTH  (2),
    .STAGES (2)
  ) mode_sync (
    .clk (fast_clk),
    .d   ({test_mode, scan_en}),
    .q   (mode_synced)
  );

  assign test_synced = mode_synced[1];
  assign shift_synced = mode_synced[1] & mode_synced[0];

  // a capture starts only where a shift ends, never at test mode entry
  assign capture_start = shift_delayed & ~shift_synced & test_synced;

  // pulse counter
  always_ff @(posedge fast_clk) begin
    shift_delayed <= shift_synced;
    if (!test_synced || shift_synced) begin
      remaining <= 2'd0;
    end else if (capture_start) begin
      remaining <= pulse_count;
    end else if (remaining != 2'd0) begin
      remaining <= remaining - 2'd1;
    end
  end

  // every enable change comes from a flop, so the gate's latch never sees a late edge
  assign gate_enable = ~test_synced | (remaining != 2'd0);

  clk_gate pulse_gate (
    .clk         (fast_clk),
    .enable      (gate_enable),
    .test_enable (1'b0),
    .gated_clk   (gated_clk)
  );

  // select comes straight from the ports so that case analysis stops the idle clock here
  assign shift_select = test_mode & scan_en;

  clk_mux output_mux (
    .clk_0   (gated_clk),
    .clk_1   (shift_clk),
    .select  (shift_select),
    .clk_out (clk_out)
  );

endmodule

module clock_control_chain (
  input  logic       clk,
  input  logic       test_mode,
  input  logic       scan_en,
  input  logic       scan_in,
  output logic       scan_out,
  output logic [1:0] pulse_count_core,
  output logic [1:0] pulse_count_packet
);

  logic [3:0] chain;

  // counts hold through capture
  always_ff @(posedge clk) begin
    if (test_mode && scan_en) begin
      chain <= {chain[2:0], scan_in};
    end
  end

  assign scan_out = chain[3];
  assign pulse_count_core = chain[3:2];
  assign pulse_count_packet = chain[1:0];

endmodule

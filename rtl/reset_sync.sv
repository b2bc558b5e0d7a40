module reset_sync (
  input  logic clk,
  input  logic reset_in_n,
  output logic reset_out_n
);

  logic first;
  logic second;

  // asserted at once, released on the second edge
  always_ff @(posedge clk or negedge reset_in_n) begin
    if (!reset_in_n) begin
      first <= 1'b0;
      second <= 1'b0;
    end else begin
      first <= 1'b1;
      second <= first;
    end
  end

  assign reset_out_n = second;

endmodule

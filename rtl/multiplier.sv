module multiplier #(
  parameter int A_WIDTH = 16,
  parameter int B_WIDTH = 16
) (
  input  logic                              clk,
  input  logic signed [A_WIDTH-1:0]         a,
  input  logic signed [B_WIDTH-1:0]         b,
  output logic signed [A_WIDTH+B_WIDTH-1:0] product
);

  localparam int LOW_WIDTH = B_WIDTH / 2;
  localparam int HIGH_WIDTH = B_WIDTH - LOW_WIDTH;

  logic signed [LOW_WIDTH:0]          b_low;
  logic signed [HIGH_WIDTH-1:0]       b_high;
  logic signed [A_WIDTH+LOW_WIDTH:0]  low_next;
  logic signed [A_WIDTH+HIGH_WIDTH-1:0] high_next;

  assign b_low = {1'b0, b[LOW_WIDTH-1:0]};
  assign b_high = b[B_WIDTH-1:LOW_WIDTH];
  assign low_next = a * b_low;
  assign high_next = a * b_high;

  // partial products registered, their sum left to the next stage of the caller
  logic signed [A_WIDTH+LOW_WIDTH:0]    low_product;
  logic signed [A_WIDTH+HIGH_WIDTH-1:0] high_product;

  always_ff @(posedge clk) begin
    low_product <= low_next;
    high_product <= high_next;
  end

  logic signed [A_WIDTH+B_WIDTH-1:0] low_extended;
  logic signed [A_WIDTH+B_WIDTH-1:0] high_extended;

  assign low_extended = low_product;
  assign high_extended = high_product;
  assign product = (high_extended <<< LOW_WIDTH) + low_extended;

endmodule

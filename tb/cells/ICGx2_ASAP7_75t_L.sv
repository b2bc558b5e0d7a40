module ICGx2_ASAP7_75t_L (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);

  logic latched;

  // latch open while the clock is low
  always_latch begin
    if (!CLK) begin
      latched = ENA | SE;
    end
  end

  assign GCLK = CLK & latched;

endmodule

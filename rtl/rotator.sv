module rotator
  import recombiner_pkg::*;
(
  input  logic               clk,
  input  logic               reset_n,

  input  logic               delayed_valid,
  input  logic [2:0]         delayed_channel,
  input  sample_t            delayed_sample,
  input  logic               delayed_first,
  input  logic               delayed_filled,
  input  logic               delayed_fresh,
  input  logic               delayed_epoch,
  input  logic [1:0]         delayed_frame_phase,

  input  logic signed [17:0] phasor_real,
  input  logic signed [17:0] phasor_imaginary,

  output logic               corrected_valid,
  output logic [2:0]         corrected_channel,
  output sample_t            corrected_sample,
  output logic               corrected_first,
  output logic               corrected_filled,
  output logic               corrected_fresh,
  output logic               corrected_epoch,
  output logic [1:0]         corrected_frame_phase
);

  logic       tag_valid [1:3];
  logic [2:0] tag_channel [1:3];
  logic       tag_first [1:3];
  logic       tag_filled [1:3];
  logic       tag_fresh [1:3];
  logic       tag_epoch [1:3];
  logic [1:0] tag_frame_phase [1:3];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      for (int n = 1; n <= 3; n++) begin
        tag_valid[n] <= 1'b0;
        tag_channel[n] <= '0;
        tag_first[n] <= 1'b0;
        tag_filled[n] <= 1'b0;
        tag_fresh[n] <= 1'b0;
        tag_epoch[n] <= 1'b0;
        tag_frame_phase[n] <= '0;
      end
    end else begin
      tag_valid[1] <= delayed_valid;
      tag_channel[1] <= delayed_channel;
      tag_first[1] <= delayed_first;
      tag_filled[1] <= delayed_filled;
      tag_fresh[1] <= delayed_fresh;
      tag_epoch[1] <= delayed_epoch;
      tag_frame_phase[1] <= delayed_frame_phase;
      for (int n = 2; n <= 3; n++) begin
        tag_valid[n] <= tag_valid[n-1];
        tag_channel[n] <= tag_channel[n-1];
        tag_first[n] <= tag_first[n-1];
        tag_filled[n] <= tag_filled[n-1];
        tag_fresh[n] <= tag_fresh[n-1];
        tag_epoch[n] <= tag_epoch[n-1];
        tag_frame_phase[n] <= tag_frame_phase[n-1];
      end
    end
  end

  // partial products of the complex product
  logic signed [15:0] left [4];
  logic signed [17:0] right [4];
  logic signed [9:0]  right_low [4];
  logic signed [8:0]  right_high [4];

  assign left[0] = delayed_sample.i;
  assign right[0] = phasor_real;
  assign left[1] = delayed_sample.q;
  assign right[1] = phasor_imaginary;
  assign left[2] = delayed_sample.i;
  assign right[2] = phasor_imaginary;
  assign left[3] = delayed_sample.q;
  assign right[3] = phasor_real;

  logic signed [25:0] low_product [4];
  logic signed [24:0] high_product [4];
  logic signed [33:0] low_term [4];
  logic signed [33:0] high_term [4];
  logic signed [33:0] high_extended [4];

  always_comb begin
    for (int n = 0; n < 4; n++) begin
      right_low[n] = {1'b0, right[n][8:0]};
      right_high[n] = right[n][17:9];
    end
  end

  always_ff @(posedge clk) begin
    for (int n = 0; n < 4; n++) begin
      low_product[n] <= left[n] * right_low[n];
      high_product[n] <= left[n] * right_high[n];
    end
  end

  always_comb begin
    for (int n = 0; n < 4; n++) begin
      low_term[n] = low_product[n];
      high_extended[n] = high_product[n];
      high_term[n] = high_extended[n] <<< 9;
    end
  end

  // each sum is cut at bit 16, and the high half is kept as a sum and a carry word until the saturation stage
  // a subtracted term is inverted and its one added to the low half
  typedef struct packed {
    logic [17:0] sum;
    logic [17:0] carry;
  } redundant_t;

  function automatic redundant_t compress(input logic [17:0] a, input logic [17:0] b, input logic [17:0] c);
    redundant_t result;
    result.sum = a ^ b ^ c;
    result.carry = ((a & b) | (a & c) | (b & c)) << 1;
    return result;
  endfunction

  logic [33:0] real_subtrahend [2];
  logic [18:0] real_low_sum;
  logic [18:0] imaginary_low_sum;
  redundant_t  real_first;
  redundant_t  real_second;
  redundant_t  imaginary_first;
  redundant_t  imaginary_second;
  redundant_t  real_high;
  redundant_t  imaginary_high;

  assign real_subtrahend[0] = ~low_term[1];
  assign real_subtrahend[1] = ~high_term[1];

  assign real_low_sum = 19'(low_term[0][15:0]) + 19'(high_term[0][15:0]) + 19'(real_subtrahend[0][15:0])
                        + 19'(real_subtrahend[1][15:0]) + 19'd32770;
  assign real_first = compress(low_term[0][33:16], high_term[0][33:16], real_subtrahend[0][33:16]);
  assign real_second = compress(real_first.sum, real_first.carry, real_subtrahend[1][33:16]);

  assign imaginary_low_sum = 19'(low_term[2][15:0]) + 19'(high_term[2][15:0])
                             + 19'(low_term[3][15:0]) + 19'(high_term[3][15:0]) + 19'd32768;
  assign imaginary_first = compress(low_term[2][33:16], high_term[2][33:16],
                                    low_term[3][33:16]);
  assign imaginary_second = compress(imaginary_first.sum, imaginary_first.carry, high_term[3][33:16]);

  always_ff @(posedge clk) begin
    real_high <= compress(real_second.sum, real_second.carry, 18'(real_low_sum[18:16]));
    imaginary_high <= compress(imaginary_second.sum, imaginary_second.carry, 18'(imaginary_low_sum[18:16]));
  end

  // round, then saturate
  logic signed [17:0] rounded_real;
  logic signed [17:0] rounded_imaginary;

  assign rounded_real = real_high.sum + real_high.carry;
  assign rounded_imaginary = imaginary_high.sum + imaginary_high.carry;

  always_ff @(posedge clk) begin
    if (rounded_real > 18'sd32767) begin
      corrected_sample.i <= 16'h7FFF;
    end else if (rounded_real < -18'sd32768) begin
      corrected_sample.i <= 16'h8000;
    end else begin
      corrected_sample.i <= rounded_real[15:0];
    end
    if (rounded_imaginary > 18'sd32767) begin
      corrected_sample.q <= 16'h7FFF;
    end else if (rounded_imaginary < -18'sd32768) begin
      corrected_sample.q <= 16'h8000;
    end else begin
      corrected_sample.q <= rounded_imaginary[15:0];
    end
  end

  assign corrected_valid = tag_valid[3];
  assign corrected_channel = tag_channel[3];
  assign corrected_first = tag_first[3];
  assign corrected_filled = tag_filled[3];
  assign corrected_fresh = tag_fresh[3];
  assign corrected_epoch = tag_epoch[3];
  assign corrected_frame_phase = tag_frame_phase[3];

endmodule

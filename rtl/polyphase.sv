module polyphase
  import recombiner_pkg::*;
  import polyphase_coefficients_pkg::*;
#(
  parameter int TAPS = 32
) (
  input  logic       clk,
  input  logic       reset_n,

  input  logic       transform_valid,
  input  logic [2:0] transform_index,
  input  sample_t    transform_sample,
  input  logic       transform_first,
  input  logic       transform_last,
  input  logic       transform_odd,

  output logic       wideband_valid,
  output sample_t    wideband_sample,
  output logic       wideband_first,
  output logic       wideband_last
);

  localparam int DEPTH = TAPS / 4;
  localparam int EXTRA = DEPTH > 8 ? DEPTH - 8 : 0;
  localparam int FLOP_LANES = EXTRA > 0 ? EXTRA : 1;
  localparam int ACCUMULATOR_BITS = 35;
  localparam int SPLIT = COEFFICIENT_BITS / 2;

  typedef logic signed [COEFFICIENT_BITS-1:0] coefficient_t;
  typedef logic signed [ACCUMULATOR_BITS-1:0] accumulator_t;

  // pairs of IFFT outputs become state words
  sample_t    lower_sample;
  logic [4:0] write_frame;
  logic       write_enable [2];
  logic [5:0] write_address;
  logic [63:0] write_data;

  always_ff @(posedge clk) begin
    if (transform_valid && !transform_index[0]) begin
      lower_sample <= transform_sample;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_frame <= 5'd0;
      write_enable[0] <= 1'b0;
      write_enable[1] <= 1'b0;
    end else begin
      write_enable[0] <= transform_valid && transform_index[0] && !write_frame[0];
      write_enable[1] <= transform_valid && transform_index[0] && write_frame[0];
      if (transform_valid && transform_index == 3'd7) begin
        write_frame <= write_frame + 5'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    write_address <= {write_frame[4:1], transform_index[2:1]};
    write_data <= {transform_sample, lower_sample};
  end

  // frame count since the run start, so older state never contributes
  logic [4:0] compute_frame;
  logic       compute_odd;
  logic       compute_first;
  logic       compute_last;
  logic [3:0] compute_count;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      compute_count <= 4'd0;
    end else begin
      if (transform_valid && transform_index == 3'd7) begin
        if (transform_first) begin
          compute_count <= 4'd1;
        end else if (compute_count < 4'(DEPTH)) begin
          compute_count <= compute_count + 4'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (transform_valid && transform_index == 3'd7) begin
      compute_frame <= write_frame;
      compute_odd <= transform_odd;
      compute_first <= transform_first;
      compute_last <= transform_last;
    end
  end

  // schedule: step 0..3 serves outputs d = 0, 1, steps 4..7 serve d = 2, 3.
  // The steps end as the next frame's last sample arrives, which is when
  // compute_* move on.
  logic       step_active;
  logic [2:0] step;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      step_active <= 1'b0;
      step <= 3'd0;
    end else if (transform_valid && transform_index == 3'd7) begin
      step_active <= 1'b1;
      step <= 3'd0;
    end else if (step_active) begin
      step <= step + 3'd1;
      if (step == 3'd7) begin
        step_active <= 1'b0;
      end
    end
  end

  // lane l at step k reads frame r - (EXTRA + 2 (k mod 4) + l)
  logic [4:0] lane_frame [2];
  logic       lane_valid [2];
  logic       swap;

  always_comb begin
    for (int l = 0; l < 2; l++) begin
      lane_frame[l] = compute_frame - 5'(EXTRA + 2 * int'(step[1:0]) + l);
      lane_valid[l] = step_active && (EXTRA + 2 * int'(step[1:0]) + l) < int'(compute_count);
    end
  end

  assign swap = lane_frame[0][0];

  logic       stage0_valid;
  logic [2:0] stage0_step;
  logic       stage0_first;
  logic       stage0_last;
  logic       stage0_swap;
  logic [1:0] stage0_lane_valid;
  logic       read_enable [2];
  logic [5:0] read_address [2];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stage0_valid <= 1'b0;
      read_enable[0] <= 1'b0;
      read_enable[1] <= 1'b0;
    end else begin
      stage0_valid <= step_active;
      read_enable[0] <= swap ? lane_valid[1] : lane_valid[0];
      read_enable[1] <= swap ? lane_valid[0] : lane_valid[1];
    end
  end

  always_ff @(posedge clk) begin
    stage0_step <= step;
    stage0_first <= compute_first && step == 3'd0;
    stage0_last <= compute_last && step == 3'd7;
    stage0_swap <= swap;
    stage0_lane_valid[0] <= lane_valid[0];
    stage0_lane_valid[1] <= lane_valid[1];
    read_address[0] <= {(swap ? lane_frame[1][4:1] : lane_frame[0][4:1]), compute_odd, step[2]};
    read_address[1] <= {(swap ? lane_frame[0][4:1] : lane_frame[1][4:1]), compute_odd, step[2]};
  end

  // newest frames beyond the two macros' eight are held in flops, and flop
  // lane e takes one component of its word a step
  logic [FLOP_LANES-1:0]       stage0_flop_valid;
  logic [FLOP_LANES-1:0][15:0] stage0_flop_data;

  generate
    if (EXTRA > 0) begin : g_recent
      logic [31:0] incoming [8];
      logic [31:0] recent [FLOP_LANES][8];
      logic [2:0] flop_sample;

      always_ff @(posedge clk) begin
        if (transform_valid) begin
          incoming[transform_index] <= transform_sample;
        end
        if (transform_valid && transform_index == 3'd7) begin
          for (int s = 0; s < 7; s++) begin
            recent[0][s] <= incoming[s];
          end
          recent[0][7] <= transform_sample;
          for (int e = 1; e < FLOP_LANES; e++) begin
            for (int s = 0; s < 8; s++) begin
              recent[e][s] <= recent[e - 1][s];
            end
          end
        end
      end

      assign flop_sample = {compute_odd, step[2], step[1]};

      always_ff @(posedge clk) begin
        for (int e = 0; e < FLOP_LANES; e++) begin
          stage0_flop_valid[e] <= step_active && e < int'(compute_count);
          stage0_flop_data[e] <= recent[e][flop_sample][16 * step[0] +: 16];
        end
      end
    end else begin : g_no_recent
      assign stage0_flop_valid = '0;
      assign stage0_flop_data = '0;
    end
  endgenerate

  // state macros, frames of even number in u_state0
  logic [63:0] read_data [2];

  sram_2p_64x64 u_state0 (
    .clk           (clk),
    .write_enable  (write_enable[0]),
    .write_address (write_address),
    .write_data    (write_data),
    .read_enable   (read_enable[0]),
    .read_address  (read_address[0]),
    .read_data     (read_data[0])
  );

  sram_2p_64x64 u_state1 (
    .clk           (clk),
    .write_enable  (write_enable[1]),
    .write_address (write_address),
    .write_data    (write_data),
    .read_enable   (read_enable[1]),
    .read_address  (read_address[1]),
    .read_data     (read_data[1])
  );

  // stage 1: macro output arrives
  logic       stage1_valid;
  logic [2:0] stage1_step;
  logic       stage1_first;
  logic       stage1_last;
  logic       stage1_swap;
  logic [1:0] stage1_lane_valid;
  logic [FLOP_LANES-1:0]       stage1_flop_valid;
  logic [FLOP_LANES-1:0][15:0] stage1_flop_data;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stage1_valid <= 1'b0;
    end else begin
      stage1_valid <= stage0_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage1_step <= stage0_step;
    stage1_first <= stage0_first;
    stage1_last <= stage0_last;
    stage1_swap <= stage0_swap;
    stage1_lane_valid <= stage0_lane_valid;
    stage1_flop_valid <= stage0_flop_valid;
    stage1_flop_data <= stage0_flop_data;
  end

  // stage 2: register the read, zero terms from before the run start
  logic [63:0] lane_word [2];
  logic signed [15:0] operand [2][4];
  coefficient_t lane_coefficient [2][2];
  coefficient_t flop_coefficient [FLOP_LANES];
  logic signed [15:0] flop_operand [FLOP_LANES];

  assign lane_word[0] = stage1_swap ? read_data[1] : read_data[0];
  assign lane_word[1] = stage1_swap ? read_data[0] : read_data[1];

  logic       stage2_valid;
  logic [1:0] stage2_step;
  logic       stage2_first;
  logic       stage2_last;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stage2_valid <= 1'b0;
    end else begin
      stage2_valid <= stage1_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage2_step <= stage1_step[1:0];
    stage2_first <= stage1_first;
    stage2_last <= stage1_last;
    for (int l = 0; l < 2; l++) begin
      for (int c = 0; c < 4; c++) begin
        operand[l][c] <= stage1_lane_valid[l] ? lane_word[l][16 * c +: 16] : 16'sd0;
      end
      for (int side = 0; side < 2; side++) begin
        lane_coefficient[l][side] <= coefficient(TAPS, 4 * (EXTRA + 2 * int'(stage1_step[1:0]) + l) + 2 * int'(stage1_step[2]) + side);
      end
    end
    for (int e = 0; e < FLOP_LANES; e++) begin
      flop_operand[e] <= stage1_flop_valid[e] ? $signed(stage1_flop_data[e]) : 16'sd0;
      flop_coefficient[e] <= EXTRA > 0 ? coefficient(TAPS, 4 * e + 2 * int'(stage1_step[2]) + int'(stage1_step[1])) : '0;
    end
  end

  // stage 3: first half of each multiply, the coefficient split in halves
  logic signed [15+COEFFICIENT_BITS-SPLIT:0] partial_high [2][4];
  logic signed [16+SPLIT:0]                  partial_low [2][4];
  logic signed [15+COEFFICIENT_BITS-SPLIT:0] flop_high [FLOP_LANES];
  logic signed [16+SPLIT:0]                  flop_low [FLOP_LANES];

  logic       stage3_valid;
  logic [1:0] stage3_step;
  logic       stage3_first;
  logic       stage3_last;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stage3_valid <= 1'b0;
    end else begin
      stage3_valid <= stage2_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage3_step <= stage2_step;
    stage3_first <= stage2_first;
    stage3_last <= stage2_last;
    for (int l = 0; l < 2; l++) begin
      for (int c = 0; c < 4; c++) begin
        partial_high[l][c] <= operand[l][c] * $signed(lane_coefficient[l][c / 2][COEFFICIENT_BITS-1:SPLIT]);
        partial_low[l][c] <= operand[l][c] * $signed({1'b0, lane_coefficient[l][c / 2][SPLIT-1:0]});
      end
    end
    for (int e = 0; e < FLOP_LANES; e++) begin
      flop_high[e] <= flop_operand[e] * $signed(flop_coefficient[e][COEFFICIENT_BITS-1:SPLIT]);
      flop_low[e] <= flop_operand[e] * $signed({1'b0, flop_coefficient[e][SPLIT-1:0]});
    end
  end

  // stage 4: second half of each multiply, summed over the lanes
  accumulator_t lane_sum [4];
  accumulator_t flop_sum;

  logic       stage4_valid;
  logic [1:0] stage4_step;
  logic       stage4_first;
  logic       stage4_last;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stage4_valid <= 1'b0;
    end else begin
      stage4_valid <= stage3_valid;
    end
  end

  accumulator_t lane_total [4];
  accumulator_t flop_total;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      lane_total[c] = '0;
      for (int l = 0; l < 2; l++) begin
        lane_total[c] = lane_total[c] + (accumulator_t'(partial_high[l][c]) <<< SPLIT) + accumulator_t'(partial_low[l][c]);
      end
    end
    flop_total = '0;
    for (int e = 0; e < FLOP_LANES; e++) begin
      flop_total = flop_total + (accumulator_t'(flop_high[e]) <<< SPLIT) + accumulator_t'(flop_low[e]);
    end
  end

  always_ff @(posedge clk) begin
    stage4_step <= stage3_step;
    stage4_first <= stage3_first;
    stage4_last <= stage3_last;
    for (int c = 0; c < 4; c++) begin
      lane_sum[c] <= lane_total[c];
    end
    flop_sum <= flop_total;
  end

  // stage 5: accumulate the four steps of an output pair
  accumulator_t accumulator [4];
  logic         pair_done;
  logic         pair_first;
  logic         pair_last;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pair_done <= 1'b0;
    end else begin
      pair_done <= stage4_valid && stage4_step == 2'd3;
    end
  end

  always_ff @(posedge clk) begin
    if (stage4_valid) begin
      for (int c = 0; c < 4; c++) begin
        accumulator[c] <= (stage4_step == 2'd0 ? accumulator_t'(0) : accumulator[c]) + lane_sum[c] + (int'(stage4_step) == c ? flop_sum : accumulator_t'(0));
      end
      if (stage4_step == 2'd0) begin
        pair_first <= stage4_first;
      end
      pair_last <= stage4_last;
    end
  end

  // stage 6: round to Q1.15 and saturate, then send the odd output two cycles later
  logic signed [15:0] rounded [4];

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      accumulator_t shifted;
      shifted = (accumulator[c] + accumulator_t'(1 <<< (COEFFICIENT_FRACTION - 1))) >>> COEFFICIENT_FRACTION;
      if (shifted > accumulator_t'(32767)) begin
        rounded[c] = 16'sh7fff;
      end else if (shifted < -accumulator_t'(32768)) begin
        rounded[c] = 16'sh8000;
      end else begin
        rounded[c] = shifted[15:0];
      end
    end
  end

  sample_t    odd_sample;
  logic       odd_last;
  logic [1:0] odd_delay;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      wideband_valid <= 1'b0;
      odd_delay <= 2'd0;
    end else begin
      wideband_valid <= pair_done || odd_delay[1];
      odd_delay <= {odd_delay[0], pair_done};
    end
  end

  always_ff @(posedge clk) begin
    if (pair_done) begin
      wideband_sample.i <= rounded[0];
      wideband_sample.q <= rounded[1];
      wideband_first <= pair_first;
      wideband_last <= 1'b0;
      odd_sample.i <= rounded[2];
      odd_sample.q <= rounded[3];
      odd_last <= pair_last;
    end else if (odd_delay[1]) begin
      wideband_sample <= odd_sample;
      wideband_first <= 1'b0;
      wideband_last <= odd_last;
    end
  end

endmodule

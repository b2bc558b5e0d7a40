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
  localparam int RECENT = DEPTH > 8 ? DEPTH - 8 : 0;
  localparam int SUM_BITS = 33;
  localparam int DIGITS = (COEFFICIENT_BITS + 1) / 2;
  localparam int CONTROL_BITS = 3 * DIGITS;
  localparam int END_STAGE = RECENT > 0 ? 9 : 8;
  localparam int STAGES = END_STAGE + 1;

  typedef logic signed [SUM_BITS-1:0] sum_t;

  // section k multiplies lags BASE(k) and BASE(k) + 1, one from each macro
  function automatic int section_base(input int k);
    return RECENT + 2 * (3 - k);
  endfunction

  function automatic int largest_coefficient(input int first_lag, input int lags);
    int largest;
    int value;
    largest = 0;
    for (int lag = first_lag; lag < first_lag + lags; lag++) begin
      for (int d = 0; d < 4; d++) begin
        value = int'(coefficient(TAPS, 4 * lag + d));
        if (value < 0) begin
          value = -value;
        end
        if (value > largest) begin
          largest = value;
        end
      end
    end
    return largest;
  endfunction

  // radix-4 digits of the coefficients over a lane's lags
  function automatic int digits_needed(input int largest);
    int bits;
    bits = 1;
    while ((1 << bits) <= largest) begin
      bits++;
    end
    return (bits + 2) / 2;
  endfunction

  // three rows into two per level
  function automatic int rows_at_level(input int rows, input int level);
    int count;
    count = rows;
    for (int l = 0; l < level; l++) begin
      count = 2 * (count / 3) + count % 3;
    end
    return count;
  endfunction

  function automatic int level_count(input int rows);
    int count;
    int levels;
    count = rows;
    levels = 0;
    while (count > 2) begin
      count = 2 * (count / 3) + count % 3;
      levels++;
    end
    return levels;
  endfunction

  // rows carry an inverted sign bit, and this constant takes the bias back
  function automatic logic [63:0] row_offset(input int digits);
    logic [63:0] offset;
    offset = '0;
    for (int j = 0; j < digits; j++) begin
      offset = offset - (64'd1 << (17 + 2 * j));
    end
    return offset;
  endfunction

  // one, two and negate per radix-4 digit, digit j in bits [3j +: 3]
  function automatic logic [CONTROL_BITS-1:0] booth_controls(input logic signed [COEFFICIENT_BITS-1:0] value);
    logic [CONTROL_BITS-1:0] controls;
    logic [COEFFICIENT_BITS:0] bits;
    int digit;
    bits = {value, 1'b0};
    controls = '0;
    for (int j = 0; j < DIGITS; j++) begin
      digit = int'(bits[2 * j]) + int'(bits[2 * j + 1]) - 2 * int'(bits[2 * j + 2]);
      controls[3 * j] = digit == 1 || digit == -1;
      controls[3 * j + 1] = digit == 2 || digit == -2;
      controls[3 * j + 2] = digit < 0;
    end
    return controls;
  endfunction

  // pairs of IFFT outputs become state words
  sample_t     lower_sample;
  logic [4:0]  write_frame;
  logic        write_enable [2];
  logic [5:0]  write_address;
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

  // frame schedule, started at output 3 of each IFFT frame, which the IFFT
  // always completes. This leaves two cycles from a word's write to its first
  // read, because the macro model makes a read within one period of the write
  // unknown, and on a 1 ps grid the period alternates between 888 and 889 ps.
  logic       trigger;
  logic [3:0] frame_count;
  logic [3:0] count_next;

  assign trigger = transform_valid && transform_index == 3'd3;

  always_comb begin
    if (transform_first) begin
      count_next = 4'd1;
    end else if (frame_count < 4'(DEPTH)) begin
      count_next = frame_count + 4'd1;
    end else begin
      count_next = frame_count;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      frame_count <= 4'd0;
    end else if (trigger) begin
      frame_count <= count_next;
    end
  end

  // control travels with the data, one stage a cycle: stage s shows
  // step g of a frame s cycles after stage 0 does
  logic       control_active [STAGES];
  logic [2:0] control_step [STAGES];
  logic       control_first [STAGES];
  logic       control_odd [STAGES];
  logic       control_parity [STAGES];
  logic [3:0] control_count [STAGES];
  logic [4:0] schedule_frame;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      control_active[0] <= 1'b0;
      control_step[0] <= 3'd0;
    end else if (trigger) begin
      control_active[0] <= 1'b1;
      control_step[0] <= 3'd0;
    end else if (control_active[0]) begin
      control_step[0] <= control_step[0] + 3'd1;
      if (control_step[0] == 3'd7) begin
        control_active[0] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (trigger) begin
      control_first[0] <= transform_first;
      control_odd[0] <= transform_odd;
      control_count[0] <= count_next;
      control_parity[0] <= write_frame[0] ^ 1'(RECENT % 2);
      schedule_frame <= write_frame;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      for (int s = 1; s < STAGES; s++) begin
        control_active[s] <= 1'b0;
      end
    end else begin
      for (int s = 1; s < STAGES; s++) begin
        control_active[s] <= control_active[s - 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 1; s < STAGES; s++) begin
      control_step[s] <= control_step[s - 1];
      control_first[s] <= control_first[s - 1];
      control_odd[s] <= control_odd[s - 1];
      control_parity[s] <= control_parity[s - 1];
      control_count[s] <= control_count[s - 1];
    end
  end

  // macro reads: at step g section g mod 4 reads half g / 4 of its frames.
  // Macro m holds the frame of lag BASE + (parity ^ m).
  logic [1:0] read_section;
  logic [3:0] read_base;
  logic [3:0] read_lag [2];
  logic [4:0] read_frame [2];
  logic       read_enable [2];
  logic [5:0] read_address [2];

  assign read_section = control_step[0][1:0];
  assign read_base = 4'(RECENT) + 4'd6 - {1'b0, read_section, 1'b0};

  always_comb begin
    for (int m = 0; m < 2; m++) begin
      read_lag[m] = read_base + {3'd0, control_parity[0] ^ 1'(m)};
      read_frame[m] = schedule_frame - {1'b0, read_lag[m]};
    end
  end

  always_ff @(posedge clk) begin
    for (int m = 0; m < 2; m++) begin
      read_address[m] <= {read_frame[m][4:1], control_odd[0], control_step[0][2]};
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_enable[0] <= 1'b0;
      read_enable[1] <= 1'b0;
    end else begin
      for (int m = 0; m < 2; m++) begin
        read_enable[m] <= control_active[0] && read_lag[m] < 4'(DEPTH) && read_lag[m] < control_count[0];
      end
    end
  end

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

  // Above 32 taps the newest RECENT frames come from a delay line that moves
  // every cycle without an enable. Frames of a run arrive back to back, and
  // the frame count masks whatever older words the line still holds.
  localparam int LINE = RECENT > 0 ? 8 * RECENT + 6 : 1;

  logic [31:0] line [LINE];

  generate
    if (RECENT > 0) begin : g_line
      always_ff @(posedge clk) begin
        line[0] <= transform_sample;
        for (int i = 1; i < LINE; i++) begin
          line[i] <= line[i - 1];
        end
      end
    end
  endgenerate

  // Position k adds its products into a carry-save chain one cycle after
  // position k - 1, with the rounding constant at the start. Positions 0 to 3
  // take the macro words, position 4 the frames in flops.
  sum_t chain_sum [6];
  sum_t chain_carry [6];

  assign chain_sum[0] = sum_t'(1 <<< (COEFFICIENT_FRACTION - 1));
  assign chain_carry[0] = '0;

  generate
    for (genvar k = 0; k < 5; k++) begin : g_position
      localparam int BASE = k < 4 ? section_base(k) : 0;
      localparam int LAGS = k == 4 ? RECENT : (DEPTH - BASE >= 2 ? 2 : (DEPTH > BASE ? DEPTH - BASE : 0));

      if (LAGS == 0) begin : g_absent
        assign chain_sum[k + 1] = chain_sum[k];
        assign chain_carry[k + 1] = chain_carry[k];
      end else begin : g_present
        localparam int LARGEST = largest_coefficient(BASE, LAGS);
        localparam int USED_DIGITS = digits_needed(LARGEST);
        localparam int ROWS = LAGS * (USED_DIGITS + 1) + 3;
        localparam int LEVELS = level_count(ROWS);
        localparam sum_t OFFSET = sum_t'(LAGS) * sum_t'(row_offset(USED_DIGITS));

        sum_t tree [LEVELS + 1][ROWS];
        sum_t partial_sum;
        sum_t partial_carry;

        assign tree[0][0] = chain_sum[k];
        assign tree[0][1] = chain_carry[k];
        assign tree[0][2] = OFFSET;

        for (genvar m = 0; m < LAGS; m++) begin : g_lane
          localparam int LANE_BASE = k == 4 ? m : BASE;

          logic [CONTROL_BITS-1:0] table_entry [8];
          logic                    other;
          logic [3:0]              lag;
          logic [15:0]             operand;
          logic [CONTROL_BITS-1:0] controls;
          logic [17:0]             row [USED_DIGITS];

          // entry {o, d} holds the digits of h[4 (LANE_BASE + o) + d]
          for (genvar e = 0; e < 8; e++) begin : g_entry
            assign table_entry[e] = booth_controls(coefficient(TAPS, 4 * (LANE_BASE + e / 4) + e % 4));
          end

          // a word is read once and its four components taken one a cycle
          if (k == 4) begin : g_flops
            logic [15:0] candidate [18];
            logic [3:0]  position;
            logic [17:0] pick;

            // column 4 a + u / 2 of lag m is line word 8 m + 9 + u - u / 2 - 4 a,
            // and its half is picked one-hot a cycle ahead to spare the step its fanout
            for (genvar j = 0; j < 9; j++) begin : g_candidate
              assign candidate[2 * j] = line[8 * m + 5 + j][15:0];
              assign candidate[2 * j + 1] = line[8 * m + 5 + j][31:16];
            end

            assign other = 1'b0;
            assign position = 4'd4 + {1'b0, control_step[5]} - {2'd0, control_step[5][2:1]} - {control_odd[5], 2'd0};

            always_ff @(posedge clk) begin
              pick <= 18'd1 << {position, control_step[5][0]};
            end

            always_ff @(posedge clk) begin
              logic [15:0] selected;
              selected = '0;
              for (int j = 0; j < 18; j++) begin
                selected = selected | ({16{pick[j]}} & candidate[j]);
              end
              operand <= selected;
            end
          end else begin : g_macro
            logic [63:0] source;
            logic [47:0] hold;

            // a lone lag is read from whichever macro holds its frame
            if (LAGS == 2) begin : g_fixed
              assign source = read_data[m];
              assign other = control_parity[k + 2] ^ 1'(m);
            end else begin : g_selected
              assign source = control_parity[k + 2] ? read_data[1] : read_data[0];
              assign other = 1'b0;
            end

            always_ff @(posedge clk) begin
              if (control_step[k + 2][1:0] == 2'd0) begin
                operand <= source[15:0];
                hold <= source[63:16];
              end else begin
                operand <= hold[15:0];
                hold <= {16'd0, hold[47:16]};
              end
            end
          end

          assign lag = 4'(LANE_BASE) + {3'd0, other};

          always_ff @(posedge clk) begin
            if (control_active[k + 2] && lag < control_count[k + 2]) begin
              controls <= table_entry[{other, control_step[k + 2][2:1]}];
            end else begin
              controls <= '0;
            end
          end

          // radix-4 rows with an inverted sign bit, and each negate bit placed
          // in the free low bits of the next row
          for (genvar j = 0; j < USED_DIGITS; j++) begin : g_row
            logic [17:0] magnitude;

            assign magnitude = ({18{controls[3 * j]}} & {{2{operand[15]}}, operand}) | ({18{controls[3 * j + 1]}} & {operand[15], operand, 1'b0});
            assign row[j] = magnitude ^ {18{controls[3 * j + 2]}};

            if (j == 0) begin : g_first
              assign tree[0][3 + m * (USED_DIGITS + 1)] = sum_t'({~row[0][17], row[0][16:0]});
            end else begin : g_next
              assign tree[0][3 + m * (USED_DIGITS + 1) + j] = sum_t'({~row[j][17], row[j][16:0], 1'b0, controls[3 * j - 1]}) << (2 * j - 2);
            end
          end

          assign tree[0][3 + m * (USED_DIGITS + 1) + USED_DIGITS] = sum_t'(controls[3 * USED_DIGITS - 1]) << (2 * USED_DIGITS - 2);
        end

        // full adders, three rows into two at each level
        for (genvar l = 0; l < LEVELS; l++) begin : g_level
          localparam int INPUTS = rows_at_level(ROWS, l);

          for (genvar g = 0; g < INPUTS / 3; g++) begin : g_adder
            sum_t a;
            sum_t b;
            sum_t c;

            assign a = tree[l][3 * g];
            assign b = tree[l][3 * g + 1];
            assign c = tree[l][3 * g + 2];
            assign tree[l + 1][2 * g] = a ^ b ^ c;
            assign tree[l + 1][2 * g + 1] = ((a & b) | (a & c) | (b & c)) << 1;
          end

          for (genvar g = 0; g < INPUTS % 3; g++) begin : g_pass
            assign tree[l + 1][2 * (INPUTS / 3) + g] = tree[l][3 * (INPUTS / 3) + g];
          end
        end

        always_ff @(posedge clk) begin
          partial_sum <= tree[LEVELS][0];
          partial_carry <= tree[LEVELS][1];
        end

        assign chain_sum[k + 1] = partial_sum;
        assign chain_carry[k + 1] = partial_carry;
      end
    end
  endgenerate

  // one carry-propagate add at the end of the chain
  sum_t chain_end;

  always_ff @(posedge clk) begin
    chain_end <= chain_sum[5] + chain_carry[5];
  end

  // the chain holds the rounding constant, so only saturate to Q1.15
  logic signed [15:0] limited;

  always_comb begin
    if (chain_end[SUM_BITS-1:28] != {(SUM_BITS - 28){chain_end[SUM_BITS-1]}}) begin
      limited = chain_end[SUM_BITS-1] ? 16'sh8000 : 16'sh7fff;
    end else begin
      limited = chain_end[28:13];
    end
  end

  // I at even steps, Q at odd steps, so a sample leaves every two cycles
  logic [15:0] held_i;
  logic        frame_last;
  logic        output_last;

  always_ff @(posedge clk) begin
    if (transform_valid && transform_index == 3'd7) begin
      frame_last <= transform_last;
    end
    if (control_active[END_STAGE] && control_step[END_STAGE] == 3'd0) begin
      output_last <= frame_last;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      wideband_valid <= 1'b0;
    end else begin
      wideband_valid <= control_active[END_STAGE] && control_step[END_STAGE][0];
    end
  end

  always_ff @(posedge clk) begin
    if (control_step[END_STAGE][0]) begin
      wideband_sample <= {limited, held_i};
      wideband_first <= control_first[END_STAGE] && control_step[END_STAGE] == 3'd1;
      wideband_last <= output_last && control_step[END_STAGE] == 3'd7;
    end else begin
      held_i <= limited;
    end
  end

endmodule

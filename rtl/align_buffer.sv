module align_buffer (
  input  logic             clk_pkt,
  input  logic             packet_reset_n,
  input  logic [2:0]       write_channel,
  input  logic [1:0]       write_enable,
  input  logic [1:0][6:0]  write_address,
  input  logic [1:0]       write_half,
  input  logic [1:0][31:0] write_sample,

  input  logic             clk_core,
  input  logic             core_reset_n,
  input  logic             buffer_read,
  input  logic [2:0]       buffer_channel,
  input  logic [8:0]       buffer_index,
  output logic [31:0]      buffer_sample
);

  localparam int CHANNELS = 8;

  // per-channel write registers
  logic [CHANNELS-1:0][1:0]       bank_write;
  logic [CHANNELS-1:0][1:0][6:0]  bank_write_address;
  logic [CHANNELS-1:0][1:0][63:0] bank_write_data;
  logic [CHANNELS-1:0][1:0][63:0] bank_write_mask;

  for (genvar c = 0; c < CHANNELS; c++) begin : write_channels
    for (genvar b = 0; b < 2; b++) begin : banks
      always_ff @(posedge clk_pkt) begin
        if (!packet_reset_n) begin
          bank_write[c][b] <= 1'b0;
        end else begin
          bank_write[c][b] <= write_enable[b] & (write_channel == 3'(c));
        end
      end

      always_ff @(posedge clk_pkt) begin
        if (write_enable[b] && write_channel == 3'(c)) begin
          bank_write_address[c][b] <= write_address[b];
          bank_write_data[c][b] <= {write_sample[b], write_sample[b]};
          bank_write_mask[c][b] <= write_half[b] ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}};
        end
      end
    end
  end

  // per-channel read registers
  logic [CHANNELS-1:0][1:0]       bank_read;
  logic [CHANNELS-1:0][1:0]       bank_read_pass;
  logic [CHANNELS-1:0][6:0]       bank_read_address;
  logic [CHANNELS-1:0]            bank_read_half;
  logic [CHANNELS-1:0]            bank_read_bank;
  logic [CHANNELS-1:0][3:0]       repeat_schedule;
  logic [CHANNELS-1:0]            read_taken;
  logic [CHANNELS-1:0]            read_bank;
  logic [CHANNELS-1:0]            read_half;
  logic [CHANNELS-1:0][1:0]       read_pass;
  logic [CHANNELS-1:0][1:0][63:0] bank_read_data;

  // A write from the packet side to the other half of the word being read
  // spoils the whole read. One index can still be written into R's word
  // (R + 2 or R + 510), and only once, so every word is read three times,
  // two cycles apart, and the three copies are voted bit by bit.
  for (genvar c = 0; c < CHANNELS; c++) begin : read_channels
    logic requested;
    logic repeated;

    assign requested = buffer_read & (buffer_channel == 3'(c));
    assign repeated = repeat_schedule[c][0];

    always_ff @(posedge clk_core) begin
      if (!core_reset_n) begin
        bank_read[c] <= '0;
        bank_read_pass[c] <= '0;
        repeat_schedule[c] <= '0;
      end else begin
        bank_read[c][0] <= (requested & ~buffer_index[0]) | (repeated & ~bank_read_bank[c]);
        bank_read[c][1] <= (requested & buffer_index[0]) | (repeated & bank_read_bank[c]);
        if (requested) begin
          bank_read_pass[c] <= 2'd0;
          repeat_schedule[c] <= 4'b1010;
        end else begin
          bank_read_pass[c] <= repeat_schedule[c][2] ? 2'd1 : 2'd2;
          repeat_schedule[c] <= {1'b0, repeat_schedule[c][3:1]};
        end
      end
    end

    always_ff @(posedge clk_core) begin
      if (requested) begin
        bank_read_address[c] <= buffer_index[8:2];
        bank_read_half[c] <= buffer_index[1];
        bank_read_bank[c] <= buffer_index[0];
      end
    end
  end

  sram_2c_128x64 u_bank0_ch0 (
    .write_clk     (clk_pkt),
    .write_enable  (bank_write[0][0]),
    .write_address (bank_write_address[0][0]),
    .write_data    (bank_write_data[0][0]),
    .write_mask    (bank_write_mask[0][0]),
    .read_clk      (clk_core),
    .read_enable   (bank_read[0][0]),
    .read_address  (bank_read_address[0]),
    .read_data     (bank_read_data[0][0])
  );

  sram_2c_128x64 u_bank1_ch0 (
    .write_clk     (clk_pkt),
    .write_enable  (bank_write[0][1]),
    .write_address (bank_write_address[0][1]),
    .write_data    (bank_write_data[0][1]),
    .write_mask    (bank_write_mask[0][1]),
    .read_clk      (clk_core),
    .read_enable   (bank_read[0][1]),
    .read_address  (bank_read_address[0]),
    .read_data     (bank_read_data[0][1])
  );

  sram_2c_128x64 u_bank0_ch1 (
    .write_clk     (clk_pkt),
    .write_enable  (bank_write[1][0]),
    .write_address (bank_write_address[1][0]),
    .write_data    (bank_write_data[1][0]),
    .write_mask    (bank_write_mask[1][0]),
    .read_clk      (clk_core),
    .read_enable   (bank_read[1][0]),
    .read_address  (bank_read_address[1]),
    .read_data     (bank_read_data[1][0])
  );

  sram_2c_128x64 u_bank1_ch1 (
    .write_clk     (clk_pkt),
    .write_enable  (bank_write[1][1]),
    .write_address (bank_write_address[1][1]),
    .write_data    (bank_write_data[1][1]),
    .write_mask    (bank_write_mask[1][1]),
    .read_clk      (clk_core),
    .read_enable   (bank_read[1][1]),
    .read_address  (bank_read_address[1]),
    .read_data     (bank_read_data[1][1])
  );

  sram_2c_128x64 u_bank0_ch2 (
    .write_clk     (clk_pkt),
    .write_enable  (bank_write[2][0]),
    .write_address (bank_write_address[2][0]),
    .write_data    (bank_write_data[2][0]),
    .write_mask    (bank_write_mask[2][0]),
    .read_clk      (clk_core),
    .read_enable   (bank_read[2][0]),
    .read_address  (bank_read_address[2]),
    .read_data     (bank_read_data[2][0])
  );

  sram_2c_128x64 u_bank1_ch2 (
    .write_clk     (clk_pkt),
    .write_enable  (bank_write[2][1]),
    .write_address (bank_write_address[2][1]),
    .write_data    (bank_write_data[2][1]),
    .write_mask    (bank_write_mask[2][1]),
    .read_clk      (clk_core),
    .read_enable   (bank_read[2][1]),
    .read_address  (bank_read_address[2]),
    .read_data     (bank_read_data[2][1])
  );

  sram_2c_128x64 u_bank0_ch3 (
    .write_clk     (clk_pkt),
    .write_enable  (bank_write[3][0]),
    .write_address (bank_write_address[3][0]),
    .write_data    (bank_write_data[3][0]),
    .write_mask    (bank_write_mask[3][0]),
    .read_clk      (clk_core),
    .read_enable   (bank_read[3][0]),
    .read_address  (bank_read_address[3]),
    .read_data     (bank_read_data[3][0])
  );

  sram_2c_128x64 u_bank1_ch3 (
    .write_clk     (clk_pkt),
    .write_enable  (bank_write[3][1]),
    .write_address (bank_write_address[3][1]),
    .write_data    (bank_write_data[3][1]),
    .write_mask    (bank_write_mask[3][1]),
    .read_clk      (clk_core),
    .read_enable   (bank_read[3][1]),
    .read_address  (bank_read_address[3]),
    .read_data     (bank_read_data[3][1])
  );

  sram_2c_128x64 u_bank0_ch4 (
    .write_clk     (clk_pkt),
    .write_enable  (bank_write[4][0]),
    .write_address (bank_write_address[4][0]),
    .write_data    (bank_write_data[4][0]),
    .write_mask    (bank_write_mask[4][0]),
    .read_clk      (clk_core),
    .read_enable   (bank_read[4][0]),
    .read_address  (bank_read_address[4]),
    .read_data     (bank_read_data[4][0])
  );

  sram_2c_128x64 u_bank1_ch4 (
    .write_clk     (clk_pkt),
    .write_enable  (bank_write[4][1]),
    .write_address (bank_write_address[4][1]),
    .write_data    (bank_write_data[4][1]),
    .write_mask    (bank_write_mask[4][1]),
    .read_clk      (clk_core),
    .read_enable   (bank_read[4][1]),
    .read_address  (bank_read_address[4]),
    .read_data     (bank_read_data[4][1])
  );

  sram_2c_128x64 u_bank0_ch5 (
    .write_clk     (clk_pkt),
    .write_enable  (bank_write[5][0]),
    .write_address (bank_write_address[5][0]),
    .write_data    (bank_write_data[5][0]),
    .write_mask    (bank_write_mask[5][0]),
    .read_clk      (clk_core),
    .read_enable   (bank_read[5][0]),
    .read_address  (bank_read_address[5]),
    .read_data     (bank_read_data[5][0])
  );

  sram_2c_128x64 u_bank1_ch5 (
    .write_clk     (clk_pkt),
    .write_enable  (bank_write[5][1]),
    .write_address (bank_write_address[5][1]),
    .write_data    (bank_write_data[5][1]),
    .write_mask    (bank_write_mask[5][1]),
    .read_clk      (clk_core),
    .read_enable   (bank_read[5][1]),
    .read_address  (bank_read_address[5]),
    .read_data     (bank_read_data[5][1])
  );

  sram_2c_128x64 u_bank0_ch6 (
    .write_clk     (clk_pkt),
    .write_enable  (bank_write[6][0]),
    .write_address (bank_write_address[6][0]),
    .write_data    (bank_write_data[6][0]),
    .write_mask    (bank_write_mask[6][0]),
    .read_clk      (clk_core),
    .read_enable   (bank_read[6][0]),
    .read_address  (bank_read_address[6]),
    .read_data     (bank_read_data[6][0])
  );

  sram_2c_128x64 u_bank1_ch6 (
    .write_clk     (clk_pkt),
    .write_enable  (bank_write[6][1]),
    .write_address (bank_write_address[6][1]),
    .write_data    (bank_write_data[6][1]),
    .write_mask    (bank_write_mask[6][1]),
    .read_clk      (clk_core),
    .read_enable   (bank_read[6][1]),
    .read_address  (bank_read_address[6]),
    .read_data     (bank_read_data[6][1])
  );

  sram_2c_128x64 u_bank0_ch7 (
    .write_clk     (clk_pkt),
    .write_enable  (bank_write[7][0]),
    .write_address (bank_write_address[7][0]),
    .write_data    (bank_write_data[7][0]),
    .write_mask    (bank_write_mask[7][0]),
    .read_clk      (clk_core),
    .read_enable   (bank_read[7][0]),
    .read_address  (bank_read_address[7]),
    .read_data     (bank_read_data[7][0])
  );

  sram_2c_128x64 u_bank1_ch7 (
    .write_clk     (clk_pkt),
    .write_enable  (bank_write[7][1]),
    .write_address (bank_write_address[7][1]),
    .write_data    (bank_write_data[7][1]),
    .write_mask    (bank_write_mask[7][1]),
    .read_clk      (clk_core),
    .read_enable   (bank_read[7][1]),
    .read_address  (bank_read_address[7]),
    .read_data     (bank_read_data[7][1])
  );

  // bank and half select, then the vote
  logic [CHANNELS-1:0][31:0] picked;
  logic [CHANNELS-1:0][31:0] second;
  logic [2:0]                channel_delayed [7];

  for (genvar c = 0; c < CHANNELS; c++) begin : pick_channels
    logic [31:0] returned;

    always_ff @(posedge clk_core) begin
      read_taken[c] <= |bank_read[c];
      read_bank[c] <= bank_read[c][1];
      read_half[c] <= bank_read_half[c];
      read_pass[c] <= bank_read_pass[c];
    end

    always_comb begin
      case ({read_bank[c], read_half[c]})
        2'b00: returned = bank_read_data[c][0][31:0];
        2'b01: returned = bank_read_data[c][0][63:32];
        2'b10: returned = bank_read_data[c][1][31:0];
        default: returned = bank_read_data[c][1][63:32];
      endcase
    end

    always_ff @(posedge clk_core) begin
      if (read_taken[c]) begin
        case (read_pass[c])
          2'd0: picked[c] <= returned;
          2'd1: second[c] <= returned;
          default: picked[c] <= (picked[c] & second[c]) | (picked[c] & returned) | (second[c] & returned);
        endcase
      end
    end
  end

  // channel select
  always_ff @(posedge clk_core) begin
    channel_delayed[0] <= buffer_channel;
    for (int k = 1; k < 7; k++) begin
      channel_delayed[k] <= channel_delayed[k-1];
    end
    buffer_sample <= picked[channel_delayed[6]];
  end

endmodule

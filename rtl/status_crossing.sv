module status_crossing #(
  parameter int WIDTH = 16
) (
  input  logic             source_clk,
  input  logic             source_reset_n,
  input  logic [WIDTH-1:0] source_status,

  input  logic             ring_clk,
  input  logic             ring_reset_n,
  output logic [WIDTH-1:0] mirror
);

  localparam int WORDS = (WIDTH + 15) / 16;
  localparam int INDEX_BITS = WORDS > 1 ? $clog2(WORDS) : 1;

  logic [16*WORDS-1:0]   source_words;
  logic                  word_arrived;
  logic [INDEX_BITS-1:0] next_index;
  logic [INDEX_BITS-1:0] sent_index;
  logic [15:0]           sent_word;
  logic                  request;
  logic                  acknowledge_synced;
  logic                  request_synced;
  logic                  seen;

  assign source_words = {{(16 * WORDS - WIDTH){1'b0}}, source_status};

  // source side sends one word at a time, the next as soon as the last is acknowledged
  synchronizer #(
    .WIDTH  (1),
    .STAGES (2)
  ) acknowledge_sync (
    .clk (source_clk),
    .d   (seen),
    .q   (acknowledge_synced)
  );

  always_ff @(posedge source_clk) begin
    if (!source_reset_n) begin
      next_index <= '0;
      sent_index <= '0;
      sent_word <= 16'd0;
      request <= 1'b0;
    end else if (request == acknowledge_synced) begin
      sent_index <= next_index;
      sent_word <= source_words[16 * next_index +: 16];
      request <= ~request;
      if (next_index == INDEX_BITS'(WORDS - 1)) begin
        next_index <= '0;
      end else begin
        next_index <= next_index + 1'b1;
      end
    end
  end

  // ring side writes the word into its place on each toggle, and in reset lets the toggle pass
  synchronizer #(
    .WIDTH  (1),
    .STAGES (2)
  ) request_sync (
    .clk (ring_clk),
    .d   (request),
    .q   (request_synced)
  );

  always_ff @(posedge ring_clk) begin
    seen <= request_synced;
  end

  assign word_arrived = ring_reset_n && request_synced != seen;

  for (genvar index = 0; index < WORDS; index++) begin : words
    localparam int LOW = 16 * index;
    localparam int SIZE = WIDTH - LOW < 16 ? WIDTH - LOW : 16;

    always_ff @(posedge ring_clk) begin
      if (!ring_reset_n) begin
        mirror[LOW +: SIZE] <= '0;
      end else if (word_arrived && sent_index == INDEX_BITS'(index)) begin
        mirror[LOW +: SIZE] <= sent_word[SIZE-1:0];
      end
    end
  end

endmodule

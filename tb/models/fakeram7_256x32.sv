module fakeram7_256x32 (
  output logic [31:0] rd_out,
  input  logic [31:0] wd_in,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic        ce_in,
  input  logic        clk
);

  localparam int WORDS = 256;

  logic [31:0] memory [WORDS];
  logic        write_known;
  logic        write_maybe;

  // a write replaces the whole word, unlike the kit model which ORs it in
  always @(posedge clk) begin
    write_known = ce_in === 1'b1 && we_in === 1'b1 && ^addr_in !== 1'bx;
    write_maybe = ce_in !== 1'b0 && we_in !== 1'b0;

    if (write_known) begin
      memory[addr_in] = wd_in;
    end else if (write_maybe) begin
      for (int word = 0; word < WORDS; word++) begin
        memory[word] = 'x;
      end
    end

    if (ce_in === 1'b1 && we_in === 1'b0 && ^addr_in !== 1'bx) begin
      rd_out <= memory[addr_in];
    end else begin
      rd_out <= 'x;
    end
  end

endmodule

module axis_source (
  input  logic         clk,
  input  logic         measuring,
  output logic [63:0]  tdata,
  output logic [7:0]   tkeep,
  output logic [127:0] tuser,
  output logic         tlast,
  output logic         tvalid,
  input  logic         tready,
  output int           accepted,
  output int           measured_samples
);

  localparam int DEPTH = 65536;

  logic [239:0] beats [DEPTH];
  logic [31:0]  sizes [8];
  string        test;
  int           count;
  int           index;
  int           cycle;

  initial begin
    tvalid = 1'b0;
    tdata = '0;
    tkeep = '0;
    tuser = '0;
    tlast = 1'b0;
    accepted = 0;
    measured_samples = 0;
    index = 0;
    cycle = 0;
    count = 0;
    if ($value$plusargs("test=%s", test)) begin
      $readmemh({"tests/cases/", test, "/sizes.hex"}, sizes);
      count = int'(sizes[0]);
      if (count > DEPTH) begin
        $display("BENCH FAIL ingress file holds %0d beats, more than %0d", count, DEPTH);
        $finish;
      end
      if (count > 0) begin
        $readmemh({"tests/cases/", test, "/ingress.hex"}, beats, 0, count - 1);
      end
    end
  end

  // a beat is offered from its scheduled clk_pkt edge on and held until taken
  always @(posedge clk) begin
    int next;
    next = index;
    if (tvalid && tready) begin
      accepted <= accepted + 1;
      if (measuring) begin
        measured_samples <= measured_samples + (tkeep[4] ? 2 : 1);
      end
      next = index + 1;
    end
    index <= next;
    cycle <= cycle + 1;
    if (next < count && int'(beats[next][239:208]) <= cycle + 1) begin
      tvalid <= 1'b1;
      tlast <= beats[next][200];
      tkeep <= beats[next][199:192];
      tuser <= beats[next][191:64];
      tdata <= beats[next][63:0];
    end else begin
      tvalid <= 1'b0;
      tlast <= 1'b0;
      tkeep <= '0;
      tuser <= '0;
      tdata <= '0;
    end
  end

endmodule

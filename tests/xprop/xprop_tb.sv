`timescale 1ns/1ps

module xprop_tb;

  localparam realtime CORE_HALF = 0.4444;
  localparam realtime PACKET_HALF = 0.64;
  localparam realtime RING_HALF = 5.0;

  logic          clk_core;
  logic          clk_pkt;
  logic          clk_ring;
  logic          clk_shift;
  logic          rst_core_n;
  logic          rst_pkt_n;
  logic          rst_ring_n;
  logic [63:0]   ing_tdata;
  logic [7:0]    ing_tkeep;
  logic [127:0]  ing_tuser;
  logic          ing_tlast;
  logic          ing_tvalid;
  logic          ing_tready;
  logic [63:0]   egr_tdata;
  logic [95:0]   egr_tuser;
  logic          egr_tlast;
  logic          egr_tvalid;
  logic          egr_tready;
  logic [15:0]   ring_in_data;
  logic          ring_in_frame;
  logic          ring_in_valid;
  logic [6:0]    ring_node_id;
  logic [15:0]   ring_out_data;
  logic          ring_out_frame;
  logic          ring_out_valid;
  logic          test_mode;
  logic          scan_en;
  logic [63:0]   scan_in;
  logic [63:0]   scan_out;

  logic          check_core;
  logic          check_packet;
  logic          check_ring;
  int            unknown_core;
  int            unknown_packet;
  int            unknown_ring;
  int            checked;

  recombiner dut (.*);

  initial begin
    clk_core = 1'b0;
    forever #(CORE_HALF) clk_core = ~clk_core;
  end

  initial begin
    clk_pkt = 1'b0;
    #(0.21);
    forever #(PACKET_HALF) clk_pkt = ~clk_pkt;
  end

  initial begin
    clk_ring = 1'b0;
    #(1.3);
    forever #(RING_HALF) clk_ring = ~clk_ring;
  end

  // control outputs, sampled on their own clock
  always @(posedge clk_core) begin
    if (check_core) begin
      checked++;
      if ((^{egr_tvalid, egr_tlast}) === 1'bx) begin
        unknown_core++;
        if (unknown_core <= 5) begin
          $display("unknown egress control at %0.3f ns: tvalid %b tlast %b", $realtime, egr_tvalid, egr_tlast);
        end
      end
    end
  end

  always @(posedge clk_pkt) begin
    if (check_packet && (^ing_tready) === 1'bx) begin
      unknown_packet++;
      if (unknown_packet <= 5) begin
        $display("unknown ing_tready at %0.3f ns", $realtime);
      end
    end
  end

  always @(posedge clk_ring) begin
    if (check_ring && (^{ring_out_valid, ring_out_frame}) === 1'bx) begin
      unknown_ring++;
      if (unknown_ring <= 5) begin
        $display("unknown ring control at %0.3f ns: valid %b frame %b", $realtime, ring_out_valid, ring_out_frame);
      end
    end
  end

  // one ring frame, header then data
  task automatic ring_frame(input logic [15:0] header, input logic [15:0] data);
    @(negedge clk_ring);
    ring_in_valid = 1'b1;
    ring_in_frame = 1'b1;
    ring_in_data = header;
    @(negedge clk_ring);
    ring_in_frame = 1'b0;
    ring_in_data = data;
    @(negedge clk_ring);
    ring_in_valid = 1'b0;
    ring_in_data = 16'd0;
  endtask

  initial begin
    check_core = 1'b0;
    check_packet = 1'b0;
    check_ring = 1'b0;
    unknown_core = 0;
    unknown_packet = 0;
    unknown_ring = 0;
    checked = 0;
    clk_shift = 1'b0;
    rst_core_n = 1'b0;
    rst_pkt_n = 1'b0;
    rst_ring_n = 1'b0;
    ing_tdata = 64'd0;
    ing_tkeep = 8'hFF;
    ing_tuser = 128'd0;
    ing_tlast = 1'b0;
    ing_tvalid = 1'b0;
    egr_tready = 1'b1;
    ring_in_data = 16'd0;
    ring_in_frame = 1'b0;
    ring_in_valid = 1'b0;
    ring_node_id = 7'h15;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 64'd0;

    // checking starts while every domain is still in reset, once the synchronous resets have acted
    #(60.0);
    check_core = 1'b1;
    check_packet = 1'b1;
    check_ring = 1'b1;
    #(40.0);
    rst_ring_n = 1'b1;
    rst_pkt_n = 1'b1;
    rst_core_n = 1'b1;
    #(30.0);

    // enable the block and let it idle with an empty ingress
    ring_frame({1'b1, 7'h15, 2'd0, 6'h02}, 16'h0001);
    ring_frame({1'b0, 7'h15, 2'd0, 6'h00}, 16'h0000);
    #(1000.0);

    // each domain reset alone
    rst_core_n = 1'b0;
    #(40.0);
    rst_core_n = 1'b1;
    #(400.0);
    rst_pkt_n = 1'b0;
    #(40.0);
    rst_pkt_n = 1'b1;
    #(400.0);
    rst_ring_n = 1'b0;
    #(40.0);
    rst_ring_n = 1'b1;
    #(400.0);

    if (checked == 0) begin
      $display("FAIL xprop: nothing was checked");
    end else if (unknown_core + unknown_packet + unknown_ring == 0) begin
      $display("PASS xprop: %0d core cycles checked", checked);
    end else begin
      $display("FAIL xprop: unknown control outputs in %0d core, %0d packet and %0d ring cycles",
               unknown_core, unknown_packet, unknown_ring);
    end
    $finish;
  end

endmodule

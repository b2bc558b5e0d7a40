`timescale 1ns/1fs

module occ_tb;

  localparam realtime CORE_HALF = 0.444444;
  localparam realtime PACKET_HALF = 0.64;
  localparam realtime SHIFT_HALF = 5.0;

  logic       clk_core;
  logic       clk_pkt;
  logic       clk_shift;
  logic       test_mode;
  logic       scan_en;
  logic       scan_in;
  logic       scan_out;
  logic [1:0] pulse_count_core;
  logic [1:0] pulse_count_packet;
  logic       clk_core_out;
  logic       clk_pkt_out;
  logic       checking;
  string      target;
  int         seed;
  int         errors;
  logic [3:0] previous;

  // free-running fast clocks with their own start phases
  initial begin
    clk_core = 1'b0;
    #(0.137);
    forever #(CORE_HALF) clk_core = ~clk_core;
  end

  initial begin
    clk_pkt = 1'b0;
    #(0.311);
    forever #(PACKET_HALF) clk_pkt = ~clk_pkt;
  end

  clock_control_chain chain (
    .clk                (clk_shift),
    .test_mode          (test_mode),
    .scan_en            (scan_en),
    .scan_in            (scan_in),
    .scan_out           (scan_out),
    .pulse_count_core   (pulse_count_core),
    .pulse_count_packet (pulse_count_packet)
  );

  occ occ_a (
    .fast_clk    (clk_core),
    .shift_clk   (clk_shift),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .pulse_count (pulse_count_core),
    .clk_out     (clk_core_out)
  );

  occ occ_b (
    .fast_clk    (clk_pkt),
    .shift_clk   (clk_shift),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .pulse_count (pulse_count_packet),
    .clk_out     (clk_pkt_out)
  );

  clock_monitor #(
    .NAME       ("OCC A"),
    .FAST_HALF  (CORE_HALF),
    .SHIFT_HALF (SHIFT_HALF)
  ) monitor_a (
    .clk_out   (clk_core_out),
    .shift_clk (clk_shift),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .checking  (checking)
  );

  clock_monitor #(
    .NAME       ("OCC B"),
    .FAST_HALF  (PACKET_HALF),
    .SHIFT_HALF (SHIFT_HALF)
  ) monitor_b (
    .clk_out   (clk_pkt_out),
    .shift_clk (clk_shift),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .checking  (checking)
  );

  // one shift cycle, with clk_shift low at both ends
  task automatic shift_bit(input logic value, output logic seen);
    scan_in = value;
    #(SHIFT_HALF);
    seen = scan_out;
    clk_shift = 1'b1;
    #(SHIFT_HALF);
    clk_shift = 1'b0;
  endtask

  // load both counts, then one capture window
  task automatic pattern(input logic [1:0] count_core, input logic [1:0] count_packet, input logic ring_pulse);
    logic [3:0] loaded;
    logic [3:0] unloaded;
    logic       seen;
    realtime    offset;

    loaded = {count_core, count_packet};
    #(1.0);
    scan_en = 1'b1;
    for (int bit_index = 3; bit_index >= 0; bit_index--) begin
      shift_bit(loaded[bit_index], seen);
      unloaded[bit_index] = seen;
    end
    if (pulse_count_core !== count_core || pulse_count_packet !== count_packet) begin
      errors++;
      $display("chain holds %b %b after loading %b %b", pulse_count_core, pulse_count_packet, count_core, count_packet);
    end

    // scan_en falls with clk_shift low, at an arbitrary fast-clock phase
    offset = 0.5 + ($urandom(seed) % 2000) / 1000.0;
    #(offset);
    monitor_a.open_capture();
    monitor_b.open_capture();
    scan_en = 1'b0;

    // the ring domain may take a clk_shift pulse in capture, which the OCCs must not pass
    if (ring_pulse) begin
      #(2.0);
      clk_shift = 1'b1;
      #(2.0);
      clk_shift = 1'b0;
    end

    // longest count plus five cycles of the slower fast clock, then some
    #(8.0 * 2.0 * PACKET_HALF + 3.0);
    monitor_a.close_capture(count_core);
    monitor_b.close_capture(count_packet);
    scan_en = 1'b1;
    #(2.0 * 2.0 * PACKET_HALF);

    // the chain hands back what the previous pattern loaded
    if (previous !== 4'bxxxx && unloaded !== previous) begin
      errors++;
      $display("chain unloaded %b, %b was loaded", unloaded, previous);
    end
    previous = loaded;
  endtask

  initial begin
    errors = 0;
    seed = 1;
    previous = 4'bxxxx;
    checking = 1'b0;
    clk_shift = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 1'b0;
    if (!$value$plusargs("occ=%s", target)) begin
      target = "core";
    end
    void'($value$plusargs("seed=%d", seed));

    // functional mode
    #(6.0);
    checking = 1'b1;
    #(40.0);
    if (monitor_a.functional_pulses < 40 || monitor_b.functional_pulses < 28) begin
      errors++;
      $display("functional clocks missing: %0d and %0d pulses", monitor_a.functional_pulses, monitor_b.functional_pulses);
    end

    // enter test mode, gate closes, then shift
    test_mode = 1'b1;
    #(10.0);

    for (int round = 0; round < 3; round++) begin
      for (int count = 0; count < 4; count++) begin
        if (target == "core") begin
          pattern(count[1:0], 2'd0, round[0]);
        end else begin
          pattern(2'd0, count[1:0], round[0]);
        end
      end
    end

    // leave test mode after a last capture with nothing programmed
    pattern(2'd0, 2'd0, 1'b0);
    scan_en = 1'b0;
    #(12.0);
    monitor_a.functional_pulses = 0;
    monitor_b.functional_pulses = 0;
    test_mode = 1'b0;
    #(40.0);
    if (monitor_a.functional_pulses < 40 || monitor_b.functional_pulses < 28) begin
      errors++;
      $display("functional clocks not back: %0d and %0d pulses", monitor_a.functional_pulses, monitor_b.functional_pulses);
    end

    // every shift edge reaches both outputs
    if (monitor_a.passed_shift_edges != monitor_a.shift_edges || monitor_b.passed_shift_edges != monitor_b.shift_edges) begin
      errors++;
      $display("shift edges passed: %0d of %0d and %0d of %0d", monitor_a.passed_shift_edges, monitor_a.shift_edges,
               monitor_b.passed_shift_edges, monitor_b.shift_edges);
    end

    errors += monitor_a.errors + monitor_b.errors;
    $display("%s clock: %0d shift edges, %0d errors", target, monitor_a.shift_edges, errors);
    if (errors == 0) begin
      $display("PASS occ %s", target);
    end else begin
      $display("FAIL occ %s", target);
    end
    $finish;
  end

endmodule

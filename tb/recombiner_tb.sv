module recombiner_tb;

  localparam logic [6:0] NODE_STRAP = 7'h15;
  localparam real PKT_PERIOD = 1.28;
  localparam real RING_PERIOD = 10.0;
  localparam real SHIFT_PERIOD = 10.0;
  localparam int SCRIPT_DEPTH = 4096;

  localparam logic [7:0] OP_END = 8'h00;
  localparam logic [7:0] OP_WAIT_UNTIL = 8'h01;
  localparam logic [7:0] OP_RESET = 8'h02;
  localparam logic [7:0] OP_WRITE = 8'h03;
  localparam logic [7:0] OP_READ = 8'h04;
  localparam logic [7:0] OP_WAIT_EGRESS = 8'h05;
  localparam logic [7:0] OP_MEASURE = 8'h06;
  localparam logic [7:0] OP_READY_PATTERN = 8'h07;
  localparam logic [7:0] OP_WAIT_RING = 8'h08;
  localparam logic [7:0] OP_RING_RESULT = 8'h09;
  localparam logic [7:0] OP_RELEASE_AFTER_EDGE = 8'h0A;
  localparam logic [7:0] OP_NOTE = 8'h0B;
  localparam logic [7:0] OP_CHAIN_LOAD = 8'h0C;
  localparam logic [7:0] OP_CAPTURE = 8'h0D;
  localparam logic [7:0] OP_RESET_PULSE = 8'h0E;
  localparam logic [7:0] OP_EGRESS_IDLE = 8'h0F;

  logic clk_core;
  logic clk_pkt;
  logic clk_ring;
  logic clk_shift;
  logic shift_free;
  logic shift_on;
  logic rst_core_n;
  logic rst_pkt_n;
  logic rst_ring_n;

  logic [63:0]  ing_tdata;
  logic [7:0]   ing_tkeep;
  logic [127:0] ing_tuser;
  logic         ing_tlast;
  logic         ing_tvalid;
  logic         ing_tready;

  logic [63:0]  egr_tdata;
  logic [95:0]  egr_tuser;
  logic         egr_tlast;
  logic         egr_tvalid;
  logic         egr_tready;
  logic         sink_ready;
  logic         egress_hold;
  logic         capture_ready;

  logic [15:0]  ring_in_data;
  logic         ring_in_frame;
  logic         ring_in_valid;
  logic [15:0]  ring_out_data;
  logic         ring_out_frame;
  logic         ring_out_valid;

  logic         test_mode;
  logic         scan_en;
  logic [recombiner_pkg::SCAN_CHAINS-1:0] scan_in;
  logic [recombiner_pkg::SCAN_CHAINS-1:0] scan_out;

  real          core_period;
  string        test;
  logic [31:0]  sizes [8];
  logic [127:0] script [SCRIPT_DEPTH];
  int           script_count;
  int           errors;
  real          limit_ns;

  logic         ring_request;
  logic [15:0]  ring_header;
  logic [15:0]  ring_data;
  logic [15:0]  ring_expected;
  logic [15:0]  ring_mask;
  logic         ring_answer_expected;
  logic         ring_ranged;
  logic         ring_gap;
  logic         ring_alone;
  logic         ring_rising;
  logic         ring_idle;
  int           ring_errors;

  logic         measuring;
  logic         test_quiet;
  logic         pattern_start;
  int           ingress_accepted;
  int           ingress_samples;
  int           egress_received;
  int           egress_errors;
  logic         egress_complete;
  int           egress_samples;
  int           egress_marked;
  real          egress_marked_at;

  recombiner dut (
    .clk_core       (clk_core),
    .clk_pkt        (clk_pkt),
    .clk_ring       (clk_ring),
    .clk_shift      (clk_shift),
    .rst_core_n     (rst_core_n),
    .rst_pkt_n      (rst_pkt_n),
    .rst_ring_n     (rst_ring_n),
    .ing_tdata      (ing_tdata),
    .ing_tkeep      (ing_tkeep),
    .ing_tuser      (ing_tuser),
    .ing_tlast      (ing_tlast),
    .ing_tvalid     (ing_tvalid),
    .ing_tready     (ing_tready),
    .egr_tdata      (egr_tdata),
    .egr_tuser      (egr_tuser),
    .egr_tlast      (egr_tlast),
    .egr_tvalid     (egr_tvalid),
    .egr_tready     (egr_tready),
    .ring_in_data   (ring_in_data),
    .ring_in_frame  (ring_in_frame),
    .ring_in_valid  (ring_in_valid),
    .ring_node_id   (NODE_STRAP),
    .ring_out_data  (ring_out_data),
    .ring_out_frame (ring_out_frame),
    .ring_out_valid (ring_out_valid),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  axis_source source (
    .clk              (clk_pkt),
    .measuring        (measuring),
    .tdata            (ing_tdata),
    .tkeep            (ing_tkeep),
    .tuser            (ing_tuser),
    .tlast            (ing_tlast),
    .tvalid           (ing_tvalid),
    .tready           (ing_tready),
    .accepted         (ingress_accepted),
    .measured_samples (ingress_samples)
  );

  axis_sink sink (
    .clk              (clk_core),
    .reset_n          (rst_core_n),
    .tdata            (egr_tdata),
    .tuser            (egr_tuser),
    .tlast            (egr_tlast),
    .tvalid           (egr_tvalid),
    .tready           (sink_ready),
    .active           (!test_quiet),
    .pattern_start    (pattern_start),
    .measuring        (measuring),
    .received         (egress_received),
    .errors           (egress_errors),
    .complete         (egress_complete),
    .measured_samples (egress_samples)
  );

  ring_master ring (
    .clk             (clk_ring),
    .reset_n         (rst_ring_n),
    .request         (ring_request),
    .header          (ring_header),
    .data            (ring_data),
    .expected        (ring_expected),
    .mask            (ring_mask),
    .answer_expected (ring_answer_expected),
    .ranged          (ring_ranged),
    .gap             (ring_gap),
    .alone           (ring_alone),
    .rising          (ring_rising),
    .idle            (ring_idle),
    .errors          (ring_errors),
    .ring_in_data    (ring_in_data),
    .ring_in_frame   (ring_in_frame),
    .ring_in_valid   (ring_in_valid),
    .ring_out_data   (ring_out_data),
    .ring_out_frame  (ring_out_frame),
    .ring_out_valid  (ring_out_valid)
  );

  // clocks, each edge placed from its own count so that rounding never accumulates
  task automatic run_clock(ref logic clk, input real period);
    longint half;
    half = 0;
    clk = 1'b0;
    forever begin
      half = half + 1;
      #(real'(half) * period / 2.0 - $realtime);
      clk = ~clk;
    end
  endtask

  initial begin
    core_period = 0.8889;
    if (!$value$plusargs("period_ns=%f", core_period)) begin
      core_period = 0.8889;
    end
    fork
      run_clock(clk_core, core_period);
      run_clock(clk_pkt, PKT_PERIOD);
      run_clock(clk_ring, RING_PERIOD);
      run_clock(shift_free, SHIFT_PERIOD);
    join_none
  end

  // the test clock can be held low, so that scan_en can pulse without a shift edge
  assign clk_shift = shift_free & shift_on;

  // the bench takes egr_tready from the sink, except around a capture
  assign egr_tready = egress_hold ? capture_ready : sink_ready;

  // port rules on ingress and the ring
  logic pkt_reset_before;
  logic ring_reset_before;
  logic core_released;

  int   pkt_port_errors;
  int   ring_port_errors;

  initial begin
    pkt_port_errors = 0;
    ring_port_errors = 0;
    core_released = 1'b0;
  end

  // the power-up reset is left out, because an OCC may hold back the first edges
  always @(posedge rst_core_n) begin
    core_released = 1'b1;
  end

  always @(posedge clk_pkt) begin
    pkt_reset_before <= !rst_pkt_n;
    if (!test_quiet && ing_tready && ((pkt_reset_before && !rst_pkt_n) || (core_released && !rst_core_n))) begin
      pkt_port_errors <= pkt_port_errors + 1;
      $display("ing_tready high while a domain behind it is in reset at %0.3f ns", $realtime);
    end
  end

  // time from the release of a fast domain's reset to ing_tready, for the record
  real  pkt_released_at;
  real  core_released_at;
  logic ready_before;

  initial begin
    pkt_released_at = -1.0;
    core_released_at = -1.0;
    ready_before = 1'b0;
  end

  always @(posedge rst_pkt_n) begin
    pkt_released_at = $realtime;
  end

  always @(posedge rst_core_n) begin
    core_released_at = $realtime;
  end

  always @(posedge clk_pkt) begin
    ready_before <= ing_tready;
    if (ing_tready && !ready_before && (pkt_released_at > 200.0 || core_released_at > 200.0)) begin
      $display("ing_tready rises %0.1f ns after the packet reset and %0.1f ns after the core reset ends",
               $realtime - pkt_released_at, $realtime - core_released_at);
    end
  end

  always @(posedge clk_ring) begin
    ring_reset_before <= !rst_ring_n;
    if (!test_quiet && ring_reset_before && !rst_ring_n && ring_out_valid) begin
      ring_port_errors <= ring_port_errors + 1;
      $display("ring_out_valid high while the ring domain is in reset at %0.3f ns", $realtime);
    end
  end

  // watchdog
  initial begin
    #1;
    wait ($realtime > limit_ns);
    $display("BENCH FAIL watchdog at %0.3f ns: script %0d egress beats %0d ingress beats %0d", $realtime,
             script_count, egress_received, ingress_accepted);
    $finish;
  end

  function automatic logic [15:0] ring_header_of(input logic write, input logic [15:0] field);
    logic [8:0] node;
    node = field[15] ? field[14:6] : {NODE_STRAP, field[7:6]};
    return {write, node, field[5:0]};
  endfunction

  // one frame into the ring master's queue
  task automatic ring_push(input logic write, input logic [15:0] field, input logic [15:0] data,
                           input logic [15:0] expected, input logic [15:0] mask, input logic answer_expected,
                           input logic ranged, input logic gap, input logic alone, input logic rising);
    // the request stands from just after one edge to just after the next, so the master takes it exactly once
    @(posedge clk_ring);
    #0.01;
    ring_header = ring_header_of(write, field);
    ring_data = data;
    ring_expected = expected;
    ring_mask = mask;
    ring_answer_expected = answer_expected;
    ring_ranged = ranged;
    ring_gap = gap;
    ring_alone = alone;
    ring_rising = rising;
    ring_request = 1'b1;
    @(posedge clk_ring);
    #0.01;
    ring_request = 1'b0;
  endtask

  task automatic ring_wait_idle();
    @(posedge clk_ring);
    while (!ring_idle) begin
      @(posedge clk_ring);
    end
  endtask

  task automatic measure(input int cycles);
    real start_ns;
    @(posedge clk_core);
    start_ns = $realtime;
    #0.01;
    measuring = 1'b1;
    repeat (cycles) begin
      @(posedge clk_core);
    end
    #0.01;
    measuring = 1'b0;
    @(posedge clk_core);
    $display("FIGURE workload_start_ns %0d", int'(start_ns));
    $display("FIGURE workload_end_ns %0d", int'($realtime));
    $display("FIGURE channel_samples_per_kcycle %0d", (ingress_samples * 1000 + cycles / 2) / cycles);
    $display("FIGURE output_samples_per_kcycle %0d", (egress_samples * 1000 + cycles / 2) / cycles);
    $display("measured over %0d core cycles: %0d channel samples in, %0d wideband samples out", cycles,
             ingress_samples, egress_samples);
  endtask

  // test mode is entered and left while scan_en is 0 and clk_shift is low. The functional port rules rest from
  // entry until the resets have acted again after it.
  task automatic enter_test_mode();
    @(negedge shift_free);
    #1;
    test_quiet = 1'b1;
    test_mode = 1'b1;
    @(negedge shift_free);
    #1;
  endtask

  task automatic leave_test_mode();
    @(negedge shift_free);
    #1;
    test_mode = 1'b0;
    repeat (2) begin
      @(posedge clk_ring);
    end
    test_quiet = 1'b0;
  endtask

  // clock-control chain load
  task automatic chain_load(input logic [3:0] first, input logic [3:0] counts);
    logic [7:0] pattern;
    logic       returned;
    pattern = {first, counts};
    enter_test_mode();
    scan_en = 1'b1;
    for (int bit_number = 0; bit_number < 8; bit_number++) begin
      if (bit_number > 0) begin
        @(negedge shift_free);
        #1;
      end
      returned = scan_out[recombiner_pkg::SCAN_CHAINS-1];
      if (bit_number >= 4 && returned !== pattern[11 - bit_number]) begin
        errors = errors + 1;
        $display("scan_out[63] gives %b in shift %0d where %b was loaded at %0.3f ns", returned, bit_number + 1,
                 pattern[11 - bit_number], $realtime);
      end
      scan_in[recombiner_pkg::SCAN_CHAINS-1] = pattern[7 - bit_number];
      @(posedge shift_free);
    end
    @(negedge shift_free);
    #1;
    scan_en = 1'b0;
    scan_in = '0;
    repeat (3) begin
      @(negedge shift_free);
    end
    leave_test_mode();
  endtask

  // each capture is a scan_en pulse with clk_shift held low, so no flop sees a shift edge and the FIFO keeps its
  // beats. egr_tready is high through the capture, so every OCC A pulse moves one beat out.
  task automatic capture(input int captures, input int pulses);
    logic [161:0] previous;
    logic [161:0] beat;
    int           changes;
    while (!egress_complete) begin
      @(posedge clk_core);
    end
    @(negedge clk_core);
    egress_hold = 1'b1;
    capture_ready = 1'b0;
    // fill the egress fifo
    repeat (100) begin
      @(negedge clk_core);
    end
    enter_test_mode();
    shift_on = 1'b0;
    for (int number = 0; number < captures; number++) begin
      scan_en = 1'b1;
      #20;
      previous = {egr_tvalid, egr_tlast, egr_tuser, egr_tdata};
      scan_en = 1'b0;
      capture_ready = 1'b1;
      changes = 0;
      repeat (16) begin
        @(negedge clk_core);
        beat = {egr_tvalid, egr_tlast, egr_tuser, egr_tdata};
        if (beat !== previous) begin
          changes = changes + 1;
        end
        previous = beat;
      end
      capture_ready = 1'b0;
      if (changes != pulses || egr_tvalid !== 1'b1) begin
        errors = errors + 1;
        $display("capture %0d at %0.3f ns: %0d egress beats moved for %0d programmed pulses, egr_tvalid %b", number + 1,
                 $realtime, changes, pulses, egr_tvalid);
      end
      #10;
    end
    @(negedge shift_free);
    #1;
    shift_on = 1'b1;
    leave_test_mode();
    egress_hold = 1'b0;
  endtask

  // script
  initial begin
    logic [127:0] step;
    logic [7:0]   op;
    logic [7:0]   flags;
    logic [15:0]  field;
    logic [31:0]  x;
    logic [31:0]  y;
    logic [31:0]  z;

    rst_core_n = 1'b0;
    rst_pkt_n = 1'b0;
    rst_ring_n = 1'b0;
    egress_hold = 1'b0;
    capture_ready = 1'b0;
    shift_on = 1'b1;
    test_quiet = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    ring_request = 1'b0;
    ring_header = '0;
    ring_data = '0;
    ring_expected = '0;
    ring_mask = '0;
    ring_answer_expected = 1'b0;
    ring_ranged = 1'b0;
    ring_gap = 1'b0;
    ring_alone = 1'b0;
    ring_rising = 1'b0;
    measuring = 1'b0;
    pattern_start = 1'b0;
    errors = 0;
    script_count = 0;
    egress_marked = 0;
    egress_marked_at = 0.0;
    pkt_reset_before = 1'b1;
    ring_reset_before = 1'b1;
    limit_ns = 1.0e9;

    if (!$value$plusargs("test=%s", test)) begin
      $display("BENCH FAIL no +test given");
      $finish;
    end
    $readmemh({"tests/cases/", test, "/sizes.hex"}, sizes);
    script_count = int'(sizes[4]);
    limit_ns = real'(sizes[6]);
    if (script_count < 1 || script_count > SCRIPT_DEPTH) begin
      $display("BENCH FAIL script of %0d steps for %s", script_count, test);
      $finish;
    end
    $readmemh({"tests/cases/", test, "/script.hex"}, script, 0, script_count - 1);
    $display("run %s: %0d ingress beats, %0d expected egress beats, core period %0.4f ns", test, sizes[0], sizes[1],
             core_period);

    for (int index = 0; index < script_count; index++) begin
      step = script[index];
      op = step[127:120];
      flags = step[119:112];
      field = step[111:96];
      x = step[95:64];
      y = step[63:32];
      z = step[31:0];

      case (op)
        // a strict wait fails when the script is already past its time, because the case was made for that time
        OP_WAIT_UNTIL: begin
          if (real'(x) / 1000.0 > $realtime) begin
            #(real'(x) / 1000.0 - $realtime);
          end else if (flags[0]) begin
            errors = errors + 1;
            $display("script step %0d due at %0.3f ns runs at %0.3f ns", index, real'(x) / 1000.0, $realtime);
          end
        end

        OP_RESET: begin
          case (flags[1:0])
            2'd0: rst_core_n = x[0];
            2'd1: rst_pkt_n = x[0];
            default: rst_ring_n = x[0];
          endcase
        end

        // the release lands just after the edge, so the next edge is the first one out of reset
        OP_RELEASE_AFTER_EDGE: begin
          case (flags[1:0])
            2'd0: @(posedge clk_core);
            2'd1: @(posedge clk_pkt);
            default: @(posedge clk_ring);
          endcase
          #0.01;
          case (flags[1:0])
            2'd0: rst_core_n = 1'b1;
            2'd1: rst_pkt_n = 1'b1;
            default: rst_ring_n = 1'b1;
          endcase
        end

        // a reset pulse placed x ps after a rising edge of the domain's clock, y ps long
        OP_RESET_PULSE: begin
          case (flags[1:0])
            2'd0: @(posedge clk_core);
            2'd1: @(posedge clk_pkt);
            default: @(posedge clk_ring);
          endcase
          #(real'(x) / 1000.0);
          case (flags[1:0])
            2'd0: rst_core_n = 1'b0;
            2'd1: rst_pkt_n = 1'b0;
            default: rst_ring_n = 1'b0;
          endcase
          #(real'(y) / 1000.0);
          case (flags[1:0])
            2'd0: rst_core_n = 1'b1;
            2'd1: rst_pkt_n = 1'b1;
            default: rst_ring_n = 1'b1;
          endcase
        end

        // no egress beat between the mark and the check
        OP_EGRESS_IDLE: begin
          if (!flags[0]) begin
            egress_marked = egress_received;
            egress_marked_at = $realtime;
          end else if (egress_received != egress_marked) begin
            errors = errors + 1;
            $display("%0d egress beats between %0.3f ns and %0.3f ns, where none were due",
                     egress_received - egress_marked, egress_marked_at, $realtime);
          end
        end

        OP_WRITE: begin
          ring_push(1'b1, field, x[15:0], 16'h0000, 16'h0000, !flags[1], 1'b0, flags[3], flags[4], 1'b0);
          if (!flags[0]) begin
            ring_wait_idle();
          end
        end

        OP_READ: begin
          ring_push(1'b0, field, z[15:0], x[15:0], y[15:0], !flags[1], flags[2], flags[3], flags[4], flags[5]);
          if (!flags[0]) begin
            ring_wait_idle();
          end
        end

        OP_RING_RESULT: begin
          ring_wait_idle();
        end

        OP_WAIT_EGRESS: begin
          while (egress_received < int'(x)) begin
            @(posedge clk_core);
          end
        end

        OP_WAIT_RING: begin
          repeat (int'(x)) begin
            @(posedge clk_ring);
          end
        end

        OP_MEASURE: begin
          measure(int'(x));
        end

        OP_READY_PATTERN: begin
          @(posedge clk_core);
          #0.01;
          pattern_start = 1'b1;
        end

        OP_NOTE: begin
          $display("step %0d at %0.3f ns: egress beats %0d, ingress beats %0d", index, $realtime, egress_received,
                   ingress_accepted);
        end

        OP_CHAIN_LOAD: begin
          chain_load(x[3:0], y[3:0]);
        end

        OP_CAPTURE: begin
          capture(int'(x), int'(y));
        end

        OP_END: begin
          ring_wait_idle();
          while (!egress_complete) begin
            @(posedge clk_core);
          end
          break;
        end

        default: begin
          errors = errors + 1;
          $display("unknown script step %0d: %032h", index, step);
        end
      endcase
    end

    repeat (4) begin
      @(posedge clk_ring);
    end
    errors = errors + egress_errors + ring_errors + pkt_port_errors + ring_port_errors;
    $display("run %s ends at %0.3f ns: %0d egress beats compared, %0d ingress beats taken, %0d errors", test,
             $realtime, egress_received, ingress_accepted, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule

module ring_master (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        request,
  input  logic [15:0] header,
  input  logic [15:0] data,
  input  logic [15:0] expected,
  input  logic [15:0] mask,
  input  logic        answer_expected,
  input  logic        ranged,
  input  logic        gap,
  input  logic        alone,
  input  logic        rising,
  output logic        idle,
  output int          errors,
  output logic [15:0] ring_in_data,
  output logic        ring_in_frame,
  output logic        ring_in_valid,
  input  logic [15:0] ring_out_data,
  input  logic        ring_out_frame,
  input  logic        ring_out_valid
);

  // a frame that has not come back after this many ring cycles is taken as lost
  localparam int ANSWER_CYCLES = 64;
  localparam int DEPTH = 1024;

  logic [68:0] queue [DEPTH];
  logic [67:0] flight [DEPTH];
  int          queue_head;
  int          queue_tail;
  int          flight_head;
  int          flight_tail;
  logic        sending_data;
  logic        pausing;
  logic [15:0] data_word;
  logic        header_seen;
  int          waited;
  logic        listening;
  logic        rising_valid;
  logic [15:0] rising_header;
  logic [15:0] rising_last;

  initial begin
    queue_head = 0;
    queue_tail = 0;
    flight_head = 0;
    flight_tail = 0;
    sending_data = 1'b0;
    pausing = 1'b0;
    data_word = '0;
    header_seen = 1'b0;
    waited = 0;
    listening = 1'b0;
    rising_valid = 1'b0;
    rising_header = '0;
    rising_last = '0;
    errors = 0;
    ring_in_data = '0;
    ring_in_frame = 1'b0;
    ring_in_valid = 1'b0;
  end

  assign idle = queue_head == queue_tail && flight_head == flight_tail && !sending_data;

  function automatic logic [15:0] header_of(input logic [67:0] entry);
    return entry[65:50];
  endfunction

  always @(posedge clk) begin
    logic [68:0] queued;
    logic [67:0] entry;

    // sender: header then data, back to back or with an idle word between them, or a header alone
    ring_in_valid <= 1'b0;
    ring_in_frame <= 1'b0;
    ring_in_data <= '0;
    if (pausing) begin
      pausing <= 1'b0;
    end else if (sending_data) begin
      ring_in_valid <= 1'b1;
      ring_in_data <= data_word;
      sending_data <= 1'b0;
    end else if (queue_head != queue_tail) begin
      queued = queue[queue_head % DEPTH];
      ring_in_valid <= 1'b1;
      ring_in_frame <= 1'b1;
      ring_in_data <= header_of({queued[68:67], queued[65:0]});
      data_word <= queued[49:34];
      sending_data <= !queued[67];
      pausing <= queued[66] && !queued[67];
      flight[flight_tail % DEPTH] <= {queued[68:67], queued[65:0]};
      flight_tail <= flight_tail + 1;
      queue_head <= queue_head + 1;
    end

    if (request) begin
      queue[queue_tail % DEPTH] <= {rising, alone, gap, header, data, expected, mask, answer_expected, ranged};
      queue_tail <= queue_tail + 1;
    end

    // receiver: answers come back in the order sent. Words are not looked at until the ring domain has been out
    // of reset for an edge, because its output flops may hold anything before the first edge of a reset.
    listening <= reset_n;
    if (listening && flight_head != flight_tail) begin
      entry = flight[flight_head % DEPTH];
      if (ring_out_valid && ring_out_frame) begin
        if (ring_out_data != header_of(entry)) begin
          errors <= errors + 1;
          $display("ring frame %04h came back where %04h was due at %0.3f ns", ring_out_data, header_of(entry),
                   $realtime);
        end else if (!entry[1]) begin
          errors <= errors + 1;
          $display("ring frame %04h was answered but should have been lost at %0.3f ns", ring_out_data, $realtime);
        end
        // a header sent alone has no data word to wait for
        header_seen <= !entry[66];
        if (entry[66]) begin
          flight_head <= flight_head + 1;
        end
        waited <= 0;
      end else if (ring_out_valid && header_seen) begin
        if (entry[0] && (ring_out_data < entry[33:18] || ring_out_data > entry[17:2])) begin
          errors <= errors + 1;
          $display("ring read node %0h address %02h: got %0d, expected %0d to %0d at %0.3f ns", entry[64:56],
                   entry[55:50], ring_out_data, entry[33:18], entry[17:2], $realtime);
        end else if (!entry[0] && ((ring_out_data ^ entry[33:18]) & entry[17:2]) != 16'h0000) begin
          errors <= errors + 1;
          $display("ring read node %0h address %02h: got %04h expected %04h mask %04h at %0.3f ns", entry[64:56],
                   entry[55:50], ring_out_data, entry[33:18], entry[17:2], $realtime);
        end else if (entry[67] && rising_valid && rising_header == header_of(entry)
                     && ring_out_data < rising_last) begin
          errors <= errors + 1;
          $display("ring read node %0h address %02h: got %0d after %0d at %0.3f ns", entry[64:56], entry[55:50],
                   ring_out_data, rising_last, $realtime);
        end
        // a counter read in a series must not go back, so each read is kept for the next
        if (entry[67]) begin
          rising_valid <= 1'b1;
          rising_header <= header_of(entry);
          rising_last <= ring_out_data;
        end
        header_seen <= 1'b0;
        waited <= 0;
        flight_head <= flight_head + 1;
      end else if (ring_out_valid) begin
        errors <= errors + 1;
        $display("ring word %04h came back outside a frame at %0.3f ns", ring_out_data, $realtime);
      end else if (waited >= ANSWER_CYCLES) begin
        if (entry[1]) begin
          errors <= errors + 1;
          $display("ring frame %04h was lost at %0.3f ns", header_of(entry), $realtime);
        end
        header_seen <= 1'b0;
        waited <= 0;
        flight_head <= flight_head + 1;
      end else begin
        waited <= waited + 1;
      end
    end else if (listening && ring_out_valid) begin
      errors <= errors + 1;
      $display("ring word %04h came back with no frame out at %0.3f ns", ring_out_data, $realtime);
    end
  end

endmodule

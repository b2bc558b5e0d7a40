package recombiner_pkg;

  localparam int CHANNELS = 8;
  localparam int SCAN_CHAINS = 64;

  // shortest accepted prototype, since no length brings the block near its size estimate
  localparam int TAPS = 24;
  localparam int INDEX_WIDTH = 40;
  localparam int SAMPLES_PER_SECOND = 140625000;
  localparam int WIDEBAND_PER_SECOND = 562500000;

  typedef struct packed {
    logic [15:0] q;
    logic [15:0] i;
  } sample_t;

  // ring registers as copied into the core domain
  typedef struct packed {
    logic             enable;
    logic             nco_enable;
    logic             phase_loop;
    logic             delay_loop;
    logic [7:0]       channel_enable;
    logic [7:0]       block_beats;
    logic [3:0]       start_margin;
    logic [15:0]      phase_gain_p;
    logic [15:0]      phase_gain_i;
    logic [15:0]      delay_gain_p;
    logic [15:0]      delay_gain_i;
    logic [7:0][15:0] delay_nominal;
    logic [7:0][15:0] phase_offset;
  } core_config_t;

  // ring registers as copied into the packet domain
  typedef struct packed {
    logic             enable;
    logic [7:0]       channel_enable;
    logic [7:0][31:0] stream_id;
  } packet_config_t;

  // status mirrored into the ring domain
  typedef struct packed {
    logic             timeline_running;
    logic [15:0]      timeline_starts;
    logic [7:0][15:0] zero_filled;
    logic [7:0][15:0] holes;
    logic [7:0][15:0] segment_restarts;
  } align_core_status_t;

  typedef struct packed {
    logic [15:0]      unknown_stream;
    logic [15:0]      discarded_after_reset;
    logic [7:0][15:0] late;
    logic [7:0][15:0] early;
    logic [7:0][15:0] dropped_packets;
  } align_packet_status_t;

  typedef struct packed {
    logic [7:0]       delay_saturated;
    logic [7:0][15:0] phase_readback;
    logic [7:0][15:0] delay_readback;
  } correction_status_t;

  typedef struct packed {
    logic [15:0]      egress_overflows;
  } egress_status_t;

endpackage

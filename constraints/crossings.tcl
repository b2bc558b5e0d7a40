# clk_pkt and clk_core
# These clocks are asynchronous. Each crossing is bounded to one period of the receiving clock, so a bundle
# settles before its synchronized request or acknowledge is seen, and hold is not checked between them.
set_max_delay 888.9 -ignore_clock_latency -from [get_clocks clk_pkt] -to [get_clocks clk_core]
set_max_delay 1280 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_pkt]
set_false_path -hold -from [get_clocks clk_pkt] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_pkt]

# alignment buses
proc crossing_flop { pattern } {
  set cells [get_cells -quiet $pattern]
  if { [llength $cells] != 1 } {
    error "crossing bound: $pattern matches [llength $cells] cells, not one"
  }
  return $cells
}

set alignment_bus_delay 300
for { set bit 0 } { $bit < 39 } { incr bit } {
  # The Gray count of R enters the alignment budget with 300 ps of wire, and below one clk_core period no two of its
  # bits change within one clk_pkt capture, so each bit is bounded from its flop to its first synchronizer flop.
  set_max_delay $alignment_bus_delay -ignore_clock_latency \
    -from [crossing_flop "u_align_read.position_gray\[$bit\]\$*"] \
    -to [crossing_flop "u_ingress.u_gray_sync.stage\[0\]\[$bit\]\$*"]
}

# The top bit of the Gray count equals position[39], and synthesis keeps one flop for both.
set_max_delay $alignment_bus_delay -ignore_clock_latency \
  -from [crossing_flop "u_align_read.position\[39\]\$*"] \
  -to [crossing_flop "u_ingress.u_gray_sync.stage\[0\]\[39\]\$*"]

# The start request also enters the alignment budget with 300 ps of wire.
set_max_delay $alignment_bus_delay -ignore_clock_latency \
  -from [crossing_flop "u_ingress.start_request\$*"] \
  -to [crossing_flop "u_align_read.u_start_sync.stage\[0\]*\$*"]

# clk_ring and the fast clocks
# Configuration and status cross by toggle handshake between asynchronous clocks. Each crossing is bounded to
# one period of the receiving clock, and hold is not checked between them.
set_max_delay 888.9 -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_core]
set_max_delay 1280 -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_pkt]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks {clk_core clk_pkt}] -to [get_clocks clk_ring]
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks {clk_core clk_pkt}]
set_false_path -hold -from [get_clocks {clk_core clk_pkt}] -to [get_clocks clk_ring]

# clk_shift and the fast clocks
# The pulse counts of the clock-control chain reach each OCC's own fast-clock flops, and in capture the ring
# domain runs on clk_shift. These crossings are bounded like the ring crossings.
set_max_delay 888.9 -ignore_clock_latency -from [get_clocks clk_shift] -to [get_clocks clk_core]
set_max_delay 1280 -ignore_clock_latency -from [get_clocks clk_shift] -to [get_clocks clk_pkt]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks {clk_core clk_pkt}] -to [get_clocks clk_shift]
set_false_path -hold -from [get_clocks clk_shift] -to [get_clocks {clk_core clk_pkt}]
set_false_path -hold -from [get_clocks {clk_core clk_pkt}] -to [get_clocks clk_shift]

# resets
# Each reset is asserted asynchronously and released through reset synchronizers, which sit in its own domain
# and, for the fast resets, in the other fast domain too. The path to them is bounded to the shortest period of
# the domains that it reaches, and removal is left to the synchronizers.
set_max_delay 888.9 -ignore_clock_latency -from [get_ports {rst_core_n rst_pkt_n}]
set_max_delay 10000 -ignore_clock_latency -from [get_ports rst_ring_n]
set_false_path -hold -from [get_ports {rst_core_n rst_pkt_n rst_ring_n}]

include = "signoff/recombiner.limits.toml"
design = "design.json"
patience = 4

# the flow's build folder and the final variant, the third ECO round; a run
# of its own is judged with -D flow_build=FOLDER, and the flow's final stage
# without its ECO with -D variant=base
[vars]
flow_build = "build/flow"
variant = "eco3"

[files]
synth = "$flow_build/results/asap7/recombiner/base/1_2_yosys.v"
odb = "$flow_build/results/asap7/recombiner/$variant/6_final.odb"
gds = "$flow_build/results/asap7/recombiner/$variant/6_final.gds"

# macros and the project's own models of them
[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

# modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in[0]", "scan_in[7]", "scan_in[8]", "scan_in[9]", "scan_in[1*]", "scan_in[2*]", "scan_in[3*]", "scan_in[4*]", "scan_in[5*]", "scan_in[6]", "scan_in[60]", "scan_in[61]", "scan_in[62]",
         "scan_out[0]", "scan_out[7]", "scan_out[8]", "scan_out[9]", "scan_out[1*]", "scan_out[2*]", "scan_out[3*]", "scan_out[4*]", "scan_out[5*]", "scan_out[6]", "scan_out[60]", "scan_out[61]", "scan_out[62]"]
stage = "layout"
reason = "the flow swaps flops for scan flops and stitches chains 0 to 62 after global placement, while chain 63 is the clock-control chain of the RTL"

# activity for power
[power]
workload = "test=workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"

# resets
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_pkt_n", "rst_ring_n"]
modes = ["func"]
reason = "each reset is asserted asynchronously and released by a two-stage reset synchronizer in every domain that it reaches"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_pkt_n", "rst_ring_n"]
modes = ["shift", "capture"]
reason = "in test modes the reset synchronizers run on the test clocks, and no reset bypasses them"

# ring crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.core_config_crossing.request", "u_ring.core_config_crossing.seen", "u_ring.core_config_crossing.configuration_valid",
        "u_ring.packet_config_crossing.request", "u_ring.packet_config_crossing.seen", "u_ring.packet_config_crossing.configuration_valid",
        "u_ring.core_status_crossing.request", "u_ring.core_status_crossing.seen",
        "u_ring.packet_status_crossing.request", "u_ring.packet_status_crossing.seen",
        "u_ring.table_access.request", "u_ring.table_access.acknowledge",
        "u_core_reset.reset_out_n", "u_packet_reset.reset_out_n"]
reason = "toggle and four-phase handshakes, and the destination's reset state, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring.registers.*"]
to = ["u_ring.core_config_crossing.destination_config", "u_ring.packet_config_crossing.destination_config"]
reason = "configuration is held in the register file while a transfer is in flight and loaded on the synchronized request toggle"

[[crossing]]
scheme = "qualified"
from = ["u_ring.core_status_crossing.sent_index", "u_ring.core_status_crossing.sent_word",
        "u_ring.packet_status_crossing.sent_index", "u_ring.packet_status_crossing.sent_word"]
to = ["u_ring.core_status_crossing.mirror", "u_ring.packet_status_crossing.mirror"]
reason = "status words are held until acknowledged and copied into the ring mirror on the synchronized request toggle"

[[crossing]]
scheme = "qualified"
from = ["u_ring.table_access.held_address", "u_ring.table_access.held_data", "u_ring.table_access.held_write", "u_ring.table_access.answer"]
to = ["u_ring.table_access.table_address", "u_ring.table_access.table_write_data", "u_ring.table_access.table_write",
      "u_ring.table_access.read_data"]
reason = "table accesses are held through a four-phase handshake and taken on its synchronized request or acknowledge"

# alignment crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_align_read.position_gray", "u_align_read.position[39]", "u_align_read.message_ack", "u_align_read.timeline_epoch",
        "u_align_read.timeline_waiting", "u_align_read.buffer_read", "u_align_read.start_margin",
        "u_ingress.message_request", "u_ingress.start_request"]
reason = "Gray-coded read position, request and acknowledge toggles, and timeline flags that change only while the timeline is stopped"

[[crossing]]
scheme = "qualified"
from = ["u_ingress.message_data", "u_ingress.start_data"]
to = ["u_align_read.message", "u_align_read.start_message"]
reason = "bundled index and segment messages are held until acknowledged and loaded on the synchronized request toggle"

# clock control
[[crossing]]
scheme = "static"
from = ["u_clock_chain.chain"]
to = ["u_occ_core.remaining", "u_occ_packet.remaining"]
reason = "pulse counts are shifted in with scan_en high and held through capture, and each OCC loads them only after its synchronizer has seen scan_en fall"

# ports that the interface leaves unused
[[allow]]
what = "unread_input"
names = ["ing_tkeep[0]", "ing_tkeep[1]", "ing_tkeep[2]", "ing_tkeep[3]", "ing_tkeep[5]", "ing_tkeep[6]", "ing_tkeep[7]"]
reason = "only ing_tkeep[4] tells a beat of two samples from one of one, and the other bits are not used (interface, ingress)"

[[allow]]
what = "unread_input"
names = ["ing_tuser[104]", "ing_tuser[105]", "ing_tuser[106]", "ing_tuser[107]", "ing_tuser[108]", "ing_tuser[109]", "ing_tuser[11*]", "ing_tuser[12*]"]
reason = "the sample count within a second stays below 140,625,000, so bits [127:104] of ing_tuser are ignored (interface, ingress)"

[[allow]]
what = "constant_output"
names = ["egr_tuser[62]", "egr_tuser[63]", "egr_tuser[64]", "egr_tuser[65]", "egr_tuser[66]", "egr_tuser[67]", "egr_tuser[68]", "egr_tuser[69]",
         "egr_tuser[7*]", "egr_tuser[8*]", "egr_tuser[9*]"]
reason = "the wideband sample count runs to 562,499,999 within a second, so egr_tuser[95:62] are always zero (interface, egress)"

[[allow]]
what = "unread_input"
names = ["scan_in[62]"]
reason = "the flow stitches as many chains of at most 400 flops as each domain needs, and the scan ports left over are spare"

[[allow]]
what = "constant_output"
names = ["scan_out[62]"]
reason = "the flow stitches as many chains of at most 400 flops as each domain needs, and a spare chain's output stays tied low"

# faults
# Mutant 14, a synchronizer that loses a stage, cannot be seen at the ports, so it is planted in the netlist that
# the crossings check reads.
[[fault]]
patch = "tests/faults/lost_synchronizer_stage.patch"
build = "make fault_netlist"
fails = "crossings:synchroniser/u_align_read.position_gray"

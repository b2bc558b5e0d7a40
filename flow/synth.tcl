source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# register arrays
# Arrays become one register per element ahead of synth's memory pass, which
# joins the words of an array written whole in one cycle (a delay line, a
# synchronizer) into one wide word and renames its bits, entry_data[8][0] as
# entry_data[1][0]. The rtl check then pairs registers by the wrong names.
procs
flatten
memory_collect
json -o $::env(RESULTS_DIR)/mem.json
exec -- $::env(PYTHON_EXE) $::env(SCRIPTS_DIR)/mem_dump.py \
  --max-bits $::env(SYNTH_MEMORY_MAX_BITS) $::env(RESULTS_DIR)/mem.json
memory_map

# generic synthesis, flat
set synth_args [list {*}$::env(SYNTH_ARGS) -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v]
synth -flatten -run coarse:fine {*}$synth_args
synth -top $::env(DESIGN_NAME) -run fine: {*}$synth_args

chformal -remove
delete t:\$print
renames -wire
opt -purge

# clock gates
# Flops clocked straight from a clock port (the OCCs' own and the clock-control
# chain) and the flops next to the alignment macros keep their enables as
# muxes, so that no gate sits on the longest clock branches.
select -set ungated i:clk_* %co1 t:fakeregfile_128x64 %ci2 %u t:fakeregfile_128x64 %co2 %u
dffunmap -ce-only @ungated
clockgate -pos $::env(CLOCK_GATE_CELL) ENA:CLK:GCLK -tie_lo SE \
  -min_net_size $::env(CLOCK_GATE_MIN_FLOPS)
tee -o $::env(REPORTS_DIR)/synth_clock_gates.txt select -list t:$::env(CLOCK_GATE_CELL)

# flops and latches
techmap -map $::env(LATCH_MAP_FILE)
dfflibmap {*}$lib_args {*}$lib_dont_use_args
opt
setundef -zero

# logic
# ABC maps each unit's logic alone, then what is left. Mapped in one pass,
# the flat block's deepest paths moved with any change elsewhere: the RTL
# change of commit a833e8a, in the ingress and the ring node only, took the
# Farrow's worst path from 852 to 1079 ps at placement (a carry chain of 30
# majority gates), and repair left it at -252 ps. A unit's logic is its
# cone of gates back from its flops, clock gates and macros. Logic shared
# with a later unit is mapped with the first.
# ABC's own script maps a unit for delay and then recovers area. The flow's
# speed script restructures it five times over for depth, which in run r22
# put 54.7% of the core under cells and macros at the floorplan, against the
# specification's 53%. Only the units of SYNTH_SPEED_UNITS take it: the
# ingress' start rule missed by 199 ps after placement without it (trial
# r24e).
set sequential [list t:DFFHQNx1_ASAP7_75t_L t:$::env(CLOCK_GATE_CELL) %u t:ICGx2_ASAP7_75t_L %u t:fake* %u]
set default_abc_args [lrange $abc_args 2 end]
foreach unit $::env(SYNTH_UNITS) {
  select -set ${unit}_state {*}$sequential $::env(DESIGN_NAME)/${unit}.* %i
  select -set ${unit}_logic @${unit}_state %ci %cie* @${unit}_state %d t:* %i
  if { $unit in $::env(SYNTH_SPEED_UNITS) } {
    log_cmd abc {*}$abc_args @${unit}_logic
  } else {
    log_cmd abc {*}$default_abc_args @${unit}_logic
  }
}
log_cmd abc {*}$abc_args
splitnets
opt_clean -purge
hilomap -singleton \
  -hicell {*}$::env(TIEHI_CELL_AND_PORT) \
  -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# reports
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped

write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
exec cp $::env(SDC_FILE) $::env(RESULTS_DIR)/1_synth.sdc

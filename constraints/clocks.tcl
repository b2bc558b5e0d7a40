create_clock -name clk_core -period 888.9 [get_ports clk_core]
set_clock_uncertainty -setup 25 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

create_clock -name clk_pkt -period 1280 [get_ports clk_pkt]
set_clock_uncertainty -setup 35 [get_clocks clk_pkt]
set_clock_uncertainty -hold 8 [get_clocks clk_pkt]

create_clock -name clk_ring -period 10000 [get_ports clk_ring]
set_clock_uncertainty -setup 200 [get_clocks clk_ring]
set_clock_uncertainty -hold 8 [get_clocks clk_ring]

create_clock -name clk_shift -period 10000 [get_ports clk_shift]
set_clock_uncertainty -setup 200 [get_clocks clk_shift]
set_clock_uncertainty -hold 8 [get_clocks clk_shift]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM macros have only a typical view and take a 10% derate at every corner.
set sram_cells [get_lib_cells {*/fakeregfile_128x64 */fakeregfile_64x64 */fakeram7_256x32}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells

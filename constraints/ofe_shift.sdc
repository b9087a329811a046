# Times in ps, loads in fF.

# CLOCKS
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name hclk -period 10000 [get_ports hclk]
# The tester's strobe, which launches scan_en: a virtual clock, in phase with clk and hclk at their ports, which
# the tester drives in this mode.
create_clock -name scan_strobe -period 10000
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# VARIATION
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The SRAM views are typical only, so their cells get 10% on top of the 5%.
set sram_cells [get_lib_cells {*/fakeram_256x64 */fakeram7_64x256}]
set_timing_derate -early -cell_delay 0.85 $sram_cells
set_timing_derate -late -cell_delay 1.15 $sram_cells

# TEST MODE
# test_mode is static and held high. scan_en stays free, so that its tree to the scan flops and the clock
# gates' test enables of both clocks is timed from its input delay below, for the change from shift to capture
# and back.
set_case_analysis 1 [get_ports test_mode]

# LIMITS
set_max_transition 70 [current_design]
set_max_transition -clock_path 40 [all_clocks]

# BOUNDARY
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {clk hclk}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl

# CLK: INPUT STREAM
set clk_arrival [at_mean_arrival clk]
set stream_in [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast s_axis_tuser}]
set_input_delay {*}$clk_arrival -max 3000 $stream_in
set_input_delay {*}$clk_arrival -min 0 $stream_in
set_output_delay {*}$clk_arrival -max 3000 [get_ports s_axis_tready]
set_output_delay {*}$clk_arrival -min 0 [get_ports s_axis_tready]

# CLK: OUTPUT STREAM
set stream_out [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast m_axis_tuser}]
set_output_delay {*}$clk_arrival -max 3000 $stream_out
set_output_delay {*}$clk_arrival -min 0 $stream_out
set_input_delay {*}$clk_arrival -max 3000 [get_ports m_axis_tready]
set_input_delay {*}$clk_arrival -min 0 [get_ports m_axis_tready]

# CLK: TEST PINS AND SCAN CHAINS 0 TO 6
set clk_test_in [get_ports {test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set clk_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$clk_arrival -max 3000 $clk_test_in
set_input_delay {*}$clk_arrival -min 0 $clk_test_in
set_output_delay {*}$clk_arrival -max 3000 $clk_scan_out
set_output_delay {*}$clk_arrival -min 0 $clk_scan_out

# SCAN ENABLE
# scan_en reaches the scan flops and clock gates of clk and of hclk, so it is timed against the tester's strobe
# rather than against either clock, which would make its paths to the other clock's registers a crossing. Its
# budget counts from clk's mean arrival at the registers, as for the other test inputs: the strobe's latency.
set_clock_latency [mean_clock_arrival clk] [get_clocks scan_strobe]
set_input_delay -clock scan_strobe -max 3000 [get_ports scan_en]
set_input_delay -clock scan_strobe -min 0 [get_ports scan_en]

# HCLK: AHB AND INTERRUPT
set hclk_arrival [at_mean_arrival hclk]
set ahb_in [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hburst[*] hprot[*] hwdata[*] hready}]
set ahb_out [get_ports {hreadyout hrdata[*] hresp irq}]
set_input_delay {*}$hclk_arrival -max 3000 $ahb_in
set_input_delay {*}$hclk_arrival -min 0 $ahb_in
set_output_delay {*}$hclk_arrival -max 3000 $ahb_out
set_output_delay {*}$hclk_arrival -min 0 $ahb_out

# HCLK: SCAN CHAIN 7
set_input_delay {*}$hclk_arrival -max 3000 [get_ports {scan_in[7]}]
set_input_delay {*}$hclk_arrival -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$hclk_arrival -max 3000 [get_ports {scan_out[7]}]
set_output_delay {*}$hclk_arrival -min 0 [get_ports {scan_out[7]}]

# RESETS
# rst_n is asynchronous to both clocks: its delay into the reset synchronizers is bounded.
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_n]
# rst_n: no hold check on an asynchronous input.
set_false_path -hold -from [get_ports rst_n]
# hresetn is asynchronous to both clocks as well: bounded delay.
set_max_delay 1000 -ignore_clock_latency -from [get_ports hresetn]
# hresetn: no hold check on an asynchronous input.
set_false_path -hold -from [get_ports hresetn]

# CROSSINGS
# clk and hclk are asynchronous, and the RTL synchronizes every crossing: the delay into it is bounded.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
# clk to hclk: no hold relation between asynchronous clocks.
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
# hclk to clk: bounded like the other direction.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
# hclk to clk: no hold relation between asynchronous clocks.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]

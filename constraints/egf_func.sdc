# clocks, with a common origin
create_clock -name clk -period 937 [get_ports clk]
create_clock -name clk_cfg -period 1874 -waveform {0 937} [get_ports clk_cfg]

# clk_cfg is divided from the source of clk outside the block, and the two ports can differ by up to 15 ps,
# the insertion mismatch that an SoC holds between two leaves of one balanced tree. The allowance is applied
# on both sides, so that every path between the clocks carries it at setup and at hold.
set_clock_latency -source -early -15 [get_clocks clk_cfg]
set_clock_latency -source -late 15 [get_clocks clk_cfg]

set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# scan_en is low in functional mode
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# the SRAM macros have a typical view only, so they carry twice the cell derate
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_256x256]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_256x256]

# port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set cfg_outside [at_mean_arrival clk_cfg]

# detections from the radar-link MAC
set det_inputs [get_ports {det_tvalid det_tdata[*] det_tid[*] det_tlast}]
set_input_delay {*}$clk_outside -max 330 $det_inputs
set_input_delay {*}$clk_outside -min 0 $det_inputs
set_output_delay {*}$clk_outside -max 330 [get_ports det_tready]
set_output_delay {*}$clk_outside -min 0 [get_ports det_tready]

# grid stream to the NoC
set grid_outputs [get_ports {grid_tvalid grid_tdata[*] grid_tlast grid_tuser}]
set_output_delay {*}$clk_outside -max 470 $grid_outputs
set_output_delay {*}$clk_outside -min 0 $grid_outputs
set_input_delay {*}$clk_outside -max 470 [get_ports grid_tready]
set_input_delay {*}$clk_outside -min 0 [get_ports grid_tready]

# AXI4-Lite slave
set cfg_inputs [get_ports {cfg_awvalid cfg_awaddr[*] cfg_wvalid cfg_wdata[*] cfg_wstrb[*] cfg_bready cfg_arvalid cfg_araddr[*] cfg_rready}]
set cfg_outputs [get_ports {cfg_awready cfg_wready cfg_bvalid cfg_bresp[*] cfg_arready cfg_rvalid cfg_rdata[*] cfg_rresp[*]}]
set_input_delay {*}$cfg_outside -max 840 $cfg_inputs
set_input_delay {*}$cfg_outside -min 0 $cfg_inputs
set_output_delay {*}$cfg_outside -max 840 $cfg_outputs
set_output_delay {*}$cfg_outside -min 0 $cfg_outputs

# scan ports carry no data in functional mode, where scan_en deselects every scan input, and take the
# detection budget so that the first and last register of each chain stay timed
set_input_delay {*}$clk_outside -max 330 [get_ports {scan_in[*]}]
set_input_delay {*}$clk_outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$clk_outside -max 330 [get_ports {scan_out[*]}]
set_output_delay {*}$clk_outside -min 0 [get_ports {scan_out[*]}]

# rst_n is asynchronous at the port and enters only the first stage of its two-stage synchronizer, which
# resolves metastability, so only the wire from the port is bounded, to one period of clk.
set_max_delay 937 -ignore_clock_latency -from [get_ports rst_n]
# no hold check on rst_n, whose edges the synchronizer takes at any time
set_false_path -hold -from [get_ports rst_n]
# rst_cfg_n as rst_n, bounded to one period of clk_cfg, whose synchronizer it enters
set_max_delay 1874 -ignore_clock_latency -from [get_ports rst_cfg_n]
# no hold check on rst_cfg_n, whose edges the synchronizer takes at any time
set_false_path -hold -from [get_ports rst_cfg_n]

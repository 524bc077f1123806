# The register outputs are taken to arrive 200 ps into the cycle, after the clock skew, the register and
# the wires of a change spread over the merger's and the queues' registers. The base's next-state nets
# arrive late in the cycle, so each passes a single gate, and the outputs are D pins of registers.
create_clock -name clk -period 833
set_input_delay 200 -clock clk [all_inputs]
set_input_delay 640 -clock clk [get_ports {base_found base_radar* base_time*}]
set_output_delay 100 -clock clk [all_outputs]
set_load 2 [all_outputs]

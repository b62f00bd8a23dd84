# the flow checks must fail on this: a port and a register that the design
# does not have, and inputs left without delay
create_clock -name clk -period 1176 [get_ports clk]
create_clock -name hclk -period 2500 [get_ports hclk]
set_clock_groups -asynchronous -group clk -group hclk
set_input_delay 530 -clock clk [get_ports {dec_valid* dec_op*}]
set_input_delay 530 -clock clk [get_ports dec_opcode*]
set_output_delay 590 -clock clk [get_ports {dsp_valid* dsp_uop*}]
set_false_path -to [get_cells u_decode.no_such_register*]

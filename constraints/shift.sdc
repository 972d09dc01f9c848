set period 50.0
set receive_inputs [get_ports {rx_data[*] rx_par rx_pl[*] rx_c1j1[*]}]
set asynchronous_inputs [get_ports {spi_sck spi_csn spi_mosi tx_fs rst_n}]
set scan_outputs [get_ports {tx_data[*] tx_par tx_pl[*] tx_c1j1[*] spi_miso irq_n}]

# CORE CLOCK
create_clock -name clk -period $period [get_ports clk]

# TRANSMIT CLOCK
# The divider keeps running while shifting. Its clock is defined on the buffer after the register, as in func.
create_generated_clock -name tx_clk -source [get_ports clk] -edges {1 3 7} \
    [get_pins u_core.u_txasm.u_txclk_gate/X]
create_generated_clock -name tx_clk_forwarded -source [get_pins u_core.u_txasm.u_txclk_gate/X] -master_clock tx_clk \
    -divide_by 1 [get_ports tx_clk]

# RECEIVE CLOCK
# The tester drives rx_clk in phase with clk while shifting, so the two are timed together.
create_clock -name rx_clk -period $period [get_ports rx_clk]

# MARGINS
set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# MODE
# Pads carry the scan chains and the reset synchronizers are bypassed.
set_case_analysis 1 [get_ports test_mode]
# Every scan flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]

# BOARD
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 10.0 [all_outputs]

# TESTER
set_input_delay -clock clk -max 10.0 $receive_inputs
set_input_delay -clock clk -min 0.0 $receive_inputs
set_input_delay -clock rx_clk -max 10.0 -add_delay $receive_inputs
set_input_delay -clock rx_clk -min 0.0 -add_delay $receive_inputs
set_output_delay -clock clk -max 10.0 $scan_outputs
set_output_delay -clock clk -min 0.0 $scan_outputs

# RECEIVE FIFO CROSSINGS
# No chain crosses between rx_clk and clk, so only the FIFO's functional paths join their registers. Those keep
# the bound of func mode. The bound names registers, not clocks: the receive pads carry input delays against both
# clocks, and a clock-wide bound would also cap the scan inputs and chain 0's scan output, which the tester times
# against the 50 ns shift cycle.
set_max_delay -ignore_clock_latency 8.573 -from [all_registers -clock rx_clk] -to [all_registers -clock clk]
# The FIFO's functional paths are not part of the shift path, so they have no hold relation.
set_false_path -hold -from [all_registers -clock rx_clk] -to [all_registers -clock clk]
# Same bound in the other direction.
set_max_delay -ignore_clock_latency 8.573 -from [all_registers -clock clk] -to [all_registers -clock rx_clk]
# The FIFO's functional paths are not part of the shift path, so they have no hold relation.
set_false_path -hold -from [all_registers -clock clk] -to [all_registers -clock rx_clk]

# ASYNCHRONOUS INPUTS
# The input delay only gives the timer a starting clock, the bound below replaces it, as in func mode. A tester
# delay here would count into the bound.
set_input_delay -clock clk 0.0 $asynchronous_inputs
# SPI, frame sync and reset feed synchronizers or, with the reset synchronizers bypassed, reset pins. The
# tester holds them still while shifting, so they keep the bound of func mode: pad, wire and reset tree.
set_max_delay -ignore_clock_latency 8.573 -from $asynchronous_inputs
# Held while shifting, so they have no hold or removal relation.
set_false_path -hold -from $asynchronous_inputs

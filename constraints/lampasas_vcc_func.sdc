# Lampasas-VCC, functional mode (ps, fF)

create_clock -name clk -period 800 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]

source constraints/environment.tcl

# Scan is idle in functional mode, and the clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]
# Functional mode takes each reset through its synchronizer.
set_case_analysis 0 [get_ports test_mode]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb [at_mean_arrival pclk]
set core_period [get_property [get_clocks clk] period]
set apb_period [get_property [get_clocks pclk] period]
set core_tester [expr {0.4 * $core_period}]
set apb_tester [expr {0.4 * $apb_period}]

# Pixel stream
set_input_delay {*}$core -max 355 [get_ports s_axis_pix_*]
set_input_delay {*}$core -min 0 [get_ports s_axis_pix_*]

# Record stream
set record_outputs [get_ports {m_axis_rec_tdata* m_axis_rec_tvalid m_axis_rec_tlast}]
set_output_delay {*}$core -max 445 $record_outputs
set_output_delay {*}$core -min 0 $record_outputs
set_input_delay {*}$core -max 445 [get_ports m_axis_rec_tready]
set_input_delay {*}$core -min 0 [get_ports m_axis_rec_tready]

# APB
set apb_inputs [get_ports {paddr* psel penable pwrite pwdata*}]
set apb_outputs [get_ports {prdata* pready pslverr}]
set_input_delay {*}$apb -max 4000 $apb_inputs
set_input_delay {*}$apb -min 0 $apb_inputs
set_output_delay {*}$apb -max 4000 $apb_outputs
set_output_delay {*}$apb -min 0 $apb_outputs

# Tester pins, by the clock of their chain
set core_tester_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_en test_mode}]
set core_tester_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core -max $core_tester $core_tester_inputs
set_input_delay {*}$core -min 0 $core_tester_inputs
set_output_delay {*}$core -max $core_tester $core_tester_outputs
set_output_delay {*}$core -min 0 $core_tester_outputs
set_input_delay {*}$apb -max $apb_tester [get_ports {scan_in[7]}]
set_input_delay {*}$apb -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$apb -max $apb_tester [get_ports {scan_out[7]}]
set_output_delay {*}$apb -min 0 [get_ports {scan_out[7]}]

# Resets
#
# rst_n and presetn are asynchronous and, with test_mode at 0, reach only the first
# stage of their two-flop synchronizers. Their input delay of 0 only names a clock.
set_input_delay {*}$core 0 [get_ports rst_n]
set_input_delay {*}$apb 0 [get_ports presetn]
# Bound the core reset pin to its synchronizer within one core period.
set_max_delay -ignore_clock_latency $core_period -from [get_ports rst_n] -to [get_clocks clk]
# No hold check on the asynchronous core reset pin
set_false_path -hold -from [get_ports rst_n] -to [get_clocks clk]
# Bound the APB reset pin to its synchronizer within one APB period.
set_max_delay -ignore_clock_latency $apb_period -from [get_ports presetn] -to [get_clocks pclk]
# No hold check on the asynchronous APB reset pin
set_false_path -hold -from [get_ports presetn] -to [get_clocks pclk]

source constraints/crossings.tcl

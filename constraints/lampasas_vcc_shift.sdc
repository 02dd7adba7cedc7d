# Lampasas-VCC, scan shift mode (ps, fF)

create_clock -name clk -period 10000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]

source constraints/environment.tcl

# Test: test_mode drives each reset straight from its pin, bypassing its synchronizer.
set_case_analysis 1 [get_ports test_mode]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb [at_mean_arrival pclk]
set core_tester [expr {0.4 * [get_property [get_clocks clk] period]}]
set apb_tester [expr {0.4 * [get_property [get_clocks pclk] period]}]

# Core-clock ports: pixel and record streams, chains 0 to 6, test_mode, core reset
set core_inputs [get_ports {s_axis_pix_* m_axis_rec_tready scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] test_mode rst_n}]
set core_outputs [get_ports {m_axis_rec_tdata* m_axis_rec_tvalid m_axis_rec_tlast scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core -max $core_tester $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max $core_tester $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# APB-clock ports: APB, chain 7, APB reset
set apb_inputs [get_ports {paddr* psel penable pwrite pwdata* scan_in[7] presetn}]
set apb_outputs [get_ports {prdata* pready pslverr scan_out[7]}]
set_input_delay {*}$apb -max $apb_tester $apb_inputs
set_input_delay {*}$apb -min 0 $apb_inputs
set_output_delay {*}$apb -max $apb_tester $apb_outputs
set_output_delay {*}$apb -min 0 $apb_outputs

# Scan enable
#
# scan_en is a signal here, so its net and the capture edge's paths are timed
# within the shift cycle. It reaches both clocks' flops and clock gates, so it
# has an input delay against each.
set_input_delay {*}$core -max $core_tester [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]
set_input_delay {*}$apb -max $apb_tester -add_delay [get_ports scan_en]
set_input_delay {*}$apb -min 0 -add_delay [get_ports scan_en]

source constraints/crossings.tcl

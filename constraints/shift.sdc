# Finch-DEC scan shift: test_clk drives every tree

# fclk, which clocks only the dclk mux's fclk leg here
create_clock -name fclk -period 2000 [get_ports fclk]
set_clock_uncertainty -setup 60 [get_clocks fclk]
set_clock_uncertainty -hold 8 [get_clocks fclk]

# dpll_clk, which clocks only the dclk mux's dpll leg here
create_clock -name dpll_clk -period 1000 [get_ports dpll_clk]
set_clock_uncertainty -setup 30 [get_clocks dpll_clk]
set_clock_uncertainty -hold 8 [get_clocks dpll_clk]

# test_clk, through the test muxes and the test leg of the dclk mux
create_clock -name test_clk -period 10000 [get_ports test_clk]
set_clock_uncertainty -setup 300 [get_clocks test_clk]
set_clock_uncertainty -hold 8 [get_clocks test_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Test mode: the test muxes pass test_clk and the test leg of the dclk mux is on.
set_case_analysis 1 [get_ports test_mode]

# Scan shift: every scan flip-flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]

# Test mode holds the fclk leg's enable flip-flop cleared, which case analysis cannot follow through a flip-flop, so the
# leg is stopped at its clock gate.
set_case_analysis 0 [get_pins u_clock_mux.u_fclk_gate/ENA]

# The dpll leg's enable flip-flops are held cleared too, so that leg is stopped at its clock gate as well.
set_case_analysis 0 [get_pins u_clock_mux.u_dpll_gate/ENA]

# The leg status flip-flops that the register file reads are held at 0 by the same clear, so STATUS shows both legs
# off throughout scan.
set_case_analysis 0 [get_pins u_clock_mux.u_fclk_enable/QN]
set_case_analysis 0 [get_pins u_clock_mux.u_dpll_seen_sync_b/QN]

source [file join [file dirname [info script]] environment.sdc]
source /opt/signoff/sdc.tcl

# test_clk interfaces
set test_arrival [at_mean_arrival test_clk]

# West edge, compressed stream, at its high-rate figures
set_input_delay {*}$test_arrival -max 800 [get_ports {strm_valid strm_sof strm_data[*]}]
set_input_delay {*}$test_arrival -min 0 [get_ports {strm_valid strm_sof strm_data[*]}]
set_output_delay {*}$test_arrival -max 900 [get_ports strm_ready]
set_output_delay {*}$test_arrival -min 0 [get_ports strm_ready]

# North edge, AHB-Lite, at its high-rate figures
set ahb_inputs [get_ports {ahb_hresetn ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set ahb_outputs [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp}]
set_input_delay {*}$test_arrival -max 1100 $ahb_inputs
set_input_delay {*}$test_arrival -min 0 $ahb_inputs
set_output_delay {*}$test_arrival -max 1000 $ahb_outputs
set_output_delay {*}$test_arrival -min 0 $ahb_outputs

# East edge, pixels, at their high-rate figures
set_input_delay {*}$test_arrival -max 760 [get_ports {pix_frame_start pix_line_start}]
set_input_delay {*}$test_arrival -min 0 [get_ports {pix_frame_start pix_line_start}]
set_output_delay {*}$test_arrival -max 670 [get_ports {pix_valid pix_data[*]}]
set_output_delay {*}$test_arrival -min 0 [get_ports {pix_valid pix_data[*]}]

# South edge, scan chains
set_input_delay {*}$test_arrival -max 2000 [get_ports {scan_in[*]}]
set_input_delay {*}$test_arrival -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$test_arrival -max 2000 [get_ports {scan_out[*]}]
set_output_delay {*}$test_arrival -min 0 [get_ports {scan_out[*]}]

# Crossings from test_clk
# The register file runs on test_clk here, and CTRL.LOW_RATE enters the fclk leg only through its synchronizer, so the
# path gets a bound and no cycle check.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks test_clk] -to [get_clocks fclk]
# No hold check, because the capture clock is asynchronous and the synchronizer accepts any arrival.
set_false_path -hold -from [get_clocks test_clk] -to [get_clocks fclk]

# Crossings from fclk
# Test mode holds the dclk mux's flip-flops cleared, so the leg status that the register file reads on test_clk is
# constant, and the dpll leg request enters dpll_clk through its synchronizer. Both get a bound and no cycle check.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks fclk] -to [get_clocks {test_clk dpll_clk}]
# No hold check, because the capture clocks are asynchronous and the receivers accept any arrival.
set_false_path -hold -from [get_clocks fclk] -to [get_clocks {test_clk dpll_clk}]

# Crossings from dpll_clk
# The dpll leg enable reaches fclk only through its synchronizer, as in the functional modes, so it gets a bound only.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks dpll_clk] -to [get_clocks fclk]
# No hold check, because the capture clock is asynchronous and the synchronizer accepts any arrival.
set_false_path -hold -from [get_clocks dpll_clk] -to [get_clocks fclk]

# Asynchronous resets
# dclk_rst_n and pclk_rst_n have no clock and reach only the clears of their reset synchronizers, so they get a bound only.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {dclk_rst_n pclk_rst_n}]
# No removal check, because the synchronizers release the reset in their own clocks.
set_false_path -hold -from [get_ports {dclk_rst_n pclk_rst_n}]

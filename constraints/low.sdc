# Finch-DEC low rate: dclk from fclk, pclk at 297 MHz

# fclk
create_clock -name fclk -period 2000 [get_ports fclk]
set_clock_uncertainty -setup 60 [get_clocks fclk]
set_clock_uncertainty -hold 8 [get_clocks fclk]

# dpll_clk
create_clock -name dpll_clk -period 1000 [get_ports dpll_clk]
set_clock_uncertainty -setup 30 [get_clocks dpll_clk]
set_clock_uncertainty -hold 8 [get_clocks dpll_clk]

# dclk
create_generated_clock -name dclk -source [get_ports fclk] -divide_by 1 [get_pins u_clock_mux.u_dclk_or/Y]
set_clock_uncertainty -setup 60 [get_clocks dclk]
set_clock_uncertainty -hold 8 [get_clocks dclk]

# pclk
create_clock -name pclk -period 3366 [get_ports pclk]
set_clock_uncertainty -setup 101 [get_clocks pclk]
set_clock_uncertainty -hold 8 [get_clocks pclk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Functional mode: the test muxes pass the functional clocks and the test leg of the dclk mux is off.
set_case_analysis 0 [get_ports test_mode]

# Scan is off in a functional mode.
set_case_analysis 0 [get_ports scan_en]

# test_clk is not defined outside scan, and the tester holds it low.
set_case_analysis 0 [get_ports test_clk]

# dclk runs from fclk and the display PLL's decode output is powered down, so the dpll leg is stopped at its clock gate.
set_case_analysis 0 [get_pins u_clock_mux.u_dpll_gate/ENA]

source [file join [file dirname [info script]] environment.sdc]
source /opt/signoff/sdc.tcl

# fclk interfaces
set fclk_arrival [at_mean_arrival fclk]

# West edge, compressed stream
set_input_delay {*}$fclk_arrival -max 800 [get_ports {strm_valid strm_sof strm_data[*]}]
set_input_delay {*}$fclk_arrival -min 0 [get_ports {strm_valid strm_sof strm_data[*]}]
set_output_delay {*}$fclk_arrival -max 900 [get_ports strm_ready]
set_output_delay {*}$fclk_arrival -min 0 [get_ports strm_ready]

# North edge, AHB-Lite
set ahb_inputs [get_ports {ahb_hresetn ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set ahb_outputs [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp}]
set_input_delay {*}$fclk_arrival -max 1100 $ahb_inputs
set_input_delay {*}$fclk_arrival -min 0 $ahb_inputs
set_output_delay {*}$fclk_arrival -max 1000 $ahb_outputs
set_output_delay {*}$fclk_arrival -min 0 $ahb_outputs

# pclk interfaces
set pclk_arrival [at_mean_arrival pclk]

# East edge, pixels, at the high-rate fractions of the period
set_input_delay {*}$pclk_arrival -max 1520 [get_ports {pix_frame_start pix_line_start}]
set_input_delay {*}$pclk_arrival -min 0 [get_ports {pix_frame_start pix_line_start}]
set_output_delay {*}$pclk_arrival -max 1340 [get_ports {pix_valid pix_data[*]}]
set_output_delay {*}$pclk_arrival -min 0 [get_ports {pix_valid pix_data[*]}]

# Crossings from fclk
# dclk comes from fclk in this mode, but the design crosses between them as between asynchronous clocks. The paths end
# in synchronizers (FIFO write pointer and flush, enable, dpll leg request), in the FIFO words and size copies that a
# synchronized signal qualifies, or in the clears that the AHB reset drives, so they get a bound and no cycle check.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks fclk] -to [get_clocks {dclk pclk dpll_clk}]
# No hold check, because the capture clock is asynchronous and the synchronizers accept any arrival.
set_false_path -hold -from [get_clocks fclk] -to [get_clocks {dclk pclk dpll_clk}]

# Crossings from dclk
# These end in synchronizers (FIFO pointers and flush, enable acknowledge, PERF toggle), or in the output FIFO words and
# the PERF copy that a synchronized signal qualifies, so they get a bound and no cycle check.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks dclk] -to [get_clocks {fclk pclk}]
# No hold check, because the capture clock is asynchronous and the synchronizers accept any arrival.
set_false_path -hold -from [get_clocks dclk] -to [get_clocks {fclk pclk}]

# Crossings from pclk
# These end in synchronizers (output FIFO read pointer, flush and event toggle, enable acknowledge, underflow request),
# so they get a bound and no cycle check.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks {fclk dclk}]
# No hold check, because the capture clock is asynchronous and the synchronizers accept any arrival.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks {fclk dclk}]

# Crossings from dpll_clk
# The dpll leg enable reaches fclk only through the synchronizer that the fclk leg waits on, so it gets a bound only.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks dpll_clk] -to [get_clocks fclk]
# No hold check, because the capture clock is asynchronous and the synchronizer accepts any arrival.
set_false_path -hold -from [get_clocks dpll_clk] -to [get_clocks fclk]

# Asynchronous resets
# dclk_rst_n and pclk_rst_n have no clock and reach only the clears of their reset synchronizers, so they get a bound only.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {dclk_rst_n pclk_rst_n}]
# No removal check, because the synchronizers release the reset in their own clocks.
set_false_path -hold -from [get_ports {dclk_rst_n pclk_rst_n}]

# Scan ports
# With scan_en at 0 the scan inputs of the flip-flops are deselected, so scan_in reaches nothing, and scan_out shows
# the last flip-flop of its chain, which nothing outside reads in this mode. Both are timed on dclk, which clocks 14
# of the 16 chains; the chain ends on fclk and pclk reach their scan_out under the crossing bounds above. scan_out
# takes half a dclk period. scan_in takes a quarter: its paths to the fclk and pclk chain heads are crossings under
# the 1,000 ps bound, which also counts the dclk latency of the reference register (about 390 ps at SS), so half a
# period left them 50 to 64 ps short (eco-3) and blocked hold repair of the shift path to the same heads (full1).
# The shift constraints time these ports on test_clk.
set dclk_arrival [at_mean_arrival dclk]
set_input_delay {*}$dclk_arrival -max 250 [get_ports {scan_in[*]}]
set_input_delay {*}$dclk_arrival -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$dclk_arrival -max 500 [get_ports {scan_out[*]}]
set_output_delay {*}$dclk_arrival -min 0 [get_ports {scan_out[*]}]

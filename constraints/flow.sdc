# Finch-DEC flow constraints: the high-rate clocks, with test_clk beside them so that shift paths are repaired too

# The flow copies this file before reading it, so it sources nothing of its own. ORFS also takes the first period
# in it as the synthesis target, which is why dpll_clk comes first.

# dpll_clk
create_clock -name dpll_clk -period 1000 [get_ports dpll_clk]
set_clock_uncertainty -setup 30 [get_clocks dpll_clk]
set_clock_uncertainty -hold 8 [get_clocks dpll_clk]

# fclk
create_clock -name fclk -period 2000 [get_ports fclk]
set_clock_uncertainty -setup 60 [get_clocks fclk]
set_clock_uncertainty -hold 8 [get_clocks fclk]

# dclk
create_generated_clock -name dclk -source [get_ports dpll_clk] -divide_by 1 [get_pins u_clock_mux.u_dclk_or/Y]
set_clock_uncertainty -setup 30 [get_clocks dclk]
set_clock_uncertainty -hold 8 [get_clocks dclk]

# pclk
create_clock -name pclk -period 1683 [get_ports pclk]
set_clock_uncertainty -setup 50.5 [get_clocks pclk]
set_clock_uncertainty -hold 8 [get_clocks pclk]

# test_clk
create_clock -name test_clk -period 10000 [get_ports test_clk]
set_clock_uncertainty -setup 300 [get_clocks test_clk]
set_clock_uncertainty -hold 8 [get_clocks test_clk]

set tree_built [expr {[info exists ::clock_tree_built] && $::clock_tree_built}]

# test_clk on the dclk tree
# The tree builder stops on two generated clocks at one pin, so this copy is made only once the tree is built.
if {$tree_built} {
  create_generated_clock -name dclk_test -add -master_clock test_clk -source [get_ports test_clk] -divide_by 1 [get_pins u_clock_mux.u_dclk_or/Y]
  set_clock_uncertainty -setup 300 [get_clocks dclk_test]
  set_clock_uncertainty -hold 8 [get_clocks dclk_test]
  set_propagated_clock [all_clocks]
}

# Test clock groups
# test_clk shares the trees with the functional clocks through the test muxes and the dclk mux's test leg, but dclk and
# pclk never run in scan, so no path between them and test_clk exists in any mode. On the fclk tree, test_clk replaces
# fclk at the test mux, so the fclk registers never see both either. fclk still runs the dclk mux's leg flops in shift;
# those few paths to test_clk registers are bounded in the shift constraints, which sign-off reads, and are left out
# here only so that the flow does not repair scan_en against a 2 ns fclk capture that never happens. dpll_clk joins
# the functional group because the only paths from test_clk to its registers start at test_mode, which every
# sign-off mode holds constant. Left related, they showed a recovery miss of about 1 ns that the flow then chased.
if {$tree_built} {
  set_clock_groups -logically_exclusive -group [get_clocks {test_clk dclk_test}] -group [get_clocks {dclk pclk fclk dpll_clk}]
  # The same exclusion as false paths. The clock-tree stage reads these constraints again in a session that has already
  # timed the design, and OpenSTA then leaves dclk_test out of the group above: it timed dclk_test against pclk (-877 ps
  # at u_out_fifo.rd_binary) and reported 44,100 hold endpoints, where a fresh session reports neither.
  set_false_path -from [get_clocks dclk_test] -to [get_clocks {dclk pclk fclk dpll_clk}]
  set_false_path -from [get_clocks {dclk pclk fclk dpll_clk}] -to [get_clocks dclk_test]
} else {
  set_clock_groups -logically_exclusive -group [get_clocks test_clk] -group [get_clocks {dclk pclk fclk dpll_clk}]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have a typical view only, so their delays carry twice the derate.
foreach macro {fakeram7_256x256 fakeregfile_128x64} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$macro]
}

# Port drivers, clock ports included
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

# West and east edges
set_load 4 [get_ports {strm_ready pix_valid pix_data[*]}]

# North edge, where the bridge is distant
set_load 10 [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp}]

# South edge
set_load 4 [get_ports {scan_out[*]}]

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

# East edge, pixels
set_input_delay {*}$pclk_arrival -max 760 [get_ports {pix_frame_start pix_line_start}]
set_input_delay {*}$pclk_arrival -min 0 [get_ports {pix_frame_start pix_line_start}]
set_output_delay {*}$pclk_arrival -max 670 [get_ports {pix_valid pix_data[*]}]
set_output_delay {*}$pclk_arrival -min 0 [get_ports {pix_valid pix_data[*]}]

# test_clk interfaces
set test_arrival [at_mean_arrival test_clk]

# South edge, scan chains
set_input_delay {*}$test_arrival -max 2000 [get_ports {scan_in[*]}]
set_input_delay {*}$test_arrival -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$test_arrival -max 2000 [get_ports {scan_out[*]}]
set_output_delay {*}$test_arrival -min 0 [get_ports {scan_out[*]}]

# The functional modes give the scan ports a budget on dclk as well, so repair sees those paths too: a quarter dclk
# period in, half a period out, as in the sign-off constraints.
set dclk_arrival [at_mean_arrival dclk]
set_input_delay {*}$dclk_arrival -max 250 -add_delay [get_ports {scan_in[*]}]
set_input_delay {*}$dclk_arrival -min 0 -add_delay [get_ports {scan_in[*]}]
set_output_delay {*}$dclk_arrival -max 500 -add_delay [get_ports {scan_out[*]}]
set_output_delay {*}$dclk_arrival -min 0 -add_delay [get_ports {scan_out[*]}]

# South edge, test controls
# scan_en and test_mode gate and select clocks ahead of every register, so their delays take no reference pin.
set_input_delay -clock test_clk -max 2000 [get_ports {scan_en test_mode}]
set_input_delay -clock test_clk -min 0 [get_ports {scan_en test_mode}]

# Crossings from fclk
# These end in synchronizers (FIFO write pointer and flush, enable, dpll leg request), in the FIFO words and size copies
# that a synchronized signal qualifies, or in the clears that the AHB reset drives, so they get a bound and no cycle check.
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

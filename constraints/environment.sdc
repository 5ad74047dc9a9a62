# Derates, drivers and loads shared by the sign-off modes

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

include = "signoff/finch_dec.limits.toml"
design = "design.json"

# A flat block of about 90,000 cells: the gate-level runs, extraction and the decks take several times a small block's time.
patience = 3

# The routed database and GDS: the flow's, or the timing ECO's with -D final=build/eco/results
[vars]
final = "build/flow/results"

[files]
synth = "build/flow/results/1_2_yosys.v"
odb = "$final/6_final.odb"
gds = "$final/6_final.gds"

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram7_256x256"
model = ["sim/fakeram7_256x256.v"]


[[mode]]
name = "high"
sdc = ["constraints/high.sdc"]

[[mode]]
name = "low"
sdc = ["constraints/low.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Drivers and loads of the ports

[[timing.port]]
name = ["strm_*", "pix_*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = ["ahb_*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["fclk", "dpll_clk", "pclk", "test_clk", "dclk_rst_n", "pclk_rst_n", "test_mode", "scan_en", "scan_in*", "scan_out*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# Scan shift port budgets. The locked limits give none for shift, so the functional ports keep their high-rate
# figures on test_clk, and the scan ports get 2.0 ns each way of the 10 ns test_clk period.

[[timing.port]]
name = ["strm_*"]
modes = ["shift"]
input_ns = [0.0, 0.800]
output_ns = [0.0, 0.900]

[[timing.port]]
name = ["ahb_*"]
modes = ["shift"]
input_ns = [0.0, 1.100]
output_ns = [0.0, 1.000]

[[timing.port]]
name = ["pix_*"]
modes = ["shift"]
input_ns = [0.0, 0.760]
output_ns = [0.0, 0.670]

# In the functional modes the scan ports carry no transfer: scan_en deselects every scan input, and nothing outside
# reads scan_out. The specification gives scan_in a quarter and scan_out half a dclk period, so that every port is
# constrained; scan_in's paths to the fclk and pclk chain heads are crossings under the 1.0 ns bound.
[[timing.port]]
name = ["scan_in*"]
modes = ["high", "low"]
input_ns = [0.0, 0.25]

[[timing.port]]
name = ["scan_out*"]
modes = ["high", "low"]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 2.000]
output_ns = [0.0, 2.000]

# Crossings
# Synthesis merges each pointer's top Gray bit with the top binary bit (equal registers) and keeps one name, so bit 4
# of the output FIFO's read pointer crosses from rd_gray[4] and that of the other three from *_binary[4].

[[crossing]]
scheme = "synchroniser"
from = ["u_in_fifo.wr_gray", "u_in_fifo.rd_gray", "u_out_fifo.wr_gray", "u_out_fifo.rd_gray", "u_in_fifo.wr_binary[4]", "u_in_fifo.rd_binary[4]", "u_out_fifo.wr_binary[4]"]
reason = "FIFO pointers in Gray code, so one bit changes for each push or pop; the top Gray bit equals the top binary bit, and synthesis keeps one register for both"

# In the functional modes the fclk and pclk chains end on scan_out ports that are timed on dclk. These entries come
# first, so that the synchronizer entries below do not take the chain ends. The scan stitch picks each chain's last
# flip-flop from the placement, so the entry names every register: only a chain's last flip-flop reaches scan_out,
# and only the fclk and pclk chains' last flip-flops reach it from another clock (route-1: u_in_fifo.wr_seen_hold and
# u_output.pix_data[55]; full2: u_underflow_sync.stage[0][1] and u_output.pix_data[5]).
[[crossing]]
scheme = "other"
from = ["*"]
to = ["scan_out"]
modes = ["high", "low"]
reason = "the last flip-flop of the fclk and of the pclk scan chain drives its scan_out port, which nothing outside reads while scan_en is 0"

[[crossing]]
scheme = "synchroniser"
from = ["u_in_fifo.wr_request", "u_in_fifo.rd_request", "u_out_fifo.wr_request", "u_out_fifo.rd_request", "u_in_fifo.wr_seen_hold", "u_in_fifo.rd_seen_hold", "u_out_fifo.wr_seen_hold", "u_out_fifo.rd_seen_hold", "u_in_fifo.wr_busy", "u_in_fifo.rd_busy", "u_out_fifo.wr_busy", "u_out_fifo.rd_busy"]
reason = "FIFO flush requests, the registered copies that acknowledge them and the levels that announce a pending request, each held until seen"

[[crossing]]
scheme = "synchroniser"
from = ["u_out_fifo.rd_toggle"]
reason = "output FIFO event toggle, one change for each underflow event"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.ctrl_enable", "dclk_enabled", "pclk_enabled"]
reason = "CTRL.ENABLE and its acknowledges from dclk and pclk, levels"

[[crossing]]
scheme = "synchroniser"
from = ["underflow_pending", "u_underflow_sync.stage[0][1]"]
reason = "underflow request held until fclk acknowledges it, and the acknowledge"

[[crossing]]
scheme = "synchroniser"
from = ["u_line_buffer.u_perf.perf_toggle"]
reason = "PERF update toggle, one change for each new count"

[[crossing]]
scheme = "synchroniser"
from = ["u_clock_mux.u_dpll_request", "u_clock_mux.u_dpll_sync_b"]
reason = "dclk mux handshake: the dpll leg request into dpll_clk and the dpll leg enable back into fclk"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.ctrl_low_rate"]
modes = ["shift"]
reason = "in scan the register file runs on test_clk, and CTRL.LOW_RATE enters the fclk leg through its synchronizer"

# The enable flip-flops of dclk and pclk clear at once with their domain's reset. They are released while their
# D input is still 0, because the domain's reset synchronizer holds its output for at least two more edges, so the
# release cannot change them and needs no synchronizer of its own.
[[crossing]]
scheme = "other"
from = ["dclk_rst_n", "pclk_rst_n", "u_clock_mux.u_ahb_reset_copy"]
to = ["dclk_enabled", "pclk_enabled"]
modes = ["high", "low"]
reason = "asynchronous clear of the enable flip-flops, released while the synchronized reset holds their D input at 0"

[[crossing]]
scheme = "reset"
from = ["dclk_rst_n"]
to = ["u_dclk_reset_sync.stage"]
reason = "asynchronous dclk reset, asserted at once and released by the four-stage synchronizer"

[[crossing]]
scheme = "reset"
from = ["pclk_rst_n"]
to = ["u_pclk_reset_sync.stage"]
reason = "asynchronous pclk reset, asserted at once and released by the two-stage synchronizer"

# In shift the AHB reset is a plain synchronous input of the register file on test_clk.
[[crossing]]
scheme = "reset"
from = ["u_clock_mux.u_ahb_reset_copy"]
to = ["u_dclk_reset_sync.stage", "u_clock_mux.u_dpll_sync_a", "u_clock_mux.u_dpll_sync_b"]
modes = ["high", "low"]
reason = "the fclk copy of the AHB reset clears the dpll leg while dpll_clk may be stopped, and asserts the dclk reset, both asynchronously"

[[crossing]]
scheme = "qualified"
from = ["u_in_fifo.memory", "u_out_fifo.memory"]
reason = "FIFO words, read only once the synchronized write pointer shows them written"

[[crossing]]
scheme = "qualified"
from = ["u_regs.width_blocks", "u_regs.height_rows"]
to = ["dclk_width_blocks", "dclk_height_rows", "pclk_width_blocks"]
reason = "WIDTH and HEIGHT, held while enabled and copied only while the synchronized enable is low"

[[crossing]]
scheme = "qualified"
from = ["u_line_buffer.u_perf.perf_count"]
to = ["perf_fclk"]
reason = "PERF count, held between updates and taken when the synchronized toggle changes"

# Scan

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after floorplan, and the RTL ties scan_out low"

# Netlist structure
# The AHB port is 32 bits wide and the registers are narrower, so the upper read-data bits are tied low and the
# upper write-data bits are not read. Every access is a word (HADDR[1:0] unused), and only HTRANS[1] tells an
# active transfer from an idle one. Transfers never wait or fail, so HREADYOUT is 1 and HRESP is OKAY.

[[allow]]
what = "constant_output"
names = ["ahb_hrdata[16]", "ahb_hrdata[17]", "ahb_hrdata[18]", "ahb_hrdata[19]", "ahb_hrdata[20]", "ahb_hrdata[21]", "ahb_hrdata[22]", "ahb_hrdata[23]", "ahb_hrdata[24]", "ahb_hrdata[25]", "ahb_hrdata[26]", "ahb_hrdata[27]", "ahb_hrdata[28]", "ahb_hrdata[29]", "ahb_hrdata[30]", "ahb_hrdata[31]", "ahb_hreadyout", "ahb_hresp"]
reason = "registers are at most 16 bits wide, and the slave has no wait state and no error response"

[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_htrans[0]", "ahb_hwdata[12]", "ahb_hwdata[13]", "ahb_hwdata[14]", "ahb_hwdata[15]", "ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "word accesses only, HTRANS[1] alone marks an active transfer, and no register field lies above bit 11"

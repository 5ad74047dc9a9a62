// Live dclk source switching of Finch-DEC

`timescale 1ns / 1ps

module finch_switch_tb;

  // Register map
  localparam logic [11:0] CTRL = 12'h000;
  localparam logic [11:0] WIDTH = 12'h004;
  localparam logic [11:0] HEIGHT = 12'h008;
  localparam logic [11:0] STATUS = 12'h00C;

  localparam int STATUS_ACTIVE = 0;
  localparam int STATUS_FCLK_LEG = 1;
  localparam int STATUS_DPLL_LEG = 2;
  localparam int STATUS_UNDERFLOW = 3;

  // Test surface (case w64_h4)
  localparam int SURFACE_WIDTH = 64;
  localparam int SURFACE_HEIGHT = 4;
  localparam int CASE_FRAMES = 8;
  localparam int FRAME_BEATS = SURFACE_WIDTH / 16 * SURFACE_HEIGHT / 2 * 4;
  localparam int LINE_PAIRS = SURFACE_WIDTH / 2;
  localparam int FRAME_PAIRS = LINE_PAIRS * SURFACE_HEIGHT;

  localparam int FCLK_PERIOD_PS = 2000;
  localparam int DPLL_PERIOD_PS = 1000;
  localparam int PCLK_HIGH_RATE_PS = 1683;
  localparam int PCLK_LOW_RATE_PS = 3366;
  localparam int TEST_PERIOD_PS = 10000;
  localparam int SHORTEST_PHASE_PS = 500;

  int switches = 100;
  int run_seed = 1;
  int seed;
  string case_directory = "tests/cases";
  int errors = 0;
  int max_errors = 20;

  // Clocks
  logic fclk = 1'b0;
  logic dpll_clk = 1'b0;
  logic pclk = 1'b0;
  logic test_clk = 1'b0;
  bit dpll_running = 1'b0;
  bit dpll_realign = 1'b0;
  int dpll_phase_ps = 0;
  int pclk_period_ps = PCLK_LOW_RATE_PS;
  bit clocks_started = 1'b0;

  // Design ports
  logic dclk_rst_n = 1'b0;
  logic pclk_rst_n = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;
  logic strm_valid = 1'b0;
  logic strm_sof = 1'b0;
  logic [63:0] strm_data = '0;
  logic strm_ready;
  logic ahb_hresetn = 1'b0;
  logic ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = 2'b00;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = '0;
  logic ahb_hready = 1'b1;
  logic [31:0] ahb_hrdata;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic pix_frame_start = 1'b0;
  logic pix_line_start = 1'b0;
  logic pix_valid;
  logic [63:0] pix_data;

  finch_dec dut (
    .fclk            (fclk),
    .dpll_clk        (dpll_clk),
    .pclk            (pclk),
    .test_clk        (test_clk),
    .dclk_rst_n      (dclk_rst_n),
    .pclk_rst_n      (pclk_rst_n),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .strm_valid      (strm_valid),
    .strm_sof        (strm_sof),
    .strm_data       (strm_data),
    .strm_ready      (strm_ready),
    .ahb_hresetn     (ahb_hresetn),
    .ahb_hsel        (ahb_hsel),
    .ahb_haddr       (ahb_haddr),
    .ahb_htrans      (ahb_htrans),
    .ahb_hwrite      (ahb_hwrite),
    .ahb_hsize       (ahb_hsize),
    .ahb_hwdata      (ahb_hwdata),
    .ahb_hready      (ahb_hready),
    .ahb_hrdata      (ahb_hrdata),
    .ahb_hreadyout   (ahb_hreadyout),
    .ahb_hresp       (ahb_hresp),
    .pix_frame_start (pix_frame_start),
    .pix_line_start  (pix_line_start),
    .pix_valid       (pix_valid),
    .pix_data        (pix_data)
  );

  // Reporting

  function automatic void fail(string message);
    errors++;
    if (errors <= 200) begin
      $display("SWITCH FAIL %t: %s", $realtime, message);
    end
    if (errors >= max_errors) begin
      summary();
      $fatal(1, "SWITCH FAIL %0d errors, run stopped", errors);
    end
  endfunction

  function automatic void note(string message);
    $display("%t: %s", $realtime, message);
    $fflush();
  endfunction

  // Seeded so that a run repeats exactly
  function automatic int random_range(int low, int high);
    int value;
    value = $random(seed);
    if (value < 0) begin
      value = -value;
    end
    return low + value % (high - low + 1);
  endfunction

  // Clock sources

  initial begin : fclk_source
    wait (clocks_started);
    forever begin
      fclk = 1'b1;
      #(FCLK_PERIOD_PS / 2 * 1.0e-3);
      fclk = 1'b0;
      #(FCLK_PERIOD_PS / 2 * 1.0e-3);
    end
  end

  // The display PLL output stops low after a whole high phase. It starts again, or takes a new phase, by a longer
  // low phase that puts its rising edge dpll_phase_ps after a rising fclk edge.
  initial begin : dpll_source
    wait (clocks_started);
    forever begin
      if (!dpll_running || dpll_realign) begin
        wait (dpll_running);
        dpll_realign = 1'b0;
        @(posedge fclk);
        #(dpll_phase_ps * 1.0e-3);
      end
      dpll_clk = 1'b1;
      #(DPLL_PERIOD_PS / 2 * 1.0e-3);
      dpll_clk = 1'b0;
      #(DPLL_PERIOD_PS / 2 * 1.0e-3);
    end
  end

  // pclk takes a new period at its next rising edge
  initial begin : pclk_source
    int period;
    wait (clocks_started);
    #(random_range(0, PCLK_LOW_RATE_PS - 1) * 1.0e-3);
    forever begin
      period = pclk_period_ps;
      pclk = 1'b1;
      #(period / 2 * 1.0e-3);
      pclk = 1'b0;
      #((period - period / 2) * 1.0e-3);
    end
  end

  // test_clk runs with test_mode at 0, which must keep it out of every tree
  initial begin : test_clock_source
    wait (clocks_started);
    #(random_range(0, TEST_PERIOD_PS - 1) * 1.0e-3);
    forever begin
      test_clk = 1'b1;
      #(TEST_PERIOD_PS / 2 * 1.0e-3);
      test_clk = 1'b0;
      #(TEST_PERIOD_PS / 2 * 1.0e-3);
    end
  end

  // Clock phases
  // dclk is the one internal net this testbench reads. It is taken by hierarchical reference because no port of
  // finch_dec shows the generated clock, and it is kept out of the top-level testbench, which checks only ports.
  // A netlist keeps the name of the mux's output gate but not of its net, so there the gate's output pin is read.
  // The timed run also reads a flip-flop clock pin in each quarter of the core and the two legs of the mux, from
  // a list made for the netlist that it simulates.
`ifdef TIMED
  `include "switch_probes.svh"
`elsif NETLIST
  localparam int PROBES = 1;
  wire [PROBES-1:0] probe_clock = dut.\u_clock_mux.u_dclk_or .Y;
  function automatic string probe_name(int index);
    return "dclk u_clock_mux.u_dclk_or/Y";
  endfunction
  function automatic bit probe_checked(int index);
    return 1'b1;
  endfunction
`else
  localparam int PROBES = 1;
  wire [PROBES-1:0] probe_clock = dut.dclk;
  function automatic string probe_name(int index);
    return "dclk";
  endfunction
  function automatic bit probe_checked(int index);
    return 1'b1;
  endfunction
`endif

  bit dclk_watch = 1'b0;
  string dclk_source = "none";
  bit in_transition = 1'b0;
  bit in_reset = 1'b0;
  logic probe_last [PROBES];
  realtime probe_last_time [PROBES];
  bit probe_seen [PROBES];
  longint probe_phases [PROBES];
  int probe_shortest_high [PROBES];
  int probe_shortest_low [PROBES];
  int probe_shortest_transition [PROBES];
  int probe_unknown [PROBES];

  initial begin
    for (int index = 0; index < PROBES; index++) begin
      probe_last[index] = 1'bx;
      probe_last_time[index] = 0.0;
      probe_seen[index] = 1'b0;
      probe_phases[index] = 0;
      probe_shortest_high[index] = 1 << 30;
      probe_shortest_low[index] = 1 << 30;
      probe_shortest_transition[index] = 1 << 30;
      probe_unknown[index] = 0;
    end
  end

  // Nets that carry dclk are held to the 500 ps limit. The legs' own phases are measured and reported.
  function automatic void phase_seen(int index, logic value);
    int phase;
    string level;
    if (dclk_watch) begin
      phase = $rtoi(($realtime - probe_last_time[index]) * 1000.0 + 0.5);
      if (value !== 1'b0 && value !== 1'b1) begin
        // Only the first unknown value of each net is reported, and the rest are counted.
        if (probe_unknown[index] == 0) begin
          fail($sformatf("%s is %b (source %s)", probe_name(index), value, dclk_source));
        end
        probe_unknown[index]++;
      end else if (probe_last[index] !== 1'b0 && probe_last[index] !== 1'b1) begin
        // The first known value after the start, which has no phase before it
      end else if (value === probe_last[index]) begin
        fail($sformatf("%s glitch of zero width at %b (source %s)", probe_name(index), value, dclk_source));
        probe_shortest_high[index] = 0;
      end else if (probe_seen[index]) begin
        probe_phases[index]++;
        if (probe_last[index] === 1'b1 && phase < probe_shortest_high[index]) begin
          probe_shortest_high[index] = phase;
        end
        if (probe_last[index] === 1'b0 && phase < probe_shortest_low[index]) begin
          probe_shortest_low[index] = phase;
        end
        if (in_transition && phase < probe_shortest_transition[index]) begin
          probe_shortest_transition[index] = phase;
        end
        if (probe_checked(index) && phase < SHORTEST_PHASE_PS) begin
          level = probe_last[index] === 1'b1 ? "high" : "low";
          fail($sformatf("%s %s phase of %0d ps ending here (source %s)", probe_name(index), level, phase,
                         dclk_source));
        end
      end
      probe_seen[index] = 1'b1;
    end
    probe_last[index] = value;
    probe_last_time[index] = $realtime;
  endfunction

  for (genvar index = 0; index < PROBES; index++) begin : g_probe
    always @(probe_clock[index]) begin
      phase_seen(index, probe_clock[index]);
    end
  end

  function automatic int probe_shortest(int index);
    return probe_shortest_high[index] < probe_shortest_low[index] ? probe_shortest_high[index] :
           probe_shortest_low[index];
  endfunction

  // Shortest phase over the nets that carry dclk
  function automatic int shortest_phase_ps();
    int shortest;
    shortest = 1 << 30;
    for (int index = 0; index < PROBES; index++) begin
      if (probe_checked(index) && probe_shortest(index) < shortest) begin
        shortest = probe_shortest(index);
      end
    end
    return shortest;
  endfunction

  function automatic longint dclk_phases();
    longint phases;
    phases = 0;
    for (int index = 0; index < PROBES; index++) begin
      if (probe_checked(index)) begin
        phases += probe_phases[index];
      end
    end
    return phases;
  endfunction

`ifdef TIMED
  // Leg gate enables
  // Icarus runs no timing check, so the latch enables of the two leg gates are held to the setup and hold limits
  // of the annotated corner here. Outside resets a miss fails. A reset clears the dpll leg asynchronously to
  // dpll_clk, so misses there are only counted.
  localparam int LEGS = 2;
  wire [LEGS-1:0] leg_clock = {dut.u_clock_mux__u_dpll_gate.CLK, dut.u_clock_mux__u_fclk_gate.CLK};
  wire [LEGS-1:0] leg_enable = {dut.u_clock_mux__u_dpll_gate.ENA, dut.u_clock_mux__u_fclk_gate.ENA};
  real leg_setup_ps [LEGS];
  real leg_hold_ps [LEGS];
  realtime leg_rise_time [LEGS] = '{-1.0e6, -1.0e6};
  realtime leg_change_time [LEGS] = '{-1.0e6, -1.0e6};
  real leg_setup_margin [LEGS] = '{1.0e9, 1.0e9};
  real leg_hold_margin [LEGS] = '{1.0e9, 1.0e9};
  int leg_reset_misses [LEGS] = '{0, 0};

  initial begin
    real fclk_setup;
    real fclk_hold;
    real dpll_setup;
    real dpll_hold;
    if (!$value$plusargs("fclk_gate_setup=%f", fclk_setup) || !$value$plusargs("fclk_gate_hold=%f", fclk_hold)
        || !$value$plusargs("dpll_gate_setup=%f", dpll_setup) || !$value$plusargs("dpll_gate_hold=%f", dpll_hold))
    begin
      $fatal(1, "SWITCH FAIL the leg gate limits (+fclk_gate_setup= and so on) are missing");
    end
    leg_setup_ps = '{fclk_setup, dpll_setup};
    leg_hold_ps = '{fclk_hold, dpll_hold};
  end

  function automatic string leg_name(int index);
    return index == 0 ? "u_clock_mux.u_fclk_gate" : "u_clock_mux.u_dpll_gate";
  endfunction

  function automatic void leg_margin(int index, string check, real margin);
    if (check == "setup" && margin < leg_setup_margin[index]) begin
      leg_setup_margin[index] = margin;
    end
    if (check == "hold" && margin < leg_hold_margin[index]) begin
      leg_hold_margin[index] = margin;
    end
    if (margin < 0.0) begin
      if (in_reset) begin
        leg_reset_misses[index]++;
      end else begin
        fail($sformatf("%s ENA %s missed by %.1f ps (source %s)", leg_name(index), check, -margin, dclk_source));
      end
    end
  endfunction

  for (genvar index = 0; index < LEGS; index++) begin : g_leg
    always @(posedge leg_clock[index]) begin
      if (dclk_watch) begin
        leg_margin(index, "setup", ($realtime - leg_change_time[index]) * 1000.0 - leg_setup_ps[index]);
      end
      leg_rise_time[index] = $realtime;
    end

    always @(leg_enable[index]) begin
      if (dclk_watch) begin
        leg_margin(index, "hold", ($realtime - leg_rise_time[index]) * 1000.0 - leg_hold_ps[index]);
      end
      leg_change_time[index] = $realtime;
    end
  end

  // Bad input
  // +cut_handshake opens the fclk leg as soon as the rate select is synchronized, without waiting for the dpll leg
  // to close, to show that the measurement fails on a mux without its handshake.
  wire cut_enable_next_n = ~dut.u_clock_mux__fclk_wanted;

  initial begin
    if ($test$plusargs("cut_handshake")) begin
      $display("bad input: fclk leg enable forced to the synchronized rate select alone");
      force dut.u_clock_mux__u_fclk_enable.D = cut_enable_next_n;
    end
  end
`endif

  // AHB-Lite master, one transfer at a time, driven at the falling fclk edge

  task automatic ahb_check_response();
    if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0) begin
      fail($sformatf("ahb_hreadyout %b ahb_hresp %b", ahb_hreadyout, ahb_hresp));
    end
  endtask

  task automatic ahb_address(logic write, logic [11:0] address);
    ahb_hsel = 1'b1;
    ahb_haddr = address;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    ahb_hsize = 3'd2;
  endtask

  task automatic ahb_idle();
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
  endtask

  task automatic ahb_write(logic [11:0] address, logic [31:0] data);
    @(negedge fclk);
    ahb_address(1'b1, address);
    @(negedge fclk);
    ahb_idle();
    ahb_hwdata = data;
    ahb_check_response();
    @(negedge fclk);
    ahb_check_response();
  endtask

  task automatic ahb_read(logic [11:0] address, output logic [31:0] data);
    @(negedge fclk);
    ahb_address(1'b0, address);
    @(negedge fclk);
    ahb_idle();
    data = ahb_hrdata;
    ahb_check_response();
  endtask

  task automatic status_read(output logic [31:0] status);
    ahb_read(STATUS, status);
    if (status[STATUS_FCLK_LEG] === 1'b1 && status[STATUS_DPLL_LEG] === 1'b1) begin
      fail("STATUS shows FCLK_LEG and DPLL_LEG both 1");
    end
  endtask

  task automatic wait_leg(bit from_fclk);
    logic [31:0] status;
    string leg;
    for (int i = 0; i < 300; i++) begin
      status_read(status);
      if (status[STATUS_FCLK_LEG] === from_fclk && status[STATUS_DPLL_LEG] === !from_fclk) begin
        return;
      end
    end
    leg = from_fclk ? "fclk" : "dpll_clk";
    fail($sformatf("STATUS never showed dclk from %s (STATUS %h)", leg, status));
  endtask

  task automatic wait_active(bit value);
    logic [31:0] status;
    for (int i = 0; i < 100; i++) begin
      status_read(status);
      if (status[STATUS_ACTIVE] === value) begin
        return;
      end
    end
    fail($sformatf("STATUS.ACTIVE never read %0d", value));
  endtask

  task automatic expect_no_underflow();
    logic [31:0] status;
    status_read(status);
    if (status[STATUS_UNDERFLOW] !== 1'b0) begin
      fail($sformatf("STATUS.UNDERFLOW is set (STATUS %h)", status));
    end
  endtask

  // Compressed stream

  logic [63:0] stream_memory [0:CASE_FRAMES*FRAME_BEATS-1];
  logic [63:0] pixel_memory [0:CASE_FRAMES*FRAME_PAIRS-1];

  int stream_frames[$];
  realtime stream_not_before[$];
  int stream_frame = -1;
  int stream_beat = 0;
  bit stream_offered = 1'b0;
  bit stream_ready_seen = 1'b0;
  int frames_streamed = 0;
  int frames_promised = 0;

  initial begin : stream_source
    forever begin
      @(negedge fclk);

      // Beat taken at the last edge
      if (stream_offered && stream_ready_seen) begin
        stream_beat++;
        if (stream_beat == FRAME_BEATS) begin
          stream_frame = -1;
          frames_streamed++;
        end
      end

      // Next frame
      if (stream_frame < 0 && stream_frames.size() != 0 && $realtime >= stream_not_before[0]) begin
        stream_frame = stream_frames.pop_front();
        void'(stream_not_before.pop_front());
        stream_beat = 0;
      end

      // Beat for the next edge
      stream_ready_seen = strm_ready;
      stream_offered = stream_frame >= 0;
      strm_valid = stream_offered;
      strm_sof = stream_offered && stream_beat == 0;
      strm_data = stream_offered ? stream_memory[stream_frame * FRAME_BEATS + stream_beat] : '0;
    end
  end

  function automatic void stream_queue(int frame, real delay_ns);
    stream_frames.push_back(frame);
    stream_not_before.push_back($realtime + delay_ns);
    frames_promised++;
  endfunction

  // Called between a falling and a rising fclk edge, so that no beat is in flight
  function automatic void stream_abandon();
    stream_frames.delete();
    stream_not_before.delete();
    frames_promised = frames_streamed;
    stream_frame = -1;
    stream_offered = 1'b0;
    strm_valid = 1'b0;
    strm_sof = 1'b0;
  endfunction

  // Pixel port
  // A line strobe sampled at pclk edge S must give pix_valid after edges S+4 to S+4+LINE_PAIRS-1 with the
  // frame's pixel pairs, and pix_valid and pix_data must be 0 after every other edge.

  longint pclk_edges = 0;
  bit pixel_checks = 1'b0;
  longint line_start[$];
  int line_base[$];
  int line_frame[$];
  int line_number[$];
  int line_errors = 0;
  int frames_checked = 0;
  string frame_result = "";

  always @(posedge pclk) begin
    pclk_edges++;
  end

  initial begin : pixel_monitor
    longint offset;
    logic [63:0] expected;
    forever begin
      @(negedge pclk);
      while (line_start.size() != 0 && pclk_edges >= line_start[0] + 4 + LINE_PAIRS) begin
        void'(line_start.pop_front());
        void'(line_base.pop_front());
        void'(line_frame.pop_front());
        void'(line_number.pop_front());
      end
      offset = line_start.size() != 0 ? pclk_edges - line_start[0] - 4 : -1;
      if (!pixel_checks) begin
        continue;
      end
      if (offset >= 0 && offset < LINE_PAIRS) begin
        expected = pixel_memory[line_base[0] + offset];
        if (pix_valid !== 1'b1 || pix_data !== expected) begin
          line_errors++;
          fail($sformatf("case frame %0d line %0d pair %0d, pclk edge %0d after the strobe: pix_valid %b pix_data %h, expected 1 %h",
                         line_frame[0], line_number[0], offset, offset + 4, pix_valid, pix_data, expected));
        end
      end else if (pix_valid !== 1'b0 || pix_data !== 64'h0) begin
        line_errors++;
        fail($sformatf("pix_valid %b pix_data %h outside a line", pix_valid, pix_data));
      end
    end
  end

  task automatic strobe(bit frame_strobe, bit line_strobe, int frame, int line);
    @(negedge pclk);
    pix_frame_start = frame_strobe;
    pix_line_start = line_strobe;
    if (line_strobe) begin
      line_start.push_back(pclk_edges + 1);
      line_base.push_back(frame * FRAME_PAIRS + line * LINE_PAIRS);
      line_frame.push_back(frame);
      line_number.push_back(line);
    end
    @(negedge pclk);
    pix_frame_start = 1'b0;
    pix_line_start = 1'b0;
  endtask

  // One frame of the blender, its first line strobe with or after the frame strobe
  task automatic display_frame(int frame);
    int lead;
    int errors_before;
    errors_before = line_errors;
    lead = random_range(0, 8);
    if (lead != 0) begin
      strobe(1'b1, 1'b0, frame, 0);
      repeat (lead - 1) @(negedge pclk);
    end
    for (int line = 0; line < SURFACE_HEIGHT; line++) begin
      strobe(line == 0 && lead == 0, 1'b1, frame, line);
      repeat (random_range(LINE_PAIRS + 16, LINE_PAIRS + 40) - 2) @(negedge pclk);
    end
    while (line_start.size() != 0) begin
      @(negedge pclk);
    end
    frame_result = line_errors == errors_before ? "clean" : "wrong";
    if (line_errors == errors_before) begin
      frames_checked++;
    end
  endtask

  bit low_rate = 1'b1;

  // The frame is decoded and at the head of the output FIFO well within 1,000 dclk cycles of its last beat.
  task automatic wait_frame_ready();
    while (frames_streamed < frames_promised) begin
      @(negedge fclk);
    end
    #(1000 * (low_rate ? FCLK_PERIOD_PS : DPLL_PERIOD_PS) * 1.0e-3);
  endtask

  // Set-up

  task automatic load_case();
    string path;
    path = {case_directory, "/w64_h4.stream.hex"};
    $readmemh(path, stream_memory);
    path = {case_directory, "/w64_h4.pixels.hex"};
    $readmemh(path, pixel_memory);
    if ($isunknown(stream_memory[CASE_FRAMES * FRAME_BEATS - 1]) || $isunknown(stream_memory[0])) begin
      fail($sformatf("%s/w64_h4.stream.hex does not hold %0d beats", case_directory, CASE_FRAMES * FRAME_BEATS));
    end
    if ($isunknown(pixel_memory[CASE_FRAMES * FRAME_PAIRS - 1]) || $isunknown(pixel_memory[0])) begin
      fail($sformatf("%s/w64_h4.pixels.hex does not hold %0d pixel pairs", case_directory, CASE_FRAMES * FRAME_PAIRS));
    end
  endtask

  // The AHB reset is released at a falling fclk edge, and the first transfer is in the cycle that follows.
  task automatic ahb_reset_release(bit low_rate_first);
    @(negedge fclk);
    ahb_hresetn = 1'b1;
    if (low_rate_first) begin
      ahb_address(1'b1, CTRL);
      @(negedge fclk);
      ahb_idle();
      ahb_hwdata = 32'h2;
      @(negedge fclk);
    end
  endtask

  // Sizes, then the leg, then the enable, as software does after a reset
  task automatic configure(bit from_fclk);
    ahb_write(WIDTH, SURFACE_WIDTH);
    ahb_write(HEIGHT, SURFACE_HEIGHT);
    wait_leg(from_fclk);
    ahb_write(CTRL, {30'h0, from_fclk, 1'b1});
    wait_active(1'b1);
  endtask

  int next_frame = 0;
  int frames_displayed = 0;
  int ahb_resets = 0;
  int system_resets = 0;

  function automatic int take_frame();
    int frame;
    frame = next_frame;
    next_frame = (next_frame + 1) % CASE_FRAMES;
    return frame;
  endfunction

  task automatic decode_and_check(int frame);
    wait_frame_ready();
    frames_displayed++;
    display_frame(frame);
    expect_no_underflow();
  endtask

  // Power-up with the PLL output stopped. LOW_RATE is written in the first transfer after the AHB reset.
  task automatic power_up();
    int frame;
    clocks_started = 1'b1;
    @(posedge fclk);
    dclk_watch = 1'b1;
    dclk_source = "none (power-up, dpll_clk stopped)";
    in_transition = 1'b1;
    in_reset = 1'b1;
    repeat (20) @(negedge fclk);
    pixel_checks = 1'b1;
    dclk_rst_n = 1'b1;
    #(random_range(0, 5000) * 1.0e-3);
    pclk_rst_n = 1'b1;
    repeat (random_range(4, 16)) @(negedge fclk);
    ahb_reset_release(1'b1);
    dclk_source = "fclk";
    configure(1'b1);
    in_transition = 1'b0;
    in_reset = 1'b0;
    frame = take_frame();
    stream_queue(frame, 0.0);
    decode_and_check(frame);
    note($sformatf("power-up with dpll_clk stopped: case frame %0d %s in low rate", frame, frame_result));
  endtask

  int switches_in_traffic = 0;

  function automatic bit stream_busy();
    return frames_streamed < frames_promised;
  endfunction

  // The specification's procedure: LOW_RATE written in blanking, FCLK_LEG awaited, then the PLL output stopped and
  // pclk halved; back: PLL started and locked, LOW_RATE cleared, DPLL_LEG awaited, then pclk at 594 MHz.
  task automatic switch_rate(bit to_low);
    dpll_phase_ps = random_range(0, DPLL_PERIOD_PS - 1);
    if (to_low) begin
      dpll_realign = 1'b1;
      repeat (2) @(posedge dpll_clk);
      dclk_source = "dpll_clk to fclk";
      in_transition = 1'b1;
      switches_in_traffic += stream_busy();
      ahb_write(CTRL, 32'h3);
      wait_leg(1'b1);
      #(random_range(0, 20000) * 1.0e-3);
      dpll_running = 1'b0;
      pclk_period_ps = PCLK_LOW_RATE_PS;
      dclk_source = "fclk";
    end else begin
      dpll_running = 1'b1;
      #(random_range(100, 200) * 1.0);
      dclk_source = "fclk to dpll_clk";
      in_transition = 1'b1;
      switches_in_traffic += stream_busy();
      ahb_write(CTRL, 32'h1);
      wait_leg(1'b0);
      pclk_period_ps = PCLK_HIGH_RATE_PS;
      dclk_source = "dpll_clk";
    end
    in_transition = 1'b0;
    low_rate = to_low;
  endtask

  // AHB reset of minimum length in high rate, while the next frame streams in
  task automatic ahb_reset_high_rate();
    int frame;
    logic dpll_level;
    dpll_phase_ps = random_range(0, DPLL_PERIOD_PS - 1);
    dpll_realign = 1'b1;
    stream_queue(take_frame(), 0.0);
    #(random_range(20, 300) * 1.0);
    @(negedge fclk);
    stream_abandon();
    dclk_source = "dpll_clk, AHB reset";
    in_transition = 1'b1;
    in_reset = 1'b1;
    ahb_hresetn = 1'b0;
    @(posedge fclk);
    dpll_level = dpll_clk;
    repeat (3) @(negedge fclk);
    ahb_reset_release(1'b0);
    dclk_source = "AHB reset to fclk to dpll_clk";
    configure(1'b0);
    in_transition = 1'b0;
    in_reset = 1'b0;
    dclk_source = "dpll_clk";
    frame = take_frame();
    stream_queue(frame, 0.0);
    decode_and_check(frame);
    ahb_resets++;
    note($sformatf("AHB reset in high rate, dpll_clk %0d ps after fclk and %b at the reset copy edge: case frame %0d %s",
                   dpll_phase_ps, dpll_level, frame, frame_result));
  endtask

  // All three resets together in high rate, and the PLL output stops with them
  task automatic system_reset_high_rate();
    int frame;
    stream_queue(take_frame(), 0.0);
    #(random_range(20, 300) * 1.0);
    @(negedge fclk);
    stream_abandon();
    dclk_source = "dpll_clk, system reset";
    in_transition = 1'b1;
    in_reset = 1'b1;
    ahb_hresetn = 1'b0;
    dclk_rst_n = 1'b0;
    pclk_rst_n = 1'b0;
    dpll_running = 1'b0;
    pclk_period_ps = PCLK_LOW_RATE_PS;
    #40.0;
    dclk_rst_n = 1'b1;
    pclk_rst_n = 1'b1;
    @(negedge fclk);
    ahb_reset_release(1'b1);
    dclk_source = "fclk";
    low_rate = 1'b1;
    configure(1'b1);
    in_transition = 1'b0;
    in_reset = 1'b0;
    frame = take_frame();
    stream_queue(frame, 0.0);
    decode_and_check(frame);
    system_resets++;
    note($sformatf("system reset in high rate with the PLL stopped: case frame %0d %s in low rate", frame, frame_result));
  endtask

  // Summary, also written when a run stops at its error limit
  int switches_done = 0;

  function automatic string phase_text(int phase);
    if (phase == 1 << 30) begin
      return "none";
    end
    return $sformatf("%0d", phase);
  endfunction

  function automatic void summary();
    $display("SWITCH SUMMARY switches %0d shortest_phase_ps %0d frames_checked %0d frames_displayed %0d mismatches %0d errors %0d seed %0d",
             switches_done, shortest_phase_ps(), frames_checked, frames_displayed, line_errors, errors, run_seed);
    for (int index = 0; index < PROBES; index++) begin
      $display("SWITCH PHASES %s high %s low %s switching %s phases %0d unknown %0d %s", probe_name(index),
               phase_text(probe_shortest_high[index]), phase_text(probe_shortest_low[index]),
               phase_text(probe_shortest_transition[index]), probe_phases[index], probe_unknown[index],
               probe_checked(index) ? "checked" : "reported");
    end
`ifdef TIMED
    for (int index = 0; index < LEGS; index++) begin
      $display("SWITCH GATE %s ENA setup margin %.1f ps hold margin %.1f ps (limits %.1f and %.1f ps), %0d misses in resets",
               leg_name(index), leg_setup_margin[index], leg_hold_margin[index], leg_setup_ps[index],
               leg_hold_ps[index], leg_reset_misses[index]);
    end
`endif
    $display("  %0d switches with the stream still sending the next frame; %0d AHB resets and %0d system resets in high rate",
             switches_in_traffic, ahb_resets, system_resets);
  endfunction

  // Run

  initial begin : watchdog
    #2_000_000.0;
    $fatal(1, "SWITCH FAIL watchdog expired after 2 ms");
  end

  initial begin : main
    int frame;
    bit ahb_reset_due;
    bit system_reset_due;
    string rate;
    string path;
    $timeformat(-9, 3, " ns", 0);
    void'($value$plusargs("switches=%d", switches));
    void'($value$plusargs("seed=%d", run_seed));
    void'($value$plusargs("max_errors=%d", max_errors));
    seed = run_seed;
    void'($value$plusargs("cases=%s", path));
    if (path != "") begin
      case_directory = path;
    end
    $display("seed %0d, %0d switches", run_seed, switches);
    load_case();
    power_up();

    switches_done = 0;
    ahb_reset_due = 1'b0;
    system_reset_due = 1'b0;
    for (int i = 1; i <= switches; i++) begin
      // The next frame may still be streaming and decoding while dclk changes source.
      frame = take_frame();
      stream_queue(frame, random_range(0, 400));
      switch_rate(!low_rate);
      switches_done++;
      decode_and_check(frame);
      rate = low_rate ? "low" : "high";
      note($sformatf("switch %0d to %s rate, dpll_clk %0d ps after fclk: case frame %0d %s", i, rate,
                     dpll_phase_ps, frame, frame_result));
`ifdef TIMED
      summary();
      $fflush();
`endif

      // Resets in high rate, a few times over the run
      if (i % 20 == 10) begin
        ahb_reset_due = 1'b1;
      end
      if (i % 40 == 25) begin
        system_reset_due = 1'b1;
      end
      if (!low_rate && ahb_reset_due) begin
        ahb_reset_high_rate();
        ahb_reset_due = 1'b0;
      end else if (!low_rate && system_reset_due) begin
        system_reset_high_rate();
        system_reset_due = 1'b0;
      end
    end

    summary();
    if (switches_done != switches || frames_checked != frames_displayed) begin
      fail($sformatf("%0d of %0d switches, %0d of %0d frames clean", switches_done, switches, frames_checked,
                     frames_displayed));
    end
    if (dclk_phases() == 0) begin
      fail("no dclk phase was measured");
    end
    if (errors != 0) begin
      $fatal(1, "SWITCH FAIL %0d errors", errors);
    end
    $display("SWITCH PASS");
    $finish;
  end

endmodule

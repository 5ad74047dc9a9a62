// Four-state check of the control outputs of Finch-DEC after power-up

`timescale 1ns / 1ps

module finch_four_state_tb;

  // Register map
  localparam logic [11:0] CTRL = 12'h000;
  localparam logic [11:0] WIDTH = 12'h004;
  localparam logic [11:0] HEIGHT = 12'h008;
  localparam logic [11:0] STATUS = 12'h00C;
  localparam logic [11:0] PERF = 12'h010;

  localparam int STATUS_ACTIVE = 0;
  localparam int STATUS_FCLK_LEG = 1;
  localparam int STATUS_DPLL_LEG = 2;

  // Test surface (case w64_h4, frame 0)
  localparam int SURFACE_WIDTH = 64;
  localparam int SURFACE_HEIGHT = 4;
  localparam int FRAME_BEATS = SURFACE_WIDTH / 16 * SURFACE_HEIGHT / 2 * 4;
  localparam int LINE_PAIRS = SURFACE_WIDTH / 2;
  localparam int FRAME_PAIRS = LINE_PAIRS * SURFACE_HEIGHT;

  localparam int FCLK_PERIOD_PS = 2000;
  localparam int DPLL_PERIOD_PS = 1000;
  localparam int PCLK_HIGH_RATE_PS = 1683;
  localparam int PCLK_LOW_RATE_PS = 3366;
  localparam int TEST_PERIOD_PS = 10000;

  // Reset has acted, from the interface specification (section Resets): the fclk outputs from the fourth rising
  // fclk edge of the AHB reset, its minimum length; pix_valid and pix_data from the first rising pclk edge after
  // pclk_rst_n falls. Every output is then checked at both edges of every cycle of its clock until the window
  // closes, WINDOW_FCLK_CYCLES after power-up. The run must finish its traffic inside the window.
  localparam int AHB_RESET_ACTED_EDGE = 4;
  localparam int PCLK_RESET_ACTED_EDGE = 1;
  localparam int WINDOW_FCLK_CYCLES = 4000;
  localparam int MAX_ERRORS = 20;

  string start = "normal";
  int seed = 1;
  string case_directory = "tests/cases";
  int errors = 0;

  // Clocks
  logic fclk = 1'b0;
  logic dpll_clk = 1'b0;
  logic pclk = 1'b0;
  logic test_clk = 1'b0;
  bit dpll_running = 1'b1;
  int pclk_period_ps = PCLK_HIGH_RATE_PS;
  bit clocks_started = 1'b0;

  // Design ports. The resets are undriven until power-up pulls them low.
  logic dclk_rst_n;
  logic pclk_rst_n;
  logic ahb_hresetn;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;
  logic strm_valid = 1'b0;
  logic strm_sof = 1'b0;
  logic [63:0] strm_data = '0;
  logic strm_ready;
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
    $display("FOUR-STATE FAIL %t %s: %s", $realtime, start, message);
    if (errors >= MAX_ERRORS) begin
      $fatal(1, "FOUR-STATE FAIL %0d errors, run stopped", errors);
    end
  endfunction

  function automatic void note(string message);
    $display("%t %s: %s", $realtime, start, message);
  endfunction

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
    #(random_range(1, FCLK_PERIOD_PS) * 1.0e-3);
    forever begin
      fclk = 1'b1;
      #(FCLK_PERIOD_PS / 2 * 1.0e-3);
      fclk = 1'b0;
      #(FCLK_PERIOD_PS / 2 * 1.0e-3);
    end
  end

  // A stopped PLL output holds its level; the low-rate start stops it low once dclk runs from fclk.
  initial begin : dpll_source
    wait (clocks_started);
    #(random_range(1, DPLL_PERIOD_PS) * 1.0e-3);
    forever begin
      if (!dpll_running) begin
        wait (dpll_running);
      end
      dpll_clk = 1'b1;
      #(DPLL_PERIOD_PS / 2 * 1.0e-3);
      dpll_clk = 1'b0;
      #(DPLL_PERIOD_PS / 2 * 1.0e-3);
    end
  end

  initial begin : pclk_source
    wait (clocks_started);
    #(random_range(1, pclk_period_ps) * 1.0e-3);
    forever begin
      pclk = 1'b1;
      #(pclk_period_ps / 2 * 1.0e-3);
      pclk = 1'b0;
      #((pclk_period_ps - pclk_period_ps / 2) * 1.0e-3);
    end
  end

  initial begin : test_clock_source
    wait (clocks_started);
    #(random_range(1, TEST_PERIOD_PS) * 1.0e-3);
    forever begin
      test_clk = 1'b1;
      #(TEST_PERIOD_PS / 2 * 1.0e-3);
      test_clk = 1'b0;
      #(TEST_PERIOD_PS / 2 * 1.0e-3);
    end
  end

  // Output checks

  int fclk_edges = 0;
  int pclk_edges = 0;
  bit window_open = 1'b1;
  longint fclk_checks = 0;
  longint pclk_checks = 0;
  int pixel_pairs = 0;

  // Outputs as they stand after fclk edge fclk_edges
  task automatic check_fclk_outputs(string edge_name);
    if (!window_open || fclk_edges < AHB_RESET_ACTED_EDGE) begin
      return;
    end
    fclk_checks++;
    if ($isunknown(strm_ready)) begin
      fail($sformatf("strm_ready is %b at the fclk %s %0d", strm_ready, edge_name, fclk_edges));
    end
    if ($isunknown(ahb_hreadyout)) begin
      fail($sformatf("ahb_hreadyout is %b at the fclk %s %0d", ahb_hreadyout, edge_name, fclk_edges));
    end
    if ($isunknown(ahb_hresp)) begin
      fail($sformatf("ahb_hresp is %b at the fclk %s %0d", ahb_hresp, edge_name, fclk_edges));
    end
    if ($isunknown(ahb_hrdata)) begin
      fail($sformatf("ahb_hrdata is %h at the fclk %s %0d", ahb_hrdata, edge_name, fclk_edges));
    end
`ifndef NETLIST
    // In a stitched netlist scan_out is the last flip-flop of each chain, which may be a data flip-flop without
    // reset. Nothing reads scan_out outside scan shift, so only the RTL's constant 0 is checked.
    if ($isunknown(scan_out)) begin
      fail($sformatf("scan_out is %h at the fclk %s %0d", scan_out, edge_name, fclk_edges));
    end
`endif
  endtask

  // Outputs as they stand after pclk edge pclk_edges
  task automatic check_pclk_outputs(string edge_name);
    if (!window_open || pclk_edges < PCLK_RESET_ACTED_EDGE) begin
      return;
    end
    pclk_checks++;
    if ($isunknown(pix_valid)) begin
      fail($sformatf("pix_valid is %b at the pclk %s %0d", pix_valid, edge_name, pclk_edges));
    end
    if ($isunknown(pix_data)) begin
      fail($sformatf("pix_data is %h at the pclk %s %0d", pix_data, edge_name, pclk_edges));
    end
  endtask

  // At a rising edge the outputs still hold the values that the edge samples, so they are checked against the
  // edges before it.
  always @(posedge fclk) begin
    check_fclk_outputs("rising edge");
    fclk_edges++;
  end

  always @(negedge fclk) begin
    check_fclk_outputs("falling edge after");
  end

  always @(posedge pclk) begin
    check_pclk_outputs("rising edge");
    pclk_edges++;
  end

  // Pixel values are checked as well. In the RTL an if on an unknown condition takes its else branch,
  // so a register left without reset can turn the frame into lines of zeros that are never unknown.
  logic [63:0] pixel_memory [0:FRAME_PAIRS-1];

  always @(negedge pclk) begin
    check_pclk_outputs("falling edge after");
    if (window_open && pix_valid === 1'b1) begin
      if (pixel_pairs < FRAME_PAIRS && pix_data !== pixel_memory[pixel_pairs]) begin
        fail($sformatf("pixel pair %0d is %h, expected %h", pixel_pairs, pix_data, pixel_memory[pixel_pairs]));
      end
      pixel_pairs++;
    end
  end

  // AHB-Lite master, one transfer at a time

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
    @(negedge fclk);
  endtask

  task automatic ahb_read(logic [11:0] address, output logic [31:0] data);
    @(negedge fclk);
    ahb_address(1'b0, address);
    @(negedge fclk);
    ahb_idle();
    data = ahb_hrdata;
  endtask

  task automatic wait_status(int bit_index, bit value, string what);
    logic [31:0] status;
    for (int i = 0; i < 200; i++) begin
      ahb_read(STATUS, status);
      if (status[bit_index] === value) begin
        return;
      end
    end
    fail($sformatf("%s: STATUS bit %0d never read %0d", what, bit_index, value));
  endtask

  // Stream and pixel traffic

  logic [63:0] stream_memory [0:FRAME_BEATS-1];

  task automatic stream_frame();
    int beat;
    bit offered;
    bit ready_seen;
    beat = 0;
    offered = 1'b0;
    ready_seen = 1'b0;
    while (beat < FRAME_BEATS) begin
      @(negedge fclk);
      if (offered && ready_seen) begin
        beat++;
      end
      ready_seen = strm_ready;
      offered = beat < FRAME_BEATS;
      strm_valid = offered;
      strm_sof = offered && beat == 0;
      strm_data = offered ? stream_memory[beat] : '0;
    end
    strm_valid = 1'b0;
    strm_sof = 1'b0;
  endtask

  task automatic display_frame();
    @(negedge pclk);
    pix_frame_start = 1'b1;
    for (int line = 0; line < SURFACE_HEIGHT; line++) begin
      pix_line_start = 1'b1;
      @(negedge pclk);
      pix_frame_start = 1'b0;
      pix_line_start = 1'b0;
      repeat (LINE_PAIRS + 20) @(negedge pclk);
    end
    repeat (8) @(negedge pclk);
  endtask

  // Power-up

  // With low_rate set, LOW_RATE is written in the first transfer after the AHB reset.
  task automatic power_up(bit pll_running, logic pll_level, bit low_rate);
    logic [31:0] value;
    dpll_running = pll_running;
    dpll_clk = pll_level;
    pclk_period_ps = low_rate || !pll_running ? PCLK_LOW_RATE_PS : PCLK_HIGH_RATE_PS;
    #0.1;
    ahb_hresetn = 1'b0;
    dclk_rst_n = 1'b0;
    pclk_rst_n = 1'b0;
    clocks_started = 1'b1;

    // dclk_rst_n and pclk_rst_n rise at random points past their minimum length, the AHB reset after 8 to 16 fclk
    // cycles
    fork
      begin
        #(random_range(30000, 60000) * 1.0e-3);
        dclk_rst_n = 1'b1;
      end
      begin
        #(random_range(30000, 60000) * 1.0e-3);
        pclk_rst_n = 1'b1;
      end
      begin
        repeat (random_range(8, 16)) @(negedge fclk);
        ahb_hresetn = 1'b1;
        if (low_rate) begin
          ahb_address(1'b1, CTRL);
          @(negedge fclk);
          ahb_idle();
          ahb_hwdata = 32'h2;
          @(negedge fclk);
        end
      end
    join

    // Register reads at reset values
    ahb_read(CTRL, value);
    ahb_read(WIDTH, value);
    ahb_read(HEIGHT, value);
    ahb_read(STATUS, value);
    ahb_read(PERF, value);
  endtask

  task automatic run_frame(bit low_rate);
    logic [31:0] value;
    ahb_write(WIDTH, SURFACE_WIDTH);
    ahb_write(HEIGHT, SURFACE_HEIGHT);
    wait_status(low_rate ? STATUS_FCLK_LEG : STATUS_DPLL_LEG, 1'b1, "leg");
    ahb_write(CTRL, {30'h0, low_rate, 1'b1});
    wait_status(STATUS_ACTIVE, 1'b1, "enable");
    stream_frame();
    #(2000 * (low_rate ? FCLK_PERIOD_PS : DPLL_PERIOD_PS) * 1.0e-3);
    display_frame();
    ahb_read(STATUS, value);
    ahb_read(PERF, value);
  endtask

  // Run

  initial begin : watchdog
    wait (clocks_started);
    #(2 * WINDOW_FCLK_CYCLES * FCLK_PERIOD_PS * 1.0e-3);
    $fatal(1, "FOUR-STATE FAIL %s: watchdog expired, the traffic hung", start);
  end

  initial begin : main
    string path;
    string pll_state;
    $timeformat(-9, 3, " ns", 0);
    void'($value$plusargs("start=%s", start));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cases=%s", path));
    if (path != "") begin
      case_directory = path;
    end
    note($sformatf("seed %0d", seed));

    // Each start takes its own clock phases from the seed
    for (int i = 0; i < start.len(); i++) begin
      void'(random_range(0, start[i]));
    end
    path = {case_directory, "/w64_h4.stream.hex"};
    $readmemh(path, stream_memory, 0, FRAME_BEATS - 1);
    if ($isunknown(stream_memory[FRAME_BEATS - 1])) begin
      fail($sformatf("%s does not hold a frame", path));
    end
    path = {case_directory, "/w64_h4.pixels.hex"};
    $readmemh(path, pixel_memory, 0, FRAME_PAIRS - 1);
    if ($isunknown(pixel_memory[FRAME_PAIRS - 1])) begin
      fail($sformatf("%s does not hold a frame", path));
    end

    // Icarus mismatches a case statement on a string, so the start is chosen by comparisons.
    if (start == "normal") begin
      // Every clock running, high rate
      power_up(1'b1, 1'b0, 1'b0);
      run_frame(1'b0);
    end else if (start == "dpll_stopped_low" || start == "dpll_stopped_high") begin
      // PLL output stopped low or high from power-up. CTRL at its reset value asks for dpll_clk, so dclk stops
      // until software sets LOW_RATE.
      power_up(1'b0, start == "dpll_stopped_high", 1'b0);
      repeat (200) @(negedge fclk);
      ahb_write(CTRL, 32'h2);
      run_frame(1'b1);
    end else if (start == "low_rate") begin
      // LOW_RATE written in the first transfer after the AHB reset, then the PLL output stopped
      power_up(1'b1, 1'b0, 1'b1);
      wait_status(STATUS_FCLK_LEG, 1'b1, "low rate");
      dpll_running = 1'b0;
      run_frame(1'b1);
    end else begin
      clocks_started = 1'b1;
      fail($sformatf("unknown start %s", start));
    end

    // Traffic must end inside the window, which then runs to its end.
    if (fclk_edges >= WINDOW_FCLK_CYCLES) begin
      fail($sformatf("traffic ran past the window of %0d fclk cycles", WINDOW_FCLK_CYCLES));
    end
    while (fclk_edges < WINDOW_FCLK_CYCLES) begin
      @(negedge fclk);
    end
    window_open = 1'b0;
    pll_state = dpll_running ? "running" : (dpll_clk ? "stopped high" : "stopped low");
    note($sformatf("dpll_clk %s, pclk %0d ps; %0d fclk and %0d pclk checks, %0d pixel pairs out", pll_state,
                   pclk_period_ps, fclk_checks, pclk_checks, pixel_pairs));
    if (pixel_pairs != FRAME_PAIRS) begin
      fail($sformatf("%0d pixel pairs left the decoder, expected %0d", pixel_pairs, FRAME_PAIRS));
    end
    if (errors != 0) begin
      $fatal(1, "FOUR-STATE FAIL %s %0d errors", start, errors);
    end
    $display("FOUR-STATE PASS %s", start);
    $finish;
  end

endmodule

// Finch-DEC top-level testbench

`timescale 1ns / 1ps

module finch_dec_tb;

  // Register map
  localparam logic [11:0] CTRL = 12'h000;
  localparam logic [11:0] WIDTH = 12'h004;
  localparam logic [11:0] HEIGHT = 12'h008;
  localparam logic [11:0] STATUS = 12'h00C;
  localparam logic [11:0] PERF = 12'h010;

  localparam int STATUS_ACTIVE = 0;
  localparam int STATUS_FCLK_LEG = 1;
  localparam int STATUS_DPLL_LEG = 2;
  localparam int STATUS_UNDERFLOW = 3;

  // Expected content of one line; a data line turns to zeros if the output is not synchronized at its strobe
  localparam int LINE_DATA = 0;
  localparam int LINE_ZERO = 1;
  localparam int LINE_FADE = 2;
  localparam int LINE_DROP = 3;
  localparam int LINE_CAPTURE = 4;

  localparam logic [63:0] UNLOADED = 64'hDEAD_BEEF_F00D_CAFE;
  localparam int MAX_ERRORS = 20;

  // Run selection
  string test_name = "workload";
  int unsigned seed = 1;
  real period_ns = 1.0;
  realtime watchdog_ns = 200000.0;
  int errors = 0;

  // Clocks
  logic fclk = 1'b0;
  logic dpll_clk = 1'b0;
  logic pclk = 1'b0;
  logic test_clk = 1'b0;
  int fclk_period_ps = 2000;
  int dpll_period_ps = 1000;
  int pclk_period_ps = 1683;
  int fclk_phase_ps = 0;
  int dpll_phase_ps = 0;
  int pclk_phase_ps = 0;
  int test_period_ps = 10000;
  int test_phase_ps = 0;
  bit test_clock_running = 1'b0;
  bit clocks_configured = 1'b0;
  bit dpll_running = 1'b1;
  longint fclk_edges = 0;
  longint pclk_edges = 0;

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
    .fclk(fclk),
    .dpll_clk(dpll_clk),
    .pclk(pclk),
    .test_clk(test_clk),
    .dclk_rst_n(dclk_rst_n),
    .pclk_rst_n(pclk_rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .strm_valid(strm_valid),
    .strm_sof(strm_sof),
    .strm_data(strm_data),
    .strm_ready(strm_ready),
    .ahb_hresetn(ahb_hresetn),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .pix_frame_start(pix_frame_start),
    .pix_line_start(pix_line_start),
    .pix_valid(pix_valid),
    .pix_data(pix_data)
  );

  // Test case
  int case_width = 16;
  int case_height = 2;
  int case_frames = 1;
  int frame_beats = 4;
  int row_beats = 4;
  int frame_pairs = 8;
  logic [63:0] stream_memory [0:2047];
  logic [63:0] pixel_memory [0:8191];

  // Decoder state as the bench sets it
  int line_pairs = 8;
  bit bench_enable = 1'b0;
  longint enable_low_edges = 0;
  bit pixel_enabled = 1'b0;
  bit output_synced = 1'b0;
  bit low_rate = 1'b0;

  // Failure reporting

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL %t %s: %s", $realtime, test_name, message);
    if (errors >= MAX_ERRORS) begin
      $display("BENCH FAIL %0d errors, run stopped", errors);
      $finish;
    end
  endfunction

  function automatic void note(string message);
    $display("%t %s: %s", $realtime, test_name, message);
  endfunction

  initial begin : watchdog
    wait (clocks_configured);
    #(watchdog_ns);
    fail($sformatf("watchdog expired after %0.0f ns", watchdog_ns));
    $display("BENCH FAIL watchdog");
    $finish;
  end

  // Clock sources

  initial begin : fclk_source
    wait (clocks_configured);
    #(fclk_phase_ps * 1.0e-3);
    forever begin
      fclk = 1'b1;
      #((fclk_period_ps / 2) * 1.0e-3);
      fclk = 1'b0;
      #((fclk_period_ps - fclk_period_ps / 2) * 1.0e-3);
    end
  end

  // The display PLL output stops low and restarts with a whole low phase.
  initial begin : dpll_source
    wait (clocks_configured);
    #(dpll_phase_ps * 1.0e-3);
    forever begin
      if (!dpll_running) begin
        wait (dpll_running);
        #((dpll_period_ps - dpll_period_ps / 2) * 1.0e-3);
      end
      dpll_clk = 1'b1;
      #((dpll_period_ps / 2) * 1.0e-3);
      dpll_clk = 1'b0;
      #((dpll_period_ps - dpll_period_ps / 2) * 1.0e-3);
    end
  end

  initial begin : pclk_source
    int period;
    wait (clocks_configured);
    #(pclk_phase_ps * 1.0e-3);
    forever begin
      period = pclk_period_ps;
      pclk = 1'b1;
      #((period / 2) * 1.0e-3);
      pclk = 1'b0;
      #((period - period / 2) * 1.0e-3);
    end
  end

  // The tester's clock runs in functional runs too, where test_mode = 0 must keep it out of every tree.
  initial begin : test_clock_source
    wait (clocks_configured);
    #(test_phase_ps * 1.0e-3);
    forever begin
      if (!test_clock_running) begin
        wait (test_clock_running);
      end
      test_clk = 1'b1;
      #((test_period_ps / 2) * 1.0e-3);
      test_clk = 1'b0;
      #((test_period_ps - test_period_ps / 2) * 1.0e-3);
    end
  end

  always @(posedge fclk) begin
    fclk_edges <= fclk_edges + 1;
  end

  always @(posedge pclk) begin
    pclk_edges <= pclk_edges + 1;
  end

  function automatic real dclk_period_ns();
    return low_rate ? fclk_period_ps * 1.0e-3 : dpll_period_ps * 1.0e-3;
  endfunction

  function automatic real max_real(real a, real b);
    return a > b ? a : b;
  endfunction

  // Minimum reset lengths of the interface specification
  function automatic real dclk_reset_ns();
    return 8.0 * max_real(max_real(fclk_period_ps * 1.0e-3, dclk_period_ns()), pclk_period_ps * 1.0e-3);
  endfunction

  function automatic real pclk_reset_ns();
    return 8.0 * max_real(pclk_period_ps * 1.0e-3, dclk_period_ns());
  endfunction

  // AHB-Lite master

  class AhbOp;
    bit write = 1'b0;
    bit [11:0] address = '0;
    bit [2:0] size = 3'd2;
    bit [1:0] trans = 2'b10;
    bit select = 1'b1;
    bit ready = 1'b1;
    bit [31:0] write_data = '0;
    bit [31:0] read_data = '0;
    longint at_edge = 0;
    longint address_edge = 0;
    bit taken = 1'b0;
    bit done = 1'b0;
  endclass

  AhbOp ahb_queue[$];
  AhbOp ahb_data_phase = null;
  AhbOp ahb_write_finish = null;
  int ahb_reset_length = 16;
  longint ahb_reset_low_edges = 0;
  longint ahb_release_edge = 0;
  bit ahb_checks = 1'b0;
  bit ahb_junk = 1'b1;

  always @(posedge fclk) begin
    if (!ahb_hresetn) begin
      ahb_reset_low_edges <= ahb_reset_low_edges + 1;
    end
    if (bench_enable) begin
      enable_low_edges <= 0;
    end else begin
      enable_low_edges <= enable_low_edges + 1;
    end
  end

  // Idle cycles carry random values that no slave may take as a transfer.
  task automatic ahb_drive_idle(bit allow_not_ready);
    int kind;
    kind = ahb_junk ? $urandom_range(0, allow_not_ready ? 3 : 2) : 0;
    ahb_haddr = ahb_junk ? 12'($urandom) : 12'h000;
    ahb_hwrite = ahb_junk ? 1'($urandom) : 1'b0;
    ahb_hsize = ahb_junk ? 3'($urandom_range(0, 2)) : 3'd2;
    ahb_hready = 1'b1;
    case (kind)
      0: begin
        ahb_hsel = 1'b0;
        ahb_htrans = ahb_junk ? 2'($urandom) : 2'b00;
      end
      1: begin
        ahb_hsel = 1'b1;
        ahb_htrans = 2'b00;
      end
      2: begin
        ahb_hsel = 1'b1;
        ahb_htrans = 2'b01;
      end
      default: begin
        ahb_hsel = 1'b1;
        ahb_htrans = 2'b10;
        ahb_hready = 1'b0;
      end
    endcase
  endtask

  function automatic void ahb_apply_write(AhbOp op);
    if (op.address[11:2] == CTRL[11:2] && op.size == 3'd2) begin
      bench_enable = op.write_data[0];
    end
  endfunction

  initial begin : ahb_bus
    bit data_phase_now;
    AhbOp op;
    ahb_drive_idle(1'b0);
    forever begin
      @(negedge fclk);

      // Write whose data edge has passed
      if (ahb_write_finish != null) begin
        ahb_apply_write(ahb_write_finish);
        ahb_write_finish.done = 1'b1;
        ahb_write_finish = null;
      end

      // Data phase of the transfer taken at the last edge
      data_phase_now = ahb_data_phase != null;
      if (data_phase_now) begin
        if (ahb_data_phase.write) begin
          ahb_hwdata = ahb_data_phase.write_data;
          ahb_write_finish = ahb_data_phase;
        end else begin
          ahb_data_phase.read_data = ahb_hrdata;
          ahb_data_phase.done = 1'b1;
        end
        ahb_data_phase = null;
      end else begin
        if (ahb_checks && ahb_hrdata !== 32'h0) begin
          fail($sformatf("ahb_hrdata is %h with no read in its data phase", ahb_hrdata));
        end
        ahb_hwdata = ahb_junk ? $urandom : 32'h0;
      end
      if (ahb_checks && (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)) begin
        fail($sformatf("ahb_hreadyout %b ahb_hresp %b", ahb_hreadyout, ahb_hresp));
      end

      // Reset release, synchronous to fclk
      if (!ahb_hresetn && ahb_reset_low_edges >= ahb_reset_length) begin
        ahb_hresetn = 1'b1;
        ahb_release_edge = fclk_edges + 1;
      end

      // Address phase for the next edge
      if (!ahb_hresetn || ahb_queue.size() == 0) begin
        ahb_drive_idle(!data_phase_now);
      end else if (ahb_queue[0].at_edge != 0 && ahb_queue[0].at_edge > fclk_edges + 1) begin
        ahb_drive_idle(!data_phase_now);
      end else begin
        op = ahb_queue.pop_front();
        if (op.at_edge != 0 && op.at_edge != fclk_edges + 1) begin
          fail($sformatf("AHB transfer planned for fclk edge %0d missed it", op.at_edge));
        end
        ahb_hsel = op.select;
        ahb_haddr = op.address;
        ahb_htrans = op.trans;
        ahb_hwrite = op.write;
        ahb_hsize = op.size;
        ahb_hready = op.ready || data_phase_now;
        op.address_edge = fclk_edges + 1;
        op.taken = op.select && ahb_hready && op.trans[1];
        if (op.taken) begin
          ahb_data_phase = op;
        end else begin
          op.done = 1'b1;
        end
      end
    end
  end

  function automatic AhbOp ahb_make(bit write, logic [11:0] address, logic [31:0] data);
    AhbOp op;
    op = new();
    op.write = write;
    op.address = address;
    op.write_data = data;
    return op;
  endfunction

  function automatic AhbOp ahb_post(bit write, logic [11:0] address, logic [31:0] data, logic [2:0] size = 3'd2,
                                    longint at_edge = 0);
    AhbOp op;
    op = new();
    op.write = write;
    op.address = address;
    op.write_data = data;
    op.size = size;
    op.at_edge = at_edge;
    ahb_queue.push_back(op);
    return op;
  endfunction

  task automatic ahb_wait(AhbOp op);
    while (!op.done) begin
      @(negedge fclk);
    end
  endtask

  task automatic ahb_write(logic [11:0] address, logic [31:0] data, logic [2:0] size = 3'd2);
    AhbOp op;
    op = ahb_post(1'b1, address, data, size);
    ahb_wait(op);
  endtask

  task automatic ahb_read(logic [11:0] address, output logic [31:0] data, input logic [2:0] size = 3'd2);
    AhbOp op;
    op = ahb_post(1'b0, address, 32'h0, size);
    ahb_wait(op);
    data = op.read_data;
  endtask

  task automatic ahb_expect(logic [11:0] address, logic [31:0] expected, logic [31:0] mask = 32'hFFFF_FFFF);
    logic [31:0] value;
    ahb_read(address, value);
    if ((value & mask) !== (expected & mask)) begin
      fail($sformatf("read of %h returned %h, expected %h (mask %h)", address, value, expected, mask));
    end
  endtask

  // The two legs of the dclk mux are never shown on together.
  task automatic status_read(output logic [31:0] value);
    ahb_read(STATUS, value);
    if (value[STATUS_FCLK_LEG] && value[STATUS_DPLL_LEG]) begin
      fail("STATUS shows FCLK_LEG and DPLL_LEG both 1");
    end
  endtask

  task automatic poll_status(int bit_index, bit value, int limit, string what);
    logic [31:0] status;
    for (int i = 0; i < limit; i++) begin
      status_read(status);
      if (status[bit_index] == value) begin
        return;
      end
    end
    fail($sformatf("%s: STATUS bit %0d not %0d after %0d reads", what, bit_index, value, limit));
  endtask

  task automatic wait_leg(bit from_fclk);
    logic [31:0] status;
    for (int i = 0; i < 300; i++) begin
      status_read(status);
      if (status[STATUS_FCLK_LEG] == from_fclk && status[STATUS_DPLL_LEG] == !from_fclk) begin
        return;
      end
    end
    fail($sformatf("dclk did not settle on the %s leg", from_fclk ? "fclk" : "dpll_clk"));
  endtask

  task automatic ahb_idle_wait();
    while (ahb_queue.size() != 0 || ahb_data_phase != null || ahb_write_finish != null) begin
      @(negedge fclk);
    end
  endtask

  // Compressed stream source

  int stream_schedule_case[$];
  int stream_schedule_seq[$];
  int stream_next_seq = 0;
  int stream_case = -1;
  int stream_seq = -1;
  int stream_beat = 0;
  int stream_valid_percent = 100;
  int stream_hold_seq = -1;
  int stream_hold_beat = 0;
  bit stream_junk = 1'b0;
  bit stream_junk_sof = 1'b1;
  bit stream_offered = 1'b0;
  bit stream_ready_seen = 1'b0;
  bit stream_checks = 1'b0;
  realtime stream_take_time = 0.0;
  bit stream_row0_done [0:255];
  realtime stream_row0_time [0:255];

  longint dclk_low_edges = 0;

  always @(posedge fclk) begin
    if (dclk_rst_n) begin
      dclk_low_edges <= 0;
    end else begin
      dclk_low_edges <= dclk_low_edges + 1;
    end
  end

  function automatic int stream_queue_frame(int case_frame);
    int seq;
    seq = stream_next_seq;
    stream_next_seq++;
    stream_row0_done[seq % 256] = 1'b0;
    stream_schedule_case.push_back(case_frame);
    stream_schedule_seq.push_back(seq);
    return seq;
  endfunction

  // Drops the frame being sent and everything queued; call between fclk edges.
  function automatic void stream_abandon();
    stream_schedule_case.delete();
    stream_schedule_seq.delete();
    stream_case = -1;
    stream_seq = -1;
    stream_offered = 1'b0;
    strm_valid = 1'b0;
  endfunction

  initial begin : stream_source
    forever begin
      @(negedge fclk);

      // Beat taken at the last edge
      if (stream_offered && stream_ready_seen) begin
        stream_take_time = $realtime - (fclk_period_ps / 2) * 1.0e-3;
        if (stream_case >= 0) begin
          stream_beat++;
          if (stream_beat == row_beats) begin
            stream_row0_done[stream_seq % 256] = 1'b1;
            stream_row0_time[stream_seq % 256] = $realtime;
          end
          if (stream_beat == frame_beats) begin
            stream_case = -1;
            stream_seq = -1;
          end
        end
      end

      // Next frame
      if (stream_case < 0 && stream_schedule_case.size() != 0) begin
        stream_case = stream_schedule_case.pop_front();
        stream_seq = stream_schedule_seq.pop_front();
        stream_beat = 0;
      end

      // Ready as the next edge will see it
      stream_ready_seen = strm_ready;
      if (stream_checks && stream_ready_seen) begin
        if (!ahb_hresetn && ahb_reset_low_edges >= 1) begin
          fail("strm_ready is 1 during the AHB reset");
        end else if (enable_low_edges >= 2) begin
          fail("strm_ready is 1 while CTRL.ENABLE is 0");
        end
      end

      // Offer a beat or drive random values with valid low
      if (stream_junk) begin
        stream_offered = $urandom_range(0, 99) < stream_valid_percent;
        strm_valid = stream_offered;
        strm_sof = $urandom_range(0, 15) == 0 && stream_junk_sof;
        strm_data = {$urandom, $urandom};
      end else begin
        stream_offered = stream_case >= 0 && !(stream_seq == stream_hold_seq && stream_beat == stream_hold_beat)
                         && $urandom_range(0, 99) < stream_valid_percent;
        if (stream_offered) begin
          strm_valid = 1'b1;
          strm_sof = stream_beat == 0;
          strm_data = stream_memory[stream_case * frame_beats + stream_beat];
        end else begin
          strm_valid = 1'b0;
          strm_sof = 1'($urandom);
          strm_data = {$urandom, $urandom};
        end
      end
    end
  end

  // strm_ready in a dclk reset, as each fclk edge samples it, with edge 1 the first edge after the fall. It may
  // stay 1 up to edge 3 in high rate and edge 4 in low rate. A miss is reported once for each reset.
  longint ready_reset_edge = 0;
  bit ready_reset_taken = 1'b0;
  bit ready_reset_reported = 1'b0;

  function automatic int ready_reset_grace();
    return low_rate ? 4 : 3;
  endfunction

  function automatic string ready_reset_text();
    if (ready_reset_edge == 0) begin
      return "strm_ready 0 at every edge";
    end
    return $sformatf("strm_ready last 1 at edge %0d%0s", ready_reset_edge, ready_reset_taken ? ", beat taken" : "");
  endfunction

  always @(negedge dclk_rst_n) begin
    ready_reset_edge = 0;
    ready_reset_taken = 1'b0;
    ready_reset_reported = 1'b0;
  end

  initial begin : ready_in_dclk_reset
    forever begin
      @(negedge fclk);
      #0.1;
      if (!dclk_rst_n && strm_ready === 1'b1) begin
        ready_reset_edge = dclk_low_edges + 1;
        ready_reset_taken = ready_reset_taken || strm_valid === 1'b1;
        if (stream_checks && ready_reset_edge > ready_reset_grace() && !ready_reset_reported) begin
          fail($sformatf("strm_ready is 1 at fclk edge %0d of a dclk reset (%0s rate, %0s)", ready_reset_edge,
                         low_rate ? "low" : "high", strm_valid === 1'b1 ? "a beat is taken" : "no beat offered"));
          ready_reset_reported = 1'b1;
        end
      end
    end
  end

  function automatic real ready_margin_ns();
    return 1000.0 * dclk_period_ns();
  endfunction

  // Block row 0 of the frame is in and has had time to decode.
  task automatic wait_frame_ready(int seq);
    realtime target;
    while (!stream_row0_done[seq % 256]) begin
      @(negedge fclk);
    end
    target = stream_row0_time[seq % 256] + ready_margin_ns();
    while ($realtime < target) begin
      @(negedge pclk);
    end
  endtask

  // Pixel port

  class LineRecord;
    longint start = 0;
    int pairs = 0;
    int mode = LINE_ZERO;
    int base = 0;
    int frame = 0;
    int line = 0;
    longint cut_edge = -1;
    bit deviated = 1'b0;
    bit dropped = 1'b0;
  endclass

  LineRecord line_queue[$];
  bit pixel_checks = 1'b0;
  int stray_percent = 0;
  longint pixel_next_edge = 0;
  longint last_line_edge = 0;
  int display_line = -1;
  longint lines_checked = 0;
  logic [63:0] capture_memory [0:8191];

  function automatic void check_pixel_pair(LineRecord record, int index);
    logic [63:0] expected;
    string where;
    expected = pixel_memory[record.base + index];
    where = $sformatf("frame %0d line %0d pair %0d (strobe at pclk edge %0d)", record.frame, record.line, index,
                      record.start);
    if (record.cut_edge >= 0 && pclk_edges >= record.cut_edge) begin
      if (pix_valid !== 1'b0 || pix_data !== 64'h0) begin
        fail($sformatf("%s: pix_valid %b pix_data %h in pclk reset", where, pix_valid, pix_data));
      end
      return;
    end
    if (record.mode == LINE_DROP && pix_valid === 1'b0) begin
      record.dropped = 1'b1;
    end
    if (record.dropped) begin
      if (pix_valid !== 1'b0 || pix_data !== 64'h0) begin
        fail($sformatf("%s: output resumed after the decoder was disabled", where));
      end
      return;
    end
    if (pix_valid !== 1'b1) begin
      fail($sformatf("%s: pix_valid is 0", where));
      return;
    end
    case (record.mode)
      LINE_CAPTURE: begin
        capture_memory[record.line * record.pairs + index] = pix_data;
      end
      LINE_DATA: begin
        if (pix_data !== expected) begin
          fail($sformatf("%s: pix_data %h, expected %h", where, pix_data, expected));
        end
      end
      LINE_ZERO: begin
        if (pix_data !== 64'h0) begin
          fail($sformatf("%s: pix_data %h, expected zeros", where, pix_data));
        end
      end
      default: begin
        if (record.deviated || pix_data !== expected) begin
          if (pix_data !== 64'h0) begin
            fail($sformatf("%s: pix_data %h, expected %h or zeros after the reset", where, pix_data, expected));
          end else if (expected !== 64'h0) begin
            record.deviated = 1'b1;
          end
        end
      end
    endcase
  endfunction

  initial begin : pixel_monitor
    LineRecord record;
    forever begin
      @(negedge pclk);
      while (line_queue.size() != 0 && (pclk_edges >= line_queue[0].start + 4 + line_queue[0].pairs
                                        || (line_queue.size() > 1 && pclk_edges >= line_queue[1].start + 4))) begin
        void'(line_queue.pop_front());
        lines_checked++;
      end
      if (pixel_checks) begin
        if (line_queue.size() != 0 && pclk_edges >= line_queue[0].start + 4) begin
          record = line_queue[0];
          check_pixel_pair(record, int'(pclk_edges - record.start - 4));
        end else if (pix_valid !== 1'b0 || pix_data !== 64'h0) begin
          fail($sformatf("pix_valid %b pix_data %h outside a line (pclk edge %0d)", pix_valid, pix_data, pclk_edges));
        end
      end
    end
  end

  // Returns so that a strobe driven now is sampled at the given edge.
  task automatic wait_pclk_edge(longint target);
    if (pclk_edges + 1 > target) begin
      fail($sformatf("pixel strobe planned for pclk edge %0d is late", target));
    end
    while (pclk_edges + 1 < target) begin
      @(negedge pclk);
    end
  endtask

  task automatic strobe(longint edge_number, bit frame_strobe, bit line_strobe, int mode, int frame, int line);
    LineRecord record;
    wait_pclk_edge(edge_number);
    pix_frame_start = frame_strobe;
    pix_line_start = line_strobe;
    if (line_strobe && pixel_enabled) begin
      record = new();
      record.start = edge_number;
      record.pairs = line_pairs;
      record.mode = mode == LINE_DATA && !output_synced ? LINE_ZERO : mode;
      record.frame = frame;
      record.line = line;
      record.base = frame >= 0 ? frame * frame_pairs + line * line_pairs : 0;
      line_queue.push_back(record);
    end
    if (line_strobe) begin
      last_line_edge = edge_number;
    end
    @(posedge pclk);
    @(negedge pclk);
    pix_frame_start = 1'b0;
    pix_line_start = 1'b0;
  endtask

  // A line strobe inside a line, which the output stage ignores
  task automatic stray_strobe(longint edge_number);
    wait_pclk_edge(edge_number);
    pix_line_start = 1'b1;
    @(posedge pclk);
    @(negedge pclk);
    pix_line_start = 1'b0;
  endtask

  function automatic longint later(longint a, longint b);
    return a > b ? a : b;
  endfunction

  // One frame of the blender: frame strobe, then one strobe for each line.
  task automatic display_frame(int case_frame, int spacing_min, int spacing_max, int lead_max, int blank_max,
                               int zero_from = 1 << 20);
    longint edge_number;
    int lead;
    int mode;
    int spacing;
    edge_number = later(pixel_next_edge, pclk_edges + 2);
    lead = $urandom_range(0, lead_max);
    display_line = -1;
    if (lead != 0) begin
      strobe(edge_number, 1'b1, 1'b0, LINE_ZERO, case_frame, 0);
      edge_number += lead;
    end
    output_synced = case_frame >= 0;
    for (int line = 0; line < case_height; line++) begin
      if (line >= zero_from) begin
        output_synced = 1'b0;
      end
      mode = output_synced ? LINE_DATA : LINE_ZERO;
      strobe(edge_number, line == 0 && lead == 0, 1'b1, mode, case_frame, line);
      display_line = line;
      if ($urandom_range(0, 99) < stray_percent) begin
        stray_strobe(edge_number + $urandom_range(8, line_pairs));
      end
      spacing = $urandom_range(spacing_min, spacing_max);
      edge_number += spacing;
    end
    pixel_next_edge = edge_number + $urandom_range(0, blank_max);
  endtask

  task automatic wait_lines_done();
    while (line_queue.size() != 0) begin
      @(negedge pclk);
    end
  endtask

  function automatic int safe_spacing();
    int spacing;
    spacing = (case_width + 600) / 3;
    return spacing > line_pairs + 16 ? spacing : line_pairs + 16;
  endfunction

  // Resets

  function automatic void lines_after_dclk_reset();
    output_synced = 1'b0;
    foreach (line_queue[i]) begin
      if (line_queue[i].mode == LINE_DATA) begin
        line_queue[i].mode = LINE_FADE;
      end
    end
  endfunction

  function automatic void lines_after_disable();
    output_synced = 1'b0;
    pixel_enabled = 1'b0;
    foreach (line_queue[i]) begin
      line_queue[i].mode = LINE_DROP;
    end
  endfunction

  function automatic void lines_after_pclk_reset();
    output_synced = 1'b0;
    foreach (line_queue[i]) begin
      line_queue[i].cut_edge = pclk_edges + 1;
    end
  endfunction

  // Beats taken in the first three fclk cycles of a dclk reset are dropped, so the new frame starts after them.
  task automatic restart_stream_in_reset(int case_frame, output int seq);
    repeat (3) @(posedge fclk);
    @(negedge fclk);
    #0.01;
    stream_abandon();
    seq = stream_queue_frame(case_frame);
  endtask

  task automatic dclk_reset_pulse(int case_frame, output int seq);
    dclk_rst_n = 1'b0;
    lines_after_dclk_reset();
    fork
      begin
        #(dclk_reset_ns());
        dclk_rst_n = 1'b1;
      end
      restart_stream_in_reset(case_frame, seq);
    join
  endtask

  longint pclk_release_edge = 0;

  task automatic pclk_reset_pulse();
    pclk_rst_n = 1'b0;
    lines_after_pclk_reset();
    #(pclk_reset_ns());
    pclk_rst_n = 1'b1;
    pclk_release_edge = pclk_edges;
  endtask

  // Asserts ahb_hresetn now; the bus releases it after the given number of low edges and starts the first transfer
  // in the same cycle.
  task automatic ahb_reset_start(int length, AhbOp first = null);
    ahb_reset_length = length;
    ahb_reset_low_edges = 0;
    ahb_hresetn = 1'b0;
    bench_enable = 1'b0;
    lines_after_disable();
    if (first != null) begin
      ahb_queue.push_back(first);
    end
  endtask

  task automatic ahb_reset_pulse(int length, AhbOp first = null);
    ahb_idle_wait();
    #0.01;
    ahb_reset_start(length, first);
    wait (ahb_hresetn === 1'b1);
    if (first != null) begin
      ahb_wait(first);
      if (first.address_edge != ahb_release_edge) begin
        fail("the first transfer after the AHB reset was not in the first cycle");
      end
    end
  endtask

  task automatic check_ready_rises();
    for (int i = 0; i < 17; i++) begin
      @(negedge fclk);
      if (strm_ready === 1'b1) begin
        return;
      end
    end
    fail("strm_ready did not rise within 16 fclk cycles of the release or the enable");
  endtask

  // Set-up

  task automatic load_case(string name, int width, int height, int frames);
    string path;
    case_width = width;
    case_height = height;
    case_frames = frames;
    row_beats = width / 16 * 4;
    frame_beats = row_beats * height / 2;
    frame_pairs = width * height / 2;
    for (int i = 0; i < 2048; i++) begin
      stream_memory[i] = UNLOADED;
    end
    for (int i = 0; i < 8192; i++) begin
      pixel_memory[i] = UNLOADED;
    end
    path = {"tests/cases/", name, ".stream.hex"};
    $readmemh(path, stream_memory, 0, frame_beats * frames - 1);
    path = {"tests/cases/", name, ".pixels.hex"};
    $readmemh(path, pixel_memory, 0, frame_pairs * frames - 1);
    if (stream_memory[frame_beats * frames - 1] === UNLOADED || stream_memory[frame_beats * frames] !== UNLOADED) begin
      fail($sformatf("tests/cases/%s.stream.hex does not hold %0d beats", name, frame_beats * frames));
    end
    if (pixel_memory[frame_pairs * frames - 1] === UNLOADED || pixel_memory[frame_pairs * frames] !== UNLOADED) begin
      fail($sformatf("tests/cases/%s.pixels.hex does not hold %0d pixel pairs", name, frame_pairs * frames));
    end
  endtask

  task automatic power_up(AhbOp first = null);
    ahb_reset_length = $urandom_range(12, 24);
    ahb_reset_low_edges = 0;
    ahb_hresetn = 1'b0;
    dclk_rst_n = 1'b0;
    pclk_rst_n = 1'b0;
    if (first != null) begin
      ahb_queue.push_back(first);
    end
    clocks_configured = 1'b1;
    #(30.0 + $urandom_range(0, 9000) * 1.0e-3);
    dclk_rst_n = 1'b1;
    #($urandom_range(0, 5000) * 1.0e-3);
    pclk_rst_n = 1'b1;
    wait (ahb_hresetn === 1'b1);
    @(negedge fclk);
    ahb_checks = 1'b1;
    stream_checks = 1'b1;
    @(negedge pclk);
    pixel_checks = 1'b1;
  endtask

  task automatic configure(int width, int height, bit from_fclk);
    ahb_write(CTRL, {30'h0, from_fclk, 1'b0});
    pixel_enabled = 1'b0;
    poll_status(STATUS_ACTIVE, 1'b0, 100, "disable");
    ahb_write(WIDTH, width);
    ahb_write(HEIGHT, height);
    ahb_expect(WIDTH, width);
    ahb_expect(HEIGHT, height);
    wait_leg(from_fclk);
    low_rate = from_fclk;
    line_pairs = width / 2;
    ahb_write(CTRL, {30'h0, from_fclk, 1'b1});
    fork
      check_ready_rises();
    join_none
    poll_status(STATUS_ACTIVE, 1'b1, 100, "enable");
    pixel_enabled = 1'b1;
  endtask

  task automatic expect_no_underflow();
    logic [31:0] status;
    status_read(status);
    if (status[STATUS_UNDERFLOW]) begin
      fail("STATUS.UNDERFLOW is set");
    end
  endtask

  // Runs

  task automatic run_frames(int spacing_min, int spacing_max, int lead_max, int blank_max);
    int first;
    first = stream_queue_frame(0);
    for (int frame = 1; frame < case_frames; frame++) begin
      void'(stream_queue_frame(frame));
    end
    for (int frame = 0; frame < case_frames; frame++) begin
      wait_frame_ready(first + frame);
      display_frame(frame, spacing_min, spacing_max, lead_max, blank_max);
    end
    wait_lines_done();
  endtask

  int perf_value = 0;
  bit perf_stop = 1'b0;

  // PERF is read back to back; a value seen in only one read between two others would be a torn update.
  task automatic perf_monitor();
    AhbOp reads[$];
    logic [31:0] last;
    int run;
    bit have_last;
    bit changed_before;
    have_last = 1'b0;
    changed_before = 1'b0;
    run = 0;
    last = 0;
    while (!perf_stop) begin
      for (int i = 0; i < 32; i++) begin
        reads.push_back(ahb_post(1'b0, PERF, 32'h0));
      end
      foreach (reads[i]) begin
        ahb_wait(reads[i]);
        if (reads[i].read_data[31:16] != 16'h0) begin
          fail($sformatf("PERF bits 31:16 read %h", reads[i].read_data[31:16]));
        end
        if (have_last && reads[i].read_data != last) begin
          if (run == 1 && changed_before) begin
            fail($sformatf("PERF showed %0d for one read only", last));
          end
          changed_before = 1'b1;
          run = 0;
        end
        if (reads[i].read_data != last) begin
          note($sformatf("PERF window closed: %0d pixels", reads[i].read_data));
        end
        last = reads[i].read_data;
        have_last = 1'b1;
        run++;
        if (perf_value == 0) begin
          perf_value = last;
        end
      end
      reads.delete();
    end
  endtask

  task automatic test_workload();
    int seq;
    load_case("w3840_h4", 3840, 4, 1);
    power_up();
    configure(3840, 4, 1'b0);
    seq = stream_queue_frame(0);
    fork
      perf_monitor();
    join_none
    wait_frame_ready(seq);
    display_frame(0, 2200, 2200, 8, 0);
    wait_lines_done();
    perf_stop = 1'b1;
    ahb_idle_wait();
    if (perf_value == 0) begin
      fail("PERF never took a count");
    end else if (perf_value % 8 != 0) begin
      fail($sformatf("PERF %0d is not a whole number of line-buffer words", perf_value));
    end
    $display("FIGURE px_per_kcycle %0d", perf_value * 1000 / 2048);
    expect_no_underflow();

    // At width 1,280 the window of the first frame after an enable spans block rows 0 and 1, so both line-buffer
    // pairs are written in some cycles of it. The AHB reset clears the count of the first frame.
    ahb_reset_pulse(4);
    ahb_expect(PERF, 32'h0);
    load_case("w1280_h4", 1280, 4, 1);
    configure(1280, 4, 1'b0);
    seq = stream_queue_frame(0);
    wait_frame_ready(seq);
    display_frame(0, safe_spacing(), safe_spacing(), 8, 0);
    wait_lines_done();
    ahb_expect(PERF, 32'd4096);
    expect_no_underflow();
  endtask

  task automatic switch_rate(bit to_low);
    if (to_low) begin
      ahb_write(CTRL, 32'h3);
      wait_leg(1'b1);
      #10.0;
      dpll_running = 1'b0;
      low_rate = 1'b1;
      pclk_period_ps = 3366;
    end else begin
      dpll_running = 1'b1;
      #100.0;
      pclk_period_ps = 1683;
      ahb_write(CTRL, 32'h1);
      wait_leg(1'b0);
      low_rate = 1'b0;
    end
    note($sformatf("dclk now from %0s", to_low ? "fclk" : "dpll_clk"));
  endtask

  // Both switches fall in vertical blanking while the stream keeps the decoder busy.
  task automatic test_low_rate();
    int first;
    int spacing;
    logic [31:0] status;
    load_case("w256_h8", 256, 8, 3);
    power_up();
    configure(256, 8, 1'b0);
    first = stream_queue_frame(0);
    void'(stream_queue_frame(1));
    void'(stream_queue_frame(2));
    switch_rate(1'b1);
    spacing = safe_spacing();
    wait_frame_ready(first);
    display_frame(0, spacing, spacing + 40, 10, 40);
    wait_frame_ready(first + 1);
    display_frame(1, spacing, spacing + 40, 10, 40);
    wait_lines_done();
    switch_rate(1'b0);
    wait_frame_ready(first + 2);
    display_frame(2, spacing, spacing + 40, 10, 40);
    wait_lines_done();
    expect_no_underflow();

    // AHB reset in low rate with the PLL output stopped; LOW_RATE is written in the first cycle after it
    switch_rate(1'b1);
    ahb_reset_pulse(4, ahb_make(1'b1, CTRL, 32'h2));
    stream_abandon();
    first = stream_queue_frame(1);
    configure(256, 8, 1'b1);
    wait_frame_ready(first);
    display_frame(1, spacing, spacing + 40, 10, 40);
    wait_lines_done();
    expect_no_underflow();

    // System reset in high rate that also stops the PLL output, in mid-stream
    switch_rate(1'b0);
    first = stream_queue_frame(2);
    wait_frame_ready(first);
    display_frame(2, spacing, spacing + 40, 10, 40);
    wait_lines_done();
    void'(stream_queue_frame(0));
    #($urandom_range(20, 400) * 1.0);
    ahb_idle_wait();
    #0.01;
    note("AHB reset in high rate with the PLL output stopped");
    dpll_running = 1'b0;
    low_rate = 1'b1;
    pclk_period_ps = 3366;
    ahb_reset_pulse(4);
    stream_abandon();

    // Low rate set without the PLL
    first = stream_queue_frame(0);
    configure(256, 8, 1'b1);
    wait_frame_ready(first);
    display_frame(0, spacing, spacing + 40, 10, 40);
    wait_lines_done();

    // The PLL restarts while LOW_RATE is still set, and the dpll leg must stay closed. pclk stays at the low rate,
    // since dclk from fclk cannot feed lines at 594 MHz.
    dpll_running = 1'b1;
    #100.0;
    first = stream_queue_frame(1);
    wait_frame_ready(first);
    display_frame(1, spacing, spacing + 40, 10, 40);
    for (int i = 0; i < 20; i++) begin
      status_read(status);
      if (!status[STATUS_FCLK_LEG] || status[STATUS_DPLL_LEG]) begin
        fail($sformatf("STATUS %h with LOW_RATE set and the PLL running again", status));
      end
    end
    wait_lines_done();

    // Back to high rate
    switch_rate(1'b0);
    first = stream_queue_frame(2);
    wait_frame_ready(first);
    display_frame(2, spacing, spacing + 40, 10, 40);
    wait_lines_done();
    expect_no_underflow();
  endtask

  task automatic test_narrow();
    int first;
    load_case("w16_h8", 16, 8, 4);
    power_up();
    configure(16, 8, 1'b0);
    run_frames(line_pairs + 16, line_pairs + 16, 3, 0);
    expect_no_underflow();

    // Sixteen more frames back to back with slow line strobes, so that the decoder runs ahead and the 4-bit row
    // number wraps four more times
    first = stream_queue_frame(0);
    for (int frame = 1; frame < 16; frame++) begin
      void'(stream_queue_frame(frame % case_frames));
    end
    for (int frame = 0; frame < 16; frame++) begin
      wait_frame_ready(first + frame);
      display_frame(frame % case_frames, 200, 260, 20, 40);
    end
    wait_lines_done();
    expect_no_underflow();
  endtask

  task automatic test_small_frames();
    load_case("w64_h4", 64, 4, 8);
    power_up();
    configure(64, 4, 1'b0);
    run_frames(280, 320, 20, 60);
    expect_no_underflow();
  endtask

  task automatic test_random();
    load_case("rand_w256_h8", 256, 8, 3);
    power_up();
    configure(256, 8, 1'b0);
    run_frames(safe_spacing(), safe_spacing() + 30, 10, 30);
    expect_no_underflow();
  endtask

  bit pace_stop = 1'b0;

  task automatic stream_pacer();
    while (!pace_stop) begin
      case ($urandom_range(0, 5))
        0: stream_valid_percent = 0;
        1: stream_valid_percent = 25;
        2: stream_valid_percent = 50;
        3: stream_valid_percent = 75;
        default: stream_valid_percent = 100;
      endcase
      #($urandom_range(stream_valid_percent == 0 ? 20 : 50, stream_valid_percent == 0 ? 150 : 400) * 1.0);
    end
    stream_valid_percent = 100;
  endtask

  task automatic test_backpressure();
    int spacing;
    load_case("w256_h8", 256, 8, 3);
    power_up();
    configure(256, 8, 1'b0);
    fork
      stream_pacer();
    join_none
    spacing = safe_spacing() + 60;
    stray_percent = 30;
    run_frames(spacing, spacing + 300, 60, 200);
    pace_stop = 1'b1;
    expect_no_underflow();
  endtask

  // Frame strobe with the first line strobe at the given edge, every pair of the frame captured
  task automatic capture_frame(longint edge_number, int spacing);
    for (int i = 0; i < frame_pairs; i++) begin
      capture_memory[i] = UNLOADED;
    end
    for (int line = 0; line < case_height; line++) begin
      strobe(edge_number, line == 0, 1'b1, LINE_CAPTURE, -1, line);
      edge_number += spacing;
    end
    pixel_next_edge = edge_number;
    wait_lines_done();
  endtask

  // Pairs up to the returned index equal the case frame and the rest are zeros; -1 if the capture is neither.
  function automatic int capture_cut(int case_frame);
    int cut;
    cut = frame_pairs;
    for (int i = 0; i < frame_pairs; i++) begin
      if (cut == frame_pairs && capture_memory[i] !== pixel_memory[case_frame * frame_pairs + i]) begin
        cut = i;
      end
      if (cut < frame_pairs && capture_memory[i] !== 64'h0) begin
        return -1;
      end
    end
    return cut;
  endfunction

  // The last block of row 0 is held and released lead_ns before the frame and first line strobe. The frame is
  // shown whole, as zeros from some pair on, or as zeros; the next frame strobe must then show the held frame
  // (only if none of it was shown) or the one after it, exact from its first pixel.
  task automatic race_trial(int case_frame, real lead_ns, int spacing, output bit whole);
    int seq;
    int next_seq;
    int next_frame;
    int cut;
    bit again;
    longint edge_number;
    realtime strobe_time;
    logic [31:0] status;
    next_frame = (case_frame + 1) % case_frames;
    seq = stream_queue_frame(case_frame);
    next_seq = stream_queue_frame(next_frame);
    stream_hold_seq = seq;
    stream_hold_beat = row_beats - 4;
    while (stream_seq != seq || stream_beat != stream_hold_beat) begin
      @(negedge fclk);
    end
    #1000.0;
    @(negedge pclk);
    edge_number = later(pixel_next_edge, pclk_edges + 4 + $rtoi(lead_ns * 1000.0 / pclk_period_ps));
    strobe_time = $realtime + ((pclk_period_ps - pclk_period_ps / 2) + (edge_number - pclk_edges - 1) * pclk_period_ps)
                  * 1.0e-3;
    fork
      begin
        #(strobe_time - lead_ns - $realtime);
        stream_hold_seq = -1;
      end
      capture_frame(edge_number, spacing);
    join

    // Held frame and the sticky status
    status_read(status);
    cut = capture_cut(case_frame);
    whole = cut == frame_pairs;
    if (cut < 0) begin
      fail($sformatf("row 0 released %0.1f ns before the strobe: frame %0d neither exact nor zeros from a pair on",
                     lead_ns, case_frame));
    end else if (whole && status[STATUS_UNDERFLOW]) begin
      fail($sformatf("row 0 released %0.1f ns before the strobe: UNDERFLOW set, frame shown whole", lead_ns));
    end else if (cut > 0 && !whole && !status[STATUS_UNDERFLOW]) begin
      fail($sformatf("row 0 released %0.1f ns before the strobe: frame cut at pair %0d without UNDERFLOW", lead_ns,
                     cut));
    end
    if (status[STATUS_UNDERFLOW]) begin
      ahb_write(STATUS, 32'h8);
      ahb_expect(STATUS, 32'h0, 32'h8);
    end

    // Next frame strobe
    #2000.0;
    @(negedge pclk);
    capture_frame(later(pixel_next_edge, pclk_edges + 2), spacing);
    again = capture_cut(case_frame) == frame_pairs;
    if (again && cut != 0) begin
      fail($sformatf("row 0 released %0.1f ns before the strobe: frame %0d shown again after part of it was shown",
                     lead_ns, case_frame));
    end else if (!again && capture_cut(next_frame) != frame_pairs) begin
      fail($sformatf("row 0 released %0.1f ns before the strobe: the next frame is neither frame %0d nor %0d exact",
                     lead_ns, case_frame, next_frame));
    end else if (!again && cut == 0 && !status[STATUS_UNDERFLOW]) begin
      fail($sformatf("row 0 released %0.1f ns before the strobe: frame %0d dropped without UNDERFLOW", lead_ns,
                     case_frame));
    end
    note($sformatf("row 0 released %0.1f ns before the strobe: %0d of %0d pairs shown, UNDERFLOW %0d, frame %0d next",
                   lead_ns, cut, frame_pairs, status[STATUS_UNDERFLOW], again ? case_frame : next_frame));
    if (again) begin
      wait_frame_ready(next_seq);
      display_frame(next_frame, spacing, spacing, 5, 20);
      wait_lines_done();
    end
    expect_no_underflow();
  endtask

  // A synchronized frame gets one line strobe more than the surface has lines, which finds no line and is an
  // underflow. The last block of the next frame's row 0 is released lead_ns before that strobe, so the reader may
  // hear of the underflow before or after it pushes the frame's first entries. The next frame strobe must show that
  // frame or the one after it, exact from its first pixel.
  task automatic race_extra_line(int case_frame, real lead_ns, int spacing);
    int seq;
    int held_frame;
    int next_frame;
    bit again;
    longint start_edge;
    longint extra_edge;
    realtime strobe_time;
    logic [31:0] status;
    held_frame = (case_frame + 1) % case_frames;
    next_frame = (case_frame + 2) % case_frames;
    seq = stream_queue_frame(case_frame);
    void'(stream_queue_frame(held_frame));
    void'(stream_queue_frame(next_frame));
    stream_hold_seq = seq + 1;
    stream_hold_beat = row_beats - 4;
    wait_frame_ready(seq);
    while (stream_seq != seq + 1 || stream_beat != stream_hold_beat) begin
      @(negedge fclk);
    end
    @(negedge pclk);
    start_edge = later(pixel_next_edge, pclk_edges + 2);
    extra_edge = start_edge + case_height * spacing;
    strobe_time = $realtime + ((pclk_period_ps - pclk_period_ps / 2) + (extra_edge - pclk_edges - 1) * pclk_period_ps)
                  * 1.0e-3;
    pixel_next_edge = start_edge;
    fork
      begin
        #(strobe_time - lead_ns - $realtime);
        stream_hold_seq = -1;
      end
      begin
        display_frame(case_frame, spacing, spacing, 0, 0);
        strobe(extra_edge, 1'b0, 1'b1, LINE_ZERO, case_frame, case_height);
      end
    join
    wait_lines_done();
    status_read(status);
    if (!status[STATUS_UNDERFLOW]) begin
      fail($sformatf("row 0 released %0.1f ns before an extra line strobe: UNDERFLOW not set", lead_ns));
    end
    ahb_write(STATUS, 32'h8);
    ahb_expect(STATUS, 32'h0, 32'h8);

    // Next frame strobe
    #2000.0;
    @(negedge pclk);
    capture_frame(later(pixel_next_edge, pclk_edges + 2), spacing);
    again = capture_cut(held_frame) == frame_pairs;
    if (!again && capture_cut(next_frame) != frame_pairs) begin
      fail($sformatf("row 0 released %0.1f ns before an extra line strobe: next frame neither %0d nor %0d exact",
                     lead_ns, held_frame, next_frame));
    end
    note($sformatf("row 0 released %0.1f ns before an extra line strobe: frame %0d next", lead_ns,
                   again ? held_frame : next_frame));
    if (again) begin
      wait_frame_ready(seq + 2);
      display_frame(next_frame, spacing, spacing, 5, 20);
      wait_lines_done();
    end
    expect_no_underflow();
  endtask

  task automatic test_underflow();
    int first;
    int spacing;
    int frame;
    bit whole;
    real early;
    real late;
    logic [31:0] status;
    watchdog_ns = 400000.0;
    load_case("w256_h8", 256, 8, 3);
    power_up();
    configure(256, 8, 1'b0);
    spacing = safe_spacing();

    // Block row 2 of frame 0 held back
    first = stream_queue_frame(0);
    void'(stream_queue_frame(1));
    void'(stream_queue_frame(2));
    stream_hold_seq = first;
    stream_hold_beat = 2 * row_beats;
    wait_frame_ready(first);
    fork
      display_frame(0, spacing, spacing, 5, 40, 4);
      begin
        while (display_line < 3) begin
          @(negedge pclk);
        end
        expect_no_underflow();
        while (display_line < 4) begin
          @(negedge pclk);
        end
        repeat (20) @(negedge pclk);
        stream_hold_seq = -1;
      end
    join
    wait_lines_done();

    // Sticky status and its clear
    status_read(status);
    if (!status[STATUS_UNDERFLOW]) begin
      fail("STATUS.UNDERFLOW not set after a line found no data");
    end
    ahb_write(STATUS, 32'h7);
    ahb_expect(STATUS, 32'h8, 32'h8);
    ahb_write(STATUS, 32'h8);
    ahb_expect(STATUS, 32'h0, 32'h8);

    // Following frames exact
    wait_frame_ready(first + 1);
    display_frame(1, spacing, spacing + 20, 5, 40);
    wait_frame_ready(first + 2);
    display_frame(2, spacing, spacing + 20, 5, 40);
    wait_lines_done();
    expect_no_underflow();

    // Row 0 completed near its frame's first line strobe. A search finds the release lead at which the frame is
    // just shown whole, then the release is swept over it in 1 ns steps.
    load_case("w64_h4", 64, 4, 8);
    configure(64, 4, 1'b0);
    spacing = 100;
    frame = 0;
    early = 2000.0;
    late = 0.0;
    race_trial(frame, early, spacing, whole);
    if (!whole) begin
      fail("frame not shown whole with row 0 released 2 us before its strobe");
    end
    frame = (frame + 2) % case_frames;
    race_trial(frame, late, spacing, whole);
    if (whole) begin
      fail("frame shown whole with row 0 released at its strobe");
    end
    while (early - late > 2.0) begin
      frame = (frame + 2) % case_frames;
      race_trial(frame, (early + late) / 2.0, spacing, whole);
      if (whole) begin
        early = (early + late) / 2.0;
      end else begin
        late = (early + late) / 2.0;
      end
    end
    note($sformatf("row 0 released %0.1f ns before the strobe is just in time", early));
    for (int step = -14; step <= 4; step++) begin
      frame = (frame + 2) % case_frames;
      race_trial(frame, early + step, spacing, whole);
    end
    for (int step = -14; step <= 4; step++) begin
      frame = (frame + 3) % case_frames;
      race_extra_line(frame, early + step, spacing);
    end

    // Zero lines at the full width: a frame strobe with nothing ready, then row 1 held back so line 2 underflows
    load_case("w3840_h4", 3840, 4, 1);
    configure(3840, 4, 1'b0);
    display_frame(-1, 2200, 2200, 5, 40);
    first = stream_queue_frame(0);
    stream_hold_seq = first;
    stream_hold_beat = row_beats;
    wait_frame_ready(first);
    fork
      display_frame(0, 2200, 2200, 5, 40, 2);
      begin
        while (display_line < 2) begin
          @(negedge pclk);
        end
        repeat (20) @(negedge pclk);
        stream_hold_seq = -1;
      end
    join
    wait_lines_done();
    status_read(status);
    if (!status[STATUS_UNDERFLOW]) begin
      fail("STATUS.UNDERFLOW not set after line 2 of a 3840-pixel frame found no data");
    end
    ahb_write(STATUS, 32'h8);
    first = stream_queue_frame(0);
    wait_frame_ready(first);
    display_frame(0, 2200, 2200, 5, 40);
    wait_lines_done();
    expect_no_underflow();
  endtask

  // Registers

  // After a reset in mid-traffic the pclk domain may still hold the enable, and a line cut by the reset may report
  // an underflow, so ACTIVE and UNDERFLOW are checked only after a reset of an idle decoder.
  task automatic check_reset_values(bit idle);
    logic [31:0] status;
    ahb_expect(WIDTH, 32'h0000_0F00);
    ahb_expect(HEIGHT, 32'h0000_0870);
    ahb_expect(CTRL, 32'h0);
    ahb_expect(PERF, 32'h0);
    status_read(status);
    if ((idle && (status[STATUS_ACTIVE] || status[STATUS_UNDERFLOW])) || status[31:4] != 0) begin
      fail($sformatf("STATUS after reset reads %h", status));
    end
  endtask

  // Each pair is a write and a read of the same register in the next transfer.
  task automatic write_then_read(logic [11:0] address, logic [31:0] data, logic [31:0] expected);
    AhbOp write;
    AhbOp read;
    write = ahb_post(1'b1, address, data);
    read = ahb_post(1'b0, address, 32'h0);
    ahb_wait(read);
    if (read.address_edge != write.address_edge + 1) begin
      fail("write and read were not in consecutive transfers");
    end
    if (read.read_data !== expected) begin
      fail($sformatf("write %h to %h then read: %h, expected %h", data, address, read.read_data, expected));
    end
  endtask

  task automatic not_taken_write(logic [11:0] address, logic [31:0] data, int kind);
    AhbOp op;
    op = ahb_make(1'b1, address, data);
    case (kind)
      0: op.select = 1'b0;
      1: op.trans = 2'b01;
      2: op.trans = 2'b00;
      default: op.ready = 1'b0;
    endcase
    ahb_queue.push_back(op);
    ahb_wait(op);
  endtask

  // A line strobe meets an empty output FIFO. With no clear planned, back-to-back reads find the fclk edge at which
  // UNDERFLOW sets; otherwise the clear's data phase ends at clear_edge and the reads after it are counted.
  task automatic underflow_trial(int case_frame, longint strobe_edge, longint clear_edge, int spacing,
                                 output longint result);
    int seq;
    AhbOp reads[$];
    AhbOp clear;
    longint first_read;
    seq = stream_queue_frame(case_frame);
    stream_hold_seq = seq;
    stream_hold_beat = row_beats;
    wait_frame_ready(seq);
    output_synced = 1'b1;
    strobe(strobe_edge - 2 * spacing, 1'b1, 1'b1, LINE_DATA, case_frame, 0);
    strobe(strobe_edge - spacing, 1'b0, 1'b1, LINE_DATA, case_frame, 1);
    output_synced = 1'b0;
    fork
      strobe(strobe_edge, 1'b0, 1'b1, LINE_ZERO, case_frame, 2);
    join_none
    result = 0;
    if (clear_edge == 0) begin
      while (pclk_edges + 3 < strobe_edge) begin
        @(negedge pclk);
      end
      first_read = fclk_edges + 2;
      for (int i = 0; i < 60; i++) begin
        reads.push_back(ahb_post(1'b0, STATUS, 32'h0, 3'd2, first_read + i));
      end
      foreach (reads[i]) begin
        ahb_wait(reads[i]);
        if (result == 0 && reads[i].read_data[STATUS_UNDERFLOW]) begin
          result = reads[i].address_edge;
        end
      end
      if (result == 0 || result == first_read) begin
        fail("UNDERFLOW did not set within the reads around the underflow");
      end
    end else begin
      if (fclk_edges + 8 > clear_edge) begin
        fail("underflow trial started too late");
      end
      while (fclk_edges + 8 < clear_edge) begin
        @(negedge fclk);
      end
      for (longint edge_number = clear_edge - 6; edge_number < clear_edge - 1; edge_number++) begin
        reads.push_back(ahb_post(1'b0, STATUS, 32'h0, 3'd2, edge_number));
      end
      clear = ahb_post(1'b1, STATUS, 32'h8, 3'd2, clear_edge - 1);
      for (longint edge_number = clear_edge; edge_number < clear_edge + 6; edge_number++) begin
        reads.push_back(ahb_post(1'b0, STATUS, 32'h0, 3'd2, edge_number));
      end
      foreach (reads[i]) begin
        ahb_wait(reads[i]);
      end
      for (int i = 0; i < 5; i++) begin
        if (reads[i].read_data[STATUS_UNDERFLOW]) begin
          fail($sformatf("UNDERFLOW set at fclk edge %0d, earlier than the first trial predicts",
                         reads[i].address_edge));
        end
      end
      for (int i = 5; i < 11; i++) begin
        result += reads[i].read_data[STATUS_UNDERFLOW];
      end
    end
    wait_lines_done();
    stream_hold_seq = -1;
  endtask

  task automatic test_regs();
    AhbOp first;
    AhbOp op;
    logic [31:0] value;
    logic [11:0] unmapped [12] = '{12'h014, 12'h018, 12'h01C, 12'h020, 12'h024, 12'h044, 12'h084, 12'h104, 12'h204,
                                    12'h404, 12'h804, 12'hFFC};
    longint strobe_a;
    longint set_a;
    longint result;
    int spacing;
    load_case("w16_h8", 16, 8, 4);

    // Access in the first cycle after the reset and reset values
    first = ahb_make(1'b0, CTRL, 32'h0);
    power_up(first);
    ahb_wait(first);
    if (first.address_edge != ahb_release_edge || first.read_data !== 32'h0) begin
      fail($sformatf("first read after reset at edge %0d (release %0d) returned %h", first.address_edge,
                     ahb_release_edge, first.read_data));
    end
    check_reset_values(1'b1);
    foreach (unmapped[i]) begin
      ahb_expect(unmapped[i], 32'h0);
    end

    // Read and write, each followed by a read in the next transfer
    write_then_read(WIDTH, 32'hFFFF_F550, 32'h550);
    write_then_read(WIDTH, 32'h0000_0AAF, 32'hAA0);
    write_then_read(WIDTH, 32'h0000_0010, 32'h010);
    write_then_read(HEIGHT, 32'hFFFF_F555, 32'h554);
    write_then_read(HEIGHT, 32'h0000_02AB, 32'h2AA);
    write_then_read(HEIGHT, 32'h0000_0870, 32'h870);
    write_then_read(HEIGHT, 32'h0000_0003, 32'h002);
    write_then_read(CTRL, 32'hFFFF_FFFC, 32'h0);
    write_then_read(CTRL, 32'h0000_0002, 32'h2);
    wait_leg(1'b1);
    write_then_read(CTRL, 32'h0000_0000, 32'h0);
    wait_leg(1'b0);

    // Address bits 1:0 ignored, whole word on narrow reads
    ahb_write(12'h007, 32'h0000_0330);
    ahb_expect(WIDTH, 32'h330);
    ahb_read(12'h005, value, 3'd0);
    if (value !== 32'h330) begin
      fail($sformatf("byte read of WIDTH returned %h", value));
    end
    ahb_read(12'h00A, value, 3'd1);
    if (value !== 32'h002) begin
      fail($sformatf("halfword read of HEIGHT returned %h", value));
    end

    // Narrow writes and transfers that are not taken
    ahb_write(WIDTH, 32'h100, 3'd0);
    ahb_write(WIDTH, 32'h200, 3'd1);
    ahb_write(HEIGHT, 32'h100, 3'd1);
    ahb_write(CTRL, 32'h1, 3'd0);
    ahb_write(CTRL, 32'h1, 3'd1);
    for (int kind = 0; kind < 4; kind++) begin
      not_taken_write(WIDTH, 32'h440, kind);
      not_taken_write(CTRL, 32'h1, kind);
    end
    ahb_expect(WIDTH, 32'h330);
    ahb_expect(HEIGHT, 32'h002);
    ahb_expect(CTRL, 32'h0);
    op = ahb_post(1'b1, WIDTH, 32'h660);
    op.trans = 2'b11;
    ahb_wait(op);
    ahb_expect(WIDTH, 32'h660);

    // Unmapped writes and read-only status bits
    foreach (unmapped[i]) begin
      ahb_write(unmapped[i], 32'hFFFF_FFFF);
    end
    ahb_write(STATUS, 32'h0000_0007);
    ahb_expect(CTRL, 32'h0);
    ahb_expect(WIDTH, 32'h660);
    ahb_expect(HEIGHT, 32'h002);
    ahb_expect(STATUS, 32'h4, 32'hF);
    ahb_expect(PERF, 32'h0);
    foreach (unmapped[i]) begin
      ahb_expect(unmapped[i], 32'h0);
    end

    // First transfers after an AHB reset: a read, then a write
    first = ahb_make(1'b0, WIDTH, 32'h0);
    ahb_reset_pulse(4, first);
    if (first.read_data !== 32'hF00) begin
      fail($sformatf("read of WIDTH in the first cycle after the AHB reset returned %h", first.read_data));
    end
    check_reset_values(1'b1);
    first = ahb_make(1'b1, WIDTH, 32'h0A0);
    ahb_reset_pulse(4, first);
    ahb_expect(WIDTH, 32'h0A0);
    ahb_expect(HEIGHT, 32'h870);
    wait_leg(1'b0);

    // WIDTH and HEIGHT held while the decoder is enabled
    write_then_read(WIDTH, 32'h010, 32'h010);
    write_then_read(HEIGHT, 32'h008, 32'h008);
    op = ahb_post(1'b1, CTRL, 32'h1);
    write_then_read(WIDTH, 32'h550, 32'h010);
    poll_status(STATUS_ACTIVE, 1'b1, 100, "enable");
    write_then_read(HEIGHT, 32'h554, 32'h008);
    write_then_read(WIDTH, 32'h550, 32'h010);
    op = ahb_post(1'b1, CTRL, 32'h0);
    write_then_read(HEIGHT, 32'h554, 32'h008);
    poll_status(STATUS_ACTIVE, 1'b0, 100, "disable");
    write_then_read(HEIGHT, 32'h554, 32'h554);
    write_then_read(HEIGHT, 32'h008, 32'h008);
    op = ahb_post(1'b1, CTRL, 32'h1);
    write_then_read(HEIGHT, 32'h554, 32'h008);
    poll_status(STATUS_ACTIVE, 1'b1, 100, "enable");
    line_pairs = 8;
    pixel_enabled = 1'b1;

    // UNDERFLOW set and clear in one cycle. 2,000 pclk cycles are exactly 1,683 fclk and 3,366 dpll_clk cycles, so
    // each trial sees the same clock phases and the event reaches fclk at the same edge.
    spacing = safe_spacing();
    strobe_a = later(pixel_next_edge, pclk_edges + 2) + 2 * spacing + 2000;
    underflow_trial(0, strobe_a, 0, spacing, set_a);
    note($sformatf("UNDERFLOW set at fclk edge %0d", set_a));
    ahb_write(STATUS, 32'h7);
    ahb_expect(STATUS, 32'h8, 32'h8);
    ahb_write(STATUS, 32'h8);
    ahb_expect(STATUS, 32'h0, 32'h8);
    underflow_trial(1, strobe_a + 2000 * 2, set_a + 1683 * 2, spacing, result);
    if (result != 6) begin
      fail($sformatf("a clear of UNDERFLOW in the cycle of a new underflow left it set in %0d of 6 reads", result));
    end
    ahb_write(STATUS, 32'h8);
    ahb_expect(STATUS, 32'h0, 32'h8);
    underflow_trial(2, strobe_a + 2000 * 4, set_a + 1683 * 4 + 1, spacing, result);
    if (result != 0) begin
      fail($sformatf("a clear of UNDERFLOW one cycle after the underflow left it set in %0d of 6 reads", result));
    end
    ahb_expect(PERF, 32'h0, 32'hFFFF_0000);
  endtask

  // Mid-traffic resets of one domain

  // A point inside a line, or in the blanking after it
  function automatic int reset_offset(bit in_line, int spacing);
    return in_line ? $urandom_range(8, line_pairs - 8) : $urandom_range(line_pairs + 6, spacing - 40);
  endfunction

  task automatic reset_point(bit in_line, int spacing, output int line);
    int offset;
    line = $urandom_range(1, case_height - 2);
    offset = reset_offset(in_line, spacing);
    while (display_line < line) begin
      @(negedge pclk);
    end
    while (pclk_edges < last_line_edge + 4 + offset) begin
      @(negedge pclk);
    end
    #($urandom_range(0, pclk_period_ps - 1) * 1.0e-3);
  endtask

  task automatic test_reset_dclk();
    int offset;
    int shown;
    int upcoming;
    int spacing;
    int line;
    int frame;
    load_case("w256_h8", 256, 8, 3);
    power_up();
    configure(256, 8, 1'b0);
    spacing = safe_spacing();
    shown = stream_queue_frame(0);
    upcoming = stream_queue_frame(1);
    wait_frame_ready(shown);
    display_frame(0, spacing, spacing, 5, 40);
    frame = 1;
    for (int round = 0; round < 4; round++) begin
      wait_frame_ready(upcoming);
      fork
        display_frame(frame, spacing, spacing, 5, 40);
        begin
          reset_point(round % 2 == 0, spacing, line);
          note($sformatf("dclk reset in frame %0d %0s line %0d", frame, round % 2 == 0 ? "in" : "after", line));
          dclk_reset_pulse((frame + 1) % case_frames, shown);
          check_ready_rises();
        end
      join
      frame = (frame + 1) % case_frames;
      upcoming = stream_queue_frame((frame + 1) % case_frames);
      wait_frame_ready(shown);
      display_frame(frame, spacing, spacing, 5, 200);
      frame = (frame + 1) % case_frames;
    end
    wait_lines_done();

    // At the full width the rest of line 1 and lines 2 and 3 are 1,920 pairs of zeros each
    load_case("w3840_h4", 3840, 4, 1);
    configure(3840, 4, 1'b0);
    shown = stream_queue_frame(0);
    wait_frame_ready(shown);
    fork
      display_frame(0, 2200, 2200, 5, 40);
      begin
        while (display_line < 1) begin
          @(negedge pclk);
        end
        offset = $urandom_range(100, 1800);
        while (pclk_edges < last_line_edge + 4 + offset) begin
          @(negedge pclk);
        end
        #($urandom_range(0, pclk_period_ps - 1) * 1.0e-3);
        note($sformatf("dclk reset at pair %0d of line 1 of a 3840-pixel frame", offset));
        dclk_reset_pulse(0, shown);
        check_ready_rises();
      end
    join
    wait_frame_ready(shown);
    display_frame(0, 2200, 2200, 5, 40);
    wait_lines_done();
  endtask

  // Frame strobe and the first lines of a frame, leaving the strobe of the next line to the caller
  task automatic display_lines(int case_frame, int lines, int spacing);
    longint edge_number;
    edge_number = later(pixel_next_edge, pclk_edges + 2);
    output_synced = 1'b1;
    display_line = -1;
    for (int line = 0; line < lines; line++) begin
      strobe(edge_number, line == 0, 1'b1, LINE_DATA, case_frame, line);
      display_line = line;
      edge_number += spacing;
    end
  endtask

  task automatic test_reset_pclk();
    int first;
    int spacing;
    int line;
    int offset;
    int frame;
    longint edge_number;
    load_case("w256_h8", 256, 8, 3);
    power_up();
    configure(256, 8, 1'b0);
    spacing = safe_spacing();
    first = stream_queue_frame(0);
    for (int index = 1; index < 9; index++) begin
      void'(stream_queue_frame(index % case_frames));
    end
    wait_frame_ready(first);
    display_frame(0, spacing, spacing, 5, 40);
    for (int round = 0; round < 4; round++) begin
      frame = (1 + 2 * round) % case_frames;
      wait_frame_ready(first + 1 + 2 * round);
      line = $urandom_range(1, case_height - 2);
      offset = reset_offset(round % 2 == 0, spacing);
      display_lines(frame, line + 1, spacing);
      while (pclk_edges < last_line_edge + 4 + offset) begin
        @(negedge pclk);
      end
      #($urandom_range(0, pclk_period_ps - 1) * 1.0e-3);
      note($sformatf("pclk reset in frame %0d %0s line %0d", frame, round % 2 == 0 ? "in" : "after", line));
      pclk_reset_pulse();

      // A line strobe at the first, second or third edge after the release finds the logic still in reset
      stray_strobe(pclk_release_edge + 1 + round % 3);

      // Rest of the frame as zeros, its first strobe in the fourth cycle after the release
      edge_number = pclk_release_edge + 4;
      for (int rest = line + 1; rest < case_height; rest++) begin
        strobe(edge_number, 1'b0, 1'b1, LINE_ZERO, frame, rest);
        edge_number += spacing;
      end
      pixel_next_edge = edge_number + 200;
      wait_frame_ready(first + 2 + 2 * round);
      display_frame((frame + 1) % case_frames, spacing, spacing, 5, 40);
    end
    wait_lines_done();
  endtask

  task automatic test_reset_ahb();
    int shown;
    int upcoming;
    int spacing;
    int line;
    int frame;
    AhbOp first;
    load_case("w256_h8", 256, 8, 3);
    power_up();
    configure(256, 8, 1'b0);
    spacing = safe_spacing();
    shown = stream_queue_frame(0);
    upcoming = stream_queue_frame(1);
    wait_frame_ready(shown);
    display_frame(0, spacing, spacing, 5, 40);
    frame = 1;
    for (int round = 0; round < 4; round++) begin
      first = round % 2 == 0 ? ahb_make(1'b0, WIDTH, 32'h0) : ahb_make(1'b1, CTRL, 32'h2);
      wait_frame_ready(upcoming);
      fork
        display_frame(frame, spacing, spacing, 5, 40);
        begin
          reset_point(round < 2, spacing, line);
          @(negedge fclk);
          #0.01;
          note($sformatf("AHB reset in frame %0d %0s line %0d", frame, round < 2 ? "in" : "after", line));
          ahb_reset_pulse(4, first);
          if (round % 2 == 0) begin
            if (first.read_data !== 32'hF00) begin
              fail($sformatf("read of WIDTH in the first cycle after the AHB reset returned %h", first.read_data));
            end
            check_reset_values(1'b0);
          end else begin
            ahb_expect(CTRL, 32'h2);
            wait_leg(1'b1);
            ahb_write(CTRL, 32'h0);
            wait_leg(1'b0);
          end
          stream_abandon();
          shown = stream_queue_frame((frame + 1) % case_frames);
        end
      join
      wait_lines_done();
      frame = (frame + 1) % case_frames;
      configure(256, 8, 1'b0);
      upcoming = stream_queue_frame((frame + 1) % case_frames);
      wait_frame_ready(shown);
      display_frame(frame, spacing, spacing, 5, 40);
      frame = (frame + 1) % case_frames;
    end
    wait_frame_ready(upcoming);
    display_frame(frame, spacing, spacing, 5, 40);
    wait_lines_done();

    // A new size each time, set before dclk restarts
    ahb_reset_resize("w64_h4", 64, 4, 8);
    ahb_reset_resize("w256_h8", 256, 8, 3);
    ahb_reset_enable();
  endtask

  // An AHB reset with block row 1 part-written and ENABLE written in the first cycle after it, so the decoder must
  // run at the reset size of 3840x2160. The first four lines of a 3840-pixel frame must be exact.
  task automatic ahb_reset_enable();
    int seq;
    AhbOp first;
    seq = stream_queue_frame(0);
    stream_hold_seq = seq;
    stream_hold_beat = row_beats + row_beats / 2;
    while (stream_seq != seq || stream_beat != stream_hold_beat) begin
      @(negedge fclk);
    end
    #1000.0;
    note("AHB reset with block row 1 part-written, then ENABLE at once");
    first = ahb_make(1'b1, CTRL, 32'h1);
    ahb_reset_pulse(4, first);
    stream_abandon();
    stream_hold_seq = -1;
    load_case("w3840_h4", 3840, 4, 1);
    line_pairs = 1920;
    ahb_expect(WIDTH, 32'hF00);
    ahb_expect(HEIGHT, 32'h870);
    wait_leg(1'b0);
    low_rate = 1'b0;
    poll_status(STATUS_ACTIVE, 1'b1, 100, "enable after the AHB reset");
    pixel_enabled = 1'b1;
    seq = stream_queue_frame(0);
    wait_frame_ready(seq);
    display_frame(0, 2200, 2200, 5, 40);
    wait_lines_done();
    expect_no_underflow();
  endtask

  // An AHB reset with block row 1 part-written, and WIDTH, HEIGHT and the enable written in the first three
  // transfers after it, before dclk has restarted. Two frames of the new size must then be exact.
  task automatic ahb_reset_resize(string name, int width, int height, int frames);
    int seq;
    AhbOp first;
    AhbOp second;
    AhbOp third;
    seq = stream_queue_frame(0);
    stream_hold_seq = seq;
    stream_hold_beat = row_beats + row_beats / 2;
    while (stream_seq != seq || stream_beat != stream_hold_beat) begin
      @(negedge fclk);
    end
    #1000.0;
    ahb_idle_wait();
    #0.01;
    note($sformatf("AHB reset with block row 1 part-written, then %0dx%0d", width, height));
    first = ahb_make(1'b1, WIDTH, width);
    ahb_reset_start(4, first);
    second = ahb_post(1'b1, HEIGHT, height);
    third = ahb_post(1'b1, CTRL, 32'h1);
    wait (ahb_hresetn === 1'b1);
    #0.01;
    stream_abandon();
    stream_hold_seq = -1;
    ahb_wait(third);
    if (first.address_edge != ahb_release_edge || second.address_edge != ahb_release_edge + 1
        || third.address_edge != ahb_release_edge + 2) begin
      fail("WIDTH, HEIGHT and CTRL were not written in the first three cycles after the AHB reset");
    end
    load_case(name, width, height, frames);
    line_pairs = width / 2;
    ahb_expect(WIDTH, width);
    ahb_expect(HEIGHT, height);
    ahb_expect(CTRL, 32'h1);
    wait_leg(1'b0);
    low_rate = 1'b0;
    poll_status(STATUS_ACTIVE, 1'b1, 100, "enable after the AHB reset");
    pixel_enabled = 1'b1;
    seq = stream_queue_frame(0);
    void'(stream_queue_frame(1));
    wait_frame_ready(seq);
    display_frame(0, safe_spacing(), safe_spacing(), 5, 40);
    wait_frame_ready(seq + 1);
    display_frame(1, safe_spacing(), safe_spacing(), 5, 40);
    wait_lines_done();
    expect_no_underflow();
  endtask

  // All resets at once

  task automatic all_resets_now(int case_frame, output int seq);
    ahb_reset_start(4);
    dclk_rst_n = 1'b0;
    pclk_rst_n = 1'b0;
    lines_after_pclk_reset();
    fork
      begin
        #(pclk_reset_ns());
        pclk_rst_n = 1'b1;
      end
      begin
        #(dclk_reset_ns());
        dclk_rst_n = 1'b1;
      end
      restart_stream_in_reset(case_frame, seq);
    join
    wait (ahb_hresetn === 1'b1);
  endtask

  bit random_traffic_stop = 1'b0;

  task automatic random_pixel_traffic();
    while (!random_traffic_stop) begin
      @(negedge pclk);
      pix_line_start = $urandom_range(0, 299) == 0;
      pix_frame_start = $urandom_range(0, 999) == 0;
    end
    pix_line_start = 1'b0;
    pix_frame_start = 1'b0;
  endtask

  task automatic random_ahb_traffic();
    logic [31:0] value;
    while (!random_traffic_stop) begin
      case ($urandom_range(0, 6))
        0: ahb_write(CTRL, $urandom_range(0, 3));
        1: ahb_write(WIDTH, 16 * $urandom_range(1, 240));
        2: ahb_write(HEIGHT, 2 * $urandom_range(1, 1080));
        3: ahb_write(STATUS, $urandom);
        4: ahb_read(12'($urandom), value);
        default: repeat ($urandom_range(1, 40)) @(negedge fclk);
      endcase
    end
  endtask

  task automatic test_reset_all();
    int shown;
    int held;
    int frame;
    int spacing;
    realtime release_time;
    realtime take;
    load_case("w64_h4", 64, 4, 8);
    power_up();

    // Random start state
    pixel_checks = 1'b0;
    stream_junk = 1'b1;
    stream_valid_percent = 60;
    fork
      random_pixel_traffic();
      random_ahb_traffic();
    join_none
    #($urandom_range(400, 2000) * 1.0);
    random_traffic_stop = 1'b1;
    ahb_idle_wait();
    wait (pix_line_start === 1'b0);
    #0.01;
    stream_junk = 1'b0;
    stream_valid_percent = 100;
    note("resets after random traffic");
    all_resets_now(0, shown);
    pixel_checks = 1'b1;
    low_rate = 1'b0;
    configure(64, 4, 1'b0);
    spacing = safe_spacing();
    wait_frame_ready(shown);
    display_frame(0, spacing, spacing, 5, 40);
    frame = 1;

    // Resets swept over the dclk cycles after a beat is taken, with a line in flight
    for (int step = 0; step < 8; step++) begin
      shown = stream_queue_frame(frame);
      held = stream_queue_frame((frame + 1) % case_frames);
      stream_hold_seq = held;
      stream_hold_beat = 0;
      wait_frame_ready(shown);
      fork
        display_frame(frame, spacing, spacing, 5, 40);
        begin
          while (display_line < 1) begin
            @(negedge pclk);
          end
          while (pclk_edges < last_line_edge + 8) begin
            @(negedge pclk);
          end
          @(negedge fclk);
          #0.01;
          release_time = $realtime;
          stream_hold_seq = -1;
          for (int i = 0; i < 50 && stream_take_time < release_time; i++) begin
            @(negedge fclk);
          end
          take = stream_take_time;
          if (take < release_time) begin
            fail("no beat was taken before the reset point");
          end
          #(take + 1.25 + step * 1.0 - $realtime);
          note($sformatf("all resets %0.2f ns after a beat was taken", 1.25 + step * 1.0));
          all_resets_now((frame + 2) % case_frames, shown);
        end
      join
      wait_lines_done();
      configure(64, 4, 1'b0);
      wait_frame_ready(shown);
      display_frame((frame + 2) % case_frames, spacing, spacing, 5, 40);
      frame = (frame + 3) % case_frames;
    end
    wait_lines_done();
  endtask

  // Two-line surfaces

  // Every block row of a case taken as a frame of its own. Blocks are coded independently, and a frame's rows
  // follow each other in both files, so frame f row r becomes frame f * height / 2 + r.
  task automatic load_block_rows(string name, int width, int height, int frames);
    load_case(name, width, height, frames);
    case_height = 2;
    case_frames = frames * height / 2;
    frame_beats = row_beats;
    frame_pairs = width;
  endtask

  // One line strobe, with a frame strobe if asked, and its pairs captured
  task automatic capture_line(longint edge_number, bit frame_strobe);
    for (int i = 0; i < line_pairs; i++) begin
      capture_memory[i] = UNLOADED;
    end
    strobe(edge_number, frame_strobe, 1'b1, LINE_CAPTURE, -1, 0);
    pixel_next_edge = edge_number + safe_spacing();
  endtask

  // Pairs of the captured line up to the returned index equal the given line of a case frame and the rest are zeros;
  // -1 if the line is neither.
  function automatic int line_cut(int case_frame, int line);
    int cut;
    int base;
    cut = line_pairs;
    base = case_frame * frame_pairs + line * line_pairs;
    for (int i = 0; i < line_pairs; i++) begin
      if (cut == line_pairs && capture_memory[i] !== pixel_memory[base + i]) begin
        cut = i;
      end
      if (cut < line_pairs && capture_memory[i] !== 64'h0) begin
        return -1;
      end
    end
    return cut;
  endfunction

  function automatic bit captured_zeros(int pairs);
    for (int i = 0; i < pairs; i++) begin
      if (capture_memory[i] !== 64'h0) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic string captured_line_text();
    if (captured_zeros(line_pairs)) begin
      return "zeros";
    end
    for (int frame = 0; frame < case_frames; frame++) begin
      for (int line = 0; line < case_height; line++) begin
        if (line_cut(frame, line) == line_pairs) begin
          return $sformatf("line %0d of frame %0d", line, frame);
        end
      end
    end
    return "neither zeros nor a line of the case";
  endfunction

  // Case frame that the last capture_frame shows exactly, -1 for zeros and -2 for anything else
  function automatic int captured_frame();
    if (captured_zeros(frame_pairs)) begin
      return -1;
    end
    for (int frame = 0; frame < case_frames; frame++) begin
      if (capture_cut(frame) == frame_pairs) begin
        return frame;
      end
    end
    return -2;
  endfunction

  function automatic string frame_text(int frame);
    if (frame == -1) begin
      return "zeros";
    end else if (frame < 0) begin
      return "neither zeros nor a frame of the case";
    end
    return $sformatf("frame %0d", frame);
  endfunction

  task automatic clear_underflow();
    ahb_write(STATUS, 32'h8);
    ahb_expect(STATUS, 32'h0, 32'h8);
  endtask

  // dclk reset that resynchronizes the output

  // Frame A is synchronized by a frame strobe, with its line 0 when show_line is set, and dclk_rst_n falls after the
  // given number of pclk edges from that strobe. Frames B, C and so on are streamed and decoded after the release.
  // The blender's next line strobe, with no frame strobe, must then give zeros and no underflow, and the next frame
  // strobes must show the new frames in order from B.
  task automatic resync_trial(int first, bit show_line, int reset_edge, real reset_ns, int new_frames);
    int seq;
    int cut;
    int shown [$];
    bit between;
    bit cut_short;
    bit in_order;
    longint start;
    logic [31:0] status;
    string trial;
    string line_text;
    string seen;
    string expected;
    configure(case_width, 2, 1'b0);
    trial = $sformatf("%0dx2, dclk reset of %0.1f ns at pclk edge %0d after the frame strobe%0s", case_width, reset_ns,
                      reset_edge, show_line ? " with line 0" : " alone");
    between = !show_line || reset_edge >= line_pairs + 6;
    note(trial);

    // Frame A and the reset
    seq = stream_queue_frame(first);
    wait_frame_ready(seq);
    start = later(pixel_next_edge, pclk_edges + 2);
    fork
      begin
        if (show_line) begin
          capture_line(start, 1'b1);
        end else begin
          strobe(start, 1'b1, 1'b0, LINE_ZERO, first, 0);
        end
      end
      begin
        while (pclk_edges < start + reset_edge) begin
          @(negedge pclk);
        end
        #0.3;
        dclk_rst_n = 1'b0;
        lines_after_dclk_reset();
        #(reset_ns);
        dclk_rst_n = 1'b1;
      end
    join
    check_ready_rises();
    wait_lines_done();
    cut_short = 1'b0;
    line_text = "not sent";
    if (show_line) begin
      cut = line_cut(first, 0);
      line_text = cut > 0 && cut < line_pairs ? $sformatf("zeros from pair %0d", cut) : captured_line_text();
      line_text = {"shows ", line_text};
      if (cut < 0 || (between && cut < line_pairs)) begin
        fail($sformatf("%s: line 0 of frame %0d shows %s", trial, first, line_text));
      end
      cut_short = cut >= 0 && cut < line_pairs;
    end

    // New frames decoded
    seq = stream_queue_frame((first + 1) % case_frames);
    for (int i = 1; i < new_frames; i++) begin
      void'(stream_queue_frame((first + 1 + i) % case_frames));
    end
    wait_frame_ready(seq + new_frames - 1);
    status_read(status);
    if (cut_short && !status[STATUS_UNDERFLOW]) begin
      fail($sformatf("%s: line 0 cut short at pair %0d without UNDERFLOW", trial, cut));
    end else if (between && status[STATUS_UNDERFLOW]) begin
      fail($sformatf("%s: UNDERFLOW set with no line in progress", trial));
    end
    if (status[STATUS_UNDERFLOW]) begin
      clear_underflow();
    end

    // Line strobe with no frame strobe
    capture_line(later(pixel_next_edge, pclk_edges + 2), 1'b0);
    wait_lines_done();
    repeat (20) @(negedge fclk);
    status_read(status);
    if (!captured_zeros(line_pairs)) begin
      fail($sformatf("%s: the next line strobe, with no frame strobe, shows %s, expected zeros", trial,
                     captured_line_text()));
    end
    if (status[STATUS_UNDERFLOW]) begin
      fail($sformatf("%s: the next line strobe, with no frame strobe, set UNDERFLOW", trial));
      clear_underflow();
    end

    // Next frame strobes
    in_order = 1'b1;
    seen = "";
    expected = "";
    for (int i = 0; i < new_frames; i++) begin
      capture_frame(later(pixel_next_edge + 40, pclk_edges + 2), safe_spacing());
      shown.push_back(captured_frame());
      in_order = in_order && shown[i] == (first + 1 + i) % case_frames;
      seen = {seen, i == 0 ? "" : ", ", frame_text(shown[i])};
      expected = {expected, i == 0 ? "" : ", ", frame_text((first + 1 + i) % case_frames)};
    end
    if (!in_order) begin
      fail($sformatf("%s: the next frame strobes show %s, expected %s", trial, seen, expected));
    end
    note($sformatf("%s: line 0 %s; the next frame strobes show %s", trial, line_text, seen));
    expect_no_underflow();
  endtask

  task automatic test_reset_dclk_resync();
    int first;
    int points [7] = '{6, 14, 24, 33, 42, 70, 160};
    load_block_rows("w64_h4", 64, 4, 8);
    power_up();
    configure(64, 2, 1'b0);
    first = 0;

    // Reset between lines 0 and 1, then with a frame of exactly one output FIFO
    resync_trial(first, 1'b1, line_pairs + 20, 17.0, 3);
    first = (first + 4) % case_frames;
    load_block_rows("w16_h8", 16, 8, 4);
    configure(16, 2, 1'b0);
    resync_trial(first, 1'b1, line_pairs + 20, 17.0, 3);

    // Reset between the frame strobe and the first line strobe
    load_block_rows("w64_h4", 64, 4, 8);
    configure(64, 2, 1'b0);
    first = (first + 4) % case_frames;
    resync_trial(first, 1'b0, 12, dclk_reset_ns(), 2);

    // Short sweep over line 0 and the blanking after it, at the minimum reset length
    foreach (points[i]) begin
      first = (first + 3) % case_frames;
      resync_trial(first, 1'b1, points[i], dclk_reset_ns(), 2);
    end
  endtask

  // strm_ready at the start of a dclk reset

  // The decoder is disabled and idle, ENABLE is written, and dclk_rst_n falls the given number of fclk cycles after
  // the write's data edge. The ready_in_dclk_reset monitor checks strm_ready while beats without strm_sof are offered,
  // which the dispatcher drops. A fall 10 ps after an fclk edge keeps whole-cycle points off the edge itself.
  task automatic ready_enable_trial(int case_frame, real delay_cycles, real reset_ns);
    AhbOp write;
    longint data_edge;
    int seq;

    // Disabled and idle, after the last enable has raised strm_ready
    repeat (20) @(negedge fclk);
    ahb_write(CTRL, {30'h0, low_rate, 1'b0});
    pixel_enabled = 1'b0;
    poll_status(STATUS_ACTIVE, 1'b0, 100, "disable");
    stream_abandon();
    stream_junk_sof = 1'b0;
    stream_junk = 1'b1;
    ahb_idle_wait();
    write = ahb_post(1'b1, CTRL, {30'h0, low_rate, 1'b1}, 3'd2, fclk_edges + 4);
    data_edge = fclk_edges + 5;
    while (fclk_edges < data_edge) begin
      @(negedge fclk);
    end
    #(delay_cycles * fclk_period_ps * 1.0e-3 - (fclk_period_ps / 2) * 1.0e-3 + 0.01);
    dclk_rst_n = 1'b0;
    lines_after_dclk_reset();
    #(reset_ns);
    dclk_rst_n = 1'b1;
    if (write.address_edge + 1 != data_edge) begin
      fail("ENABLE write not at its planned edge");
    end
    note($sformatf("%0s rate, dclk reset %0.1f fclk cycles after the ENABLE write: %s", low_rate ? "low" : "high",
                   delay_cycles, ready_reset_text()));

    // Decoder still works
    stream_junk = 1'b0;
    stream_abandon();
    check_ready_rises();
    poll_status(STATUS_ACTIVE, 1'b1, 100, "enable");
    pixel_enabled = 1'b1;
    seq = stream_queue_frame(case_frame);
    wait_frame_ready(seq);
    display_frame(case_frame, safe_spacing(), safe_spacing(), 5, 40);
    wait_lines_done();
    expect_no_underflow();
  endtask

  // Enabled and idle decoder, a dclk reset of the minimum length and a second one gap_ns after its release
  task automatic ready_double_reset_trial(int case_frame, real gap_ns);
    int seq;
    stream_junk_sof = 1'b0;
    stream_junk = 1'b1;
    repeat (20) @(negedge fclk);
    #0.3;
    dclk_rst_n = 1'b0;
    lines_after_dclk_reset();
    #(dclk_reset_ns());
    dclk_rst_n = 1'b1;
    note($sformatf("%0s rate, first dclk reset: %s", low_rate ? "low" : "high", ready_reset_text()));
    #(gap_ns);
    dclk_rst_n = 1'b0;
    #(dclk_reset_ns());
    dclk_rst_n = 1'b1;
    note($sformatf("%0s rate, second dclk reset %0.2f ns after the first: %s", low_rate ? "low" : "high", gap_ns,
                   ready_reset_text()));
    stream_junk = 1'b0;
    stream_abandon();
    check_ready_rises();
    seq = stream_queue_frame(case_frame);
    wait_frame_ready(seq);
    display_frame(case_frame, safe_spacing(), safe_spacing(), 5, 40);
    wait_lines_done();
    expect_no_underflow();
  endtask

  task automatic test_reset_ready_window();
    int frame;
    load_block_rows("w16_h8", 16, 8, 4);
    power_up();
    configure(16, 2, 1'b0);
    frame = 0;

    // High rate
    for (int step = 0; step <= 4; step++) begin
      ready_enable_trial(frame, 2.5 + 0.5 * step, 16.0);
      frame = (frame + 1) % case_frames;
    end
    for (int step = 0; step <= 4; step++) begin
      ready_double_reset_trial(frame, 5.0 + 0.25 * step);
      frame = (frame + 1) % case_frames;
    end

    // Low rate, with pclk at 297 MHz
    pclk_period_ps = 3366;
    configure(16, 2, 1'b1);
    for (int step = 0; step <= 7; step++) begin
      ready_enable_trial(frame, 4.0 + 0.5 * step, dclk_reset_ns());
      frame = (frame + 1) % case_frames;
    end
    for (int step = 0; step <= 4; step++) begin
      ready_double_reset_trial(frame, 5.0 + 0.25 * step);
      frame = (frame + 1) % case_frames;
    end
  endtask

  // Line strobe after a frame's last line

  // Frames A, B and C are decoded before A is shown, so on a 16x2 surface B fills the output FIFO and C waits in the
  // line buffer. A line strobe after A's last line is an underflow that finds B whole at the head, so of the next
  // three frame strobes the first must show B and the second C, and nothing is left after C.
  task automatic last_line_trial(int first);
    int seq;
    int shown [3];
    int b_at;
    int c_at;
    string trial;
    logic [31:0] status;
    configure(case_width, 2, 1'b0);
    trial = $sformatf("%0dx2, line strobe after the last line", case_width);
    seq = stream_queue_frame(first);
    void'(stream_queue_frame((first + 1) % case_frames));
    void'(stream_queue_frame((first + 2) % case_frames));
    wait_frame_ready(seq + 2);

    // Frame A, then the extra line
    capture_frame(later(pixel_next_edge, pclk_edges + 2), safe_spacing());
    if (captured_frame() != first) begin
      fail($sformatf("%s: frame A shows %s, expected %s", trial, frame_text(captured_frame()), frame_text(first)));
    end
    capture_line(pixel_next_edge, 1'b0);
    wait_lines_done();
    repeat (20) @(negedge fclk);
    if (!captured_zeros(line_pairs)) begin
      fail($sformatf("%s: the extra line shows %s, expected zeros", trial, captured_line_text()));
    end
    status_read(status);
    if (!status[STATUS_UNDERFLOW]) begin
      fail($sformatf("%s: UNDERFLOW not set", trial));
    end
    clear_underflow();

    // Three frame strobes, 2 us apart
    b_at = -1;
    c_at = -1;
    for (int i = 0; i < 3; i++) begin
      #2000.0;
      @(negedge pclk);
      capture_frame(later(pixel_next_edge, pclk_edges + 2), safe_spacing());
      shown[i] = captured_frame();
      if (shown[i] == (first + 1) % case_frames && b_at < 0) begin
        b_at = i;
      end
      if (shown[i] == (first + 2) % case_frames && c_at < 0) begin
        c_at = i;
      end
    end
    note($sformatf("%s: B is frame %0d, C frame %0d; the next frame strobes show %s, %s, %s", trial,
                   (first + 1) % case_frames, (first + 2) % case_frames, frame_text(shown[0]), frame_text(shown[1]),
                   frame_text(shown[2])));
    if (b_at < 0 && c_at < 0) begin
      fail($sformatf("%s: neither B (%s) nor C (%s) shown; the frame strobes show %s, %s, %s", trial,
                     frame_text((first + 1) % case_frames), frame_text((first + 2) % case_frames),
                     frame_text(shown[0]), frame_text(shown[1]), frame_text(shown[2])));
    end else if (b_at != 0) begin
      fail($sformatf("%s: the first frame strobe shows %s, expected B", trial, frame_text(shown[0])));
    end else if (c_at < 0) begin
      fail($sformatf("%s: C never shown", trial));
    end else if (c_at != b_at + 1) begin
      fail($sformatf("%s: C does not follow B", trial));
    end else begin
      for (int i = c_at + 1; i < 3; i++) begin
        if (shown[i] != -1) begin
          fail($sformatf("%s: frame strobe %0d after C shows %s, expected zeros", trial, i - c_at,
                         frame_text(shown[i])));
        end
      end
    end
    expect_no_underflow();
  endtask

  task automatic test_underflow_last_line();
    load_block_rows("w16_h8", 16, 8, 4);
    power_up();
    last_line_trial(0);

    // Control: a frame much larger than the output FIFO
    load_block_rows("w64_h4", 64, 4, 8);
    last_line_trial(4);
  endtask

  // Run selection

  initial begin : main
    string name;
    $timeformat(-9, 3, " ns", 0);
    if ($value$plusargs("test=%s", name)) begin
      test_name = name;
    end
    if ($value$plusargs("seed=%d", seed)) begin
      note($sformatf("seed %0d", seed));
    end
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      dpll_period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    end
    void'($urandom(seed));
    fclk_phase_ps = $urandom_range(0, fclk_period_ps - 1);
    dpll_phase_ps = $urandom_range(0, dpll_period_ps - 1);
    pclk_phase_ps = $urandom_range(0, pclk_period_ps - 1);
    test_phase_ps = $urandom_range(0, test_period_ps - 1);

    // The workload's activity gives power, so test_clk stays still there.
    test_clock_running = test_name != "workload";
    note($sformatf("dpll_clk %0d ps, fclk %0d ps, pclk %0d ps", dpll_period_ps, fclk_period_ps, pclk_period_ps));
    case (test_name)
      "workload": test_workload();
      "low_rate": test_low_rate();
      "narrow": test_narrow();
      "regs": test_regs();
      "backpressure": test_backpressure();
      "small_frames": test_small_frames();
      "underflow": begin
        test_underflow();
        test_underflow_last_line();
      end
      "reset_dclk": begin
        watchdog_ns = 300000.0;
        test_reset_dclk();
        test_reset_dclk_resync();
        test_reset_ready_window();
      end
      "reset_pclk": test_reset_pclk();
      "reset_ahb": test_reset_ahb();
      "reset_all": test_reset_all();
      "random": test_random();
      default: begin
        clocks_configured = 1'b1;
        fail($sformatf("unknown test %s", test_name));
      end
    endcase
    note($sformatf("%0d lines checked", lines_checked));
    if (lines_checked == 0 && test_name != "regs") begin
      fail("no line was checked");
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule

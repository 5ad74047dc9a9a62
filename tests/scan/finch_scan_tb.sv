// Scan shift through every chain of a stitched netlist
`timescale 1ns / 1ps

module finch_scan_tb;

  localparam int CHAINS = 16;
  localparam int MAX_LENGTH = 4096;
  localparam real PERIOD_NS = 10.0;

  logic        test_clk = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  finch_dec dut (
    .fclk            (1'b0),
    .dpll_clk        (1'b0),
    .pclk            (1'b0),
    .test_clk        (test_clk),
    .dclk_rst_n      (1'b1),
    .pclk_rst_n      (1'b1),
    .test_mode       (1'b1),
    .scan_en         (1'b1),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .strm_valid      (1'b0),
    .strm_sof        (1'b0),
    .strm_data       (64'd0),
    .strm_ready      (),
    .ahb_hresetn     (1'b1),
    .ahb_hsel        (1'b0),
    .ahb_haddr       (12'd0),
    .ahb_htrans      (2'd0),
    .ahb_hwrite      (1'b0),
    .ahb_hsize       (3'd0),
    .ahb_hwdata      (32'd0),
    .ahb_hready      (1'b1),
    .ahb_hrdata      (),
    .ahb_hreadyout   (),
    .ahb_hresp       (),
    .pix_frame_start (1'b0),
    .pix_line_start  (1'b0),
    .pix_valid       (),
    .pix_data        ()
  );

  always #(PERIOD_NS / 2.0) test_clk = ~test_clk;

  int length [CHAINS];
  int longest;
  int cycles;
  int errors [CHAINS];
  int arrival [CHAINS];
  int total_errors;

  // Stimulus: 0011 repeated, eight zeros, then a single one in zeros
  // The burst passes both values and both transitions through every stage, so it need not fill the longest chain.
  localparam int BURST = 128;
  localparam int MARKER = BURST + 8;

  function automatic logic pattern_bit(int cycle);
    if (cycle < BURST) begin
      return cycle % 4 >= 2;
    end
    return cycle == MARKER;
  endfunction

  // Expected lengths
  initial begin
    string file_name;
    int file;
    int index;
    int value;
    if (!$value$plusargs("lengths=%s", file_name)) begin
      $display("SCAN FAIL: no +lengths file");
      $finish;
    end
    file = $fopen(file_name, "r");
    if (file == 0) begin
      $display("SCAN FAIL: cannot read %s", file_name);
      $finish;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      length[chain] = 0;
    end
    while ($fscanf(file, "%d %d", index, value) == 2) begin
      if (index < 0 || index >= CHAINS) begin
        $display("SCAN FAIL: chain %0d in %s", index, file_name);
        $finish;
      end
      length[index] = value;
    end
    $fclose(file);
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (length[chain] < 1 || length[chain] > MAX_LENGTH) begin
        $display("SCAN FAIL: chain %0d has no valid expected length (%0d)", chain, length[chain]);
        $finish;
      end
      longest = length[chain] > longest ? length[chain] : longest;
    end
    cycles = longest + MARKER + 24;
  end

  // Shift
  // scan_in changes at the falling edge, and scan_out is sampled just before the rising edge. In cycle c the
  // chain's output shows the bit driven in cycle c - length, inverted when the length is odd, because each SDFH
  // stage gives out QN. The marker's arrival is measured apart from the expected length: it is the first change
  // of scan_out after the marker is driven that follows eight equal samples of a known value. The flip-flops start
  // unknown, so the end of the initial contents cannot pass for it.
  initial begin
    logic [CHAINS-1:0] previous;
    int unchanged [CHAINS];
    #1;
    previous = 'x;
    for (int chain = 0; chain < CHAINS; chain++) begin
      errors[chain] = 0;
      arrival[chain] = -1;
      unchanged[chain] = 0;
    end
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge test_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = pattern_bit(cycle);
      end
      #(PERIOD_NS / 2.0 - 0.5);
      for (int chain = 0; chain < CHAINS; chain++) begin
        logic expected;
        if (scan_out[chain] === previous[chain]) begin
          unchanged[chain]++;
        end else begin
          if (cycle > MARKER && unchanged[chain] >= 8 && !$isunknown(previous[chain])
              && !$isunknown(scan_out[chain]) && arrival[chain] < 0) begin
            arrival[chain] = cycle - MARKER;
          end
          unchanged[chain] = 1;
        end
        previous[chain] = scan_out[chain];
        if (cycle < length[chain]) begin
          continue;
        end
        expected = pattern_bit(cycle - length[chain]) ^ (length[chain] % 2 == 1);
        if (scan_out[chain] !== expected) begin
          if (errors[chain] < 5) begin
            $display("SCAN MISMATCH chain %0d cycle %0d: scan_out %b, expected %b (bit %0d shifted in)",
                     chain, cycle, scan_out[chain], expected, cycle - length[chain]);
          end
          errors[chain]++;
        end
      end
    end

    // Result
    total_errors = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %2d: expected length %4d, measured length %4d, %0d bits wrong of %0d",
               chain, length[chain], arrival[chain], errors[chain], cycles - length[chain]);
      if (arrival[chain] != length[chain]) begin
        errors[chain]++;
      end
      total_errors += errors[chain];
    end
    if (total_errors == 0) begin
      $display("SCAN PASS: %0d chains, %0d cycles", CHAINS, cycles);
    end else begin
      $display("SCAN FAIL: %0d faults", total_errors);
    end
    $finish;
  end

endmodule

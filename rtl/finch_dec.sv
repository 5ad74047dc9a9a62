// Finch-DEC top: clocks, resets and crossings, and the decode path from stream to pixels.
// The dclk domain reset is asserted by dclk_rst_n or ahb_hresetn and released after four dclk
// edges, and the pclk reset after two pclk edges. While its synchronized copy of CTRL.ENABLE
// is 0 or its reset is asserted a domain is held as in reset, and it takes its copy of the
// surface size from the registers up to the edge at which it leaves that state.
module finch_dec
  import finch_dec_pkg::*;
(
  input  logic        fclk,
  input  logic        dpll_clk,
  input  logic        pclk,
  input  logic        test_clk,
  input  logic        dclk_rst_n,
  input  logic        pclk_rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out,

  input  logic        strm_valid,
  input  logic        strm_sof,
  input  logic [63:0] strm_data,
  output logic        strm_ready,

  input  logic        ahb_hresetn,
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,

  input  logic        pix_frame_start,
  input  logic        pix_line_start,
  output logic        pix_valid,
  output logic [63:0] pix_data
);

  logic fclk_root;
  logic pclk_root;
  logic dclk;

  logic        ctrl_enable;
  logic        ctrl_low_rate;
  logic [7:0]  width_blocks;
  logic [10:0] height_rows;
  logic        status_active;
  logic        fclk_leg;
  logic        dpll_leg;
  logic        ahb_reset_copy;
  logic        underflow_set;
  logic [15:0] perf_fclk;

  logic        fclk_stream_rst;
  logic        in_fifo_ready;
  logic        dclk_reset_n;
  logic        dclk_reset;
  logic        dclk_enable;
  logic        dclk_enabled;
  logic        dclk_rst;
  logic [7:0]  dclk_width_blocks;
  logic [10:0] dclk_height_rows;
  logic        pclk_reset;
  logic        pclk_enable;
  logic        pclk_enabled;
  logic        pclk_rst;
  logic [7:0]  pclk_width_blocks;

  logic        dclk_enable_seen;
  logic        pclk_enable_seen;
  logic        underflow_pending;
  logic        underflow_ack;
  logic        underflow_request;
  logic        underflow_request_seen;
  logic        perf_toggle_synced;
  logic        perf_toggle_seen;

  logic        beat_valid;
  logic [64:0] beat_entry;
  logic        beat_ready;
  logic [63:0] load_data;
  logic [1:0]  load_beat;
  logic [TAG_BITS-1:0] load_tag;
  logic [LANES-1:0] load_valid;
  logic [LANES-1:0] lane_ready;

  logic [TILES-1:0]                 tile_wr_valid;
  logic [TILES*PIXEL_WORD_BITS-1:0] tile_wr_data;
  logic [TILES*2-1:0]               tile_wr_word;
  logic [TILES*TAG_BITS-1:0]        tile_wr_tag;
  logic [TILES-1:0]                 tile_wr_ready;

  logic                  push_valid;
  logic [ENTRY_BITS-1:0] push_data;
  logic                  push_ready;
  logic                  dclk_underflow_event;
  logic [15:0]           perf_count;
  logic                  perf_toggle;
  logic                  head_valid;
  logic [ENTRY_BITS-1:0] head_data;
  logic                  out_fifo_flushing;
  logic                  pop;
  logic                  pclk_underflow_event;
  logic                  pclk_resync_event;

  // Scan chains are stitched at scan insertion
  assign scan_out = '0;

  // Clock roots
  finch_test_clock_mux u_fclk_test_mux (
    .clk       (fclk),
    .test_clk  (test_clk),
    .test_mode (test_mode),
    .clk_out   (fclk_root)
  );

  finch_test_clock_mux u_pclk_test_mux (
    .clk       (pclk),
    .test_clk  (test_clk),
    .test_mode (test_mode),
    .clk_out   (pclk_root)
  );

  finch_clock_mux u_clock_mux (
    .fclk           (fclk),
    .dpll_clk       (dpll_clk),
    .test_clk       (test_clk),
    .test_mode      (test_mode),
    .ahb_hresetn    (ahb_hresetn),
    .low_rate       (ctrl_low_rate),
    .dclk           (dclk),
    .fclk_leg       (fclk_leg),
    .dpll_leg       (dpll_leg),
    .ahb_reset_copy (ahb_reset_copy)
  );

  // Registers
  finch_ahb_regs u_regs (
    .clk             (fclk_root),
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
    .ctrl_enable     (ctrl_enable),
    .ctrl_low_rate   (ctrl_low_rate),
    .width_blocks    (width_blocks),
    .height_rows     (height_rows),
    .status_active   (status_active),
    .status_fclk_leg (fclk_leg),
    .status_dpll_leg (dpll_leg),
    .underflow_set   (underflow_set),
    .perf_count      (perf_fclk)
  );

  // dclk reset and enable
  assign dclk_reset_n = dclk_rst_n & ~ahb_reset_copy;

  finch_reset_sync #(
    .STAGES (4)
  ) u_dclk_reset_sync (
    .clk     (dclk),
    .reset_n (dclk_reset_n),
    .rst     (dclk_reset)
  );

  finch_sync u_dclk_enable_sync (
    .clk      (dclk),
    .data_in  (ctrl_enable),
    .data_out (dclk_enable)
  );

  // The domain holds the enable only out of reset. This flop clears at once with the reset, so
  // it is never unknown while dclk is stopped, and a reset also makes the sizes be copied again.
  always_ff @(posedge dclk or negedge dclk_reset_n) begin
    if (!dclk_reset_n) begin
      dclk_enabled <= 1'b0;
    end else begin
      dclk_enabled <= dclk_enable & ~dclk_reset;
    end
  end

  assign dclk_rst = ~dclk_enabled;

  always_ff @(posedge dclk) begin
    if (dclk_rst) begin
      dclk_width_blocks <= width_blocks;
      dclk_height_rows <= height_rows;
    end
  end

  // pclk reset and enable
  finch_reset_sync #(
    .STAGES (2)
  ) u_pclk_reset_sync (
    .clk     (pclk_root),
    .reset_n (pclk_rst_n),
    .rst     (pclk_reset)
  );

  finch_sync u_pclk_enable_sync (
    .clk      (pclk_root),
    .data_in  (ctrl_enable),
    .data_out (pclk_enable)
  );

  always_ff @(posedge pclk_root or negedge pclk_rst_n) begin
    if (!pclk_rst_n) begin
      pclk_enabled <= 1'b0;
    end else begin
      pclk_enabled <= pclk_enable & ~pclk_reset;
    end
  end

  assign pclk_rst = ~pclk_enabled;

  always_ff @(posedge pclk_root) begin
    if (pclk_rst) begin
      pclk_width_blocks <= width_blocks;
    end
  end

  // STATUS.ACTIVE rises when both domains hold the enable and falls when neither does. It
  // rises only with CTRL.ENABLE set, so the stale acknowledges just after an AHB reset are
  // not taken for a new one.
  finch_sync u_dclk_enable_ack_sync (
    .clk      (fclk_root),
    .data_in  (dclk_enabled),
    .data_out (dclk_enable_seen)
  );

  finch_sync u_pclk_enable_ack_sync (
    .clk      (fclk_root),
    .data_in  (pclk_enabled),
    .data_out (pclk_enable_seen)
  );

  always_ff @(posedge fclk_root) begin
    if (!ahb_hresetn) begin
      status_active <= 1'b0;
    end else if (ctrl_enable && dclk_enable_seen && pclk_enable_seen) begin
      status_active <= 1'b1;
    end else if (!dclk_enable_seen && !pclk_enable_seen) begin
      status_active <= 1'b0;
    end
  end

  // Underflow to fclk. A level held until fclk acknowledges, so that a pclk reset that clears
  // it makes no event.
  always_ff @(posedge pclk_root) begin
    if (pclk_reset) begin
      underflow_pending <= 1'b0;
    end else if (pclk_underflow_event) begin
      underflow_pending <= 1'b1;
    end else if (underflow_ack) begin
      underflow_pending <= 1'b0;
    end
  end

  finch_sync u_underflow_sync (
    .clk      (fclk_root),
    .data_in  (underflow_pending),
    .data_out (underflow_request)
  );

  finch_sync u_underflow_ack_sync (
    .clk      (pclk_root),
    .data_in  (underflow_request),
    .data_out (underflow_ack)
  );

  always_ff @(posedge fclk_root) begin
    underflow_request_seen <= underflow_request;
  end

  assign underflow_set = underflow_request & ~underflow_request_seen;

  // PERF to fclk. A dclk reset or disable clears the toggle and the count, so this side follows
  // the toggle without a copy while it sees the dclk domain disabled, and PERF keeps the last
  // window. The toggle takes one stage more than the enable acknowledge, so a toggle cleared
  // after the enable fell arrives no earlier than the acknowledge that masks it.
  finch_sync #(
    .STAGES (3)
  ) u_perf_toggle_sync (
    .clk      (fclk_root),
    .data_in  (perf_toggle),
    .data_out (perf_toggle_synced)
  );

  always_ff @(posedge fclk_root) begin
    perf_toggle_seen <= perf_toggle_synced;
  end

  always_ff @(posedge fclk_root) begin
    if (!ahb_hresetn) begin
      perf_fclk <= '0;
    end else if (perf_toggle_synced != perf_toggle_seen && dclk_enable_seen) begin
      perf_fclk <= perf_count;
    end
  end

  // Input FIFO, fclk to dclk
  assign fclk_stream_rst = ~ahb_hresetn | ~ctrl_enable;
  assign strm_ready = in_fifo_ready & ctrl_enable;

  finch_async_fifo #(
    .WIDTH (BEAT_BITS + 1),
    .DEPTH (FIFO_DEPTH)
  ) u_in_fifo (
    .wr_clk      (fclk_root),
    .wr_rst      (fclk_stream_rst),
    .wr_valid    (strm_valid & ctrl_enable),
    .wr_data     ({strm_sof, strm_data}),
    .wr_ready    (in_fifo_ready),
    .wr_event    (),
    .rd_clk      (dclk),
    .rd_rst      (dclk_rst),
    .rd_valid    (beat_valid),
    .rd_data     (beat_entry),
    .rd_ready    (beat_ready),
    .rd_flushing (),
    .rd_event    (1'b0)
  );

  // Decode path
  finch_dispatch u_dispatch (
    .clk          (dclk),
    .rst          (dclk_rst),
    .width_blocks (dclk_width_blocks),
    .height_rows  (dclk_height_rows),
    .beat_valid   (beat_valid),
    .beat_data    (beat_entry[63:0]),
    .beat_sof     (beat_entry[64]),
    .beat_ready   (beat_ready),
    .load_data    (load_data),
    .load_beat    (load_beat),
    .load_tag     (load_tag),
    .load_valid   (load_valid),
    .lane_ready   (lane_ready)
  );

  for (genvar t = 0; t < TILES; t++) begin : g_tile
    finch_tile #(
      .TILE (t)
    ) u_tile (
      .clk        (dclk),
      .rst        (dclk_rst),
      .load_data  (load_data),
      .load_beat  (load_beat),
      .load_tag   (load_tag),
      .load_valid (load_valid[2*t +: 2]),
      .lane_ready (lane_ready[2*t +: 2]),
      .wr_valid   (tile_wr_valid[t]),
      .wr_data    (tile_wr_data[t*PIXEL_WORD_BITS +: PIXEL_WORD_BITS]),
      .wr_word    (tile_wr_word[2*t +: 2]),
      .wr_tag     (tile_wr_tag[t*TAG_BITS +: TAG_BITS]),
      .wr_ready   (tile_wr_ready[t])
    );
  end

  finch_line_buffer u_line_buffer (
    .clk             (dclk),
    .rst             (dclk_rst),
    .width_blocks    (dclk_width_blocks),
    .wr_valid        (tile_wr_valid),
    .wr_data         (tile_wr_data),
    .wr_word         (tile_wr_word),
    .wr_tag          (tile_wr_tag),
    .wr_ready        (tile_wr_ready),
    .push_valid      (push_valid),
    .push_data       (push_data),
    .push_ready      (push_ready),
    .underflow_event (dclk_underflow_event),
    .perf_count      (perf_count),
    .perf_toggle     (perf_toggle)
  );

  // Output FIFO, dclk to pclk
  finch_async_fifo #(
    .WIDTH (ENTRY_BITS),
    .DEPTH (FIFO_DEPTH)
  ) u_out_fifo (
    .wr_clk      (dclk),
    .wr_rst      (dclk_rst),
    .wr_valid    (push_valid),
    .wr_data     (push_data),
    .wr_ready    (push_ready),
    .wr_event    (dclk_underflow_event),
    .rd_clk      (pclk_root),
    .rd_rst      (pclk_rst),
    .rd_valid    (head_valid),
    .rd_data     (head_data),
    .rd_ready    (pop),
    .rd_flushing (out_fifo_flushing),
    .rd_event    (pclk_resync_event)
  );

  finch_output_stage u_output (
    .clk             (pclk_root),
    .rst             (pclk_rst),
    .width_blocks    (pclk_width_blocks),
    .pix_frame_start (pix_frame_start),
    .pix_line_start  (pix_line_start),
    .pix_valid       (pix_valid),
    .pix_data        (pix_data),
    .head_valid      (head_valid),
    .head_data       (head_data),
    .fifo_flushing   (out_fifo_flushing),
    .pop             (pop),
    .underflow_event (pclk_underflow_event),
    .resync_event    (pclk_resync_event)
  );

endmodule

// Throughput window of the line buffer. The first write of a block row opens a
// window 256 cycles later when none is pending, the window counts eight pixels
// for every word written during 2,048 cycles, and the count is then held until
// the next window closes.
module finch_lb_perf (
  input  logic        clk,
  input  logic        rst,
  input  logic        row_start,
  input  logic [1:0]  words,
  output logic [15:0] perf_count,
  output logic        perf_toggle
);

  localparam logic [11:0] OPEN_CYCLE = 12'd256;
  localparam logic [11:0] LAST_CYCLE = 12'd2303;

  logic        busy;
  logic [11:0] timer;
  logic [12:0] window_words;
  logic        window_open;
  logic        window_close;
  logic [12:0] words_now;
  logic [12:0] window_total;

  assign window_open = busy && timer >= OPEN_CYCLE;
  assign window_close = busy && timer == LAST_CYCLE;
  assign words_now = window_open ? {11'd0, words} : 13'd0;
  assign window_total = window_words + words_now;

  // window timer
  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
      timer <= '0;
    end else if (window_close) begin
      busy <= 1'b0;
      timer <= '0;
    end else if (busy) begin
      timer <= timer + 12'd1;
    end else if (row_start) begin
      busy <= 1'b1;
      timer <= 12'd1;
    end
  end

  // word count
  always_ff @(posedge clk) begin
    if (rst || window_close)
      window_words <= '0;
    else
      window_words <= window_total;
  end

  // held result
  always_ff @(posedge clk) begin
    if (rst) begin
      perf_count <= '0;
      perf_toggle <= 1'b0;
    end else if (window_close) begin
      perf_count <= {window_total, 3'b000};
      perf_toggle <= !perf_toggle;
    end
  end

endmodule

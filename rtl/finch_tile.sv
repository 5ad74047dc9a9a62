// One tile: two parser lanes, their coefficient store and a transform pipe.
// Each lane's finished words pass through a one-word holding register onto the
// shared write port, and a buffer is offered to the pipe once its last word is
// written. Blocks are offered strictly in dispatch order, lane 0 then lane 1.
module finch_tile #(
  parameter int TILE = 0
) (
  input  logic         clk,
  input  logic         rst,

  input  logic [63:0]  load_data,
  input  logic [1:0]   load_beat,
  input  logic [12:0]  load_tag,
  input  logic [1:0]   load_valid,
  output logic [1:0]   lane_ready,

  output logic         wr_valid,
  output logic [255:0] wr_data,
  output logic [1:0]   wr_word,
  output logic [12:0]  wr_tag,
  input  logic         wr_ready
);

  // Lanes
  logic [1:0]  word_valid;
  logic [5:0]  word_address [2];
  logic [63:0] word_data [2];
  logic [1:0]  buffer_release [2];
  logic [7:0]  buffer_q [2];
  logic [25:0] buffer_tag [2];

  for (genvar l = 0; l < 2; l++) begin : g_lane
    finch_lane u_lane (
      .clk            (clk),
      .rst            (rst),
      .load_valid     (load_valid[l]),
      .load_data      (load_data),
      .load_beat      (load_beat),
      .load_tag       (load_tag),
      .load_ready     (lane_ready[l]),
      .word_valid     (word_valid[l]),
      .word_address   (word_address[l]),
      .word_data      (word_data[l]),
      .buffer_release (buffer_release[l]),
      .buffer_q       (buffer_q[l]),
      .buffer_tag     (buffer_tag[l])
    );
  end

  // Holding registers
  // Coded values have at most 15 bits, so bit 15 of each 16-bit value in a word
  // repeats bit 14 and is not held.
  logic [1:0]  hold_valid;
  logic [5:0]  hold_address [2];
  logic [59:0] hold_data [2];
  logic [1:0]  grant;

  always_ff @(posedge clk) begin
    for (int l = 0; l < 2; l++) begin
      if (word_valid[l]) begin
        hold_address[l] <= word_address[l];
        for (int v = 0; v < 4; v++) begin
          hold_data[l][15*v +: 15] <= word_data[l][16*v +: 15];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      hold_valid <= 2'b00;
    end else begin
      hold_valid <= word_valid | (hold_valid & ~grant);
    end
  end

  // Write port, lane 0 first
  // Lane 1 waits at most one cycle, and a lane fills its holding register at
  // most once in four cycles, so neither register is refilled before it drains.
  logic        write_lane;
  logic        coef_wr_en;
  logic [6:0]  coef_wr_addr;
  logic [63:0] coef_wr_data;

  assign grant = {hold_valid[1] && !hold_valid[0], hold_valid[0]};
  assign write_lane = !hold_valid[0];
  assign coef_wr_en = |hold_valid;
  assign coef_wr_addr = {write_lane, hold_address[write_lane]};

  always_comb begin
    for (int v = 0; v < 4; v++) begin
      coef_wr_data[16*v +: 16] = {hold_data[write_lane][15*v+14], hold_data[write_lane][15*v +: 15]};
    end
  end

  // Buffer bookkeeping
  // Blocks of a tile go to lane 0 buffer 0, lane 1 buffer 0, lane 0 buffer 1 and
  // lane 1 buffer 1 in turn, so a slot number {buffer, lane} counts dispatch order.
  logic [3:0]  ready;
  logic [1:0]  take_slot;
  logic [1:0]  free_slot;
  logic        blk_valid;
  logic [1:0]  blk_sel;
  logic [3:0]  blk_q;
  logic [12:0] blk_tag;
  logic        blk_take;
  logic        blk_free;
  logic        buffer_done;

  assign buffer_done = coef_wr_en && coef_wr_addr[4:0] == 5'd31;

  always_ff @(posedge clk) begin
    for (int s = 0; s < 4; s++) begin
      if (rst) begin
        ready[s] <= 1'b0;
      end else if (buffer_done && s == int'({coef_wr_addr[5], write_lane})) begin
        ready[s] <= 1'b1;
      end else if (blk_take && s == int'(take_slot)) begin
        ready[s] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      take_slot <= 2'd0;
      free_slot <= 2'd0;
    end else begin
      if (blk_take) begin
        take_slot <= take_slot + 2'd1;
      end
      if (blk_free) begin
        free_slot <= free_slot + 2'd1;
      end
    end
  end

  assign blk_valid = ready[take_slot];
  assign blk_sel = {take_slot[0], take_slot[1]};
  assign blk_q = buffer_q[take_slot[0]][take_slot[1]*4 +: 4];
  assign blk_tag = buffer_tag[take_slot[0]][take_slot[1]*13 +: 13];

  always_comb begin
    for (int l = 0; l < 2; l++) begin
      for (int b = 0; b < 2; b++) begin
        buffer_release[l][b] = blk_free && free_slot == 2'(2 * b + l);
      end
    end
  end

  // Coefficient store
  logic        coef_rd_en;
  logic [6:0]  coef_rd_addr;
  logic [63:0] coef_rd_data;

  finch_coef_store u_coef (
    .clk     (clk),
    .wr_en   (coef_wr_en),
    .wr_addr (coef_wr_addr),
    .wr_data (coef_wr_data),
    .rd_en   (coef_rd_en),
    .rd_addr (coef_rd_addr),
    .rd_data (coef_rd_data)
  );

  // Transform pipe
  finch_pipe u_pipe (
    .clk       (clk),
    .rst       (rst),
    .blk_valid (blk_valid),
    .blk_sel   (blk_sel),
    .blk_q     (blk_q),
    .blk_tag   (blk_tag),
    .blk_take  (blk_take),
    .rd_en     (coef_rd_en),
    .rd_addr   (coef_rd_addr),
    .rd_data   (coef_rd_data),
    .blk_free  (blk_free),
    .wr_valid  (wr_valid),
    .wr_data   (wr_data),
    .wr_word   (wr_word),
    .wr_tag    (wr_tag),
    .wr_ready  (wr_ready)
  );

endmodule

// Asynchronous FIFO with Gray-coded pointers, a flush handshake and an event sideband.
// A reset on either side starts a flush: that side raises its request until the other side
// has seen it, and each side holds its pointers at zero and accepts nothing until both
// requests and their acknowledges have cleared. A reset that must wait for the previous
// acknowledge to fall is shown to the other side at once by a second level, which keeps that
// side flushing meanwhile. A side zeroes its pointer only once the
// other side is known to be flushing, so the pointer jump is never read as data. Events
// from the read side cross as a toggle, which a read-side reset clears and which the write
// side follows without an event while it flushes.
module finch_async_fifo #(
  parameter int WIDTH = 64,
  parameter int DEPTH = 16
) (
  input  logic             wr_clk,
  input  logic             wr_rst,
  input  logic             wr_valid,
  input  logic [WIDTH-1:0] wr_data,
  output logic             wr_ready,
  output logic             wr_event,

  input  logic             rd_clk,
  input  logic             rd_rst,
  output logic             rd_valid,
  output logic [WIDTH-1:0] rd_data,
  input  logic             rd_ready,
  output logic             rd_flushing,
  input  logic             rd_event
);

  localparam int ADDR_BITS = $clog2(DEPTH);
  localparam int POINTER_BITS = ADDR_BITS + 1;

  logic [WIDTH-1:0] memory [DEPTH];

  logic wr_request;
  logic wr_pending;
  logic wr_busy;
  logic wr_peer_busy;
  logic wr_seen;
  logic wr_seen_hold;
  logic wr_ack;
  logic wr_flush;
  logic wr_flushing;
  logic wr_zero;
  logic [POINTER_BITS-1:0] wr_binary;
  logic [POINTER_BITS-1:0] wr_binary_next;
  logic [POINTER_BITS-1:0] wr_gray;
  logic [POINTER_BITS-1:0] wr_gray_synced;
  logic wr_full;
  logic wr_push;
  logic wr_toggle_synced;
  logic wr_toggle_seen;

  logic rd_request;
  logic rd_pending;
  logic rd_busy;
  logic rd_peer_busy;
  logic rd_seen;
  logic rd_seen_hold;
  logic rd_ack;
  logic rd_flush;
  logic rd_zero;
  logic [POINTER_BITS-1:0] rd_binary;
  logic [POINTER_BITS-1:0] rd_binary_next;
  logic [POINTER_BITS-1:0] rd_gray;
  logic [POINTER_BITS-1:0] rd_gray_synced;
  logic rd_empty;
  logic rd_pop;
  logic rd_toggle;

  // Flush handshake, write side. The request falls once acknowledged and rises again only
  // after the acknowledge has fallen, so the other side sees every request. A reset that comes
  // while the old acknowledge is still high is kept pending until then, and wr_busy, high
  // from the reset until the request is raised, stops the other side in the meantime.
  always_ff @(posedge wr_clk) begin
    wr_request <= wr_ack ? wr_request & wr_rst : wr_request | wr_rst | wr_pending;
    wr_pending <= wr_ack & ~wr_request & (wr_pending | wr_rst);
    wr_busy <= wr_rst | (wr_ack ? ~wr_request & wr_pending : wr_request | wr_pending);
    wr_seen_hold <= wr_seen & ~wr_rst;
  end

  finch_sync u_wr_seen_sync (
    .clk      (wr_clk),
    .data_in  (rd_request),
    .data_out (wr_seen)
  );

  finch_sync u_wr_ack_sync (
    .clk      (wr_clk),
    .data_in  (rd_seen_hold),
    .data_out (wr_ack)
  );

  finch_sync u_wr_peer_sync (
    .clk      (wr_clk),
    .data_in  (rd_busy),
    .data_out (wr_peer_busy)
  );

  // The held copy of wr_seen keeps this side flushing for one more cycle, so the zeroed read
  // pointer, launched no later than the request falls, has crossed before it is used. It is
  // also what the other side takes as its acknowledge, and a local reset clears it, which
  // gives the request loop a known state after power-up.
  assign wr_flushing = wr_request | wr_pending | wr_ack | wr_seen | wr_seen_hold | wr_peer_busy;
  assign wr_flush = wr_rst | wr_flushing;
  assign wr_zero = wr_flush & (wr_seen | (wr_ack & wr_request));

  // Flush handshake, read side
  always_ff @(posedge rd_clk) begin
    rd_request <= rd_ack ? rd_request & rd_rst : rd_request | rd_rst | rd_pending;
    rd_pending <= rd_ack & ~rd_request & (rd_pending | rd_rst);
    rd_busy <= rd_rst | (rd_ack ? ~rd_request & rd_pending : rd_request | rd_pending);
    rd_seen_hold <= rd_seen & ~rd_rst;
  end

  finch_sync u_rd_seen_sync (
    .clk      (rd_clk),
    .data_in  (wr_request),
    .data_out (rd_seen)
  );

  finch_sync u_rd_ack_sync (
    .clk      (rd_clk),
    .data_in  (wr_seen_hold),
    .data_out (rd_ack)
  );

  finch_sync u_rd_peer_sync (
    .clk      (rd_clk),
    .data_in  (wr_busy),
    .data_out (rd_peer_busy)
  );

  assign rd_flush = rd_rst | rd_request | rd_pending | rd_ack | rd_seen | rd_seen_hold | rd_peer_busy;
  assign rd_zero = rd_flush & (rd_seen | (rd_ack & rd_request));
  assign rd_flushing = rd_flush;

  // Write pointer and storage
  assign wr_full = wr_gray == {~rd_gray_synced[POINTER_BITS-1:POINTER_BITS-2], rd_gray_synced[POINTER_BITS-3:0]};
  // wr_ready comes from flip-flops alone, so that a reset input with a late budget does not
  // reach an output port. A word pushed in the cycle of the reset is removed by the flush.
  assign wr_ready = ~wr_flushing & ~wr_full;
  assign wr_push = wr_valid & wr_ready;
  assign wr_binary_next = wr_binary + 1'b1;

  always_ff @(posedge wr_clk) begin
    if (wr_zero) begin
      wr_binary <= '0;
      wr_gray <= '0;
    end else if (wr_push) begin
      wr_binary <= wr_binary_next;
      wr_gray <= wr_binary_next ^ (wr_binary_next >> 1);
    end
  end

  always_ff @(posedge wr_clk) begin
    if (wr_push) begin
      memory[wr_binary[ADDR_BITS-1:0]] <= wr_data;
    end
  end

  finch_sync #(
    .WIDTH (POINTER_BITS)
  ) u_rd_pointer_sync (
    .clk      (wr_clk),
    .data_in  (rd_gray),
    .data_out (rd_gray_synced)
  );

  // Read pointer
  assign rd_empty = rd_gray == wr_gray_synced;
  assign rd_valid = ~rd_flush & ~rd_empty;
  assign rd_pop = rd_valid & rd_ready;
  assign rd_binary_next = rd_binary + 1'b1;
  assign rd_data = memory[rd_binary[ADDR_BITS-1:0]];

  always_ff @(posedge rd_clk) begin
    if (rd_zero) begin
      rd_binary <= '0;
      rd_gray <= '0;
    end else if (rd_pop) begin
      rd_binary <= rd_binary_next;
      rd_gray <= rd_binary_next ^ (rd_binary_next >> 1);
    end
  end

  finch_sync #(
    .WIDTH (POINTER_BITS)
  ) u_wr_pointer_sync (
    .clk      (rd_clk),
    .data_in  (wr_gray),
    .data_out (wr_gray_synced)
  );

  // Event toggle, read side. It is cleared only by a flush that this side starts, at the same
  // edge as its request, and holds during a flush that the write side starts, so that no change
  // made by a flush can reach the write side after that side has stopped masking.
  always_ff @(posedge rd_clk) begin
    if (rd_rst || rd_request || rd_pending) begin
      rd_toggle <= 1'b0;
    end else if (rd_event && !rd_flush) begin
      rd_toggle <= ~rd_toggle;
    end
  end

  // The toggle takes one stage more than the flush request, so a toggle cleared at the start
  // of a read-side flush reaches this side no earlier than the request that masks it. This side
  // follows the toggle without an event while it flushes.
  finch_sync #(
    .STAGES (3)
  ) u_toggle_sync (
    .clk      (wr_clk),
    .data_in  (rd_toggle),
    .data_out (wr_toggle_synced)
  );

  always_ff @(posedge wr_clk) begin
    wr_toggle_seen <= wr_toggle_synced;
  end

  assign wr_event = ~wr_flush & (wr_toggle_synced ^ wr_toggle_seen);

endmodule

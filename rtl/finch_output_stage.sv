// Pixel output on pclk. Every accepted line strobe runs width/2 valid cycles
// through a fixed pipeline (strobe, line check, pop, read, output registers), so
// the first pair leaves after the fourth edge following the strobe. The line
// carries FIFO entries when the stage is synchronized to a frame and the head is
// the expected first entry, and zeros otherwise. After an underflow inside a
// frame the stage drops entries through the next resync marker, or until the
// FIFO flushes, and then waits at the next first entry of a frame for a frame
// strobe. A line strobe past the frame's last line finds the next frame at the
// head, so that frame is kept and only waits for its strobe.
module finch_output_stage (
  input  logic        clk,
  input  logic        rst,
  input  logic [7:0]  width_blocks,
  input  logic        pix_frame_start,
  input  logic        pix_line_start,
  output logic        pix_valid,
  output logic [63:0] pix_data,
  input  logic        head_valid,
  input  logic [66:0] head_data,
  input  logic        fifo_flushing,
  output logic        pop,
  output logic        underflow_event,
  output logic        resync_event
);

  logic [10:0] last_slot;

  assign last_slot = {width_blocks, 3'b000} - 11'd1;

  // strobe registers
  logic line_strobe;
  logic frame_strobe;

  always_ff @(posedge clk) begin
    if (rst) begin
      line_strobe <= 1'b0;
      frame_strobe <= 1'b0;
    end else begin
      line_strobe <= pix_line_start;
      frame_strobe <= pix_frame_start;
    end
  end

  // head markers
  logic head_frame_first;
  logic head_marker;
  logic head_expected;

  assign head_frame_first = head_valid && head_data[64];
  assign head_marker = head_valid && !head_data[64] && head_data[65] && head_data[66];

  // frame and line checks
  logic        synchronized;
  logic        first_line;
  logic        dropping;
  logic        line_check;
  logic        line_data;
  logic        slot_active;
  logic        pop_active;
  logic [10:0] slot_left;
  logic        read_valid;
  logic [63:0] read_data;
  logic        busy;
  logic        frame_sync;
  logic        synchronized_now;
  logic        first_line_now;
  logic        line_begin;
  logic        line_ready;
  logic        line_miss;
  logic        run_miss;
  logic        underflow;
  logic        frame_miss;
  logic        hunt_pop;

  // A strobe is ignored until the last pair of the current line has left.
  assign busy = line_check || slot_active || read_valid || pix_valid;
  assign frame_sync = frame_strobe && !busy;
  assign synchronized_now = frame_sync ? head_frame_first && !dropping : synchronized;
  assign first_line_now = frame_sync || first_line;
  assign line_begin = line_strobe && !busy;
  assign head_expected = head_valid && head_data[65] && !head_data[66] && head_data[64] == first_line_now;
  assign line_ready = line_begin && synchronized_now && head_expected;
  assign line_miss = line_begin && synchronized_now && !head_expected;
  assign run_miss = pop_active && !head_valid;
  assign underflow = line_miss || run_miss;
  assign frame_miss = line_miss && head_frame_first;

  always_ff @(posedge clk) begin
    if (rst) begin
      synchronized <= 1'b0;
      first_line <= 1'b0;
    end else if (underflow || fifo_flushing) begin
      synchronized <= 1'b0;
      first_line <= 1'b0;
    end else begin
      synchronized <= synchronized_now;
      first_line <= first_line_now && !line_ready;
    end
  end

  // drop through the resync marker
  // An output FIFO flush removes every entry, the marker included, and swallows
  // an event raised during it, and the reader then restarts at the first entry
  // of a frame. The drop therefore ends while the FIFO flushes, and an underflow
  // seen then starts none. A frame miss has the next frame whole at the head,
  // so it starts no drop and sends the reader no event.
  always_ff @(posedge clk) begin
    if (rst || fifo_flushing)
      dropping <= 1'b0;
    else if (underflow && !frame_miss)
      dropping <= 1'b1;
    else if (head_marker)
      dropping <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      underflow_event <= 1'b0;
      resync_event <= 1'b0;
    end else begin
      underflow_event <= underflow;
      resync_event <= underflow && !frame_miss;
    end
  end

  // line slots
  always_ff @(posedge clk) begin
    if (rst) begin
      line_check <= 1'b0;
      line_data <= 1'b0;
    end else begin
      line_check <= line_begin;
      line_data <= line_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_active <= 1'b0;
      pop_active <= 1'b0;
      slot_left <= '0;
    end else if (line_check) begin
      slot_active <= 1'b1;
      pop_active <= line_data;
      slot_left <= last_slot;
    end else if (slot_active && slot_left == '0) begin
      slot_active <= 1'b0;
      pop_active <= 1'b0;
    end else if (slot_active) begin
      pop_active <= pop_active && head_valid;
      slot_left <= slot_left - 11'd1;
    end
  end

  // pop, line entries and drops
  // Outside a line the stage pops only to drop, so between the line check and
  // the first pop of a synchronized line the head stays in place.
  assign hunt_pop = !synchronized && !dropping && head_valid && !head_data[64];
  assign pop = pop_active || (dropping && head_valid) || hunt_pop;

  // read and output registers
  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid <= 1'b0;
      read_data <= '0;
      pix_valid <= 1'b0;
      pix_data <= '0;
    end else begin
      read_valid <= slot_active;
      read_data <= (pop_active && head_valid) ? head_data[63:0] : 64'd0;
      pix_valid <= read_valid;
      pix_data <= read_data;
    end
  end

endmodule

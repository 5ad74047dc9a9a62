// Dispatcher: counts stream beats into blocks and deals whole blocks to the lanes in rotation.
// Outside a frame, beats are dropped until one carries strm_sof, and a frame then takes exactly
// width_blocks * height_rows blocks of four beats. Each taken beat goes through an output
// register that holds it, with its lane select and tag, until the chosen lane accepts it.
module finch_dispatch
  import finch_dec_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic [7:0]           width_blocks,
  input  logic [10:0]          height_rows,

  input  logic                 beat_valid,
  input  logic [63:0]          beat_data,
  input  logic                 beat_sof,
  output logic                 beat_ready,

  output logic [63:0]          load_data,
  output logic [1:0]           load_beat,
  output logic [TAG_BITS-1:0]  load_tag,
  output logic [LANES-1:0]     load_valid,
  input  logic [LANES-1:0]     lane_ready
);

  localparam int LANE_BITS = $clog2(LANES);
  localparam logic [LANE_BITS-1:0] LAST_LANE = LANE_BITS'(LANES - 1);

  logic                 in_frame;
  logic [1:0]           beat_index;
  logic [7:0]           column;
  logic [10:0]          row_in_frame;
  logic [3:0]           row_number;
  logic [LANE_BITS-1:0] lane;

  logic                 out_valid;
  logic [LANE_BITS-1:0] out_lane;
  logic                 out_taken;
  logic                 take_beat;
  logic                 frame_beat;
  logic                 last_beat;
  logic                 last_column;
  logic                 last_row;

  // Output register
  assign out_taken = out_valid & lane_ready[out_lane];
  assign frame_beat = in_frame | beat_sof;
  assign beat_ready = ~frame_beat | ~out_valid | out_taken;
  assign take_beat = beat_valid & beat_ready & frame_beat;

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else if (take_beat) begin
      out_valid <= 1'b1;
    end else if (out_taken) begin
      out_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (take_beat) begin
      load_data <= beat_data;
      load_beat <= beat_index;
      load_tag <= {row_in_frame == 11'd0, row_number, column};
      out_lane <= lane;
    end
  end

  assign load_valid = out_valid ? LANES'(1) << out_lane : '0;

  // Beat, column, row and lane counters
  assign last_beat = beat_index == 2'd3;
  assign last_column = column == width_blocks - 8'd1;
  assign last_row = row_in_frame == height_rows - 11'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      in_frame <= 1'b0;
      beat_index <= '0;
      column <= '0;
      row_in_frame <= '0;
      row_number <= '0;
      lane <= '0;
    end else if (take_beat) begin
      in_frame <= 1'b1;
      beat_index <= beat_index + 2'd1;
      if (last_beat) begin
        lane <= lane == LAST_LANE ? '0 : lane + 1'b1;
        column <= last_column ? '0 : column + 8'd1;
        if (last_column) begin
          row_number <= row_number + 4'd1;
          row_in_frame <= last_row ? '0 : row_in_frame + 11'd1;
          in_frame <= ~last_row;
        end
      end
    end
  end

endmodule

// Parser lane. The next block loads beat by beat into the load register while
// the parse register unpacks the current one at one coefficient a cycle, 128
// cycles a block. The parse register drops its low 32-bit word whenever the bit
// position crosses a word boundary, so the loop only reads a 53-bit slice and the
// per-cycle advance is at most one prefix and one value. Extracted value bits are
// sign-extended a cycle later and packed four to a word for the coefficient store.
module finch_lane (
  input  logic        clk,
  input  logic        rst,

  input  logic        load_valid,
  input  logic [63:0] load_data,
  input  logic [1:0]  load_beat,
  input  logic [12:0] load_tag,
  output logic        load_ready,

  output logic        word_valid,
  output logic [5:0]  word_address,
  output logic [63:0] word_data,

  input  logic [1:0]  buffer_release,
  output logic [7:0]  buffer_q,
  output logic [25:0] buffer_tag
);

  localparam int HEADER_BITS = 20;

  // Load register
  logic [255:0] load_block;
  logic [12:0]  load_block_tag;
  logic         load_full;
  logic         load_accept;
  logic         start;

  assign load_ready = !load_full;
  assign load_accept = load_valid && !load_full;

  logic [3:0] load_write;

  for (genvar b = 0; b < 4; b++) begin : g_beat
    assign load_write[b] = load_accept && load_beat == 2'(b);

    always_ff @(posedge clk) begin
      if (load_write[b]) begin
        load_block[b*64 +: 64] <= load_data;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load_write[0]) begin
      load_block_tag <= load_tag;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      load_full <= 1'b0;
    end else if (load_accept && load_beat == 2'd3) begin
      load_full <= 1'b1;
    end else if (start) begin
      load_full <= 1'b0;
    end
  end

  // Parse state
  logic [255:0] stream;
  logic [4:0]   offset;
  logic [6:0]   index;
  logic [3:0]   count;
  logic [11:0]  plane_prediction;
  logic         active;
  logic         buffer;
  logic [1:0]   owned;
  logic         next_buffer;
  logic         last;

  // index is {plane, group, position in group}
  assign next_buffer = !buffer;
  assign last = active && index == 7'd127;
  assign start = load_full && !owned[next_buffer] && (!active || last);

  // Bit window
  logic [21:0] window;
  logic        group_start;

  assign window = 22'(stream[52:0] >> offset);
  assign group_start = index[1:0] == 2'd0;

  // Prefix decode
  logic [2:0] prefix_length;
  logic [3:0] group_count;

  always_comb begin
    if (!window[0]) begin
      prefix_length = 3'd1;
      group_count = count;
    end else if (!window[1]) begin
      prefix_length = 3'd3;
      group_count = window[2] ? count - 4'd1 : count + 4'd1;
    end else if (!window[2]) begin
      prefix_length = 3'd4;
      group_count = window[3] ? count - 4'd2 : count + 4'd2;
    end else begin
      prefix_length = 3'd7;
      group_count = window[6:3];
    end
  end

  // Position add
  // Every outcome of the prefix decode except the escape has its sum ready from
  // offset and count alone, so the decode only selects one and the word crossing
  // does not wait for an adder behind the window.
  logic [3:0] width;
  logic [2:0] skip;
  logic [5:0] sum_next;
  logic [5:0] sum_same;
  logic [5:0] sum_up_one;
  logic [5:0] sum_down_one;
  logic [5:0] sum_up_two;
  logic [5:0] sum_down_two;
  logic [5:0] sum_escape;
  logic [5:0] sum;
  logic [4:0] next_offset;
  logic       crossing;

  assign width = group_start ? group_count : count;
  assign skip = group_start ? prefix_length : 3'd0;

  assign sum_next = 6'(offset) + 6'(count);
  assign sum_same = 6'(offset) + 6'(count) + 6'd1;
  assign sum_up_one = 6'(offset) + 6'(4'(count + 4'd1)) + 6'd3;
  assign sum_down_one = 6'(offset) + 6'(4'(count - 4'd1)) + 6'd3;
  assign sum_up_two = 6'(offset) + 6'(4'(count + 4'd2)) + 6'd4;
  assign sum_down_two = 6'(offset) + 6'(4'(count - 4'd2)) + 6'd4;
  assign sum_escape = 6'(offset) + 6'(window[6:3]) + 6'd7;

  always_comb begin
    if (!group_start) begin
      sum = sum_next;
    end else if (!window[0]) begin
      sum = sum_same;
    end else if (!window[1]) begin
      sum = window[2] ? sum_down_one : sum_up_one;
    end else if (!window[2]) begin
      sum = window[3] ? sum_down_two : sum_up_two;
    end else begin
      sum = sum_escape;
    end
  end

  assign {crossing, next_offset} = sum;

  // Parse register
  // The three selects are one-hot, so each bit needs a single AND-OR gate.
  logic stream_load;
  logic stream_shift;
  logic stream_hold;

  assign stream_load = start;
  assign stream_shift = !start && active && crossing;
  assign stream_hold = !start && !(active && crossing);

  always_ff @(posedge clk) begin
    stream <= ({256{stream_load}} & load_block)
            | ({256{stream_shift}} & {32'd0, stream[255:32]})
            | ({256{stream_hold}} & stream);
  end

  // Loop state
  always_ff @(posedge clk) begin
    if (start) begin
      offset <= 5'(HEADER_BITS);
      count <= load_block[7:4];
      plane_prediction <= load_block[19:8];
    end else if (active) begin
      offset <= next_offset;
      if (group_start) begin
        count <= group_count;
      end else if (index[4:0] == 5'd31 && index[6:5] != 2'd3) begin
        count <= plane_prediction[index[6:5]*4 +: 4];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
      index <= 7'd0;
      buffer <= 1'b1;
    end else if (start) begin
      active <= 1'b1;
      index <= 7'd0;
      buffer <= next_buffer;
    end else if (active) begin
      active <= !last;
      index <= index + 7'd1;
    end
  end

  // Buffer ownership, Q and tag
  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (rst) begin
        owned[b] <= 1'b0;
      end else if (start && b == int'(next_buffer)) begin
        owned[b] <= 1'b1;
      end else if (buffer_release[b]) begin
        owned[b] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (start && b == int'(next_buffer)) begin
        buffer_q[b*4 +: 4] <= load_block[3:0];
        buffer_tag[b*13 +: 13] <= load_block_tag;
      end
    end
  end

  // Value bits, registered after the loop
  logic        value_valid;
  logic [14:0] value_bits;
  logic [3:0]  value_width;
  logic        value_last;
  logic [5:0]  value_address;

  always_ff @(posedge clk) begin
    if (rst) begin
      value_valid <= 1'b0;
    end else begin
      value_valid <= active;
    end
  end

  always_ff @(posedge clk) begin
    value_bits <= 15'(window >> skip);
    value_width <= width;
    value_last <= index[1:0] == 2'd3;
    value_address <= {buffer, index[6:2]};
  end

  // Sign extension
  // A value has at most 15 bits, so bit 15 of each 16-bit value repeats bit 14
  // and the pack register keeps only 15 bits a value.
  logic [14:0] value;
  logic        value_sign;

  assign value_sign = value_width != 4'd0 && value_bits[value_width-4'd1];

  always_comb begin
    for (int i = 0; i < 15; i++) begin
      value[i] = i < int'(value_width) ? value_bits[i] : value_sign;
    end
  end

  // Word packing
  // A block never pauses, so the four values of a word always sit in four
  // consecutive cycles and the pack register needs no enable.
  logic [44:0] pack;

  always_ff @(posedge clk) begin
    pack <= {value, pack[44:15]};
  end

  assign word_valid = value_valid && value_last;
  assign word_address = value_address;
  assign word_data = {value[14], value, pack[44], pack[44:30], pack[29], pack[29:15], pack[14], pack[14:0]};

endmodule

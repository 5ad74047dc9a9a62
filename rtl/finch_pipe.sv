// Transform pipe of one tile. It runs a fixed schedule of 64 cycles a block,
// driven only by a cycle counter: the block's 32 words are read twice, once for
// each line, and every line passes its planes A, Y, Cb and Cr in turn through
// the dequantizers, the vertical step and four lifting units, eight cycles a
// plane. A, Y and Cb samples wait in shift registers until the Cr samples of the
// same pixels arrive, and the color transform then fills two words per line.
module finch_pipe (
  input  logic         clk,
  input  logic         rst,

  input  logic         blk_valid,
  input  logic [1:0]   blk_sel,
  input  logic [3:0]   blk_q,
  input  logic [12:0]  blk_tag,
  output logic         blk_take,

  output logic         rd_en,
  output logic [6:0]   rd_addr,
  input  logic [63:0]  rd_data,
  output logic         blk_free,

  output logic         wr_valid,
  output logic [255:0] wr_data,
  output logic [1:0]   wr_word,
  output logic [12:0]  wr_tag,
  input  logic         wr_ready
);

  // Schedule counter
  logic [5:0]  count;
  logic        slot_start;
  logic        idle;
  logic        due;
  logic        stall;
  logic        run;
  logic [5:0]  count_next;
  logic        hold_next;
  logic        due_next;
  logic        advance;
  logic        hold_valid;

  logic        current_valid;
  logic [1:0]  current_sel;
  logic [3:0]  current_q;
  logic [12:0] current_tag;
  logic        previous_valid;
  logic [12:0] previous_tag;

  assign slot_start = count == 6'd0;
  assign idle = slot_start && !blk_valid && !current_valid;

  // Words 0 and 1 of a block are due at counts 40 and 44 of its own slot, and
  // words 2 and 3 at counts 8 and 12 of the next slot.
  assign due = (count[4:0] == 5'd8 || count[4:0] == 5'd12) && (count[5] ? current_valid : previous_valid);

  // The stall enables every datapath register, so it is registered from the
  // next count and the next holding state rather than decoded in its own cycle.
  // The slot state never changes on a step into a due count.
  assign count_next = advance ? count + 6'd1 : count;
  assign hold_next = (due && !hold_valid) || (hold_valid && !wr_ready);
  assign due_next = (count_next[4:0] == 5'd8 || count_next[4:0] == 5'd12) && (count_next[5] ? current_valid : previous_valid);

  always_ff @(posedge clk) begin
    if (rst) begin
      stall <= 1'b0;
    end else begin
      stall <= due_next && hold_next;
    end
  end

  // While the counter waits at 0 for a block nothing valid is in flight, so the
  // datapath keeps running on run alone and blk_valid reaches only the control.
  assign run = !stall;
  assign advance = run && !idle;

  assign blk_take = slot_start && blk_valid && !rst;

  always_ff @(posedge clk) begin
    if (rst) begin
      count <= 6'd0;
    end else begin
      count <= count_next;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      current_valid <= 1'b0;
      previous_valid <= 1'b0;
    end else if (advance && slot_start) begin
      current_valid <= blk_valid;
      previous_valid <= current_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance && slot_start) begin
      current_sel <= blk_sel;
      current_q <= blk_q;
      current_tag <= blk_tag;
      previous_tag <= current_tag;
    end
  end

  // Coefficient reads
  // Count bits {line, plane, group, half} give word 8 * plane + 4 * half + group,
  // so each plane reads its low and high words of a group back to back.
  logic       read_valid;
  logic [1:0] read_sel;
  logic [3:0] read_q;

  assign read_valid = slot_start ? blk_valid : current_valid;
  assign read_sel = slot_start ? blk_sel : current_sel;
  assign rd_en = advance && read_valid;
  assign rd_addr = {read_sel, count[4:3], count[0], count[2:1]};

  assign read_q = slot_start ? blk_q : current_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      blk_free <= 1'b0;
    end else begin
      blk_free <= rd_en && count == 6'd63;
    end
  end

  // Subband shifts
  // They are formed for the word being read and registered with the read, so
  // the dequantizers start from flip-flops in the cycle the data arrives.
  logic [3:0] shift [4];

  always_ff @(posedge clk) begin
    if (advance) begin
      for (int m = 0; m < 4; m++) begin
        logic [2:0] level;
        logic [3:0] bias;
        if (count[2:1] == 2'd0) begin
          level = m < 2 ? 3'd0 : 3'd1;
        end else if (count[2:1] == 2'd1) begin
          level = 3'd2;
        end else begin
          level = 3'd3;
        end
        bias = 4'd4 - 4'(level) - 4'(count[0]);
        shift[m] <= read_q > bias ? read_q - bias : 4'd0;
      end
    end
  end

  // Dequantizers
  logic [63:0] dequantized;

  for (genvar m = 0; m < 4; m++) begin : g_dequant
    finch_dequant u_dequant (
      .coefficient (rd_data[16*m +: 16]),
      .shift       (shift[m]),
      .value       (dequantized[16*m +: 16])
    );
  end

  // Dequantized words, newest first
  logic [63:0] word_new;
  logic [63:0] word_old;
  logic [31:0] low_upper;

  always_ff @(posedge clk) begin
    if (run) begin
      word_new <= dequantized;
      word_old <= word_new;
      low_upper <= word_old[63:32];
    end
  end

  // Vertical step
  // On odd counts word_old is the low word and word_new the high word of a
  // group, so positions 0 and 1 are formed; positions 2 and 3 follow a cycle
  // later from the saved upper half of the low word.
  logic        vertical_line;
  logic [31:0] vertical_low;
  logic [31:0] vertical_high;
  logic [15:0] vertical_sample [2];
  logic [15:0] pair [2];

  // Line of the words read three cycles earlier
  assign vertical_line = count < 6'd3 || count >= 6'd35;
  assign vertical_low = count[0] ? word_old[31:0] : low_upper;
  assign vertical_high = count[0] ? word_new[31:0] : word_old[63:32];

  // x0 = L - ((H + 1) >> 1) and x1 = H + x0 = L + (H >> 1)
  always_comb begin
    for (int i = 0; i < 2; i++) begin
      logic [15:0] low;
      logic [15:0] half;
      low = vertical_low[16*i +: 16];
      half = {vertical_high[16*i+15], vertical_high[16*i+1 +: 15]};
      if (vertical_line) begin
        vertical_sample[i] = low + half;
      end else begin
        vertical_sample[i] = low + ~half + 16'(!vertical_high[16*i]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (run) begin
      pair[0] <= vertical_sample[0];
      pair[1] <= vertical_sample[1];
    end
  end

  // Lifting phase
  // pair holds row positions 2i and 2i+1 of a plane at phase i, so phase 0 is
  // s3, 1 is d3, 2 and 3 are d2, and 4 to 7 are d1. The phase is count + 4
  // modulo 8, kept one-hot so that the operand selects come straight from flops.
  logic [7:0] phase;

  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= 8'b0001_0000;
    end else if (advance) begin
      phase <= {phase[6:0], phase[7]};
    end
  end

  // Coarse coefficients
  logic [15:0] coarse_a;
  logic [15:0] coarse_b;
  logic [15:0] coarse_c;
  logic [15:0] coarse_d;
  logic [15:0] coarse_e;

  always_ff @(posedge clk) begin
    if (run) begin
      if (phase[0] || phase[2]) begin
        coarse_a <= pair[0];
        coarse_b <= pair[1];
      end
      if (phase[1] || phase[3]) begin
        coarse_c <= pair[0];
      end
      if (phase[1]) begin
        coarse_d <= pair[1];
      end
      if (phase[3]) begin
        coarse_e <= pair[1];
      end
    end
  end

  // Level 3 unit, busy in phases 1 to 4
  logic        level3_odd;
  logic [15:0] level3_base;
  logic [15:0] level3_left;
  logic [15:0] level3_right;
  logic [15:0] level3_result;
  logic [15:0] level3_last;
  logic [15:0] level3_before;

  assign level3_odd = phase[3] || phase[4];
  assign level3_base = pick(phase[1], coarse_a) | pick(phase[2], coarse_b) | pick(phase[3], coarse_c) | pick(phase[4], coarse_d);
  assign level3_left = pick(phase[1], pair[0]) | pick(phase[2], coarse_c) | pick(phase[3] || phase[4], level3_before);
  assign level3_right = pick(phase[1], pair[0]) | pick(phase[2], coarse_d) | pick(phase[3], level3_last) | pick(phase[4], level3_before);

  finch_lift_step u_level3 (
    .odd    (level3_odd),
    .base   (level3_base),
    .left   (level3_left),
    .right  (level3_right),
    .result (level3_result)
  );

  // level3_last keeps y3[3] from phase 5 until level 2 uses it in phase 7
  always_ff @(posedge clk) begin
    if (run) begin
      if (|phase[4:1]) begin
        level3_last <= level3_result;
      end
      level3_before <= level3_last;
    end
  end

  // Level 2 unit, busy in every phase
  // Order y2[0], y2[4], y2[2], y2[1], y2[3], y2[6], y2[5], y2[7], so that level 1
  // finds y2[n] by phase 5 + n. level2_x and level2_z keep the values still needed.
  logic        level2_odd;
  logic [15:0] level2_base;
  logic [15:0] level2_left;
  logic [15:0] level2_right;
  logic [15:0] level2_result;
  logic [15:0] level2_last;
  logic [15:0] level2_x;
  logic [15:0] level2_z;

  assign level2_odd = phase[5] || phase[6] || phase[0] || phase[1];
  assign level2_base = pick(phase[2] || phase[3] || phase[4] || phase[7], level3_last) | pick(phase[5], coarse_a) | pick(phase[6], coarse_b) | pick(phase[0], coarse_c) | pick(phase[1], coarse_e);
  assign level2_left = pick(phase[2], pair[0]) | pick(phase[3], coarse_b) | pick(phase[4], coarse_a) | pick(phase[5] || phase[6] || phase[1], level2_x) | pick(phase[7], coarse_c) | pick(phase[0], level2_z);
  assign level2_right = pick(phase[2] || phase[3], pair[0]) | pick(phase[4], coarse_b) | pick(phase[5] || phase[0], level2_last) | pick(phase[6], level2_z) | pick(phase[7], coarse_e) | pick(phase[1], level2_x);

  finch_lift_step u_level2 (
    .odd    (level2_odd),
    .base   (level2_base),
    .left   (level2_left),
    .right  (level2_right),
    .result (level2_result)
  );

  always_ff @(posedge clk) begin
    if (run) begin
      level2_last <= level2_result;
      if (phase[3] || phase[5] || phase[7] || phase[0]) begin
        level2_x <= level2_last;
      end
      if (phase[4] || phase[1] || phase[2]) begin
        level2_z <= level2_last;
      end
    end
  end

  // Level 1 detail queue
  // d1[n] reaches detail[0] at phase 5 + n, detail_previous a cycle later and
  // detail_odd two cycles later, while pairs of d1 arrive in phases 4 to 7.
  logic [15:0] detail [5];
  logic [15:0] detail_previous;
  logic [15:0] detail_odd;

  always_ff @(posedge clk) begin
    if (run) begin
      detail[0] <= phase[4] ? pair[0] : detail[1];
      if (phase[4]) begin
        detail[1] <= pair[1];
      end else if (phase[5]) begin
        detail[1] <= pair[0];
      end else begin
        detail[1] <= detail[2];
      end
      if (phase[5]) begin
        detail[2] <= pair[1];
      end else if (phase[6]) begin
        detail[2] <= pair[0];
      end else begin
        detail[2] <= detail[3];
      end
      if (phase[6]) begin
        detail[3] <= pair[1];
      end else if (phase[7]) begin
        detail[3] <= pair[0];
      end else begin
        detail[3] <= detail[4];
      end
      if (phase[7]) begin
        detail[4] <= pair[1];
      end
      detail_previous <= detail[0];
      detail_odd <= detail_previous;
    end
  end

  // Level 1 even unit, x[2n] in phase 5 + n
  logic [15:0] even_base;
  logic [15:0] even_left;
  logic [15:0] even_result;
  logic [15:0] even_sample [3];

  assign even_base = pick(phase[6], level2_last) | pick(phase[1] || phase[2] || phase[4], level2_z) | pick(phase[5] || phase[7] || phase[0] || phase[3], level2_x);

  assign even_left = phase[5] ? detail[0] : detail_previous;

  finch_lift_step u_level1_even (
    .odd    (1'b0),
    .base   (even_base),
    .left   (even_left),
    .right  (detail[0]),
    .result (even_result)
  );

  // Level 1 odd unit, x[2n+1] in phase 7 + n
  logic [15:0] odd_right;
  logic [15:0] odd_result;
  logic [15:0] odd_sample;

  assign odd_right = phase[6] ? even_sample[1] : even_sample[0];

  finch_lift_step u_level1_odd (
    .odd    (1'b1),
    .base   (detail_odd),
    .left   (even_sample[1]),
    .right  (odd_right),
    .result (odd_result)
  );

  always_ff @(posedge clk) begin
    if (run) begin
      even_sample[0] <= even_result;
      even_sample[1] <= even_sample[0];
      even_sample[2] <= even_sample[1];
      odd_sample <= odd_result;
    end
  end

  // Plane samples, pixels 2n and 2n+1 at count 32 * line + 8 * plane + 12 + n
  logic [15:0] sample [2];
  logic [4:0]  line_count;

  assign sample[0] = even_sample[2];
  assign sample[1] = odd_sample;
  assign line_count = count[4:0];

  // Sample stores
  // Cb waits exactly 8 cycles. Y shifts in during its own plane and out during
  // Cr, and so does A, clamped, which shifts from count 4 to 19 of each line.
  logic [31:0] blue_delay [8];
  logic [31:0] luma_store [8];
  logic [15:0] alpha_store [8];
  logic        luma_shift;
  logic        alpha_shift;

  assign luma_shift = (line_count >= 5'd20 && line_count <= 5'd27) || (line_count >= 5'd4 && line_count <= 5'd11);
  assign alpha_shift = line_count >= 5'd4 && line_count <= 5'd19;

  always_ff @(posedge clk) begin
    if (run) begin
      blue_delay[0] <= {sample[1], sample[0]};
      for (int k = 1; k < 8; k++) begin
        blue_delay[k] <= blue_delay[k-1];
      end
      if (luma_shift) begin
        luma_store[0] <= {sample[1], sample[0]};
        for (int k = 1; k < 8; k++) begin
          luma_store[k] <= luma_store[k-1];
        end
      end
      if (alpha_shift) begin
        alpha_store[0] <= {clamp(sample[1]), clamp(sample[0])};
        for (int k = 1; k < 8; k++) begin
          alpha_store[k] <= alpha_store[k-1];
        end
      end
    end
  end

  // Color transform, first stage
  logic [15:0] green [2];
  logic [15:0] green_stage [2];
  logic [15:0] red_difference_stage [2];
  logic [15:0] blue_difference_stage [2];
  logic [15:0] alpha_stage;

  for (genvar i = 0; i < 2; i++) begin : g_green
    finch_rct_green u_green (
      .luma            (luma_store[7][16*i +: 16]),
      .blue_difference (blue_delay[7][16*i +: 16]),
      .red_difference  (sample[i]),
      .green           (green[i])
    );
  end

  // Cr of the previous cycle is the first stage of the Cb delay
  assign red_difference_stage[0] = blue_delay[0][15:0];
  assign red_difference_stage[1] = blue_delay[0][31:16];

  always_ff @(posedge clk) begin
    if (run) begin
      green_stage[0] <= green[0];
      green_stage[1] <= green[1];
      blue_difference_stage[0] <= blue_delay[7][15:0];
      blue_difference_stage[1] <= blue_delay[7][31:16];
      alpha_stage <= alpha_store[7];
    end
  end

  // Color transform, second stage and clamps
  logic [63:0] pixel_pair;

  always_comb begin
    for (int i = 0; i < 2; i++) begin
      logic [15:0] red;
      logic [15:0] blue;
      red = red_difference_stage[i] + green_stage[i];
      blue = blue_difference_stage[i] + green_stage[i];
      pixel_pair[32*i +: 32] = {alpha_stage[8*i +: 8], clamp(red), clamp(green_stage[i]), clamp(blue)};
    end
  end

  // Word assembly
  logic [191:0] assembly;

  always_ff @(posedge clk) begin
    if (run) begin
      assembly <= {pixel_pair, assembly[191:64]};
    end
  end

  // Holding register
  always_ff @(posedge clk) begin
    if (rst) begin
      hold_valid <= 1'b0;
    end else begin
      hold_valid <= hold_next;
    end
  end

  always_ff @(posedge clk) begin
    if (due && !hold_valid) begin
      wr_data <= {pixel_pair, assembly};
      wr_word <= {!count[5], count[2]};
      wr_tag <= count[5] ? current_tag : previous_tag;
    end
  end

  assign wr_valid = hold_valid;

  function automatic logic [15:0] pick(input logic enable, input logic [15:0] value);
    return enable ? value : 16'd0;
  endfunction

  function automatic logic [7:0] clamp(input logic [15:0] value);
    if (value[15]) begin
      return 8'd0;
    end else if (|value[14:8]) begin
      return 8'd255;
    end else begin
      return value[7:0];
    end
  endfunction

endmodule

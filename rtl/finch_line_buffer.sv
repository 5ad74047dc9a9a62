// Four line slots in two pairs between the transform pipes and the output FIFO.
// Block row r is written into pair r mod 2 while the reader turns the other pair
// into lines of two-pixel entries, so a single-port macro is never written and
// read in one cycle. A pair passes to the reader when every word of its row is
// written and back to the writer, collecting the row two ahead, after its second
// line has been read.
module finch_line_buffer #(
  parameter int TILES = finch_dec_pkg::TILES
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic [7:0]           width_blocks,
  input  logic [TILES-1:0]     wr_valid,
  input  logic [TILES*256-1:0] wr_data,
  input  logic [TILES*2-1:0]   wr_word,
  input  logic [TILES*13-1:0]  wr_tag,
  output logic [TILES-1:0]     wr_ready,
  output logic                 push_valid,
  output logic [66:0]          push_data,
  input  logic                 push_ready,
  input  logic                 underflow_event,
  output logic [15:0]          perf_count,
  output logic                 perf_toggle
);

  localparam int TILE_BITS = (TILES > 1) ? $clog2(TILES) : 1;
  localparam logic [66:0] RESYNC_MARKER = {3'b110, 64'd0};

  logic [9:0] row_words;
  logic [8:0] last_word;

  assign row_words = {width_blocks, 2'b00};
  assign last_word = {width_blocks, 1'b0} - 9'd1;

  // pair state
  logic [1:0] pair_reader;
  logic [1:0] pair_frame_first;
  logic [3:0] pair_row [2];
  logic [9:0] pair_count [2];

  // write arbiter
  logic [TILES-1:0]     request [2];
  logic [TILES-1:0]     grant [2];
  logic [1:0]           granted;
  logic [TILE_BITS-1:0] grant_tile [2];
  logic [TILE_BITS-1:0] next_tile [2];
  logic [255:0]         grant_data [2];
  logic [1:0]           grant_word [2];
  logic [12:0]          grant_tag [2];

  // macro ports, one set for each pair
  logic [3:0]   macro_enable [2];
  logic [1:0]   macro_write;
  logic [7:0]   macro_address [2];
  logic [255:0] macro_write_data [2];
  logic [255:0] macro_read_data [4][2];

  // reader
  logic       read_pair;
  logic       read_line;
  logic [8:0] read_word;
  logic       marker_pending;
  logic       skip_frame;
  logic [1:0] outstanding;
  logic       row_ready;
  logic       frame_start;
  logic       credit;
  logic       issue_marker;
  logic       issue_read;
  logic       skip_row;
  logic       row_end;
  logic       release_row;
  logic       rewind;
  logic       frame_entry_sent;

  // read pipeline: macro access, macro output, first read mux, line word
  logic         access_valid;
  logic         access_marker;
  logic         access_pair;
  logic [1:0]   access_select;
  logic [2:0]   access_flags;
  logic         output_valid;
  logic         output_marker;
  logic         output_pair;
  logic [1:0]   output_select;
  logic [2:0]   output_flags;
  logic [255:0] channel_word [2];
  logic         channel_valid;
  logic         channel_marker;
  logic         channel_pair;
  logic [2:0]   channel_flags;
  logic         channel_move;
  logic [255:0] line_word;
  logic         line_valid;
  logic         line_marker;
  logic [2:0]   line_flags;
  logic [1:0]   line_entry;
  logic         push_slot;
  logic         word_done;

  // throughput window
  logic       row_start;
  logic [1:0] words_written;

  // requests and round-robin grant
  always_comb begin
    for (int p = 0; p < 2; p++) begin
      for (int t = 0; t < TILES; t++)
        request[p][t] = wr_valid[t] && !pair_reader[p] && wr_tag[t*13+8 +: 4] == pair_row[p];
    end
  end

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      grant[p] = '0;
      granted[p] = 1'b0;
      grant_tile[p] = '0;
      for (int k = 0; k < TILES; k++) begin
        int t;
        t = int'(next_tile[p]) + k;
        if (t >= TILES)
          t = t - TILES;
        if (request[p][t] && !granted[p]) begin
          granted[p] = 1'b1;
          grant_tile[p] = TILE_BITS'(t);
          grant[p][t] = 1'b1;
        end
      end
    end
  end

  assign wr_ready = grant[0] | grant[1];

  // granted word, an AND-OR select on the one-hot grant
  always_comb begin
    for (int p = 0; p < 2; p++) begin
      grant_data[p] = '0;
      grant_word[p] = '0;
      grant_tag[p] = '0;
      for (int t = 0; t < TILES; t++) begin
        grant_data[p] = grant_data[p] | ({256{grant[p][t]}} & wr_data[t*256 +: 256]);
        grant_word[p] = grant_word[p] | ({2{grant[p][t]}} & wr_word[t*2 +: 2]);
        grant_tag[p] = grant_tag[p] | ({13{grant[p][t]}} & wr_tag[t*13 +: 13]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      if (rst)
        next_tile[p] <= '0;
      else if (granted[p] && int'(grant_tile[p]) == TILES - 1)
        next_tile[p] <= '0;
      else if (granted[p])
        next_tile[p] <= grant_tile[p] + TILE_BITS'(1);
    end
  end

  // pair ownership
  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      if (rst) begin
        pair_reader[p] <= 1'b0;
        pair_frame_first[p] <= 1'b0;
        pair_row[p] <= 4'(p);
        pair_count[p] <= '0;
      end else if (granted[p]) begin
        pair_frame_first[p] <= grant_tag[p][12];
        if (pair_count[p] == row_words - 10'd1) begin
          pair_reader[p] <= 1'b1;
          pair_count[p] <= '0;
        end else begin
          pair_count[p] <= pair_count[p] + 10'd1;
        end
      end else if (release_row && read_pair == 1'(p)) begin
        pair_reader[p] <= 1'b0;
        pair_row[p] <= pair_row[p] + 4'd2;
      end
    end
  end

  // reader sequence
  assign push_slot = !push_valid || push_ready;
  assign word_done = line_valid && push_slot && (line_marker || line_entry == 2'd3);
  assign row_ready = pair_reader[read_pair];
  assign frame_start = !read_line && read_word == '0 && pair_frame_first[read_pair];
  assign credit = outstanding != 2'd2 || word_done;
  assign issue_marker = marker_pending && credit;
  assign skip_row = skip_frame && row_ready && !frame_start;
  assign issue_read = row_ready && credit && !marker_pending && !skip_row;
  assign row_end = issue_read && read_line && read_word == last_word;
  assign release_row = row_end || skip_row;

  // An event that finds the reader inside the first row of a frame, before the
  // frame's first entry has reached the push register, restarts that row behind
  // the marker. The output stage cannot have seen that frame, so the underflow
  // belongs to an earlier one and the frame is kept. Once the first entry is out
  // the frame may be the one that failed, and it is skipped.
  assign rewind = underflow_event && row_ready && pair_frame_first[read_pair] && !frame_entry_sent;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_pair <= 1'b0;
      read_line <= 1'b0;
      read_word <= '0;
    end else if (release_row) begin
      read_pair <= !read_pair;
      read_line <= 1'b0;
      read_word <= '0;
    end else if (rewind) begin
      read_line <= 1'b0;
      read_word <= '0;
    end else if (issue_read && read_word == last_word) begin
      read_line <= 1'b1;
      read_word <= '0;
    end else if (issue_read) begin
      read_word <= read_word + 9'd1;
    end
  end

  // underflow skip
  // The marker goes down the read pipeline behind the words already read, and
  // the output stage drops everything up to it, so a row cut short is harmless.
  always_ff @(posedge clk) begin
    if (rst) begin
      marker_pending <= 1'b0;
      skip_frame <= 1'b0;
    end else if (underflow_event) begin
      marker_pending <= 1'b1;
      skip_frame <= 1'b1;
    end else begin
      if (issue_marker)
        marker_pending <= 1'b0;
      if (row_ready && frame_start)
        skip_frame <= 1'b0;
    end
  end

  // words in flight
  // Two words fit in the channel and line registers, so a read is issued only
  // when fewer than two are between the macro and the FIFO.
  always_ff @(posedge clk) begin
    if (rst)
      outstanding <= '0;
    else if ((issue_read || issue_marker) && !word_done)
      outstanding <= outstanding + 2'd1;
    else if (!(issue_read || issue_marker) && word_done)
      outstanding <= outstanding - 2'd1;
  end

  // macro write and read registers
  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      if (rst) begin
        macro_enable[p] <= '0;
        macro_write[p] <= 1'b0;
      end else if (granted[p]) begin
        macro_enable[p] <= 4'b0001 << {grant_word[p][1], grant_tag[p][7]};
        macro_write[p] <= 1'b1;
      end else if (issue_read && read_pair == 1'(p)) begin
        macro_enable[p] <= 4'b0001 << {read_line, read_word[8]};
        macro_write[p] <= 1'b0;
      end else begin
        macro_enable[p] <= '0;
        macro_write[p] <= 1'b0;
      end

      if (granted[p])
        macro_address[p] <= {grant_tag[p][6:0], grant_word[p][0]};
      else if (issue_read && read_pair == 1'(p))
        macro_address[p] <= read_word[7:0];

      if (granted[p])
        macro_write_data[p] <= grant_data[p];
    end
  end

  // line slots
  for (genvar s = 0; s < 4; s++) begin : g_slot
    for (genvar h = 0; h < 2; h++) begin : g_half
      finch_lb_ram u_ram (
        .clk        (clk),
        .enable     (macro_enable[s/2][(s%2)*2+h]),
        .write      (macro_write[s/2]),
        .address    (macro_address[s/2]),
        .write_data (macro_write_data[s/2]),
        .read_data  (macro_read_data[s][h])
      );
    end
  end

  // access and macro output stages
  always_ff @(posedge clk) begin
    if (rst) begin
      access_valid <= 1'b0;
      output_valid <= 1'b0;
    end else begin
      access_valid <= issue_read || issue_marker;
      output_valid <= access_valid;
    end
  end

  always_ff @(posedge clk) begin
    access_marker <= !issue_read;
    access_pair <= read_pair;
    access_select <= {read_line, read_word[8]};
    access_flags[0] <= frame_start;
    access_flags[1] <= read_word == '0;
    access_flags[2] <= read_word == last_word;
    output_marker <= access_marker;
    output_pair <= access_pair;
    output_select <= access_select;
    output_flags <= access_flags;
  end

  // first read mux, one register in each channel
  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      if (output_valid && !output_marker && output_pair == 1'(p))
        channel_word[p] <= macro_read_data[2*p+int'(output_select[1])][output_select[0]];
    end
  end

  assign channel_move = channel_valid && (!line_valid || word_done);

  always_ff @(posedge clk) begin
    if (rst)
      channel_valid <= 1'b0;
    else if (output_valid)
      channel_valid <= 1'b1;
    else if (channel_move)
      channel_valid <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (output_valid) begin
      channel_marker <= output_marker;
      channel_pair <= output_pair;
      channel_flags <= output_flags;
    end
  end

  // line word beside the output FIFO
  always_ff @(posedge clk) begin
    if (rst)
      line_valid <= 1'b0;
    else if (channel_move)
      line_valid <= 1'b1;
    else if (word_done)
      line_valid <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (channel_move) begin
      line_word <= channel_word[channel_pair];
      line_marker <= channel_marker;
      line_flags <= channel_flags;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || word_done)
      line_entry <= '0;
    else if (line_valid && push_slot)
      line_entry <= line_entry + 2'd1;
  end

  always_ff @(posedge clk) begin
    if (rst || release_row)
      frame_entry_sent <= 1'b0;
    else if (push_slot && line_valid && !line_marker && line_flags[0] && line_entry == 2'd0)
      frame_entry_sent <= 1'b1;
  end

  // entry select and push
  always_ff @(posedge clk) begin
    if (rst)
      push_valid <= 1'b0;
    else if (push_slot)
      push_valid <= line_valid;
  end

  always_ff @(posedge clk) begin
    if (push_slot && line_valid && line_marker) begin
      push_data <= RESYNC_MARKER;
    end else if (push_slot && line_valid) begin
      push_data[63:0] <= line_word[line_entry*64 +: 64];
      push_data[64] <= line_flags[0] && line_entry == 2'd0;
      push_data[65] <= line_flags[1] && line_entry == 2'd0;
      push_data[66] <= line_flags[2] && line_entry == 2'd3;
    end
  end

  // throughput window
  assign row_start = (granted[0] && pair_count[0] == '0) || (granted[1] && pair_count[1] == '0);
  assign words_written = {1'b0, granted[0]} + {1'b0, granted[1]};

  finch_lb_perf u_perf (
    .clk         (clk),
    .rst         (rst),
    .row_start   (row_start),
    .words       (words_written),
    .perf_count  (perf_count),
    .perf_toggle (perf_toggle)
  );

endmodule

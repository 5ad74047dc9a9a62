// Finch-DEC sizes shared by the RTL
package finch_dec_pkg;

  parameter int LANES = 8;
  parameter int TILES = LANES / 2;

  // Block tag {frame_first[12], row[11:8], column[7:0]}
  parameter int TAG_BITS = 13;

  parameter int BEAT_BITS = 64;
  parameter int PIXEL_WORD_BITS = 256;

  // Output FIFO entry {last_of_line, first_of_line, first_of_frame, pixel pair}
  parameter int ENTRY_BITS = 67;

  parameter int FIFO_DEPTH = 16;

endpackage

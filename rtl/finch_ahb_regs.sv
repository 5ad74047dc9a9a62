// AHB-Lite register file on fclk.
// The slave has no wait states. The address phase is registered, a write takes its data at
// the next edge, and read data is selected in the data phase from the registered address, so
// a read right after a write to the same register returns the new value.
module finch_ahb_regs (
  input  logic        clk,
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

  output logic        ctrl_enable,
  output logic        ctrl_low_rate,
  output logic [7:0]  width_blocks,
  output logic [10:0] height_rows,
  input  logic        status_active,
  input  logic        status_fclk_leg,
  input  logic        status_dpll_leg,
  input  logic        underflow_set,
  input  logic [15:0] perf_count
);

  localparam logic [9:0] CTRL_INDEX = 10'h000;
  localparam logic [9:0] WIDTH_INDEX = 10'h001;
  localparam logic [9:0] HEIGHT_INDEX = 10'h002;
  localparam logic [9:0] STATUS_INDEX = 10'h003;
  localparam logic [9:0] PERF_INDEX = 10'h004;

  logic       transfer;
  logic       write_pending;
  logic       read_pending;
  logic [9:0] data_index;
  logic       write_ctrl;
  logic       write_geometry;
  logic       write_status;
  logic       underflow;

  assign ahb_hreadyout = 1'b1;
  assign ahb_hresp = 1'b0;

  // Address phase
  assign transfer = ahb_hsel & ahb_hready & ahb_htrans[1];

  always_ff @(posedge clk) begin
    if (!ahb_hresetn) begin
      write_pending <= 1'b0;
      read_pending <= 1'b0;
      data_index <= '0;
    end else begin
      write_pending <= transfer & ahb_hwrite & (ahb_hsize == 3'd2);
      read_pending <= transfer & ~ahb_hwrite;
      if (transfer) begin
        data_index <= ahb_haddr[11:2];
      end
    end
  end

  // Data phase writes
  assign write_ctrl = write_pending & (data_index == CTRL_INDEX);
  assign write_geometry = write_pending & ~ctrl_enable & ~status_active;
  assign write_status = write_pending & (data_index == STATUS_INDEX);

  always_ff @(posedge clk) begin
    if (!ahb_hresetn) begin
      ctrl_enable <= 1'b0;
      ctrl_low_rate <= 1'b0;
    end else if (write_ctrl) begin
      ctrl_enable <= ahb_hwdata[0];
      ctrl_low_rate <= ahb_hwdata[1];
    end
  end

  always_ff @(posedge clk) begin
    if (!ahb_hresetn) begin
      width_blocks <= 8'hF0;
    end else if (write_geometry && data_index == WIDTH_INDEX) begin
      width_blocks <= ahb_hwdata[11:4];
    end
  end

  always_ff @(posedge clk) begin
    if (!ahb_hresetn) begin
      height_rows <= 11'h438;
    end else if (write_geometry && data_index == HEIGHT_INDEX) begin
      height_rows <= ahb_hwdata[11:1];
    end
  end

  // UNDERFLOW, a new event wins over the clear
  always_ff @(posedge clk) begin
    if (!ahb_hresetn) begin
      underflow <= 1'b0;
    end else if (underflow_set) begin
      underflow <= 1'b1;
    end else if (write_status && ahb_hwdata[3]) begin
      underflow <= 1'b0;
    end
  end

  // Data phase reads
  always_comb begin
    ahb_hrdata = '0;
    if (read_pending) begin
      case (data_index)
        CTRL_INDEX:   ahb_hrdata = {30'd0, ctrl_low_rate, ctrl_enable};
        WIDTH_INDEX:  ahb_hrdata = {20'd0, width_blocks, 4'd0};
        HEIGHT_INDEX: ahb_hrdata = {20'd0, height_rows, 1'b0};
        STATUS_INDEX: ahb_hrdata = {28'd0, underflow, status_dpll_leg, status_fclk_leg, status_active};
        PERF_INDEX:   ahb_hrdata = {16'd0, perf_count};
        default:      ahb_hrdata = '0;
      endcase
    end
  end

endmodule

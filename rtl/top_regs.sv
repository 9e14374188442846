module top_regs (
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        access,
  input  logic        write,
  input  logic [7:0]  offset,
  input  logic [2:0]  wdata,
  output logic [31:0] rdata,
  output logic        error,
  input  logic        beam_overrun,
  input  logic        monitor_overrun,
  input  logic        dwell_overrun,
  input  logic        dwell_ignored,
  input  logic [6:0]  dwell_index_last,
  input  logic        dwell_waiting,
  input  logic        dwell_in_flight
);

  localparam logic [31:0] ID_VALUE = 32'h4d50_4100 + 32'(mpa_pkg::TAPS);

  localparam logic [7:0] ID_OFFSET = 8'h00;
  localparam logic [7:0] CONTROL_OFFSET = 8'h04;
  localparam logic [7:0] OVERRUN_OFFSET = 8'h08;
  localparam logic [7:0] DWELL_STATUS_OFFSET = 8'h0c;
  localparam logic [7:0] DWELL_IGNORED_OFFSET = 8'h10;

  logic        corr_en;
  logic [2:0]  overrun;
  logic [15:0] ignored_count;
  logic        control_write;
  logic        overrun_write;
  logic        ignored_write;

  // read and error decode
  always_comb begin
    rdata = '0;
    error = 1'b0;
    case (offset)
      ID_OFFSET: begin
        rdata = ID_VALUE;
        error = write;
      end
      CONTROL_OFFSET: begin
        rdata = {31'd0, corr_en};
      end
      OVERRUN_OFFSET: begin
        rdata = {29'd0, overrun};
      end
      DWELL_STATUS_OFFSET: begin
        rdata = {22'd0, dwell_in_flight, dwell_waiting, 1'b0, dwell_index_last};
        error = write;
      end
      DWELL_IGNORED_OFFSET: begin
        rdata = {16'd0, ignored_count};
      end
      default: begin
        error = 1'b1;
      end
    endcase
  end

  assign control_write = access & write & (offset == CONTROL_OFFSET);
  assign overrun_write = access & write & (offset == OVERRUN_OFFSET);
  assign ignored_write = access & write & (offset == DWELL_IGNORED_OFFSET);

  // control, SWAP goes only to the partitions
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      corr_en <= 1'b0;
    end else if (control_write) begin
      corr_en <= wdata[0];
    end
  end

  // sticky overruns, an event wins over a clear in the same cycle
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      overrun <= 3'd0;
    end else begin
      overrun[0] <= beam_overrun | (overrun[0] & ~(overrun_write & wdata[0]));
      overrun[1] <= monitor_overrun | (overrun[1] & ~(overrun_write & wdata[1]));
      overrun[2] <= dwell_overrun | (overrun[2] & ~(overrun_write & wdata[2]));
    end
  end

  // ignored strobes, saturating; an event beside a clear counts as the first
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      ignored_count <= 16'd0;
    end else if (ignored_write) begin
      ignored_count <= {15'd0, dwell_ignored};
    end else if (dwell_ignored && (ignored_count != 16'hffff)) begin
      ignored_count <= ignored_count + 16'd1;
    end
  end

endmodule

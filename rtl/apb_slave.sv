module apb_slave (
  input  logic        pclk,
  input  logic        presetn,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [15:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  input  logic        core_rst_n,
  output logic        request_tag,
  output logic        request_write,
  output logic [15:0] request_addr,
  output logic [31:0] request_wdata,
  output logic        link_ready,
  input  logic        acknowledge_tag,
  input  logic        core_linked,
  input  logic        response_error,
  input  logic [31:0] response_rdata
);

  typedef enum logic [2:0] {
    LOAD,
    LINK,
    ARMED,
    IDLE,
    WAIT,
    CHECK
  } state_t;

  state_t      state;
  logic        reset_sync;
  logic        apb_rst_n;
  logic        core_released;
  logic        core_reset_sync;
  logic        core_fault;
  logic        fault_at_ack;
  logic        acknowledge_sync;
  logic        linked_sync;
  logic        link_ok;
  logic [1:0]  link_count;
  logic        transfer;
  logic        open_request;
  logic        answered;

  // apb reset, released through two registers
  reset_sync_cell u_reset_sync (
    .clk(pclk),
    .clear_n(presetn),
    .q(reset_sync)
  );

  assign apb_rst_n = test_mode ? presetn : reset_sync;

  // core reset seen from pclk
  // Set at once by the core reset, so it is set before any acknowledge that
  // the reset causes can arrive, and released through two registers.
  reset_sync_cell u_core_reset_sync (
    .clk(pclk),
    .clear_n(core_rst_n),
    .q(core_released)
  );

  assign core_reset_sync = ~core_released;

  // core side answers
  sync_cell u_acknowledge_sync (
    .clk(pclk),
    .d(acknowledge_tag),
    .q(acknowledge_sync)
  );

  sync_cell u_linked_sync (
    .clk(pclk),
    .d(core_linked),
    .q(linked_sync)
  );

  // A completing cycle carries the same psel, so it starts nothing.
  assign transfer = apb_psel & ~apb_pready;
  assign open_request = (state == IDLE) & transfer & ~core_fault & linked_sync;
  assign answered = (acknowledge_sync == request_tag);
  assign link_ok = ~linked_sync & answered;

  // fault flag, held until the open access has ended
  always_ff @(posedge pclk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      core_fault <= 1'b0;
    end else begin
      core_fault <= core_reset_sync | (core_fault & ((state == WAIT) | (state == CHECK)));
    end
  end

  // handshake and apb answer
  always_ff @(posedge pclk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      state <= LOAD;
      request_tag <= 1'b0;
      link_ready <= 1'b0;
      link_count <= 2'd0;
      fault_at_ack <= 1'b0;
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= '0;
    end else begin
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= '0;
      case (state)
        // Loaded once, because the core side follows this tag while unlinked.
        LOAD: begin
          request_tag <= acknowledge_sync;
          state <= LINK;
          if (transfer && core_fault) begin
            apb_pready <= 1'b1;
            apb_pslverr <= 1'b1;
          end
        end
        // The core side is idle and holds this tag once link_ok has held for
        // three cycles, because its two answers cross one synchronizer each.
        LINK: begin
          if (!link_ok) begin
            link_count <= 2'd0;
          end else if (link_count != 2'd2) begin
            link_count <= link_count + 2'd1;
          end else begin
            state <= ARMED;
            link_ready <= 1'b1;
          end
          if (transfer && core_fault) begin
            apb_pready <= 1'b1;
            apb_pslverr <= 1'b1;
          end
        end
        ARMED: begin
          if (linked_sync) begin
            state <= IDLE;
          end
          if (transfer && core_fault) begin
            apb_pready <= 1'b1;
            apb_pslverr <= 1'b1;
          end
        end
        IDLE: begin
          if (transfer && core_fault) begin
            apb_pready <= 1'b1;
            apb_pslverr <= 1'b1;
          end else if (open_request) begin
            request_tag <= ~request_tag;
            state <= WAIT;
          end
        end
        WAIT: begin
          if (answered) begin
            fault_at_ack <= core_fault;
            state <= CHECK;
          end
        end
        // take the answer only if the flag is still clear a cycle later
        CHECK: begin
          apb_pready <= 1'b1;
          apb_pslverr <= response_error | fault_at_ack | core_fault;
          if (!request_write && !response_error && !fault_at_ack && !core_fault) begin
            apb_prdata <= response_rdata;
          end
          state <= IDLE;
        end
        default: begin
          state <= LOAD;
        end
      endcase
    end
  end

  // held request, never reset
  // The request loads once a transfer, so its clock runs only then.
  logic request_clk;

  clock_gate u_request_gate (
    .clk(pclk),
    .en(open_request),
    .test_en(scan_en),
    .gclk(request_clk)
  );

  always_ff @(posedge request_clk) begin
    request_write <= apb_pwrite;
    request_addr <= apb_paddr;
    request_wdata <= apb_pwdata;
  end

  // assertions start once this unit has been through its reset
  logic checks_armed;

  check_arm u_check_arm (
    .clk   (pclk),
    .rst_n (apb_rst_n),
    .armed (checks_armed)
  );

  // handshake checks
  a_pready_pulse: assert property (@(posedge pclk) disable iff (checks_armed !== 1'b1) apb_pready |=> !apb_pready);
  a_pslverr_with_pready: assert property (@(posedge pclk) disable iff (checks_armed !== 1'b1) apb_pslverr |-> apb_pready);
  a_prdata_zero: assert property (@(posedge pclk) disable iff (checks_armed !== 1'b1) !apb_pready |-> (apb_prdata == '0));
  a_pready_in_access: assert property (@(posedge pclk) disable iff (checks_armed !== 1'b1) apb_pready |-> (apb_psel && apb_penable));
  a_one_outstanding: assert property (@(posedge pclk) disable iff (checks_armed !== 1'b1) open_request |-> answered);
  a_request_held: assert property (@(posedge pclk) disable iff (checks_armed !== 1'b1) (state == WAIT) |=> $stable(request_addr) && $stable(request_wdata) && $stable(request_write));
  a_tag_held: assert property (@(posedge pclk) disable iff (checks_armed !== 1'b1) (state == WAIT) |=> $stable(request_tag) || (state == LOAD));

endmodule

module cfg_master (
  input  logic              clk,
  input  logic              core_rst_n,
  input  logic              scan_en,
  input  logic              request_tag,
  input  logic              request_write,
  input  logic [15:0]       request_addr,
  input  logic [31:0]       request_wdata,
  input  logic              link_ready,
  output logic              acknowledge_tag,
  output logic              core_linked,
  output logic              response_error,
  output logic [31:0]       response_rdata,
  output logic              reg_access,
  output logic              reg_write,
  output logic [7:0]        reg_offset,
  output logic [2:0]        reg_wdata,
  input  logic [31:0]       reg_rdata,
  input  logic              reg_error,
  output logic [3:0]        cfg_req,
  output logic [3:0]        cfg_write,
  output logic [4*11-1:0]   cfg_addr,
  output logic [4*32-1:0]   cfg_wdata,
  input  logic [3:0]        cfg_ack,
  input  logic [3:0]        cfg_err,
  input  logic [4*32-1:0]   cfg_rdata
);

  localparam logic [7:0] CONTROL_OFFSET = 8'h04;
  localparam logic [10:0] PCONTROL_ADDR = 11'h600;

  typedef enum logic [1:0] {
    IDLE,
    DECODE,
    WAIT
  } state_t;

  state_t      state;
  logic        request_sync;
  logic        request_seen;
  logic        link_sync;
  logic        link_seen;
  logic [2:0]  wake_count;
  logic        ready;
  logic        pending;
  logic        start;
  logic        link_up;
  logic        follow;
  logic        command_write;
  logic [15:0] command_addr;
  logic [31:0] command_wdata;
  logic [3:0]  wait_mask;
  logic        wait_error;
  logic [31:0] wait_rdata;
  logic        aligned;
  logic        to_partition;
  logic        to_top;
  logic        broadcast;
  logic [1:0]  partition;
  logic [3:0]  issue;
  logic [3:0]  acked;
  logic [3:0]  remaining;
  logic [31:0] acked_rdata;
  logic        finish;
  logic        finish_error;
  logic [31:0] finish_rdata;

  // apb side requests
  sync_cell u_request_sync (
    .clk(clk),
    .d(request_tag),
    .q(request_sync)
  );

  sync_cell u_link_sync (
    .clk(clk),
    .d(link_ready),
    .q(link_sync)
  );

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      request_seen <= 1'b0;
      link_seen <= 1'b0;
    end else begin
      request_seen <= request_sync;
      link_seen <= link_sync;
    end
  end

  // Wait four cycles after the core reset, because each partition passes it
  // through two more registers of its own.
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      wake_count <= 3'd0;
    end else if (!ready) begin
      wake_count <= wake_count + 3'd1;
    end
  end

  assign ready = (wake_count == 3'd4);

  // A tag change must be seen twice, so one made by an apb reset is never
  // taken before the lowered link_ready, which crosses beside it.
  assign pending = (request_sync != acknowledge_tag) & (request_seen != acknowledge_tag);
  assign link_up = link_sync & link_seen;
  assign start = ready & (state == IDLE) & pending & link_up;

  // While unlinked and idle the tag follows the apb side, and a request met
  // there is refused, so nothing from before an apb reset is replayed.
  assign follow = ~ready | ((state == IDLE) & ~link_up);

  always_ff @(posedge clk) begin
    if (follow) begin
      acknowledge_tag <= request_sync;
    end else if (finish) begin
      acknowledge_tag <= ~acknowledge_tag;
    end
  end

  // Low only while idle, so a low seen on the apb side means the tag is final.
  always_ff @(posedge clk) begin
    if (!ready) begin
      core_linked <= 1'b0;
    end else if (state == IDLE) begin
      core_linked <= link_up;
    end
  end

  // Everything below moves only while a request is open or under way, so it
  // sits behind one gate. The tag compare comes from registers, so the gate
  // is open for the edge that starts the request.
  logic busy;
  logic busy_clk;

  assign busy = (state != IDLE) | (request_sync != acknowledge_tag) | ~core_rst_n;

  clock_gate u_busy_gate (
    .clk(clk),
    .en(busy),
    .test_en(scan_en),
    .gclk(busy_clk)
  );

  // answer, held until the next request is taken
  // Written on a refusal only while that request is open, so an answer the
  // apb side may be sampling is never overwritten.
  always_ff @(posedge busy_clk) begin
    if (follow && (request_sync != acknowledge_tag)) begin
      response_error <= 1'b1;
      response_rdata <= '0;
    end else if (finish) begin
      response_error <= finish_error;
      response_rdata <= finish_rdata;
    end
  end

  // command, sampled once the synchronized tag has moved
  always_ff @(posedge busy_clk) begin
    if (start) begin
      command_write <= request_write;
      command_addr <= request_addr;
      command_wdata <= request_wdata;
    end
  end

  // decode
  assign aligned = (command_addr[1:0] == 2'd0);
  assign to_partition = aligned & command_addr[15];
  assign to_top = aligned & (command_addr[15:8] == 8'd0);
  assign broadcast = to_top & command_write & (command_addr[7:0] == CONTROL_OFFSET);
  assign partition = command_addr[14:13];

  always_comb begin
    issue = 4'd0;
    if (state == DECODE) begin
      if (broadcast) begin
        issue = 4'hf;
      end else if (to_partition) begin
        issue[partition] = 1'b1;
      end
    end
  end

  // top registers
  assign reg_access = (state == DECODE) & to_top;
  assign reg_write = command_write;
  assign reg_offset = command_addr[7:0];
  assign reg_wdata = command_wdata[2:0];

  // partition answers
  assign acked = cfg_ack & wait_mask;
  assign remaining = wait_mask & ~cfg_ack;

  always_comb begin
    acked_rdata = '0;
    for (int q = 0; q < 4; q++) begin
      if (acked[q]) begin
        acked_rdata = acked_rdata | cfg_rdata[32*q +: 32];
      end
    end
  end

  always_comb begin
    finish = 1'b0;
    finish_error = 1'b1;
    finish_rdata = '0;
    if (state == DECODE) begin
      if (!to_top && !to_partition) begin
        finish = 1'b1;
      end else if (to_top && !broadcast) begin
        finish = 1'b1;
        finish_error = reg_error;
        finish_rdata = (reg_error || command_write) ? 32'd0 : reg_rdata;
      end
    end else if (state == WAIT) begin
      if ((wait_mask != 4'd0) && (remaining == 4'd0)) begin
        finish = 1'b1;
        finish_error = wait_error | ((cfg_err & acked) != 4'd0);
        finish_rdata = broadcast ? 32'd0 : (wait_rdata | acked_rdata);
      end
    end
  end

  // request sequence
  always_ff @(posedge busy_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      state <= IDLE;
      wait_mask <= 4'd0;
      wait_error <= 1'b0;
      wait_rdata <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state <= DECODE;
          end
        end
        DECODE: begin
          wait_mask <= issue;
          wait_error <= 1'b0;
          wait_rdata <= '0;
          if (finish) begin
            state <= IDLE;
          end else begin
            state <= WAIT;
          end
        end
        WAIT: begin
          wait_mask <= remaining;
          wait_error <= wait_error | ((cfg_err & acked) != 4'd0);
          wait_rdata <= wait_rdata | acked_rdata;
          if (finish) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // assertions start once this unit has been through its reset
  logic checks_armed;

  check_arm u_check_arm (
    .clk   (clk),
    .rst_n (core_rst_n),
    .armed (checks_armed)
  );

  // cfg bus, one register set per partition
  for (genvar q = 0; q < 4; q++) begin : g_port
    always_ff @(posedge busy_clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        cfg_req[q] <= 1'b0;
        cfg_write[q] <= 1'b0;
        cfg_addr[11*q +: 11] <= '0;
        cfg_wdata[32*q +: 32] <= '0;
      end else begin
        cfg_req[q] <= issue[q];
        if (issue[q]) begin
          cfg_write[q] <= command_write;
          cfg_addr[11*q +: 11] <= broadcast ? PCONTROL_ADDR : command_addr[12:2];
          cfg_wdata[32*q +: 32] <= command_wdata;
        end
      end
    end

    a_req_pulse: assert property (@(posedge clk) disable iff (checks_armed !== 1'b1) cfg_req[q] |=> !cfg_req[q]);
    a_req_one_open: assert property (@(posedge clk) disable iff (checks_armed !== 1'b1) cfg_req[q] |-> (state == WAIT) && wait_mask[q]);
  end

  // handshake checks
  a_start_idle: assert property (@(posedge clk) disable iff (checks_armed !== 1'b1) start |-> (wait_mask == 4'd0) && (cfg_req == 4'd0));
  a_issue_idle: assert property (@(posedge clk) disable iff (checks_armed !== 1'b1) (issue != 4'd0) |-> (wait_mask == 4'd0));
  a_wait_answered: assert property (@(posedge clk) disable iff (checks_armed !== 1'b1) (state == WAIT) |-> (wait_mask != 4'd0));

endmodule

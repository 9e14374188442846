// release 2.2's correlator (commit efb9e07), the reference of retime_lockstep_tb
module correlator_r22 (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  input  logic                      corr_en,
  input  logic                      mon_valid,
  input  logic signed [11:0]        mon_i,
  input  logic signed [11:0]        mon_q,
  input  logic                      drv_valid,
  input  logic [3:0]                drv_sign,
  output logic                      snap_valid,
  output logic                      snap_live,
  output logic [32*20-1:0]          snap_data
);

  localparam int LAGS = 8;
  localparam int WORDS = mpa_pkg::SNAP_WORDS;
  localparam int WIDTH = mpa_pkg::SNAP_WIDTH;

  // A monitor sample in mon_* was captured 5 cycles earlier, so lag l lies at
  // drive history ages 5+2l and 6+2l. The update reads the history one cycle
  // later, at ages 6+2l and 7+2l, and the oldest entry needed is 21.
  localparam int DEPTH = 7 + 2 * (LAGS - 1);

  // window control
  logic       accept;
  logic       stage_valid;
  logic       stage_close;
  logic [5:0] window_count;
  logic       update;
  logic       close;
  logic       wipe;
  logic       touched;
  logic       snapshot_dirty;
  logic       history_busy;
  logic       any_step;

  logic [DEPTH:1] history_valid;

  assign accept = mon_valid & corr_en;
  assign update = stage_valid & corr_en;
  assign close = stage_close & corr_en;
  assign wipe = close | ~corr_en;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
      stage_close <= 1'b0;
      window_count <= '0;
      touched <= 1'b0;
      snapshot_dirty <= 1'b0;
      history_busy <= 1'b0;
      snap_valid <= 1'b0;
    end else begin
      stage_valid <= accept;
      stage_close <= accept && window_count == 6'd63;
      if (!corr_en) begin
        window_count <= '0;
      end else if (accept) begin
        window_count <= window_count + 6'd1;
      end
      touched <= !wipe && (touched || any_step);
      if (close) begin
        snapshot_dirty <= touched | any_step;
      end
      history_busy <= drv_valid | (|history_valid[DEPTH-1:1]);
      snap_valid <= close;
    end
  end

  // correlator clock gate
  logic gate_enable;
  logic gated_clk;

  // With an empty history no lag can step, so the monitor stream alone keeps
  // the gate closed. The window count and snap_valid run on the trunk.
  // The gate also stays open in reset, so the registers behind it reset on a
  // clock edge where the simulator sees no edge of the reset.
  assign gate_enable = drv_valid | history_busy | (touched & ~corr_en) | (stage_close & (touched | snapshot_dirty)) | ~rst_n;

  clock_gate u_gate (
    .clk(clk),
    .en(gate_enable),
    .test_en(scan_en),
    .gclk(gated_clk)
  );

  // drive sign history, zero in cycles without a drive sample
  logic [3:0] history_sign [1:DEPTH];

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      history_valid <= '0;
      for (int a = 1; a <= DEPTH; a++) begin
        history_sign[a] <= '0;
      end
    end else begin
      history_valid <= {history_valid[DEPTH-1:1], drv_valid};
      history_sign[1] <= drv_valid ? drv_sign : 4'b0000;
      for (int a = 2; a <= DEPTH; a++) begin
        history_sign[a] <= history_sign[a-1];
      end
    end
  end

  // monitor sum and difference
  logic signed [12:0] stage_sum;
  logic signed [12:0] stage_difference;

  always_ff @(posedge gated_clk) begin
    if (accept) begin
      stage_sum <= 13'(mon_i) + 13'(mon_q);
      stage_difference <= 13'(mon_i) - 13'(mon_q);
    end
  end

  // references per lag
  logic [LAGS-1:0] lag_valid;
  logic [3:0]      lag_sign [LAGS];
  logic [LAGS-1:0] step;

  always_comb begin
    for (int l = 0; l < LAGS; l++) begin
      lag_valid[l] = history_valid[6+2*l] | history_valid[7+2*l];
      lag_sign[l] = history_sign[6+2*l] | history_sign[7+2*l];
      step[l] = update & lag_valid[l];
    end
  end

  assign any_step = |step;

  // integrator updates
  // With r = sI + j sQ: I adds S when the signs agree and D when they differ,
  // negated for sI < 0; Q adds D when they agree and S when they differ,
  // negated for sQ >= 0 (S = mI + mQ, D = mI - mQ).
  logic signed [WIDTH-1:0] integrator [WORDS];
  logic signed [WIDTH-1:0] integrator_next [WORDS];

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      for (int l = 0; l < LAGS; l++) begin
        logic               sign_i;
        logic               sign_q;
        logic signed [12:0] magnitude_i;
        logic signed [12:0] magnitude_q;
        logic               negate_i;
        logic               negate_q;
        sign_i = lag_sign[l][2*p];
        sign_q = lag_sign[l][2*p+1];
        magnitude_i = (sign_i ^ sign_q) ? stage_difference : stage_sum;
        magnitude_q = (sign_i ^ sign_q) ? stage_sum : stage_difference;
        negate_i = sign_i;
        negate_q = ~sign_q;
        integrator_next[16*p+2*l] = integrator[16*p+2*l];
        integrator_next[16*p+2*l+1] = integrator[16*p+2*l+1];
        if (step[l]) begin
          integrator_next[16*p+2*l] = integrator[16*p+2*l] + (WIDTH'(magnitude_i) ^ {WIDTH{negate_i}}) + WIDTH'(negate_i);
          integrator_next[16*p+2*l+1] = integrator[16*p+2*l+1] + (WIDTH'(magnitude_q) ^ {WIDTH{negate_q}}) + WIDTH'(negate_q);
        end
      end
    end
  end

  // integrators
  // An integrator is clocked only when its lag holds a drive sample or a
  // touched window is cleared, so empty lags never toggle.
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < WORDS; i++) begin
        integrator[i] <= '0;
      end
    end else begin
      for (int i = 0; i < WORDS; i++) begin
        if (wipe && touched) begin
          integrator[i] <= '0;
        end else if (step[(i % 16) / 2] && !close) begin
          integrator[i] <= integrator_next[i];
        end
      end
    end
  end

  // snapshot
  // A window of empty lags leaves a zero snapshot in place rather than
  // reloading it.
  logic signed [WIDTH-1:0] snapshot [WORDS];

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < WORDS; i++) begin
        snapshot[i] <= '0;
      end
    end else if (close && (touched || any_step || snapshot_dirty)) begin
      for (int i = 0; i < WORDS; i++) begin
        snapshot[i] <= integrator_next[i];
      end
    end
  end

  always_comb begin
    for (int i = 0; i < WORDS; i++) begin
      snap_data[WIDTH*i +: WIDTH] = snapshot[i];
    end
  end

  // a clean snapshot is all zero, since integrators are zero while untouched
  assign snap_live = snapshot_dirty;

  // assertions start once this unit has been through its reset
  logic checks_armed;

  check_arm u_check_arm (
    .clk   (clk),
    .rst_n (rst_n),
    .armed (checks_armed)
  );

  clean_snapshot_zero: assert property (@(posedge clk) disable iff (checks_armed !== 1'b1) snap_valid && !snap_live |-> snap_data == '0);

endmodule

// Shaper, interpolator and DLL

module tpcc_shaper #(
  parameter int SHP_SLOTS = 9,
  parameter int BACK_SLOTS = 13
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              slot_ph,
  input  logic              cfg_enable,
  input  logic              cfg_dll_en,
  input  logic [4:0]        cfg_dll_kp,
  input  logic [4:0]        cfg_dll_ki,
  input  logic [16*24-1:0]  cfg_const,
  input  logic              smp_valid,
  input  logic [3:0]        win_sym,
  input  logic              win_sym_ok,
  input  logic [27:0]       nco_rd,
  input  logic              nco_rd_valid,
  input  logic              nco_rd_ok,
  input  logic [35:0]       rls_w_lin,
  output logic              shp_sym_take,
  output logic [27:0]       shp_x,
  output logic              shp_x_valid,
  output logic              shp_x_ok,
  output logic [31:0]       sts_dll_pos,
  output logic              sts_dll_step
);

  // Slots from smp_valid to shp_x and to the farrow input
  localparam int LATENCY = 9;
  localparam int FRONT_SLOTS = 4;
  localparam int LINE_SLOTS = BACK_SLOTS + LATENCY - FRONT_SLOTS - 1;

  // Enable and position
  logic        enabled;
  logic        count_odd;
  logic        position_odd;
  logic        fresh;
  logic        sample;
  logic        step_up;
  logic        step_down;
  logic [11:0] mu_next;

  // Span, newest symbol first
  logic [11:0] span_i [16];
  logic [11:0] span_q [16];
  logic [15:0] span_ok;
  logic        span_new;
  logic [11:0] point_i;
  logic [11:0] point_q;
  logic [16*12-1:0] span_rail;

  // Shaper pairs and their history
  logic signed [13:0] z_even;
  logic signed [13:0] z_odd;
  logic        pair_new;
  logic        pair_ok;
  logic signed [13:0] history_i [5];
  logic signed [13:0] history_q [5];
  logic [2:0]  history_ok;
  logic [5*14-1:0] window;

  // Sample control from the take decision to the farrow input
  logic [FRONT_SLOTS-1:0] control_valid;
  logic [FRONT_SLOTS-1:0] control_ok;
  logic [FRONT_SLOTS-1:0] control_odd;
  logic [11:0] control_mu [FRONT_SLOTS];
  logic        farrow_ok;

  // Samples in the farrow
  logic [3:0]  result_valid;
  logic [3:0]  result_ok;
  logic signed [13:0] value;
  logic signed [13:0] value_i;

  // Slopes waiting for their residual
  logic signed [7:0] slope;
  logic signed [7:0] slope_i;
  logic [LINE_SLOTS-1:0] line_valid;
  logic [LINE_SLOTS-1:0] line_ok;
  logic signed [7:0] line_i [LINE_SLOTS];
  logic signed [7:0] line_q [LINE_SLOTS];
  logic        residual_ok;

  // Enable, sample count and position
  assign sample = smp_valid && enabled && cfg_enable;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enabled <= 1'b0;
      count_odd <= 1'b0;
      position_odd <= 1'b0;
      fresh <= 1'b0;
      shp_sym_take <= 1'b0;
    end else if (slot_ph) begin
      enabled <= cfg_enable;
      count_odd <= count_odd ^ smp_valid;
      shp_sym_take <= 1'b0;
      if (cfg_enable && !enabled) begin
        position_odd <= !(count_odd ^ smp_valid);
        fresh <= 1'b1;
      end else if (sample) begin
        shp_sym_take <= fresh || (position_odd && !step_down) || (!position_odd && step_up);
        position_odd <= position_odd ^ !(step_up || step_down);
        fresh <= 1'b0;
      end
    end
  end

  // Look up the taken symbol and shift it into the span
  assign point_i = win_sym_ok ? cfg_const[24*win_sym +: 12] : 12'd0;
  assign point_q = win_sym_ok ? cfg_const[24*win_sym+12 +: 12] : 12'd0;

  always_ff @(posedge clk) begin
    if (slot_ph && shp_sym_take) begin
      span_i[0] <= point_i;
      span_q[0] <= point_q;
      for (int index = 1; index < 16; index++) begin
        span_i[index] <= span_i[index-1];
        span_q[index] <= span_q[index-1];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      span_ok <= '0;
      span_new <= 1'b0;
      pair_new <= 1'b0;
      pair_ok <= 1'b0;
    end else if (slot_ph) begin
      if (!cfg_enable) begin
        span_ok <= '0;
      end else if (shp_sym_take) begin
        span_ok <= {span_ok[14:0], win_sym_ok};
      end
      span_new <= shp_sym_take;
      pair_new <= span_new;
      pair_ok <= (&span_ok) && cfg_enable;
    end
  end

  // Shape I in phase 0 and Q in phase 1
  always_comb begin
    for (int index = 0; index < 16; index++) begin
      span_rail[12*index +: 12] = slot_ph ? span_q[index] : span_i[index];
    end
  end

  tpcc_shaper_fir u_fir (
    .clk(clk),
    .span(span_rail),
    .z_even(z_even),
    .z_odd(z_odd)
  );

  // Keep the last five shaper samples of each rail
  always_ff @(posedge clk) begin
    if (pair_new) begin
      if (!slot_ph) begin
        history_i[0] <= z_odd;
        history_i[1] <= z_even;
        history_i[2] <= history_i[0];
        history_i[3] <= history_i[1];
        history_i[4] <= history_i[2];
      end else begin
        history_q[0] <= z_odd;
        history_q[1] <= z_even;
        history_q[2] <= history_q[0];
        history_q[3] <= history_q[1];
        history_q[4] <= history_q[2];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      history_ok <= '0;
    end else if (slot_ph) begin
      if (!cfg_enable) begin
        history_ok <= '0;
      end else if (pair_new) begin
        history_ok <= {history_ok[1:0], pair_ok};
      end
    end
  end

  // Carry each sample to the farrow input
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      control_valid <= '0;
      control_ok <= '0;
    end else if (slot_ph) begin
      control_valid <= {control_valid[FRONT_SLOTS-2:0], smp_valid};
      control_ok <= {control_ok[FRONT_SLOTS-2:0], sample} & {FRONT_SLOTS{cfg_enable}};
    end
  end

  always_ff @(posedge clk) begin
    if (slot_ph) begin
      control_odd <= {control_odd[FRONT_SLOTS-2:0], position_odd ^ !(step_up || step_down)};
      control_mu[0] <= mu_next;
      for (int stage = 1; stage < FRONT_SLOTS; stage++) begin
        control_mu[stage] <= control_mu[stage-1];
      end
    end
  end

  // Interpolate I in phase 0 and Q in phase 1
  always_comb begin
    for (int index = 0; index < 5; index++) begin
      window[14*index +: 14] = slot_ph ? history_q[index] : history_i[index];
    end
  end

  assign farrow_ok = control_ok[FRONT_SLOTS-1]
                     && history_ok[0]
                     && history_ok[1]
                     && (control_odd[FRONT_SLOTS-1] || history_ok[2]);

  tpcc_shaper_farrow u_farrow (
    .clk(clk),
    .slot_ph(slot_ph),
    .window(window),
    .odd(control_odd[FRONT_SLOTS-1]),
    .mu(control_mu[FRONT_SLOTS-1]),
    .value(value),
    .slope(slope)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_valid <= '0;
      result_ok <= '0;
    end else if (slot_ph) begin
      result_valid <= {result_valid[2:0], control_valid[FRONT_SLOTS-1]};
      result_ok <= {result_ok[2:0], farrow_ok} & {4{cfg_enable}};
    end
  end

  // Drive the reference, zero when the sample is not ok
  always_ff @(posedge clk) begin
    if (!slot_ph) begin
      value_i <= value;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shp_x <= '0;
      shp_x_valid <= 1'b0;
      shp_x_ok <= 1'b0;
    end else if (slot_ph) begin
      shp_x_valid <= result_valid[3];
      shp_x_ok <= result_ok[3] && cfg_enable;
      if (result_ok[3] && cfg_enable) begin
        shp_x <= {value, value_i};
      end else begin
        shp_x <= '0;
      end
    end
  end

  // Hold each slope until the residual of its sample comes back
  always_ff @(posedge clk) begin
    if (!slot_ph) begin
      slope_i <= slope;
    end
  end

  always_ff @(posedge clk) begin
    if (slot_ph) begin
      line_i[0] <= slope_i;
      line_q[0] <= slope;
      for (int stage = 1; stage < LINE_SLOTS; stage++) begin
        line_i[stage] <= line_i[stage-1];
        line_q[stage] <= line_q[stage-1];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_valid <= '0;
      line_ok <= '0;
    end else if (slot_ph) begin
      line_valid <= {line_valid[LINE_SLOTS-2:0], result_valid[0]};
      line_ok <= {line_ok[LINE_SLOTS-2:0], result_ok[0]} & {LINE_SLOTS{cfg_enable}};
    end
  end

  assign residual_ok = nco_rd_valid && nco_rd_ok && line_ok[LINE_SLOTS-1];

  tpcc_shaper_dll u_dll (
    .clk(clk),
    .rst_n(rst_n),
    .slot_ph(slot_ph),
    .enable(cfg_enable),
    .enabled(enabled),
    .dll_en(cfg_dll_en),
    .kp(cfg_dll_kp),
    .ki(cfg_dll_ki),
    .smp_valid(smp_valid),
    .sample(sample),
    .span_full(&span_ok),
    .residual(nco_rd),
    .residual_ok(residual_ok),
    .weight(rls_w_lin),
    .slope_i(line_i[LINE_SLOTS-1]),
    .slope_q(line_q[LINE_SLOTS-1]),
    .step_up(step_up),
    .step_down(step_down),
    .mu_next(mu_next),
    .position(sts_dll_pos),
    .step_pulse(sts_dll_step)
  );

  // Check the latencies the top level assumes
  if (SHP_SLOTS != LATENCY) begin : g_latency_check
    $error("SHP_SLOTS does not match the latency of tpcc_shaper");
  end

  assert property (@(posedge clk) disable iff (!rst_n) nco_rd_valid == line_valid[LINE_SLOTS-1])
    else $error("residual and slope out of step, BACK_SLOTS is wrong");

endmodule

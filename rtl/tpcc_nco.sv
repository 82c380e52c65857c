// Carrier NCO, rotator and carrier loop

module tpcc_nco #(
  parameter int RX_SLOTS = 20,
  parameter int NCO_SLOTS = 2,
  parameter int RD_SLOTS = 2
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          slot_ph,
  input  logic          cfg_enable,
  input  logic          cfg_car_en,
  input  logic [31:0]   cfg_car_freq,
  input  logic [4:0]    cfg_car_kp,
  input  logic [4:0]    cfg_car_ki,
  input  logic          smp_valid,
  input  logic [23:0]   smp_data,
  input  logic [31:0]   mpk_y,
  input  logic          mpk_valid,
  input  logic          mpk_ok,
  output logic [23:0]   nco_can_tdata,
  output logic          nco_can_tvalid,
  output logic [27:0]   nco_rd,
  output logic          nco_rd_valid,
  output logic          nco_rd_ok,
  output logic [31:0]   sts_car_integ
);

  localparam int LATENCY = 2;
  localparam int RD_LATENCY = 2;
  localparam int RX_STAGES = RX_SLOTS - 1;
  localparam int PD_SHIFT = 14;
  localparam int CAR_LOOP_CYCLES = 8;

  if (NCO_SLOTS != LATENCY || RD_SLOTS != RD_LATENCY) begin : g_latency_check
    $error("NCO_SLOTS or RD_SLOTS does not match the latency of tpcc_nco");
  end

  if (RX_SLOTS < LATENCY) begin : g_rx_check
    $error("RX_SLOTS is shorter than the NCO itself");
  end

  logic                loop_on;
  logic [31:0]         phase;
  logic [31:0]         rate;
  logic [31:0]         prop;
  logic                kick;
  logic [31:0]         integ;
  logic [9:0]          table_index;
  logic signed [11:0]  table_value;
  logic signed [11:0]  trig;
  logic signed [11:0]  trig_delay [1:4];
  logic signed [15:0]  y_i;
  logic signed [15:0]  y_q;
  logic signed [27:0]  rot_a;
  logic signed [27:0]  rot_b;
  logic signed [27:0]  hold_a;
  logic signed [27:0]  hold_b;
  logic                est_valid;
  logic                est_ok;
  logic                rx_valid;
  logic [23:0]         rx_data;
  logic signed [11:0]  rx_i;
  logic signed [11:0]  rx_q;
  logic signed [30:0]  est_sum_i;
  logic signed [30:0]  est_sum_q;
  logic signed [30:0]  res_sum_i;
  logic signed [30:0]  res_sum_q;
  logic signed [17:0]  est_full_i;
  logic signed [17:0]  est_full_q;
  logic signed [17:0]  res_full_i;
  logic signed [17:0]  res_full_q;
  logic signed [13:0]  est_i;
  logic signed [13:0]  est_q;
  logic signed [13:0]  res_i;
  logic signed [13:0]  res_q;
  logic                res_valid;
  logic                res_ok;
  logic                res_fire;
  logic signed [28:0]  detector;
  logic                pd_fire;
  logic signed [42:0]  detector_wide;
  logic signed [42:0]  prop_step;
  logic signed [42:0]  integ_step;
  logic signed [25:0]  der_c;
  logic signed [25:0]  der_d;
  logic signed [25:0]  hold_c;
  logic signed [25:0]  hold_d;
  logic signed [27:0]  rd_sum_i;
  logic signed [27:0]  rd_sum_q;
  logic                rd_valid;
  logic                rd_ok;

  assign loop_on = cfg_car_en & cfg_enable;

  // Phase accumulator, stepped in phase 0 for each sample entering the rotator.
  // Each proportional step is added once, as a kick, so a gap in the samples cannot repeat it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= '0;
      rate <= '0;
    end else begin
      rate <= cfg_car_freq + integ;
      if (!slot_ph) begin
        phase <= phase + (mpk_valid ? rate : 32'd0) + (kick ? prop : 32'd0);
      end
    end
  end

  // Table read: cosine in phase 1, sine in phase 0, of the same phase
  assign table_index = phase[31:22] + (slot_ph ? 10'd256 : 10'd0);

  tpcc_nco_sine u_sine (
    .index(table_index),
    .value(table_value)
  );

  always_ff @(posedge clk) begin
    trig <= table_value;
    trig_delay[1] <= trig;
    for (int s = 2; s <= 4; s++) begin
      trig_delay[s] <= trig_delay[s-1];
    end
  end

  // Rotator: products of yI and yQ with the cosine, then with the sine
  assign y_i = mpk_y[15:0];
  assign y_q = mpk_y[31:16];

  tpcc_mpk_mul #(
    .A_WIDTH(16),
    .B_WIDTH(12)
  ) u_rot_i (
    .clk(clk),
    .a(y_i),
    .b(trig),
    .p(rot_a)
  );

  tpcc_mpk_mul #(
    .A_WIDTH(16),
    .B_WIDTH(12)
  ) u_rot_q (
    .clk(clk),
    .a(y_q),
    .b(trig),
    .p(rot_b)
  );

  always_ff @(posedge clk) begin
    if (!slot_ph) begin
      hold_a <= rot_a;
      hold_b <= rot_b;
    end
  end

  // Received-sample delay line to the residual
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      est_valid <= 1'b0;
      est_ok <= 1'b0;
    end else if (slot_ph) begin
      est_valid <= mpk_valid;
      est_ok <= mpk_valid & mpk_ok;
    end
  end

  if (RX_STAGES > 0) begin : g_rx_line
    logic [RX_STAGES-1:0] line_valid;
    logic [23:0]          line_data [RX_STAGES];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        line_valid <= '0;
      end else if (slot_ph) begin
        line_valid <= RX_STAGES'({line_valid, smp_valid});
      end
    end

    always_ff @(posedge clk) begin
      if (slot_ph) begin
        line_data[0] <= smp_data;
        for (int s = 1; s < RX_STAGES; s++) begin
          line_data[s] <= line_data[s-1];
        end
      end
    end

    assign rx_valid = line_valid[RX_STAGES-1];
    assign rx_data = line_data[RX_STAGES-1];
  end else begin : g_rx_direct
    assign rx_valid = smp_valid;
    assign rx_data = smp_data;
  end

  // Estimate and residual
  // The residual takes the estimate's rounding into its own adder to keep one carry chain in the
  // stage: rx - floor(z / 2^13) = floor((rx 2^13 - z + 2^13 - 1) / 2^13).
  assign rx_i = rx_data[11:0];
  assign rx_q = rx_data[23:12];
  assign est_sum_i = 31'(hold_a) - 31'(rot_b) + 31'(4096);
  assign est_sum_q = 31'(rot_a) + 31'(hold_b) + 31'(4096);
  assign res_sum_i = (31'(rx_i) <<< 13) - 31'(hold_a) + 31'(rot_b) + 31'(4095);
  assign res_sum_q = (31'(rx_q) <<< 13) - 31'(rot_a) - 31'(hold_b) + 31'(4095);
  assign est_full_i = 18'(est_sum_i >>> 13);
  assign est_full_q = 18'(est_sum_q >>> 13);
  assign res_full_i = 18'(res_sum_i >>> 13);
  assign res_full_q = 18'(res_sum_q >>> 13);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
      res_ok <= 1'b0;
      res_fire <= 1'b0;
      est_i <= '0;
      est_q <= '0;
      res_i <= '0;
      res_q <= '0;
      nco_can_tdata <= '0;
      nco_can_tvalid <= 1'b0;
    end else if (slot_ph) begin
      res_valid <= rx_valid;
      res_ok <= rx_valid & est_ok;
      res_fire <= rx_valid & est_ok & loop_on;
      nco_can_tvalid <= rx_valid;
      if (rx_valid) begin
        est_i <= 14'(saturate(est_full_i, 14));
        est_q <= 14'(saturate(est_full_q, 14));
        res_i <= 14'(saturate(res_full_i, 14));
        res_q <= 14'(saturate(res_full_q, 14));
        nco_can_tdata <= {12'(saturate(res_full_q, 12)), 12'(saturate(res_full_i, 12))};
      end
    end else begin
      nco_can_tvalid <= 1'b0;
    end
  end

  // Phase detector
  tpcc_nco_pdet u_pdet (
    .clk(clk),
    .residual_i(res_i),
    .residual_q(res_q),
    .estimate_i(est_i),
    .estimate_q(est_q),
    .detector(detector)
  );

  // Loop filter in phase 0, two slots after the residual
  assign detector_wide = 43'(detector) <<< PD_SHIFT;
  assign prop_step = detector_wide >>> cfg_car_kp;
  assign integ_step = detector_wide >>> cfg_car_ki;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pd_fire <= 1'b0;
      integ <= '0;
      prop <= '0;
      kick <= 1'b0;
    end else if (slot_ph) begin
      pd_fire <= res_fire;
    end else begin
      if (!loop_on) begin
        integ <= '0;
      end else if (pd_fire) begin
        integ <= integ + integ_step[31:0];
      end
      prop <= pd_fire ? prop_step[31:0] : 32'd0;
      kick <= pd_fire;
    end
  end

  assign sts_car_integ = integ;

  // Derotator: products of rI and rQ with the same cosine and sine, delayed to the residual
  tpcc_mpk_mul #(
    .A_WIDTH(14),
    .B_WIDTH(12)
  ) u_der_i (
    .clk(clk),
    .a(res_i),
    .b(trig_delay[4]),
    .p(der_c)
  );

  tpcc_mpk_mul #(
    .A_WIDTH(14),
    .B_WIDTH(12)
  ) u_der_q (
    .clk(clk),
    .a(res_q),
    .b(trig_delay[4]),
    .p(der_d)
  );

  always_ff @(posedge clk) begin
    if (!slot_ph) begin
      hold_c <= der_c;
      hold_d <= der_d;
    end
  end

  // De-rotated residual rd = (hold_c + der_d, hold_d - der_c) / 2^11
  assign rd_sum_i = 28'(hold_c) + 28'(der_d) + 28'(1024);
  assign rd_sum_q = 28'(hold_d) - 28'(der_c) + 28'(1024);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_valid <= 1'b0;
      rd_ok <= 1'b0;
      nco_rd_valid <= 1'b0;
      nco_rd_ok <= 1'b0;
      nco_rd <= '0;
    end else if (slot_ph) begin
      rd_valid <= res_valid;
      rd_ok <= res_ok;
      nco_rd_valid <= rd_valid;
      nco_rd_ok <= rd_ok;
      if (rd_valid) begin
        nco_rd <= {14'(saturate(18'(rd_sum_q >>> 11), 14)), 14'(saturate(18'(rd_sum_i >>> 11), 14))};
      end
    end
  end

  function automatic logic signed [17:0] saturate(input logic signed [17:0] value, input int bits);
    logic signed [17:0] high;
    high = (18'sd1 <<< (bits - 1)) - 18'sd1;
    if (value > high) begin
      return high;
    end
    if (value < -high - 18'sd1) begin
      return -high - 18'sd1;
    end
    return value;
  endfunction

`ifndef SYNTHESIS
  // Carrier loop budget
  // Count loop residuals and phase kicks, and require every residual registered CAR_LOOP_CYCLES - 1
  // or more cycles ago to have kicked the phase. A kick seen in phase 0 moves the phase at the next edge.
  logic [3:0] fire_count;
  logic [3:0] kick_count;
  logic [3:0] fire_history [1:CAR_LOOP_CYCLES-2];
  logic [3:0] kick_total;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fire_count <= '0;
      kick_count <= '0;
      for (int s = 1; s <= CAR_LOOP_CYCLES - 2; s++) begin
        fire_history[s] <= '0;
      end
    end else begin
      fire_count <= fire_count + 4'(!slot_ph && res_fire);
      kick_count <= kick_count + 4'(!slot_ph && kick);
      fire_history[1] <= fire_count;
      for (int s = 2; s <= CAR_LOOP_CYCLES - 2; s++) begin
        fire_history[s] <= fire_history[s-1];
      end
    end
  end

  assign kick_total = kick_count + 4'(!slot_ph && kick);

  assert property (@(posedge clk) disable iff (!rst_n) !kick_total_behind(kick_total, fire_history[CAR_LOOP_CYCLES-2]))
    else $error("carrier loop longer than %0d cycles", CAR_LOOP_CYCLES);

  function automatic logic kick_total_behind(input logic [3:0] kicks, input logic [3:0] fires);
    logic [3:0] difference;
    difference = kicks - fires;
    return difference[3];
  endfunction

  // The received sample meets its own estimate
  assert property (@(posedge clk) disable iff (!rst_n) slot_ph |-> (rx_valid == est_valid))
    else $error("received sample and estimate out of step, RX_SLOTS is wrong");

  // Inputs hold for the whole slot
  assert property (@(posedge clk) disable iff (!rst_n) !slot_ph |=> $stable({mpk_y, mpk_valid, mpk_ok, smp_data, smp_valid}))
    else $error("sample or estimate changed inside a slot");
`endif

endmodule

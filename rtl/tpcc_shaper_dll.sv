// Shaper delay-locked loop

module tpcc_shaper_dll (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               slot_ph,
  input  logic               enable,
  input  logic               enabled,
  input  logic               dll_en,
  input  logic [4:0]         kp,
  input  logic [4:0]         ki,
  input  logic               smp_valid,
  input  logic               sample,
  input  logic               span_full,
  input  logic [27:0]        residual,
  input  logic               residual_ok,
  input  logic [35:0]        weight,
  input  logic signed [7:0]  slope_i,
  input  logic signed [7:0]  slope_q,
  output logic               step_up,
  output logic               step_down,
  output logic [11:0]        mu_next,
  output logic [31:0]        position,
  output logic               step_pulse
);

  localparam int TED_SCALE = 17;
  localparam logic signed [31:0] PEND_MAX = 32'sh7FFFFFFF;
  localparam logic signed [31:0] PEND_MIN = 32'sh80000000;
  localparam logic signed [27:0] INTEG_MAX = 28'sh7FFFFFF;
  localparam logic signed [27:0] INTEG_MIN = 28'sh8000000;

  logic signed [17:0] weight_i;
  logic signed [17:0] weight_q;
  logic [18:0]        size_i;
  logic [18:0]        size_q;
  logic [1:0]         turn;
  logic [1:0]         turn_1;
  logic signed [13:0] rail;
  logic signed [7:0]  rail_slope;
  logic signed [21:0] product;
  logic signed [21:0] product_i;
  logic signed [22:0] error;
  logic               qualified_1;
  logic               qualified_2;
  logic signed [39:0] scaled;
  logic signed [39:0] scaled_p;
  logic signed [39:0] scaled_i;
  logic signed [31:0] delta_p;
  logic signed [27:0] delta_i;
  logic signed [31:0] delta_p_next;
  logic signed [27:0] delta_i_next;

  logic [31:0]        mu;
  logic [15:0]        steps;
  logic signed [27:0] integ;
  logic signed [31:0] pend;
  logic signed [32:0] advance;
  logic signed [33:0] total;
  logic signed [32:0] pend_sum;
  logic signed [28:0] integ_sum;
  logic               consume;
  logic               apply;

  // Find the quarter turn nearest to the phase of the linear weight
  assign weight_i = weight[17:0];
  assign weight_q = weight[35:18];
  assign size_i = weight_i[17] ? 19'(-19'(weight_i)) : 19'(weight_i);
  assign size_q = weight_q[17] ? 19'(-19'(weight_q)) : 19'(weight_q);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      turn <= 2'd0;
      turn_1 <= 2'd0;
    end else if (slot_ph) begin
      if (size_i >= size_q) begin
        turn <= weight_i[17] ? 2'd2 : 2'd0;
      end else begin
        turn <= weight_q[17] ? 2'd3 : 2'd1;
      end
      turn_1 <= turn;
    end
  end

  // Detector products, rotated by the quarter turn, I in phase 0 and Q in phase 1
  assign rail = slot_ph ? residual[27:14] : residual[13:0];
  assign rail_slope = (slot_ph ^ turn[0]) ? slope_q : slope_i;

  tpcc_shaper_mul #(
    .A_WIDTH(14),
    .B_WIDTH(8),
    .B_SIGNED(1'b1),
    .C_WIDTH(1),
    .SHIFT(0),
    .R_WIDTH(22)
  ) u_detector (
    .clk(clk),
    .a(rail),
    .b(rail_slope),
    .c(1'sb0),
    .r(product)
  );

  // Sum the two rails with the signs of the quarter turn
  always_ff @(posedge clk) begin
    if (!slot_ph) begin
      product_i <= product;
    end else begin
      error <= (turn_1 == 2'd1 || turn_1 == 2'd2 ? -23'(product_i) : 23'(product_i))
               + (turn_1[1] ? -23'(product) : 23'(product));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      qualified_1 <= 1'b0;
      qualified_2 <= 1'b0;
    end else if (slot_ph) begin
      qualified_1 <= residual_ok;
      qualified_2 <= qualified_1;
    end
  end

  // Scale the error by the shift gains
  assign scaled = 40'(error) <<< TED_SCALE;
  assign scaled_p = scaled >>> kp;
  assign scaled_i = scaled >>> ki;

  always_comb begin
    if (scaled_p > 40'(PEND_MAX)) begin
      delta_p_next = PEND_MAX;
    end else if (scaled_p < 40'(PEND_MIN)) begin
      delta_p_next = PEND_MIN;
    end else begin
      delta_p_next = scaled_p[31:0];
    end
    if (scaled_i > 40'(INTEG_MAX)) begin
      delta_i_next = INTEG_MAX;
    end else if (scaled_i < 40'(INTEG_MIN)) begin
      delta_i_next = INTEG_MIN;
    end else begin
      delta_i_next = scaled_i[27:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!slot_ph) begin
      delta_p <= delta_p_next;
      delta_i <= delta_i_next;
    end
  end

  // Accumulate the proportional part and the rate
  assign apply = qualified_2 && dll_en && enable;
  assign pend_sum = 33'(pend) + 33'(delta_p);
  assign integ_sum = 29'(integ) + 29'(delta_i);

  // Take the correction only while the span is full, so that a muted reference
  // never coasts away on the rate
  assign consume = smp_valid && enabled && dll_en && span_full;

  // Move the position once per sample by the rate and the pending correction
  assign total = 34'($signed({2'b00, mu})) + 34'(advance);
  assign step_up = total[33:32] == 2'b01;
  assign step_down = total[33];
  assign mu_next = total[31:20];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mu <= '0;
      steps <= '0;
      integ <= '0;
      pend <= '0;
      advance <= '0;
    end else if (!slot_ph) begin
      if (consume) begin
        advance <= 33'(pend) + 33'(integ);
        pend <= '0;
      end else begin
        advance <= '0;
      end
    end else if (!enable) begin
      mu <= '0;
      steps <= '0;
      integ <= '0;
      pend <= '0;
    end else begin
      if (apply) begin
        if (pend_sum > 33'(PEND_MAX)) begin
          pend <= PEND_MAX;
        end else if (pend_sum < 33'(PEND_MIN)) begin
          pend <= PEND_MIN;
        end else begin
          pend <= pend_sum[31:0];
        end
        if (integ_sum > 29'(INTEG_MAX)) begin
          integ <= INTEG_MAX;
        end else if (integ_sum < 29'(INTEG_MIN)) begin
          integ <= INTEG_MIN;
        end else begin
          integ <= integ_sum[27:0];
        end
      end
      if (sample) begin
        mu <= total[31:0];
        steps <= steps + {{15{step_down}}, step_up || step_down};
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_pulse <= 1'b0;
    end else begin
      step_pulse <= slot_ph && sample && (step_up || step_down);
    end
  end

  assign position = {steps, mu[31:16]};

endmodule

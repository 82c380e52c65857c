// Memory-polynomial basis and kernel

module tpcc_mpk #(
  parameter int NTERMS = 8,
  parameter int MPK_SLOTS = 9
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   slot_ph,
  input  logic [27:0]            shp_x,
  input  logic                   shp_x_valid,
  input  logic                   shp_x_ok,
  input  logic [NTERMS*36-1:0]   rls_w,
  input  logic                   rls_w_load,
  output logic [31:0]            mpk_y,
  output logic                   mpk_valid,
  output logic                   mpk_ok,
  output logic [NTERMS*32-1:0]   mpk_phi,
  output logic                   mpk_phi_valid
);

  localparam int LATENCY = 9;
  localparam int ORDERS = NTERMS / 2;
  localparam int KERNEL_STAGE = 6;
  localparam int POWER_SHIFT = 5;
  localparam int TERM_SHIFT [1:4] = '{13, 10, 7, 4};

  if (NTERMS != 6 && NTERMS != 8 && NTERMS != 10) begin : g_nterms_check
    $error("NTERMS must be 6, 8 or 10");
  end

  if (MPK_SLOTS != LATENCY) begin : g_latency_check
    $error("MPK_SLOTS does not match the latency of tpcc_mpk");
  end

  logic [27:0]          x_in;
  logic [LATENCY-1:1]   valid_pipe;
  logic [LATENCY-1:1]   ok_pipe;
  logic [27:0]          x_delay [1:5];
  logic signed [13:0]   square_operand;
  logic signed [27:0]   square;
  logic [26:0]          square_hold;
  logic [28:0]          power_sum;
  logic [15:0]          power;
  logic [15:0]          power_delay;
  logic signed [16:0]   product_a;
  logic signed [16:0]   product_b;
  logic signed [16:0]   product;
  logic [15:0]          product_hold;
  logic [15:0]          gain_early [1:2];
  logic [15:0]          gain [1:ORDERS-1];
  logic signed [13:0]   term_operand;
  logic signed [13:0]   linear_delay [1:2];
  logic signed [15:0]   term [ORDERS];
  logic signed [15:0]   previous_early [ORDERS];
  logic signed [15:0]   previous [ORDERS];
  logic [NTERMS*16-1:0] kernel_terms;
  logic [NTERMS*36-1:0] active;
  logic [31:0]          kernel_y;
  logic signed [15:0]   term_delay [ORDERS][1:5];

  // Zero a reference that is not ok
  assign x_in = (shp_x_valid && shp_x_ok) ? shp_x : '0;

  // Valid and ok of each slot stage
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_pipe <= '0;
      ok_pipe <= '0;
    end else if (slot_ph) begin
      valid_pipe <= {valid_pipe[LATENCY-2:1], shp_x_valid};
      ok_pipe <= {ok_pipe[LATENCY-2:1], shp_x_valid & shp_x_ok};
    end
  end

  // Reference delay to the term multipliers
  always_ff @(posedge clk) begin
    if (slot_ph) begin
      x_delay[1] <= x_in;
      for (int s = 2; s <= 5; s++) begin
        x_delay[s] <= x_delay[s-1];
      end
    end
  end

  // Squares: I in phase 0, Q in phase 1
  assign square_operand = slot_ph ? x_in[27:14] : x_in[13:0];

  tpcc_mpk_mul #(
    .A_WIDTH(14),
    .B_WIDTH(14)
  ) u_square (
    .clk(clk),
    .a(square_operand),
    .b(square_operand),
    .p(square)
  );

  always_ff @(posedge clk) begin
    if (!slot_ph) begin
      square_hold <= square[26:0];
    end
  end

  // Power a1 = |x|^2 rounded to 16 bits, saturated
  assign power_sum = 29'(square_hold) + 29'(square[26:0]) + 29'(1 << (POWER_SHIFT - 1));

  always_ff @(posedge clk) begin
    if (slot_ph) begin
      power <= (|power_sum[28:POWER_SHIFT+16]) ? 16'hFFFF : power_sum[POWER_SHIFT+15:POWER_SHIFT];
      power_delay <= power;
    end
  end

  // Higher powers: a1 * a1 in phase 0, a2 * a1 in phase 1
  assign product_a = slot_ph ? $signed({1'b0, product_hold}) : $signed({1'b0, power});
  assign product_b = slot_ph ? $signed({1'b0, power_delay}) : $signed({1'b0, power});

  tpcc_mpk_mul #(
    .A_WIDTH(17),
    .B_WIDTH(17),
    .SHIFT(16),
    .OUT_WIDTH(17)
  ) u_power (
    .clk(clk),
    .a(product_a),
    .b(product_b),
    .p(product)
  );

  always_ff @(posedge clk) begin
    if (!slot_ph) begin
      product_hold <= product[15:0];
    end
  end

  // Gains of orders 3 and 5, delayed to the term multipliers
  always_ff @(posedge clk) begin
    if (slot_ph) begin
      gain_early[1] <= power_delay;
      gain_early[2] <= product_hold;
      gain[1] <= gain_early[1];
      gain[2] <= gain_early[2];
    end
  end

  // Gain of order 7 leaves the power multiplier in phase 1
  if (ORDERS > 3) begin : g_order7
    always_ff @(posedge clk) begin
      if (slot_ph) begin
        gain[3] <= product[15:0];
      end
    end
  end

  // Order 9 needs a2 * a2 in phase 1 on a second multiplier
  if (ORDERS > 4) begin : g_order9
    logic signed [16:0] square_power;
    logic signed [16:0] fourth;

    assign square_power = $signed({1'b0, product_hold});

    tpcc_mpk_mul #(
      .A_WIDTH(17),
      .B_WIDTH(17),
      .SHIFT(16),
      .OUT_WIDTH(17)
    ) u_fourth (
      .clk(clk),
      .a(square_power),
      .b(square_power),
      .p(fourth)
    );

    always_ff @(posedge clk) begin
      if (slot_ph) begin
        gain[4] <= fourth[15:0];
      end
    end
  end

  // Terms: I in phase 0, Q in phase 1
  assign term_operand = slot_ph ? x_delay[5][27:14] : x_delay[5][13:0];

  always_ff @(posedge clk) begin
    linear_delay[1] <= term_operand;
    linear_delay[2] <= linear_delay[1];
  end

  assign term[0] = 16'(linear_delay[2]);

  for (genvar m = 1; m < ORDERS; m++) begin : g_order
    logic signed [16:0] gain_operand;

    assign gain_operand = $signed({1'b0, gain[m]});

    tpcc_mpk_mul #(
      .A_WIDTH(17),
      .B_WIDTH(14),
      .SHIFT(TERM_SHIFT[m]),
      .OUT_WIDTH(16)
    ) u_term (
      .clk(clk),
      .a(gain_operand),
      .b(term_operand),
      .p(term[m])
    );
  end

  // Terms of the previous valid sample for the second memory tap
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int m = 0; m < ORDERS; m++) begin
        previous_early[m] <= '0;
        previous[m] <= '0;
      end
    end else if (valid_pipe[KERNEL_STAGE]) begin
      for (int m = 0; m < ORDERS; m++) begin
        previous_early[m] <= term[m];
        previous[m] <= previous_early[m];
      end
    end
  end

  always_comb begin
    for (int m = 0; m < ORDERS; m++) begin
      kernel_terms[16*m +: 16] = term[m];
      kernel_terms[16*(m+ORDERS) +: 16] = previous[m];
    end
  end

  // Active weight bank, loaded at a slot edge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= '0;
    end else if (rls_w_load) begin
      active <= rls_w;
    end
  end

  tpcc_mpk_kernel #(
    .NTERMS(NTERMS)
  ) u_kernel (
    .clk(clk),
    .slot_ph(slot_ph),
    .weights(active),
    .terms(kernel_terms),
    .y(kernel_y)
  );

  // Delay the terms to the output slot
  always_ff @(posedge clk) begin
    for (int m = 0; m < ORDERS; m++) begin
      term_delay[m][1] <= term[m];
      for (int s = 2; s <= 5; s++) begin
        term_delay[m][s] <= term_delay[m][s-1];
      end
    end
  end

  // Outputs
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mpk_valid <= 1'b0;
      mpk_ok <= 1'b0;
      mpk_y <= '0;
      mpk_phi <= '0;
    end else if (slot_ph) begin
      mpk_valid <= valid_pipe[LATENCY-1];
      mpk_ok <= ok_pipe[LATENCY-1];
      if (valid_pipe[LATENCY-1]) begin
        mpk_y <= ok_pipe[LATENCY-1] ? kernel_y : '0;
        for (int m = 0; m < ORDERS; m++) begin
          mpk_phi[32*m +: 32] <= {term_delay[m][4], term_delay[m][5]};
          mpk_phi[32*(m+ORDERS) +: 32] <= mpk_phi[32*m +: 32];
        end
      end
    end
  end

  assign mpk_phi_valid = mpk_valid;

`ifndef SYNTHESIS
  // Weights switch between samples only
  assert property (@(posedge clk) disable iff (!rst_n) rls_w_load |-> slot_ph)
    else $error("rls_w_load in slot phase 0 would split a sample between two weight sets");

  // Inputs hold for the whole slot
  assert property (@(posedge clk) disable iff (!rst_n) !slot_ph |=> $stable({shp_x, shp_x_valid, shp_x_ok}))
    else $error("shp_x changed inside a slot");
`endif

endmodule

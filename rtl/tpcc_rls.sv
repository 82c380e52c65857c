// RLS engine

module tpcc_rls #(
  parameter int NTERMS = 8,
  parameter int RD_LAG = 4,
  parameter int W2R_SLOTS = 11
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   slot_ph,
  input  logic                   cfg_enable,
  input  logic                   cfg_rls_en,
  input  logic                   cfg_p_reset,
  input  logic [15:0]            cfg_rls_interval,
  input  logic [3:0]             cfg_rls_lambda,
  input  logic [3:0]             cfg_rls_pinit,
  input  logic [NTERMS*32-1:0]   mpk_phi,
  input  logic                   mpk_phi_valid,
  input  logic                   mpk_ok,
  input  logic [27:0]            nco_rd,
  input  logic                   nco_rd_valid,
  input  logic                   nco_rd_ok,
  output logic [NTERMS*36-1:0]   rls_w,
  output logic                   rls_w_load,
  output logic [NTERMS*36-1:0]   sts_weights,
  output logic [31:0]            sts_rls_count,
  output logic                   sts_pguard
);

  // Schedule: engine cycles from the first micro-instruction to the commit
  localparam int TRIANGLE = NTERMS * (NTERMS + 1) / 2;
  localparam int COMMIT_CYCLE = NTERMS * NTERMS + 3 * NTERMS + TRIANGLE + 51;
  localparam int ENG_SLOTS = (COMMIT_CYCLE + 5) / 2;
  localparam int MIN_INTERVAL = ENG_SLOTS + W2R_SLOTS + 1;

  // Number formats
  localparam int Q_TOP = 26;
  localparam int P_ONE = 26;
  localparam int P_UNIT = 38;
  localparam int W_FRAC = 4;
  localparam int W_BITS = 18 + W_FRAC;

  // Micro-instruction kinds
  localparam logic [3:0] K_IDLE = 4'd0;
  localparam logic [3:0] K_PI = 4'd1;
  localparam logic [3:0] K_S = 4'd2;
  localparam logic [3:0] K_WAIT = 4'd3;
  localparam logic [3:0] K_D = 4'd4;
  localparam logic [3:0] K_DIV = 4'd5;
  localparam logic [3:0] K_CM = 4'd6;
  localparam logic [3:0] K_G = 4'd7;
  localparam logic [3:0] K_K = 4'd8;
  localparam logic [3:0] K_W = 4'd9;
  localparam logic [3:0] K_Q = 4'd10;
  localparam logic [3:0] K_DONE = 4'd11;
  localparam logic [3:0] K_CLR = 4'd12;
  localparam logic [3:0] K_DN = 4'd13;

  localparam logic [4:0] IDLE_ADDR = 5'd17;
  localparam logic [4:0] CLR_ADDR = 5'd18;

  // Saturation width codes of the multiply-accumulate
  localparam logic [1:0] SAT24 = 2'd0;
  localparam logic [1:0] SAT28 = 2'd1;
  localparam logic [1:0] SAT32 = 2'd2;

  localparam int LAST = NTERMS - 1;
  localparam int IW = $clog2(NTERMS);
  localparam int HW = $clog2(NTERMS - 1);

  if (NTERMS != 6 && NTERMS != 8 && NTERMS != 10) begin : g_nterms_check
    $error("NTERMS must be 6, 8 or 10");
  end

  if (RD_LAG < 1 || RD_LAG > W2R_SLOTS) begin : g_lag_check
    $error("RD_LAG must be at least 1 and at most W2R_SLOTS");
  end

  // Microcode ROM: kind and wait count
  function automatic logic [9:0] microcode(input logic [4:0] address);
    case (address)
      5'd0: microcode = {K_PI, 6'd0};
      5'd1: microcode = {K_S, 6'd0};
      5'd2: microcode = {K_WAIT, 6'd5};
      5'd3: microcode = {K_D, 6'd0};
      5'd4: microcode = {K_WAIT, 6'd4};
      5'd5: microcode = {K_DN, 6'd0};
      5'd6: microcode = {K_WAIT, 6'd5};
      5'd7: microcode = {K_DIV, 6'd0};
      5'd8: microcode = {K_CM, 6'd0};
      5'd9: microcode = {K_WAIT, 6'd22};
      5'd10: microcode = {K_G, 6'd0};
      5'd11: microcode = {K_WAIT, 6'd5};
      5'd12: microcode = {K_K, 6'd0};
      5'd13: microcode = {K_W, 6'd0};
      5'd14: microcode = {K_Q, 6'd0};
      5'd15: microcode = {K_WAIT, 6'd5};
      5'd16: microcode = {K_DONE, 6'd0};
      5'd18: microcode = {K_CLR, 6'd0};
      default: microcode = {K_IDLE, 6'd0};
    endcase
  endfunction

  // 1/lambda with 22 fraction bits is a one every L bits, so each value is a constant
  function automatic logic [22:0] lambda_inverse(input logic [3:0] shift);
    case (shift)
      4'd4: lambda_inverse = 23'h444444;
      4'd5: lambda_inverse = 23'h421084;
      4'd6: lambda_inverse = 23'h410410;
      4'd7: lambda_inverse = 23'h408102;
      4'd8: lambda_inverse = 23'h404040;
      4'd9: lambda_inverse = 23'h402010;
      4'd10: lambda_inverse = 23'h401004;
      4'd11: lambda_inverse = 23'h400801;
      default: lambda_inverse = 23'h400400;
    endcase
  endfunction

  function automatic logic [5:0] top_bit(input logic [59:0] value);
    top_bit = '0;
    for (int position = 0; position < 60; position++) begin
      if (value[position]) begin
        top_bit = 6'(position);
      end
    end
  endfunction

  // Capture state
  logic [15:0]        count;
  logic [15:0]        interval;
  logic               running;
  logic               waiting;
  logic [7:0]         wait_slots;
  logic               busy;
  logic               pending;
  logic               armed;
  logic               shadow_load;
  logic               start;
  logic               capture;
  logic               commit;
  logic               guard_event;
  logic               busy_mid;
  logic               waiting_mid;
  logic               residual_due;
  logic [14:0]        phi_spread;
  logic [3:0]         phi_top;
  logic [3:0]         phi_top_next;
  logic signed [13:0] e_re;
  logic signed [13:0] e_im;
  logic [3:0]         lam;
  logic [31:0]        updates;

  // Sequencer
  logic [4:0]         upc;
  logic [3:0]         kind;
  logic [5:0]         wait_count;
  logic [3:0]         i_index;
  logic [3:0]         j_index;
  logic [5:0]         step;
  logic               final_step;

  // Engine registers
  logic [55:0]        vector [NTERMS];
  logic [55:0]        vector_d [NTERMS];
  logic [NTERMS-1:0]  vector_en;
  logic [IW-1:0]      vector_index;
  logic signed [27:0] vector_re;
  logic signed [27:0] vector_im;
  logic [47:0]        pi [NTERMS];
  logic [NTERMS-1:0]  pi_en;
  logic [IW-1:0]      pi_index;
  logic signed [23:0] pi_re;
  logic signed [23:0] pi_im;
  logic [2*W_BITS-1:0] weight [NTERMS];
  logic [2*W_BITS-1:0] weight_d;
  logic [NTERMS-1:0]  weight_en;
  logic signed [W_BITS-1:0] weight_re;
  logic signed [W_BITS-1:0] weight_im;
  logic [27:0]        diag [NTERMS];
  logic [27:0]        diag_d;
  logic [NTERMS-1:0]  diag_en;
  logic signed [23:0] quad;
  logic signed [27:0] gain_scale;
  logic [22:0]        scale;
  logic [22:0]        scale_next;
  logic               scale_halve;
  logic [7:0]         pexp;
  logic signed [9:0]  pexp_sum;
  logic [7:0]         pexp_next;
  logic signed [27:0] largest;
  logic [1:0]         lift;
  logic               diag_bad;
  logic               xd_bad;
  logic               d_bad;
  logic               shift_bad;
  logic signed [59:0] lambda_term;
  logic [5:0]         d_top;
  logic [23:0]        divisor;
  logic [22:0]        recip;
  logic               div_start;
  logic [5:0]         shift_w;
  logic [5:0]         shift_q;
  logic [5:0]         pi_shift;
  logic [5:0]         s_shift;
  logic               guard;

  // Multiply-accumulate ports
  logic               issue;
  logic signed [27:0] a_re;
  logic signed [27:0] a_im;
  logic signed [23:0] b_re;
  logic signed [23:0] b_im;
  logic               conj_a;
  logic               conj_b;
  logic               chain_first;
  logic               chain_last;
  logic               use_extra;
  logic [5:0]         mac_shift;
  logic [1:0]         mac_width;
  logic signed [59:0] acc_re;
  logic signed [31:0] res_re;
  logic signed [31:0] res_im;

  // Operation tags, stages 1 to 5
  logic [5:1]         tag_valid;
  logic [3:0]         tag_kind [1:5];
  logic [3:0]         tag_i [1:5];
  logic [3:0]         tag_j [1:5];
  logic [5:1]         tag_last;

  // Matrix bank
  logic signed [27:0] head_re [NTERMS-1];
  logic signed [27:0] head_im [NTERMS-1];
  logic [NTERMS-2:0]  rotate;
  logic signed [27:0] tail_re [NTERMS-1];
  logic signed [27:0] tail_im [NTERMS-1];
  logic [3:0]         head_select;
  logic [IW-1:0]      diag_select;
  logic signed [27:0] selected_re;
  logic signed [27:0] selected_im;
  logic signed [27:0] selected_diag;
  logic               write_row;
  logic               write_diag;
  logic signed [27:0] updated_re;
  logic signed [27:0] updated_im;
  logic signed [27:0] updated_diag;
  logic               clearing;

  // Shadow bank
  logic               shadow_clk;
  logic [NTERMS*36-1:0] shadow;

  assign running = cfg_enable & cfg_rls_en;
  assign interval = (cfg_rls_interval < 16'(MIN_INTERVAL)) ? 16'(MIN_INTERVAL) : cfg_rls_interval;

  // Block exponent of an incoming basis vector
  always_comb begin
    phi_spread = '0;
    for (int term = 0; term < NTERMS; term++) begin
      phi_spread |= mpk_phi[32*term +: 15] ^ {15{mpk_phi[32*term + 15]}};
      phi_spread |= mpk_phi[32*term + 16 +: 15] ^ {15{mpk_phi[32*term + 31]}};
    end
    phi_top_next = '0;
    for (int position = 0; position < 15; position++) begin
      if (phi_spread[position]) begin
        phi_top_next = 4'(position);
      end
    end
  end

  // Outcome of the update in flight, then the residual, then the count
  assign commit = busy & (kind == K_DONE) & ~cfg_p_reset;
  assign guard_event = busy & (kind == K_DIV) & guard & ~cfg_p_reset;
  assign busy_mid = busy & ~commit & ~guard_event;
  assign residual_due = slot_ph & waiting & (wait_slots <= 8'd1);
  assign start = ~cfg_p_reset & residual_due & running & nco_rd_valid & nco_rd_ok & ~busy_mid;
  assign waiting_mid = waiting & ~(slot_ph & (residual_due | ~running));
  assign capture = ~cfg_p_reset & slot_ph & running & mpk_phi_valid & mpk_ok & (count + 16'd1 >= interval) &
                   ~waiting_mid & ~(busy_mid | start);
  assign shadow_load = pending & slot_ph;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
      waiting <= 1'b0;
      wait_slots <= '0;
      busy <= 1'b0;
      pending <= 1'b0;
      armed <= 1'b0;
      rls_w_load <= 1'b0;
      sts_pguard <= 1'b0;
      updates <= '0;
    end else begin
      armed <= shadow_load;
      rls_w_load <= armed;
      sts_pguard <= guard_event;
      if (commit) begin
        updates <= updates + 32'd1;
      end

      if (cfg_p_reset | commit) begin
        pending <= 1'b1;
      end else if (shadow_load) begin
        pending <= 1'b0;
      end

      if (cfg_p_reset) begin
        count <= '0;
        waiting <= 1'b0;
        busy <= 1'b0;
      end else begin
        busy <= busy_mid | start;

        if (capture) begin
          waiting <= 1'b1;
          wait_slots <= 8'(RD_LAG);
        end else begin
          waiting <= waiting_mid;
          if (slot_ph & waiting & ~residual_due) begin
            wait_slots <= wait_slots - 8'd1;
          end
        end

        if (slot_ph) begin
          if (!running) begin
            count <= '0;
          end else if (mpk_phi_valid & mpk_ok) begin
            if (count + 16'd1 >= interval) begin
              count <= '0;
            end else begin
              count <= count + 16'd1;
            end
          end
        end
      end
    end
  end

  // Captured sample
  always_ff @(posedge clk) begin
    if (capture) begin
      phi_top <= phi_top_next;
    end
    if (start) begin
      e_re <= nco_rd[13:0];
      e_im <= nco_rd[27:14];
      lam <= (cfg_rls_lambda < 4'd4) ? 4'd4 : (cfg_rls_lambda > 4'd12) ? 4'd12 : cfg_rls_lambda;
    end
  end

  // Sequencer
  assign {kind, wait_count} = microcode(upc);
  assign clearing = (kind == K_CLR);

  always_comb begin
    case (kind)
      K_PI, K_Q: final_step = (i_index == 4'(LAST)) && (j_index == 4'(LAST));
      K_S, K_K, K_W: final_step = (i_index == 4'(LAST));
      K_WAIT: final_step = (step == wait_count - 6'd1);
      K_CLR: final_step = (step == 6'(NTERMS - 2));
      K_IDLE: final_step = 1'b0;
      default: final_step = 1'b1;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      upc <= CLR_ADDR;
      i_index <= '0;
      j_index <= '0;
      step <= '0;
    end else if (cfg_p_reset || guard_event) begin
      upc <= CLR_ADDR;
      i_index <= '0;
      j_index <= '0;
      step <= '0;
    end else if (start) begin
      upc <= '0;
      i_index <= '0;
      j_index <= '0;
      step <= '0;
    end else if (final_step) begin
      upc <= (kind == K_DONE || kind == K_CLR) ? IDLE_ADDR : upc + 5'd1;
      i_index <= '0;
      j_index <= '0;
      step <= '0;
    end else begin
      case (kind)
        K_PI: begin
          if (j_index == 4'(LAST)) begin
            i_index <= i_index + 4'd1;
            j_index <= '0;
          end else begin
            j_index <= j_index + 4'd1;
          end
        end
        K_Q: begin
          if (j_index == 4'(LAST)) begin
            i_index <= i_index + 4'd1;
            j_index <= i_index + 4'd1;
          end else begin
            j_index <= j_index + 4'd1;
          end
        end
        K_S, K_K, K_W: i_index <= i_index + 4'd1;
        K_IDLE: ;
        default: step <= step + 6'd1;
      endcase
    end
  end

  // Operand selection
  assign head_select = (kind == K_PI) ? ((j_index < i_index) ? j_index : i_index) : tag_i[5];
  assign diag_select = (kind == K_PI) ? i_index[IW-1:0] : tag_i[5][IW-1:0];
  assign selected_re = (head_select < 4'(NTERMS - 1)) ? head_re[head_select[HW-1:0]] : '0;
  assign selected_im = (head_select < 4'(NTERMS - 1)) ? head_im[head_select[HW-1:0]] : '0;
  assign selected_diag = diag[diag_select];
  assign vector_index = (kind == K_PI) ? j_index[IW-1:0] : i_index[IW-1:0];
  assign vector_re = vector[vector_index][27:0];
  assign vector_im = vector[vector_index][55:28];
  assign pi_index = (kind == K_Q) ? j_index[IW-1:0] : i_index[IW-1:0];
  assign pi_re = pi[pi_index][23:0];
  assign pi_im = pi[pi_index][47:24];
  assign pi_shift = 6'd6 + 6'(phi_top);
  assign s_shift = 6'd4 + 6'(phi_top);

  always_comb begin
    issue = 1'b1;
    a_re = '0;
    a_im = '0;
    b_re = '0;
    b_im = '0;
    conj_a = 1'b0;
    conj_b = 1'b0;
    chain_first = 1'b1;
    chain_last = 1'b1;
    use_extra = 1'b0;
    mac_shift = '0;
    mac_width = SAT28;
    case (kind)
      K_PI: begin
        if (j_index == i_index) begin
          a_re = selected_diag;
        end else begin
          a_re = selected_re;
          a_im = selected_im;
          conj_a = (j_index < i_index);
        end
        b_re = vector_re[23:0];
        b_im = vector_im[23:0];
        conj_b = 1'b1;
        chain_first = (j_index == 4'd0);
        chain_last = (j_index == 4'(LAST));
        mac_shift = pi_shift;
        mac_width = SAT24;
      end
      K_S: begin
        a_re = 28'(pi_re);
        a_im = 28'(pi_im);
        b_re = vector_re[23:0];
        b_im = vector_im[23:0];
        chain_first = (i_index == 4'd0);
        chain_last = (i_index == 4'(LAST));
        mac_shift = s_shift;
        mac_width = SAT24;
      end
      K_D: begin
        a_re = 28'(scale);
        b_re = quad;
        use_extra = 1'b1;
      end
      K_DN: begin
        chain_first = 1'b0;
        mac_shift = d_top - 6'd23;
      end
      K_CM: begin
        a_re = 28'(scale);
        b_re = 24'(lambda_inverse(lam));
        mac_shift = 6'd22;
      end
      K_G: begin
        a_re = 28'(recip);
        b_re = 24'(scale);
        mac_shift = 6'd18;
      end
      K_K: begin
        a_re = gain_scale;
        b_re = pi_re;
        b_im = pi_im;
        mac_shift = 6'd23;
      end
      K_W: begin
        a_re = vector_re;
        a_im = vector_im;
        b_re = 24'(e_re);
        b_im = 24'(e_im);
        mac_shift = shift_w;
        mac_width = SAT32;
      end
      K_Q: begin
        a_re = vector_re;
        a_im = vector_im;
        b_re = pi_re;
        b_im = pi_im;
        conj_b = 1'b1;
        mac_shift = shift_q;
        mac_width = SAT32;
      end
      default: issue = 1'b0;
    endcase
  end

  tpcc_rls_mac u_mac (
    .clk       (clk),
    .rst_n     (rst_n),
    .kill      (cfg_p_reset),
    .issue     (issue),
    .a_re      (a_re),
    .a_im      (a_im),
    .b_re      (b_re),
    .b_im      (b_im),
    .conj_a    (conj_a),
    .conj_b    (conj_b),
    .first     (chain_first),
    .use_extra (use_extra),
    .shift     (mac_shift),
    .width     (mac_width),
    .extra     (lambda_term),
    .acc_re    (acc_re),
    .res_re    (res_re),
    .res_im    (res_im)
  );

  // Tags follow each operation to its write stage
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_valid <= '0;
    end else if (cfg_p_reset) begin
      tag_valid <= '0;
    end else begin
      tag_valid <= {tag_valid[4:1], issue};
    end
  end

  always_ff @(posedge clk) begin
    tag_kind[1] <= kind;
    tag_i[1] <= i_index;
    tag_j[1] <= j_index;
    tag_last <= {tag_last[4:1], chain_last};
    for (int stage = 2; stage <= 5; stage++) begin
      tag_kind[stage] <= tag_kind[stage-1];
      tag_i[stage] <= tag_i[stage-1];
      tag_j[stage] <= tag_j[stage-1];
    end
  end

  // Denominator constant lambda * 2^xd, a run of L ones ending below bit xd
  always_ff @(posedge clk) begin
    logic signed [9:0] xd;
    xd = $signed({2'b00, pexp}) + 10'sd12 - $signed({5'd0, phi_top, 1'b0});
    xd_bad <= (xd < $signed({6'd0, lam})) || (xd > 10'sd57);
    for (int position = 0; position < 60; position++) begin
      lambda_term[position] <= (10'(position) < xd) && (10'(position) >= xd - $signed({6'd0, lam}));
    end
  end

  // Denominator: sign and top bit, then the update shifts; the normalizing shift runs in the accumulator
  always_ff @(posedge clk) begin
    logic signed [7:0] exponent_w;
    logic signed [7:0] exponent_q;
    if (tag_valid[4] && tag_kind[4] == K_D) begin
      d_bad <= acc_re[59] || (acc_re == '0);
      d_top <= top_bit(acc_re);
    end
    if (tag_valid[5] && tag_kind[5] == K_D) begin
      exponent_w = $signed({2'b00, d_top}) + $signed({4'd0, phi_top}) - 8'(30 + W_FRAC);
      exponent_q = $signed({2'b00, d_top}) - 8'sd21 - $signed({6'd0, lift});
      shift_w <= exponent_w[5:0];
      shift_q <= exponent_q[5:0];
      shift_bad <= (d_top < 6'd23) || (exponent_w < 0) || (exponent_w > 59) || (exponent_q < 0) || (exponent_q > 59);
    end
    if (tag_valid[5] && tag_kind[5] == K_DN) begin
      divisor <= res_re[23:0];
    end
  end

  assign guard = diag_bad | xd_bad | d_bad | shift_bad;
  assign div_start = busy & (kind == K_DIV) & ~guard;

  tpcc_rls_div u_div (
    .clk      (clk),
    .start    (div_start),
    .divisor  (divisor),
    .quotient (recip)
  );

  // Largest diagonal entry and the diagonal guard
  always_ff @(posedge clk) begin
    if (start) begin
      largest <= '0;
      diag_bad <= 1'b0;
    end else if (kind == K_PI && i_index == j_index) begin
      if (selected_diag > largest) begin
        largest <= selected_diag;
      end
      if (selected_diag <= 0) begin
        diag_bad <= 1'b1;
      end
    end
  end

  always_comb begin
    logic [5:0] top;
    top = top_bit(60'(largest));
    if (largest <= 0 || top <= 6'(Q_TOP - 3)) begin
      lift = 2'd3;
    end else begin
      lift = 2'(Q_TOP - int'(top));
    end
  end

  // Write stage
  assign write_row = tag_valid[5] && tag_kind[5] == K_Q && tag_i[5] != tag_j[5];
  assign write_diag = tag_valid[5] && tag_kind[5] == K_Q && tag_i[5] == tag_j[5];
  assign updated_re = limit28((33'(selected_re) <<< lift) - 33'(res_re));
  assign updated_im = limit28((33'(selected_im) <<< lift) - 33'(res_im));
  assign updated_diag = limit28((33'(selected_diag) <<< lift) - 33'(res_re));

  always_ff @(posedge clk) begin
    if (tag_valid[5]) begin
      case (tag_kind[5])
        K_S: begin
          if (tag_last[5]) begin
            quad <= res_re[23:0];
          end
        end
        K_CM: begin
          scale_halve <= res_re[23];
          scale_next <= res_re[23] ? 23'((res_re[23:0] + 24'd1) >> 1) : res_re[22:0];
        end
        K_G: gain_scale <= res_re[27:0];
        default: ;
      endcase
    end
  end

  // Gated register files: one word per term
  assign weight_re = weight[tag_i[5][IW-1:0]][W_BITS-1:0];
  assign weight_im = weight[tag_i[5][IW-1:0]][2*W_BITS-1:W_BITS];
  assign weight_d = cfg_p_reset ? '0 : {limit_weight(33'(weight_im) + 33'(res_im)), limit_weight(33'(weight_re) + 33'(res_re))};
  assign diag_d = (cfg_p_reset || guard_event) ? (28'd1 << P_ONE) : updated_diag;

  for (genvar term = 0; term < NTERMS; term++) begin : g_term
    logic here;

    assign here = tag_valid[5] && tag_i[5] == 4'(term);
    assign vector_en[term] = capture || (here && tag_kind[5] == K_K);
    assign vector_d[term] = capture ? {28'(signed'(mpk_phi[32*term + 16 +: 16])), 28'(signed'(mpk_phi[32*term +: 16]))}
                                    : {res_im[27:0], res_re[27:0]};
    assign pi_en[term] = here && tag_kind[5] == K_PI && tag_last[5];
    assign weight_en[term] = cfg_p_reset || (here && tag_kind[5] == K_W);
    assign diag_en[term] = cfg_p_reset || guard_event || (write_diag && tag_i[5] == 4'(term));

    // The captured basis vector and, once it is spent, the gain vector share one word
    tpcc_rls_word #(.WIDTH(56)) u_vector (
      .clk (clk), .rst_n (rst_n), .scan_en (scan_en), .enable (vector_en[term]), .d (vector_d[term]), .q (vector[term])
    );

    tpcc_rls_word #(.WIDTH(48)) u_pi (
      .clk (clk), .rst_n (rst_n), .scan_en (scan_en), .enable (pi_en[term]), .d ({res_im[23:0], res_re[23:0]}),
      .q (pi[term])
    );

    tpcc_rls_word #(.WIDTH(2 * W_BITS), .HAS_RESET(1'b1)) u_weight (
      .clk (clk), .rst_n (rst_n), .scan_en (scan_en), .enable (weight_en[term]), .d (weight_d), .q (weight[term])
    );

    tpcc_rls_word #(.WIDTH(28), .HAS_RESET(1'b1), .RESET_VALUE(28'd1 << P_ONE)) u_diag (
      .clk (clk), .rst_n (rst_n), .scan_en (scan_en), .enable (diag_en[term]), .d (diag_d), .q (diag[term])
    );
  end

  // Scale and exponent of P
  always_comb begin
    pexp_sum = $signed({2'b00, pexp}) + $signed({8'd0, lift}) - $signed({9'd0, scale_halve});
    pexp_next = (pexp_sum < 0) ? 8'd0 : (pexp_sum > 10'sd255) ? 8'd255 : pexp_sum[7:0];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scale <= 23'd1 << 22;
      pexp <= 8'(P_UNIT);
    end else if (cfg_p_reset || guard_event) begin
      scale <= 23'd1 << 22;
      pexp <= 8'(P_UNIT) + 8'(cfg_rls_pinit);
    end else if (commit) begin
      scale <= scale_next;
      pexp <= pexp_next;
    end
  end

  // Matrix bank rows: row r holds P(r, r+1) to P(r, NTERMS-1)
  for (genvar row = 0; row < NTERMS - 1; row++) begin : g_row
    assign rotate[row] = clearing ||
                         (kind == K_PI && j_index < i_index && j_index == 4'(row)) ||
                         (kind == K_PI && j_index > i_index && i_index == 4'(row)) ||
                         (write_row && tag_i[5] == 4'(row));
    assign tail_re[row] = clearing ? '0 : (write_row && tag_i[5] == 4'(row)) ? updated_re : head_re[row];
    assign tail_im[row] = clearing ? '0 : (write_row && tag_i[5] == 4'(row)) ? updated_im : head_im[row];

    tpcc_rls_row #(
      .LENGTH (NTERMS - 1 - row)
    ) u_row (
      .clk     (clk),
      .scan_en (scan_en),
      .rotate  (rotate[row]),
      .tail_re (tail_re[row]),
      .tail_im (tail_im[row]),
      .head_re (head_re[row]),
      .head_im (head_im[row])
    );
  end

  // Kernel shadow bank
  tpcc_clkgate u_shadow_gate (
    .clk         (clk),
    .enable      (shadow_load | ~rst_n),
    .test_enable (scan_en),
    .gclk        (shadow_clk)
  );

  always_ff @(posedge shadow_clk or negedge rst_n) begin
    if (!rst_n) begin
      shadow <= '0;
    end else begin
      for (int term = 0; term < NTERMS; term++) begin
        shadow[36*term +: 18] <= weight[term][W_BITS-1:W_FRAC];
        shadow[36*term + 18 +: 18] <= weight[term][2*W_BITS-1:W_BITS+W_FRAC];
      end
    end
  end

  assign rls_w = shadow;
  assign sts_weights = shadow;
  assign sts_rls_count = updates;

  function automatic logic signed [27:0] limit28(input logic signed [32:0] value);
    if (value > 33'sd134217727) begin
      return 28'sd134217727;
    end else if (value < -33'sd134217728) begin
      return -28'sd134217728;
    end else begin
      return value[27:0];
    end
  endfunction

  function automatic logic signed [W_BITS-1:0] limit_weight(input logic signed [32:0] value);
    localparam logic signed [32:0] HIGH = (33'sd1 <<< (W_BITS - 1)) - 33'sd1;
    if (value > HIGH) begin
      return HIGH[W_BITS-1:0];
    end else if (value < -HIGH - 33'sd1) begin
      return W_BITS'(-HIGH - 33'sd1);
    end else begin
      return value[W_BITS-1:0];
    end
  endfunction

endmodule

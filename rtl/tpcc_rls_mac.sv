// RLS engine complex multiply-accumulate

module tpcc_rls_mac (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               kill,
  input  logic               issue,
  input  logic signed [27:0] a_re,
  input  logic signed [27:0] a_im,
  input  logic signed [23:0] b_re,
  input  logic signed [23:0] b_im,
  input  logic               conj_a,
  input  logic               conj_b,
  input  logic               first,
  input  logic               use_extra,
  input  logic [5:0]         shift,
  input  logic [1:0]         width,
  input  logic signed [59:0] extra,
  output logic signed [59:0] acc_re,
  output logic signed [31:0] res_re,
  output logic signed [31:0] res_im
);

  localparam int STAGES = 4;

  logic signed [27:0] op_a_re;
  logic signed [27:0] op_a_im;
  logic signed [23:0] op_b_re;
  logic signed [23:0] op_b_im;
  logic [STAGES-1:1]  valid;
  logic [STAGES-1:1]  conj_a_pipe;
  logic [STAGES-1:1]  conj_b_pipe;
  logic [STAGES-1:1]  first_pipe;
  logic [STAGES-1:1]  extra_pipe;
  logic [5:0]         shift_pipe [1:STAGES];
  logic [1:0]         width_pipe [1:STAGES];
  logic signed [51:0] real_real;
  logic signed [51:0] imag_imag;
  logic signed [51:0] real_imag;
  logic signed [51:0] imag_real;
  logic signed [59:0] sum_re;
  logic signed [59:0] sum_im;
  logic signed [59:0] rounding;
  logic signed [59:0] base_re;
  logic signed [59:0] base_im;
  logic signed [59:0] acc_im;
  logic signed [59:0] shifted_re;
  logic signed [59:0] shifted_im;

  // Operand registers
  always_ff @(posedge clk) begin
    op_a_re <= a_re;
    op_a_im <= a_im;
    op_b_re <= b_re;
    op_b_im <= b_im;
  end

  // Control that travels with each operation
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= '0;
    end else if (kill) begin
      valid <= '0;
    end else begin
      valid <= {valid[STAGES-2:1], issue};
    end
  end

  always_ff @(posedge clk) begin
    conj_a_pipe <= {conj_a_pipe[STAGES-2:1], conj_a};
    conj_b_pipe <= {conj_b_pipe[STAGES-2:1], conj_b};
    first_pipe <= {first_pipe[STAGES-2:1], first};
    extra_pipe <= {extra_pipe[STAGES-2:1], use_extra};
    shift_pipe[1] <= shift;
    width_pipe[1] <= width;
    for (int stage = 2; stage <= STAGES; stage++) begin
      shift_pipe[stage] <= shift_pipe[stage-1];
      width_pipe[stage] <= width_pipe[stage-1];
    end
  end

  // Stages 1 and 2: four real products
  tpcc_rls_mul u_real_real (.clk(clk), .a(op_a_re), .b(op_b_re), .p(real_real));
  tpcc_rls_mul u_imag_imag (.clk(clk), .a(op_a_im), .b(op_b_im), .p(imag_imag));
  tpcc_rls_mul u_real_imag (.clk(clk), .a(op_a_re), .b(op_b_im), .p(real_imag));
  tpcc_rls_mul u_imag_real (.clk(clk), .a(op_a_im), .b(op_b_re), .p(imag_real));

  // Stage 3: combine with the conjugate flags and accumulate
  always_comb begin
    if (conj_a_pipe[3] ^ conj_b_pipe[3]) begin
      sum_re = 60'(real_real) + 60'(imag_imag);
    end else begin
      sum_re = 60'(real_real) - 60'(imag_imag);
    end
    sum_im = (conj_b_pipe[3] ? -60'(real_imag) : 60'(real_imag)) + (conj_a_pipe[3] ? -60'(imag_real) : 60'(imag_real));
  end

  // Start a chain with half an LSB of its final shift, plus the denominator constant
  always_comb begin
    rounding = '0;
    if (shift_pipe[3] != 6'd0) begin
      rounding[shift_pipe[3] - 6'd1] = 1'b1;
    end
    base_re = first_pipe[3] ? (rounding + (extra_pipe[3] ? extra : 60'sd0)) : acc_re;
    base_im = first_pipe[3] ? rounding : acc_im;
  end

  always_ff @(posedge clk) begin
    if (valid[3]) begin
      acc_re <= base_re + sum_re;
      acc_im <= base_im + sum_im;
    end
  end

  // Stage 4: shift and saturate
  assign shifted_re = acc_re >>> shift_pipe[4];
  assign shifted_im = acc_im >>> shift_pipe[4];

  always_ff @(posedge clk) begin
    res_re <= saturate(shifted_re, width_pipe[4]);
    res_im <= saturate(shifted_im, width_pipe[4]);
  end

  // Saturate by checking that the bits above the result width all copy the sign
  function automatic logic signed [31:0] saturate(input logic signed [59:0] value, input logic [1:0] code);
    logic fits;
    logic signed [31:0] high;
    case (code)
      2'd0: begin
        fits = (&value[59:23]) | ~(|value[59:23]);
        high = 32'sd8388607;
      end
      2'd1: begin
        fits = (&value[59:27]) | ~(|value[59:27]);
        high = 32'sd134217727;
      end
      default: begin
        fits = (&value[59:31]) | ~(|value[59:31]);
        high = 32'sd2147483647;
      end
    endcase
    if (fits) begin
      return value[31:0];
    end else if (value[59]) begin
      return -high - 32'sd1;
    end else begin
      return high;
    end
  endfunction

endmodule

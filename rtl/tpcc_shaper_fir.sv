// Shaper polyphase CSD filter

module tpcc_shaper_fir (
  input  logic               clk,
  input  logic [16*12-1:0]   span,
  output logic signed [13:0] z_even,
  output logic signed [13:0] z_odd
);

  // Root-raised-cosine taps h[j], roll-off 0.2, peak 1008, as plus and minus
  // digit masks. Tap j weights symbol j/2 of the span (0 newest) in phase j%2.
  localparam logic [10:0] PLUS [32] = '{
    11'b00000000100,
    11'b00000001000,
    11'b00000000000,
    11'b00000000000,
    11'b00000001010,
    11'b00000000100,
    11'b00000000000,
    11'b00000100000,
    11'b00000000000,
    11'b00000000001,
    11'b00000100000,
    11'b00010000000,
    11'b00000000010,
    11'b00000101000,
    11'b00100010000,
    11'b10000000000,
    11'b10000000000,
    11'b00100010000,
    11'b00000101000,
    11'b00000000010,
    11'b00010000000,
    11'b00000100000,
    11'b00000000001,
    11'b00000000000,
    11'b00000100000,
    11'b00000000000,
    11'b00000000100,
    11'b00000001010,
    11'b00000000000,
    11'b00000000000,
    11'b00000001000,
    11'b00000000100
  };

  localparam logic [10:0] MINUS [32] = '{
    11'b00000000000,
    11'b00000000010,
    11'b00000001000,
    11'b00000000000,
    11'b00000000000,
    11'b00000010000,
    11'b00000001001,
    11'b00000000000,
    11'b00000000000,
    11'b00001000000,
    11'b00000001001,
    11'b00000010000,
    11'b00001010000,
    11'b00100000000,
    11'b00000000000,
    11'b00000010000,
    11'b00000010000,
    11'b00000000000,
    11'b00100000000,
    11'b00001010000,
    11'b00000010000,
    11'b00000001001,
    11'b00001000000,
    11'b00000000000,
    11'b00000000000,
    11'b00000001001,
    11'b00000010000,
    11'b00000000000,
    11'b00000000000,
    11'b00000001000,
    11'b00000000010,
    11'b00000000000
  };

  localparam int TAP_SHIFT = 9;
  localparam logic signed [23:0] ROUND = 24'sd1 <<< (TAP_SHIFT - 1);

  logic signed [23:0] group_next [2][4];
  logic signed [23:0] group_sum [2][4];
  logic signed [23:0] phase_sum [2];

  function automatic logic signed [23:0] tap_product(
    input logic signed [11:0] point,
    input logic [10:0] plus,
    input logic [10:0] minus
  );
    logic signed [23:0] product;
    product = '0;
    for (int bit_index = 0; bit_index < 11; bit_index++) begin
      if (plus[bit_index]) begin
        product = product + (24'(point) <<< bit_index);
      end
      if (minus[bit_index]) begin
        product = product - (24'(point) <<< bit_index);
      end
    end
    return product;
  endfunction

  // Add four taps a group for both phases
  always_comb begin
    for (int phase = 0; phase < 2; phase++) begin
      for (int group = 0; group < 4; group++) begin
        group_next[phase][group] = '0;
        for (int member = 0; member < 4; member++) begin
          group_next[phase][group] = group_next[phase][group]
                                     + tap_product(span[12*(4*group+member) +: 12],
                                                   PLUS[2*(4*group+member)+phase],
                                                   MINUS[2*(4*group+member)+phase]);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    group_sum <= group_next;
  end

  // Add the groups, round and scale
  always_comb begin
    for (int phase = 0; phase < 2; phase++) begin
      phase_sum[phase] = group_sum[phase][0] + group_sum[phase][1] + group_sum[phase][2]
                         + group_sum[phase][3] + ROUND;
    end
  end

  always_ff @(posedge clk) begin
    z_even <= phase_sum[0][TAP_SHIFT +: 14];
    z_odd <= phase_sum[1][TAP_SHIFT +: 14];
  end

endmodule

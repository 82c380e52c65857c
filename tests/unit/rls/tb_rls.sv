// Unit harness for tpcc_rls

module tb_rls;

  parameter int NTERMS = 8;
  parameter int RD_LAG = 4;
  parameter int W2R_SLOTS = 11;

  logic                  clk = 1'b0;
  logic                  rst_n = 1'b1;
  logic                  slot_ph = 1'b0;
  logic                  cfg_enable = 1'b0;
  logic                  cfg_rls_en = 1'b0;
  logic                  cfg_p_reset = 1'b0;
  logic [15:0]           cfg_rls_interval = '0;
  logic [3:0]            cfg_rls_lambda = '0;
  logic [3:0]            cfg_rls_pinit = '0;
  logic [NTERMS*32-1:0]  mpk_phi = '0;
  logic                  mpk_phi_valid = 1'b0;
  logic                  mpk_ok = 1'b0;
  logic [27:0]           nco_rd = '0;
  logic                  nco_rd_valid = 1'b0;
  logic                  nco_rd_ok = 1'b0;
  logic [NTERMS*36-1:0]  rls_w;
  logic                  rls_w_load;
  logic [NTERMS*36-1:0]  sts_weights;
  logic [31:0]           sts_rls_count;
  logic                  sts_pguard;

  tpcc_rls #(
    .NTERMS    (NTERMS),
    .RD_LAG    (RD_LAG),
    .W2R_SLOTS (W2R_SLOTS)
  ) dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (1'b0),
    .slot_ph          (slot_ph),
    .cfg_enable       (cfg_enable),
    .cfg_rls_en       (cfg_rls_en),
    .cfg_p_reset      (cfg_p_reset),
    .cfg_rls_interval (cfg_rls_interval),
    .cfg_rls_lambda   (cfg_rls_lambda),
    .cfg_rls_pinit    (cfg_rls_pinit),
    .mpk_phi          (mpk_phi),
    .mpk_phi_valid    (mpk_phi_valid),
    .mpk_ok           (mpk_ok),
    .nco_rd           (nco_rd),
    .nco_rd_valid     (nco_rd_valid),
    .nco_rd_ok        (nco_rd_ok),
    .rls_w            (rls_w),
    .rls_w_load       (rls_w_load),
    .sts_weights      (sts_weights),
    .sts_rls_count    (sts_rls_count),
    .sts_pguard       (sts_pguard)
  );

  always #5 clk = ~clk;

  // One stimulus line per cycle, applied after the falling edge; outputs are written as seen in that cycle
  initial begin
    string stimulus_name;
    string response_name;
    int stimulus;
    int response;
    int cycles;
    int fields;
    logic reset;
    logic poke;

    if (!$value$plusargs("stimulus=%s", stimulus_name) || !$value$plusargs("response=%s", response_name)) begin
      $fatal(1, "give +stimulus=FILE and +response=FILE");
    end
    stimulus = $fopen(stimulus_name, "r");
    response = $fopen(response_name, "w");
    if (stimulus == 0 || response == 0) begin
      $fatal(1, "cannot open the stimulus or response file");
    end

    // Start from random register values and give the asynchronous reset a falling edge
    #1 rst_n = 1'b0;
    repeat (3) @(posedge clk);
    cycles = 0;
    while (!$feof(stimulus)) begin
      @(negedge clk);
      $fwrite(response, "%h %h %h %h %h\n", rls_w, rls_w_load, sts_weights, sts_rls_count, sts_pguard);
      fields = $fscanf(stimulus, "%h %h %h %h %h %h %h %h %h %h %h %h %h %h %h\n", reset, poke, slot_ph,
                       cfg_enable, cfg_rls_en, cfg_p_reset, cfg_rls_interval, cfg_rls_lambda, cfg_rls_pinit,
                       mpk_phi, mpk_phi_valid, mpk_ok, nco_rd, nco_rd_valid, nco_rd_ok);
      if (fields != 15) begin
        break;
      end

      // Spoil the first diagonal entry of P, as the model does in the same cycle, to reach the guard
      if (poke) begin
        force dut.g_term[0].u_diag.q = '1;
        #1;
        release dut.g_term[0].u_diag.q;
      end
      rst_n = !reset;
      cycles++;
      if (cycles % 20000 == 0) begin
        $display("harness at cycle %0d", cycles);
      end
    end
    $fclose(response);
    $display("harness ran %0d cycles", cycles);
    $finish;
  end

endmodule

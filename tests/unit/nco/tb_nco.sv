// Unit harness for tpcc_nco

module tb_nco;

  parameter int RX_SLOTS = 6;

  logic          clk = 1'b0;
  logic          rst_n = 1'b0;
  logic          slot_ph = 1'b0;
  logic          cfg_enable = 1'b0;
  logic          cfg_car_en = 1'b0;
  logic [31:0]   cfg_car_freq = '0;
  logic [4:0]    cfg_car_kp = '0;
  logic [4:0]    cfg_car_ki = '0;
  logic          smp_valid = 1'b0;
  logic [23:0]   smp_data = '0;
  logic [31:0]   mpk_y = '0;
  logic          mpk_valid = 1'b0;
  logic          mpk_ok = 1'b0;
  logic [23:0]   nco_can_tdata;
  logic          nco_can_tvalid;
  logic [27:0]   nco_rd;
  logic          nco_rd_valid;
  logic          nco_rd_ok;
  logic [31:0]   sts_car_integ;

  tpcc_nco #(
    .RX_SLOTS(RX_SLOTS)
  ) dut (
    .clk(clk),
    .rst_n(rst_n),
    .slot_ph(slot_ph),
    .cfg_enable(cfg_enable),
    .cfg_car_en(cfg_car_en),
    .cfg_car_freq(cfg_car_freq),
    .cfg_car_kp(cfg_car_kp),
    .cfg_car_ki(cfg_car_ki),
    .smp_valid(smp_valid),
    .smp_data(smp_data),
    .mpk_y(mpk_y),
    .mpk_valid(mpk_valid),
    .mpk_ok(mpk_ok),
    .nco_can_tdata(nco_can_tdata),
    .nco_can_tvalid(nco_can_tvalid),
    .nco_rd(nco_rd),
    .nco_rd_valid(nco_rd_valid),
    .nco_rd_ok(nco_rd_ok),
    .sts_car_integ(sts_car_integ)
  );

  always #5 clk = ~clk;

  // Each stimulus line holds the inputs of one cycle. Outputs are written as seen in that cycle.
  initial begin
    string stimulus_name;
    string response_name;
    int stimulus;
    int response;
    int cycles;
    logic reset;

    if (!$value$plusargs("stimulus=%s", stimulus_name) || !$value$plusargs("response=%s", response_name)) begin
      $fatal(1, "give +stimulus=FILE and +response=FILE");
    end
    stimulus = $fopen(stimulus_name, "r");
    response = $fopen(response_name, "w");
    if (stimulus == 0 || response == 0) begin
      $fatal(1, "cannot open the stimulus or response file");
    end

    repeat (3) @(posedge clk);
    cycles = 0;
    while (!$feof(stimulus)) begin
      @(negedge clk);
      $fwrite(response, "%h %h %h %h %h %h\n", nco_can_tdata, nco_can_tvalid, nco_rd, nco_rd_valid, nco_rd_ok, sts_car_integ);
      if ($fscanf(stimulus, "%h %h %h %h %h %h %h %h %h %h %h %h\n", reset, slot_ph, cfg_enable, cfg_car_en,
                  cfg_car_freq, cfg_car_kp, cfg_car_ki, smp_valid, smp_data, mpk_y, mpk_valid, mpk_ok) != 12) begin
        break;
      end
      rst_n = !reset;
      cycles++;
    end
    $fclose(response);
    $display("harness ran %0d cycles", cycles);
    $finish;
  end

endmodule

// Unit harness for tpcc_mpk

module tb_mpk;

  parameter int NTERMS = 8;

  logic                  clk = 1'b0;
  logic                  rst_n = 1'b0;
  logic                  slot_ph = 1'b0;
  logic [27:0]           shp_x = '0;
  logic                  shp_x_valid = 1'b0;
  logic                  shp_x_ok = 1'b0;
  logic [NTERMS*36-1:0]  rls_w = '0;
  logic                  rls_w_load = 1'b0;
  logic [31:0]           mpk_y;
  logic                  mpk_valid;
  logic                  mpk_ok;
  logic [NTERMS*32-1:0]  mpk_phi;
  logic                  mpk_phi_valid;

  tpcc_mpk #(
    .NTERMS(NTERMS)
  ) dut (
    .clk(clk),
    .rst_n(rst_n),
    .slot_ph(slot_ph),
    .shp_x(shp_x),
    .shp_x_valid(shp_x_valid),
    .shp_x_ok(shp_x_ok),
    .rls_w(rls_w),
    .rls_w_load(rls_w_load),
    .mpk_y(mpk_y),
    .mpk_valid(mpk_valid),
    .mpk_ok(mpk_ok),
    .mpk_phi(mpk_phi),
    .mpk_phi_valid(mpk_phi_valid)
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
    logic [NTERMS*36-1:0] weights;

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
      $fwrite(response, "%h %h %h %h %h\n", mpk_y, mpk_valid, mpk_ok, mpk_phi, mpk_phi_valid);
      if ($fscanf(stimulus, "%h %h %h %h %h %h %h\n", reset, slot_ph, shp_x, shp_x_valid, shp_x_ok, weights, rls_w_load) != 7) begin
        break;
      end
      rls_w = weights;
      rst_n = !reset;
      cycles++;
    end
    $fclose(response);
    $display("harness ran %0d cycles", cycles);
    $finish;
  end

endmodule

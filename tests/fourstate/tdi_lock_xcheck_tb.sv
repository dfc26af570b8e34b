// Four-state check that no control output of tdi_lock is unknown once reset has acted.
`timescale 1ps/1ps
module tdi_lock_xcheck_tb;

  localparam int HALF_PERIOD = 500;
  localparam int RESET_CYCLES = 8;
  localparam int SETTLE_CYCLES = 8;
  localparam int CHECK_CYCLES = 300;

  logic         clk = 1'b0;
  logic         rst_n;
  logic         req_in_valid;
  logic [655:0] req_in_data;
  logic [7:0]   credit_out;
  logic         status_valid;
  logic         status_ready;
  logic [63:0]  status_data;
  logic         req_out_valid;
  logic [662:0] req_out_data;
  logic [7:0]   credit_in;
  logic [7:0]   retire_in;
  logic         scan_en;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;

  tdi_lock dut (.*);

  always #HALF_PERIOD clk = ~clk;

  // CONTROL OUTPUTS
  // In function mode a netlist's scan_out shows the last flop of each chain, which can be a payload flop
  // without reset, so a netlist run (+netlist) leaves it out.
  logic        netlist_run;
  logic [17:0] control;
  assign control = {req_out_valid, status_valid, credit_out, netlist_run ? 8'h00 : scan_out};

  int unknown_cycles = 0;

  initial begin
    netlist_run = $test$plusargs("netlist");
    req_in_valid = 1'b0;
    req_in_data = '0;
    status_ready = 1'b1;
    credit_in = '0;
    retire_in = '0;
    scan_en = 1'b0;
    scan_in = '0;

    // The bad input of this check: +no_reset leaves rst_n high from the start.
    rst_n = $test$plusargs("no_reset") ? 1'b1 : 1'b0;
    repeat (RESET_CYCLES) @(posedge clk);
    #(HALF_PERIOD / 2) rst_n = 1'b1;
    repeat (SETTLE_CYCLES) @(posedge clk);

    // Idle traffic, then packets and credits from the link and fabric
    for (int cycle = 0; cycle < CHECK_CYCLES; cycle++) begin
      @(negedge clk);
      req_in_valid = cycle >= CHECK_CYCLES / 2;
      req_in_data = {$urandom, $urandom, $urandom, $urandom};
      credit_in = 8'(cycle % 3);
      retire_in = {cycle % 7 == 0, 7'(cycle)};
      @(posedge clk);
      #1;
      if ($isunknown(control)) begin
        unknown_cycles++;
        if (unknown_cycles <= 5)
          $display("cycle %0d: unknown control output %b", cycle, control);
      end
    end

    if (unknown_cycles == 0)
      $display("XCHECK PASS: no control output unknown in %0d cycles after reset", CHECK_CYCLES);
    else
      $display("XCHECK FAIL: control outputs unknown in %0d of %0d cycles", unknown_cycles, CHECK_CYCLES);
    $finish;
  end

endmodule

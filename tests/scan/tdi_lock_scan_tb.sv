// Scan shift testbench that drives a pattern into every chain of a tdi_lock netlist and logs the chain outputs.
`timescale 1ns/1ps
module tdi_lock_scan_tb;

  localparam real HALF_PERIOD = 5.0;   // 100 MHz shift clock
  localparam int MAX_CYCLES = 16384;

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

  // PATTERN
  logic [7:0] pattern [MAX_CYCLES];
  string      pattern_file;
  string      log_file;
  int         cycles;
  int         log;

  initial begin
    if (!$value$plusargs("pattern=%s", pattern_file) || !$value$plusargs("log=%s", log_file)
        || !$value$plusargs("cycles=%d", cycles) || cycles > MAX_CYCLES) begin
      $display("SCAN ERROR: +pattern, +log and +cycles up to %0d are needed", MAX_CYCLES);
      $finish;
    end
    $readmemh(pattern_file, pattern);
    log = $fopen(log_file, "w");

    rst_n = 1'b1;
    req_in_valid = 1'b0;
    req_in_data = '0;
    status_ready = 1'b1;
    credit_in = '0;
    retire_in = '0;
    scan_en = 1'b1;
    scan_in = '0;

    // SHIFT
    // The outputs are logged at the falling edge, before the next bits are driven, so a chain of
    // length L shows in line t the bit driven after line t - L.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      $fdisplay(log, "%b", scan_out);
      scan_in = pattern[cycle];
    end

    $fclose(log);
    $display("SCAN DONE %0d cycles", cycles);
    $finish;
  end

endmodule

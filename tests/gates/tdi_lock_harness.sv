// Harness that hands the testbench's inputs to a tdi_lock netlist from a process of its own.
`timescale 1ns/1ps
module tdi_lock (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         req_in_valid,
  input  logic [655:0] req_in_data,
  output logic [7:0]   credit_out,
  output logic         status_valid,
  input  logic         status_ready,
  output logic [63:0]  status_data,
  output logic         req_out_valid,
  output logic [662:0] req_out_data,
  input  logic [7:0]   credit_in,
  input  logic [7:0]   retire_in,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  localparam real COPY_STEP = 0.05;   // ns

  logic         core_rst_n;
  logic         core_req_in_valid;
  logic [655:0] core_req_in_data;
  logic         core_status_ready;
  logic [7:0]   core_credit_in;
  logic [7:0]   core_retire_in;
  logic         core_scan_en;
  logic [7:0]   core_scan_in;

  // INPUT COPY
  // Gate logic that reads an input written through the bench's virtual interface is not always evaluated
  // again in Verilator 5.046, and an input buffer of req_in_data kept a stale value. The inputs are copied
  // here every 50 ps instead, which lands well before the rising edge that samples them.
  always #(COPY_STEP) begin
    core_rst_n = rst_n;
    core_req_in_valid = req_in_valid;
    core_req_in_data = req_in_data;
    core_status_ready = status_ready;
    core_credit_in = credit_in;
    core_retire_in = retire_in;
    core_scan_en = scan_en;
    core_scan_in = scan_in;
  end

  tdi_lock_netlist netlist (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .req_in_valid  (core_req_in_valid),
    .req_in_data   (core_req_in_data),
    .credit_out    (credit_out),
    .status_valid  (status_valid),
    .status_ready  (core_status_ready),
    .status_data   (status_data),
    .req_out_valid (req_out_valid),
    .req_out_data  (req_out_data),
    .credit_in     (core_credit_in),
    .retire_in     (core_retire_in),
    .scan_en       (core_scan_en),
    .scan_in       (core_scan_in),
    .scan_out      (scan_out)
  );

endmodule

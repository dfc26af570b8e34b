interface tdi_lock_pins (input logic clk);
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
endinterface

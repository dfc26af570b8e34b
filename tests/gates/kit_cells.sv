// Hand models of the kit cells that Yosys cannot build from their Liberty views.

// CLOCK GATES
// The enable latch is open while CLK is low, as in the state table of every ICG cell of the kit.
`define TDI_CLOCK_GATE_CELL(name) \
module name ( \
  output logic GCLK, \
  input  logic ENA, \
  input  logic SE, \
  input  logic CLK \
); \
  logic enable_latch; \
  always_latch begin \
    if (!CLK) \
      enable_latch = ENA | SE; \
  end \
  assign GCLK = CLK & enable_latch; \
endmodule

`TDI_CLOCK_GATE_CELL(ICGx1_ASAP7_75t_L)
`TDI_CLOCK_GATE_CELL(ICGx2_ASAP7_75t_L)
`TDI_CLOCK_GATE_CELL(ICGx2p67DC_ASAP7_75t_L)
`TDI_CLOCK_GATE_CELL(ICGx3_ASAP7_75t_L)
`TDI_CLOCK_GATE_CELL(ICGx4DC_ASAP7_75t_L)
`TDI_CLOCK_GATE_CELL(ICGx4_ASAP7_75t_L)
`TDI_CLOCK_GATE_CELL(ICGx5_ASAP7_75t_L)
`TDI_CLOCK_GATE_CELL(ICGx5p33DC_ASAP7_75t_L)
`TDI_CLOCK_GATE_CELL(ICGx6p67DC_ASAP7_75t_L)
`TDI_CLOCK_GATE_CELL(ICGx8DC_ASAP7_75t_L)
`TDI_CLOCK_GATE_CELL(ICGx1_ASAP7_75t_SL)
`TDI_CLOCK_GATE_CELL(ICGx2_ASAP7_75t_SL)
`TDI_CLOCK_GATE_CELL(ICGx2p67DC_ASAP7_75t_SL)
`TDI_CLOCK_GATE_CELL(ICGx3_ASAP7_75t_SL)
`TDI_CLOCK_GATE_CELL(ICGx4DC_ASAP7_75t_SL)
`TDI_CLOCK_GATE_CELL(ICGx4_ASAP7_75t_SL)
`TDI_CLOCK_GATE_CELL(ICGx5_ASAP7_75t_SL)
`TDI_CLOCK_GATE_CELL(ICGx5p33DC_ASAP7_75t_SL)
`TDI_CLOCK_GATE_CELL(ICGx6p67DC_ASAP7_75t_SL)
`TDI_CLOCK_GATE_CELL(ICGx8DC_ASAP7_75t_SL)

module jcu_sram_256x128 (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         chip_enable,
  input  logic         write_enable,
  input  logic [7:0]   address,
  input  logic [127:0] write_data,
  output logic [127:0] read_data
);

  logic enable_pin;
  logic write_pin;
  logic macro_clk;

  // the enable flops carry shifted bits during scan, so scan_en keeps the macro idle
  assign enable_pin = chip_enable & ~scan_en;
  assign write_pin = write_enable & ~scan_en;

  // macro clock gate
  // The macro draws its clock power on both edges whether it is enabled or not, so its clock
  // runs only in access cycles. In shift the test enable keeps it clocked and idle, as it was
  // before the gate. The drive is sized for the macro's 25 fF clock pin.
  ICGx8DC_ASAP7_75t_L clock_gate (
    .CLK(clk),
    .ENA(enable_pin),
    .SE(scan_en),
    .GCLK(macro_clk)
  );

  fakeram_256x128 macro (
    .clk(macro_clk),
    .ce_in(enable_pin),
    .we_in(write_pin),
    .addr_in(address),
    .wd_in(write_data),
    .rd_out(read_data)
  );

endmodule

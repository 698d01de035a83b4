// SRAM bank wrapper
module aff_sram_bank (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         ce,
  input  logic         we,
  input  logic [5:0]   addr,
  input  logic [511:0] wdata,
  output logic [511:0] rdata
);

  logic gated_clk;
  logic macro_clk;

  // Gate the bank clock
  aff_clock_gate u_gate (
    .clk         (clk),
    .enable      (ce),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // Buffer the gated clock, because the gate alone cannot drive two macro clock pins
  // within the slew limit.
  BUFx12f_ASAP7_75t_L u_clk_buf (
    .Y (macro_clk),
    .A (gated_clk)
  );

  // Store the low half
  fakeram7_64x256 u_low (
    .rd_out  (rdata[255:0]),
    .addr_in (addr),
    .we_in   (we),
    .wd_in   (wdata[255:0]),
    .clk     (macro_clk),
    .ce_in   (ce)
  );

  // Store the high half
  fakeram7_64x256 u_high (
    .rd_out  (rdata[511:256]),
    .addr_in (addr),
    .we_in   (we),
    .wd_in   (wdata[511:256]),
    .clk     (macro_clk),
    .ce_in   (ce)
  );

endmodule

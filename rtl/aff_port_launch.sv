// SRAM launch registers
module aff_port_launch (
  input  logic            clk,
  input  logic [3:0]      write_bank,
  input  logic [5:0]      write_row,
  input  logic [511:0]    write_data,
  input  logic [3:0]      read_bank,
  input  logic [5:0]      read_row,
  output logic [3:0]      sram_ce_fall,
  output logic [3:0]      sram_we_fall,
  output logic [3:0][5:0] sram_addr_fall,
  output logic [511:0]    sram_wdata_fall
);

  // Every SRAM input launches on the falling edge, half a cycle from the macro clock,
  // to cover the macro hold time at the fast corner. A write takes the bank if a read
  // asks for it in the same cycle.
  always_ff @(negedge clk) begin
    for (int bank = 0; bank < 4; bank++) begin
      sram_ce_fall[bank] <= write_bank[bank] || read_bank[bank];
      sram_we_fall[bank] <= write_bank[bank];
      sram_addr_fall[bank] <= write_bank[bank] ? write_row : read_row;
    end
    sram_wdata_fall <= write_data;
  end

endmodule

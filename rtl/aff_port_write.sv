// Port write pipeline
module aff_port_write (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         link_en_q,
  input  logic         lnk_valid,
  input  logic [31:0]  lnk_tag,
  input  logic [511:0] lnk_data,
  output logic         wn_valid,
  output logic [2:0]   wn_mb,
  output logic [4:0]   wn_slot,
  output logic         wn_last,
  output logic [31:0]  st_last_tag,
  output logic [3:0]   stage3_bank,
  output logic [5:0]   stage3_row,
  output logic [511:0] stage3_data,
  output logic         busy
);

  logic         in_valid;
  logic [31:0]  in_tag;
  logic [511:0] in_data;
  logic [1:0]   in_bank;
  logic [3:0]   stage1_bank;
  logic [5:0]   stage1_row;
  logic [511:0] stage1_data;
  logic [3:0]   stage2_bank;
  logic [5:0]   stage2_row;
  logic [511:0] stage2_data;

  // Accept the flit
  always_ff @(posedge clk) begin
    if (!rst_n)
      in_valid <= 1'b0;
    else
      in_valid <= lnk_valid && link_en_q;
  end

  always_ff @(posedge clk) begin
    in_tag <= lnk_tag;
    in_data <= lnk_data;
  end

  // Send the write notice
  assign wn_valid = in_valid;
  assign wn_mb = in_tag[2:0];
  assign wn_slot = in_tag[7:3];
  assign wn_last = in_tag[8];

  // Keep the last accepted tag
  always_ff @(posedge clk) begin
    if (!rst_n)
      st_last_tag <= '0;
    else if (in_valid)
      st_last_tag <= in_tag;
  end

  // Map micro-batch and slot to bank and row
  // The bank is the sum of the slot's two low fields and the micro-batch, modulo 4, so that
  // consecutive slots never share a bank.
  assign in_bank = 2'(in_tag[4:3] + in_tag[6:5] + in_tag[1:0]);

  // Delay the flit to its SRAM cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1_bank <= '0;
      stage2_bank <= '0;
      stage3_bank <= '0;
    end else begin
      stage1_bank <= {4{in_valid}} & (4'b0001 << in_bank);
      stage2_bank <= stage1_bank;
      stage3_bank <= stage2_bank;
    end
  end

  always_ff @(posedge clk) begin
    stage1_row <= {in_tag[2:0], in_tag[7:5]};
    stage1_data <= in_data;
    stage2_row <= stage1_row;
    stage2_data <= stage1_data;
    stage3_row <= stage2_row;
    stage3_data <= stage2_data;
  end

  // Keep the clock while a flit is in flight
  assign busy = in_valid || (|stage1_bank) || (|stage2_bank) || (|stage3_bank);

endmodule

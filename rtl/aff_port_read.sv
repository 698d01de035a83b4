// Port read path
module aff_port_read (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         rd_valid,
  input  logic [2:0]   rd_mb,
  input  logic [4:0]   rd_slot,
  input  logic [511:0] bank0_rdata,
  input  logic [511:0] bank1_rdata,
  input  logic [511:0] bank2_rdata,
  input  logic [511:0] bank3_rdata,
  output logic         request_valid,
  output logic [2:0]   request_mb,
  output logic [3:0]   request_bank,
  output logic [5:0]   request_row,
  output logic         rdd_valid,
  output logic [511:0] rdd_data,
  output logic         busy
);

  logic [1:0] bank;
  logic [3:0] select;

  // Register the request
  assign bank = 2'(rd_slot[1:0] + rd_slot[3:2] + rd_mb[1:0]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
      request_bank <= '0;
    end else begin
      request_valid <= rd_valid;
      request_bank <= {4{rd_valid}} & (4'b0001 << bank);
    end
  end

  always_ff @(posedge clk) begin
    request_mb <= rd_mb;
    request_row <= {rd_mb, rd_slot[4:2]};
  end

  // Carry the bank to the read-data cycle
  always_ff @(posedge clk) begin
    if (!rst_n)
      select <= '0;
    else
      select <= request_bank;
  end

  // Mux the banks into the read-data register. The data bits have no reset of their own
  // and clear at the second edge of a reset, once the select is low.
  always_ff @(posedge clk) begin
    if (!rst_n)
      rdd_valid <= 1'b0;
    else
      rdd_valid <= |select;
  end

  always_ff @(posedge clk) begin
    rdd_data <= ({512{select[0]}} & bank0_rdata)
              | ({512{select[1]}} & bank1_rdata)
              | ({512{select[2]}} & bank2_rdata)
              | ({512{select[3]}} & bank3_rdata);
  end

  // Keep the clock while a read is in flight
  assign busy = request_valid || (|select) || rdd_valid;

endmodule

// Link credit register
module aff_top_credit (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       in_valid,
  input  logic [2:0] in_mb,
  output logic       out_valid,
  output logic [2:0] out_mb
);

  // Register the credit at the link edge
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_mb <= '0;
    end else begin
      out_valid <= in_valid;
      out_mb <= in_mb;
    end
  end

endmodule

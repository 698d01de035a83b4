// Reset synchronizer
module aff_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  output logic rst_out_n
);

  logic sample_q;

  // Assert at once and release on the second rising edge
  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      sample_q <= 1'b0;
      rst_out_n <= 1'b0;
    end else begin
      sample_q <= 1'b1;
      rst_out_n <= sample_q;
    end
  end

endmodule

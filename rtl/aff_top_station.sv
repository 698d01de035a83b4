// Read-data register station
module aff_top_station (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         in_valid,
  input  logic [511:0] in_data,
  output logic         out_valid,
  output logic [511:0] out_data
);

  // Register the valid
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= in_valid;
    end
  end

  // Register the data without reset
  always_ff @(posedge clk) begin
    out_data <= in_data;
  end

endmodule

// Two-flop synchronizer
module aff_sync2 (
  input  logic clk,
  input  logic d,
  output logic q
);

  logic sample_q;

  // Sample the asynchronous input twice
  always_ff @(posedge clk) begin
    sample_q <= d;
    q <= sample_q;
  end

endmodule

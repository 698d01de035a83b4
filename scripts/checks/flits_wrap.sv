// Flit count proof harness

module flits_wrap_proof (
  input  logic       clk,
  input  logic       rst_n,
  output logic [3:0] count_ok,
  output logic [3:0] clear_ok
);

  logic [3:0] accept_q;
  logic [127:0] flits_q;
  logic [3:0] accept_past;
  logic [127:0] flits_past;

  // Inputs left open are free in the proof
  aff_top_control u_control (
    .clk      (clk),
    .rst_n    (rst_n),
    .accept_q (accept_q),
    .flits_q  (flits_q)
  );

  // Keep the state of the step before
  always_ff @(posedge clk) begin
    accept_past <= accept_q;
    flits_past <= flits_q;
  end

  // Compare each count with its sum and with zero
  always_comb begin
    for (int n = 0; n < 4; n++) begin
      count_ok[n] = flits_q[32 * n +: 32] == flits_past[32 * n +: 32] + {31'd0, accept_past[n]};
      clear_ok[n] = flits_q[32 * n +: 32] == 32'd0;
    end
  end

endmodule

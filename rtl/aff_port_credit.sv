// Port credits and status
module aff_port_credit (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       accept_valid,
  input  logic [2:0] accept_mb,
  input  logic       request_valid,
  input  logic [2:0] request_mb,
  input  logic       init_valid,
  input  logic [2:0] init_mb,
  input  logic [5:0] init_count,
  output logic       crd_valid,
  output logic [2:0] crd_mb,
  output logic [8:0] st_held,
  output logic [9:0] st_owed,
  output logic [7:0] st_init_ready,
  output logic       busy
);

  logic [7:0][5:0] held;
  logic [7:0][5:0] held_next;
  logic [7:0][5:0] init_owed;
  logic [7:0][5:0] init_owed_next;
  logic [7:0]      initialized;
  logic [7:0]      init_pending;
  logic            freed_valid;
  logic [2:0]      freed_mb;
  logic [7:0]      init_after_last;
  logic [7:0]      init_masked;
  logic [7:0]      init_candidates;
  logic [7:0]      init_pick;
  logic [2:0]      init_pick_mb;
  logic            init_grant;
  logic            counting;
  logic [8:0]      held_total;
  logic [9:0]      owed_total;
  logic [7:0]      ready;

  // A single register holds the freed credits owed. At most one read reaches the port
  // in a cycle and its credit always leaves in the next, ahead of any init credit.
  always_ff @(posedge clk) begin
    if (!rst_n)
      freed_valid <= 1'b0;
    else
      freed_valid <= request_valid;
  end

  always_ff @(posedge clk) begin
    freed_mb <= request_mb;
  end

  // Pick the next init credit round robin
  always_comb begin
    for (int mb = 0; mb < 8; mb++)
      init_pending[mb] = |init_owed[mb];
  end

  assign init_masked = init_pending & init_after_last;
  assign init_candidates = (|init_masked) ? init_masked : init_pending;
  assign init_pick = init_candidates & (~init_candidates + 8'd1);
  assign init_grant = !freed_valid && (|init_pending);

  always_comb begin
    init_pick_mb = '0;
    for (int mb = 0; mb < 8; mb++)
      if (init_pick[mb])
        init_pick_mb = init_pick_mb | 3'(mb);
  end

  // Send one credit
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      crd_valid <= 1'b0;
      crd_mb <= '0;
      init_after_last <= '1;
    end else begin
      crd_valid <= freed_valid || init_grant;
      crd_mb <= freed_valid ? freed_mb : init_pick_mb;
      if (init_grant)
        init_after_last <= ~((init_pick << 1) - 8'd1);
    end
  end

  // Count held slots and init credits per micro-batch
  always_comb begin
    for (int mb = 0; mb < 8; mb++) begin
      held_next[mb] = held[mb]
                    + 6'(accept_valid && accept_mb == 3'(mb))
                    - 6'(request_valid && request_mb == 3'(mb));
      init_owed_next[mb] = init_owed[mb]
                         + ((init_valid && init_mb == 3'(mb)) ? init_count : 6'd0)
                         - 6'(init_grant && init_pick[mb]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held <= '0;
      init_owed <= '0;
      initialized <= '0;
      counting <= 1'b0;
    end else begin
      held <= held_next;
      init_owed <= init_owed_next;
      if (init_valid)
        initialized[init_mb] <= 1'b1;
      counting <= (|held) || (|init_owed) || accept_valid || init_valid;
    end
  end

  // Register the status
  always_comb begin
    held_total = '0;
    owed_total = 10'(freed_valid);
    for (int mb = 0; mb < 8; mb++) begin
      held_total = held_total + 9'(held[mb]);
      owed_total = owed_total + 10'(init_owed[mb]);
      ready[mb] = !initialized[mb]
                && held[mb] == 6'd0
                && init_owed[mb] == 6'd0
                && !(freed_valid && freed_mb == 3'(mb));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      st_held <= '0;
      st_owed <= '0;
      st_init_ready <= '1;
    end else begin
      st_held <= held_total;
      st_owed <= owed_total;
      st_init_ready <= ready;
    end
  end

  // Keep the clock while slots are held or credits owed. The registered flag may hold
  // the clock for one cycle more than needed, which keeps the counters off its path.
  assign busy = counting || freed_valid || crd_valid;

endmodule

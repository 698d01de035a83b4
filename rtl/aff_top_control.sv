// Core control and status snapshot
module aff_top_control #(
  parameter logic [5:0] WINDOW = 6'd32
) (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             ctl_req,
  input  logic [18:0]      ctl_data,
  output logic             ctl_ack,
  output logic             ctl_refused,

  input  logic             sts_req,
  output logic             sts_ack,
  output logic [16:0]      sts_error,
  output logic [5:0]       sts_window,
  output logic [3:0]       sts_link_en,
  output logic             sts_in_reset,
  output logic             sts_locked,
  output logic [3:0][8:0]  sts_held,
  output logic [3:0][9:0]  sts_owed,
  output logic [3:0][31:0] sts_last_tag,
  output logic [3:0][31:0] sts_flits,

  input  logic [3:0]       port_accept,
  input  logic [3:0][8:0]  port_held,
  input  logic [3:0][9:0]  port_owed,
  input  logic [3:0][31:0] port_last_tag,
  input  logic [3:0][7:0]  port_init_ready,
  input  logic [3:0]       port_err_drop,
  input  logic [3:0]       release_err_window,
  input  logic [3:0]       release_err_duplicate,

  output logic [5:0]       window,
  output logic [3:0]       link_en,
  output logic [3:0]       init_valid,
  output logic [2:0]       init_mb,
  output logic [5:0]       init_count,
  output logic [3:0]       port_err_clear,
  output logic [7:0]       release_err_clear
);

  localparam logic [1:0] OP_ERROR = 2'd0;
  localparam logic [1:0] OP_WINDOW = 2'd1;
  localparam logic [1:0] OP_LINK_EN = 2'd2;
  localparam logic [1:0] OP_CREDIT_INIT = 2'd3;

  logic        ctl_req_sync;
  logic        ctl_seen_q;
  logic [18:0] cmd_q;
  logic        cmd_valid_q;
  logic        ctl_ack_q;
  logic        ctl_refused_q;
  logic [5:0]  window_q;
  logic [3:0]  link_en_q;
  logic        locked_q;
  logic [3:0]  err_init_q;
  logic        err_window_q;
  logic [3:0]  init_valid_q;
  logic [3:0]  port_err_clear_q;
  logic [7:0]  release_err_clear_q;
  logic [3:0]  accept_q;
  logic [3:0][31:0] flits_q;

  // Synchronize the control request
  aff_sync2 u_ctl_req_sync (
    .clk (clk),
    .d   (ctl_req),
    .q   (ctl_req_sync)
  );

  // Capture the command on the rising request
  logic cmd_load;

  assign cmd_load = ctl_req_sync && !ctl_seen_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctl_seen_q <= 1'b0;
      cmd_valid_q <= 1'b0;
      cmd_q <= '0;
    end else begin
      ctl_seen_q <= ctl_req_sync;
      cmd_valid_q <= cmd_load;
      if (cmd_load) begin
        cmd_q <= ctl_data;
      end
    end
  end

  // Check the command
  logic [1:0]  op;
  logic [5:0]  value;
  logic [2:0]  mb;
  logic [1:0]  link;
  logic [31:0] init_ready;
  logic        window_ok;
  logic        init_ok;
  logic        do_window;
  logic        do_link_en;
  logic        do_init;
  logic        do_clear;

  assign init_ready = port_init_ready;
  assign op = cmd_q[18:17];
  assign value = cmd_q[5:0];
  assign mb = cmd_q[10:8];
  assign link = cmd_q[13:12];
  assign window_ok = !locked_q && value >= 6'd4 && value <= WINDOW;
  assign init_ok = value != 6'd0 && value <= window_q && init_ready[{link, mb}];
  assign do_window = cmd_valid_q && op == OP_WINDOW;
  assign do_link_en = cmd_valid_q && op == OP_LINK_EN;
  assign do_init = cmd_valid_q && op == OP_CREDIT_INIT;
  assign do_clear = cmd_valid_q && op == OP_ERROR;

  // Acknowledge and hold the result until the request falls
  // Only a command taken out of reset is acknowledged, and the core reset clears neither
  // flop: both hold until the request falls, so the APB block, which sees the core reset
  // later than the core does, reads the result that the acknowledge stands for. The
  // result is held stable while the acknowledge is high.
  always_ff @(posedge clk) begin
    if (rst_n && cmd_valid_q) begin
      ctl_ack_q <= 1'b1;
      ctl_refused_q <= (do_window && !window_ok) || (do_init && !init_ok);
    end else if (!ctl_req_sync) begin
      ctl_ack_q <= 1'b0;
      ctl_refused_q <= 1'b0;
    end
  end

  // Apply window and link enables
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_q <= WINDOW;
      link_en_q <= '0;
      locked_q <= 1'b0;
    end else begin
      if (do_window && window_ok) begin
        window_q <= value;
      end
      if (do_link_en) begin
        link_en_q <= cmd_q[3:0];
      end
      if (do_init) begin
        locked_q <= 1'b1;
      end
    end
  end

  // Dispatch credit init and error clears for one cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_valid_q <= '0;
      port_err_clear_q <= '0;
      release_err_clear_q <= '0;
    end else begin
      init_valid_q <= '0;
      if (do_init && init_ok) begin
        init_valid_q[link] <= 1'b1;
      end
      port_err_clear_q <= do_clear ? cmd_q[3:0] : 4'd0;
      release_err_clear_q <= do_clear ? {cmd_q[15:12], cmd_q[11:8]} : 8'd0;
    end
  end

  // Keep the top error bits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      err_init_q <= '0;
      err_window_q <= 1'b0;
    end else if (do_clear) begin
      err_init_q <= err_init_q & ~cmd_q[7:4];
      err_window_q <= err_window_q && !cmd_q[16];
    end else begin
      if (do_init && !init_ok) begin
        err_init_q[link] <= 1'b1;
      end
      if (do_window && !window_ok) begin
        err_window_q <= 1'b1;
      end
    end
  end

  // Count the flits that each port accepts
  // A port raises its write notice once for every flit that it accepts, duplicates and
  // out-of-window flits included. The notice is registered before the adder so that the
  // counters put a single flop load on each notice net between a port and the release.
  // Each count is added byte by byte, with the carry into a byte taken from all lower
  // bytes at once, because a 32-bit ripple carry does not fit the clock period.
  logic [3:0][3:0] carry;

  always_comb begin
    for (int link_index = 0; link_index < 4; link_index++) begin
      carry[link_index][0] = accept_q[link_index];
      carry[link_index][1] = accept_q[link_index] && (&flits_q[link_index][7:0]);
      carry[link_index][2] = accept_q[link_index] && (&flits_q[link_index][15:0]);
      carry[link_index][3] = accept_q[link_index] && (&flits_q[link_index][23:0]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accept_q <= '0;
      flits_q <= '0;
    end else begin
      accept_q <= port_accept;
      for (int link_index = 0; link_index < 4; link_index++) begin
        for (int byte_index = 0; byte_index < 4; byte_index++) begin
          flits_q[link_index][8 * byte_index +: 8] <= flits_q[link_index][8 * byte_index +: 8] + 8'(carry[link_index][byte_index]);
        end
      end
    end
  end

  // Synchronize the status request
  // The status side has no reset, so the snapshot keeps running while the core is in
  // reset and can report it.
  logic sts_req_sync;
  logic sts_ack_q;

  aff_sync2 u_sts_req_sync (
    .clk (clk),
    .d   (sts_req),
    .q   (sts_req_sync)
  );

  // Take the snapshot on the rising request
  always_ff @(posedge clk) begin
    sts_ack_q <= sts_req_sync;
    if (sts_req_sync && !sts_ack_q) begin
      sts_error <= {err_window_q, release_err_duplicate, release_err_window, err_init_q, port_err_drop};
      sts_window <= window_q;
      sts_link_en <= link_en_q;
      sts_in_reset <= !rst_n;
      sts_locked <= locked_q;
      sts_held <= port_held;
      sts_owed <= port_owed;
      sts_last_tag <= port_last_tag;
      sts_flits <= flits_q;
    end
  end

  // Drive the outputs
  assign ctl_ack = ctl_ack_q;
  assign ctl_refused = ctl_refused_q;
  assign sts_ack = sts_ack_q;
  assign window = window_q;
  assign link_en = link_en_q;
  assign init_valid = init_valid_q;
  assign init_mb = mb;
  assign init_count = value;
  assign port_err_clear = port_err_clear_q;
  assign release_err_clear = release_err_clear_q;

endmodule

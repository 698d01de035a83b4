// Port ungated control
module aff_port_control (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       link_en,
  input  logic       lnk_valid,
  input  logic       err_clear,
  input  logic       init_valid,
  input  logic [2:0] init_mb,
  input  logic [5:0] init_count,
  output logic       port_rst_n,
  output logic       link_en_q,
  output logic       init_pend_valid,
  output logic [2:0] init_pend_mb,
  output logic [5:0] init_pend_count,
  output logic       st_err_drop
);

  logic drop_seen;

  // Stage the reset
  always_ff @(posedge clk) begin
    port_rst_n <= rst_n;
  end

  // Copy the link enable
  always_ff @(posedge clk) begin
    if (!port_rst_n)
      link_en_q <= 1'b0;
    else
      link_en_q <= link_en;
  end

  // Detect flits on the disabled link
  always_ff @(posedge clk) begin
    if (!port_rst_n)
      drop_seen <= 1'b0;
    else
      drop_seen <= lnk_valid && !link_en_q;
  end

  // A drop in the cycle of a clear keeps the bit set, so no drop is lost.
  always_ff @(posedge clk) begin
    if (!port_rst_n)
      st_err_drop <= 1'b0;
    else if (drop_seen)
      st_err_drop <= 1'b1;
    else if (err_clear)
      st_err_drop <= 1'b0;
  end

  // Hold a credit init for the next gated edge
  always_ff @(posedge clk) begin
    if (!port_rst_n)
      init_pend_valid <= 1'b0;
    else
      init_pend_valid <= init_valid;
  end

  always_ff @(posedge clk) begin
    init_pend_mb <= init_mb;
    init_pend_count <= init_count;
  end

endmodule

// Top reset distribution
module aff_top_reset (
  input  logic       clk,
  input  logic       pclk,
  input  logic       rst_n,
  input  logic       presetn,
  output logic [3:0] port_rst_n,
  output logic       release_rst_n,
  output logic       core_rst_n,
  output logic       apb_rst_n,
  output logic       apb_core_rst_n
);

  logic core_sync_n;
  logic core_stage_q;
  logic apb_view_n;

  // Synchronize the core reset to clk
  aff_reset_sync u_core_sync (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .rst_out_n (core_sync_n)
  );

  // Register the core reset once per partition
  // Each of these flops is placed beside the partition that it drives, so synthesis must
  // keep them apart instead of merging the equal flops into one.
  always_ff @(posedge clk) begin
    port_rst_n <= {4{core_sync_n}};
    release_rst_n <= core_sync_n;
  end

  // Give the top core logic the same depth as the partitions
  always_ff @(posedge clk) begin
    core_stage_q <= core_sync_n;
    core_rst_n <= core_stage_q;
  end

  // Synchronize the APB reset to pclk
  aff_reset_sync u_apb_sync (
    .clk       (pclk),
    .rst_in_n  (presetn),
    .rst_out_n (apb_rst_n)
  );

  // Synchronize the core reset to pclk
  aff_reset_sync u_view_sync (
    .clk       (pclk),
    .rst_in_n  (rst_n),
    .rst_out_n (apb_view_n)
  );

  // Register the view once more before it fans out
  // The synchronizer output falls asynchronously, and several APB flops read it as data,
  // so one flop resolves the falling edge to avoid a split between them.
  always_ff @(posedge pclk) begin
    apb_core_rst_n <= apb_view_n;
  end

endmodule

// Release partition
module aff_release #(
  parameter int WINDOW = 32
) (
  input  logic          clk,
  input  logic          rst_n,
  // Leave the scan inputs unread, because the chains are stitched after placement.
  // verilator lint_off UNUSEDSIGNAL
  input  logic          scan_en,
  input  logic [5:0]    scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [5:0]    scan_out,
  input  logic [5:0]    window,
  input  logic [7:0]    err_clear,
  input  logic          wn0_valid,
  input  logic [2:0]    wn0_mb,
  input  logic [4:0]    wn0_slot,
  input  logic          wn0_last,
  input  logic          wn1_valid,
  input  logic [2:0]    wn1_mb,
  input  logic [4:0]    wn1_slot,
  input  logic          wn1_last,
  input  logic          wn2_valid,
  input  logic [2:0]    wn2_mb,
  input  logic [4:0]    wn2_slot,
  input  logic          wn2_last,
  input  logic          wn3_valid,
  input  logic [2:0]    wn3_mb,
  input  logic [4:0]    wn3_slot,
  input  logic          wn3_last,
  output logic          rd0_valid,
  output logic [2:0]    rd0_mb,
  output logic [4:0]    rd0_slot,
  output logic          rd1_valid,
  output logic [2:0]    rd1_mb,
  output logic [4:0]    rd1_slot,
  output logic          rd2_valid,
  output logic [2:0]    rd2_mb,
  output logic [4:0]    rd2_slot,
  output logic          rd3_valid,
  output logic [2:0]    rd3_mb,
  output logic [4:0]    rd3_slot,
  input  logic          rdd0_valid,
  input  logic [511:0]  rdd0_data,
  input  logic          rdd1_valid,
  input  logic [511:0]  rdd1_data,
  input  logic          rdd2_valid,
  input  logic [511:0]  rdd2_data,
  input  logic          rdd3_valid,
  input  logic [511:0]  rdd3_data,
  output logic          sc_valid,
  input  logic          sc_ready,
  output logic [1023:0] sc_data,
  output logic [1:0]    sc_lane_valid,
  output logic [5:0]    sc_lane_mb,
  output logic [9:0]    sc_lane_slot,
  output logic [1:0]    sc_lane_last,
  output logic [3:0]    st_err_window,
  output logic [3:0]    st_err_duplicate
);

  logic [4:0]           window_last;
  logic [4:0]           window_before_last;

  logic [3:0]           notice_valid;
  logic [3:0]           notice_in_window;
  logic [3:0]           notice_repeat;
  logic [3:0][2:0]      notice_mb;
  logic [3:0][4:0]      notice_slot;
  logic [3:0][7:0]      notice_mb_hit;
  logic [3:0][WINDOW-1:0] notice_slot_hit;
  logic [3:0]           notice_last;
  logic [15:0]          next_busy;

  logic [7:0][1:0]      ahead_present;
  logic [7:0][1:0][1:0] ahead_port;
  logic [7:0][1:0]      ahead_last;
  logic [7:0][4:0]      head_slot;
  logic [7:0][4:0]      next_slot;
  logic [7:0]           free_head;
  logic [7:0]           free_next;

  logic [3:0]           rd_valid;
  logic [3:0][2:0]      rd_mb;
  logic [3:0][4:0]      rd_slot;

  logic [1:0]           issue_valid;
  logic [1:0][1:0]      issue_port;
  logic [1:0][2:0]      issue_mb;
  logic [1:0][4:0]      issue_slot;
  logic [1:0]           issue_last;

  logic                 next_valid;
  logic                 pair_push;
  logic                 pair_drop;
  logic                 pair_second;
  logic [1023:0]        pair_data;
  logic [5:0]           pair_mb;
  logic [9:0]           pair_slot;
  logic [1:0]           pair_last;
  logic                 queue_pop;

  assign scan_out = '0;

  // Register the last two slots of the run-time window
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_last <= 5'(WINDOW - 1);
      window_before_last <= 5'(WINDOW - 2);
    end else begin
      window_last <= 5'(window - 6'd1);
      window_before_last <= 5'(window - 6'd2);
    end
  end

  // Register the write notices
  aff_rel_notice #(
    .WINDOW (WINDOW)
  ) u_notice (
    .clk              (clk),
    .rst_n            (rst_n),
    .window_last      (window_last),
    .wn_valid         ({wn3_valid, wn2_valid, wn1_valid, wn0_valid}),
    .wn_mb            ({wn3_mb, wn2_mb, wn1_mb, wn0_mb}),
    .wn_slot          ({wn3_slot, wn2_slot, wn1_slot, wn0_slot}),
    .wn_last          ({wn3_last, wn2_last, wn1_last, wn0_last}),
    .notice_valid     (notice_valid),
    .notice_in_window (notice_in_window),
    .notice_repeat    (notice_repeat),
    .notice_mb        (notice_mb),
    .notice_slot      (notice_slot),
    .notice_mb_hit    (notice_mb_hit),
    .notice_slot_hit  (notice_slot_hit),
    .notice_last      (notice_last),
    .next_busy        (next_busy)
  );

  // Hold the slots
  aff_rel_scoreboard #(
    .WINDOW (WINDOW)
  ) u_scoreboard (
    .clk                (clk),
    .rst_n              (rst_n),
    .notice_valid       (notice_valid),
    .notice_in_window   (notice_in_window),
    .notice_repeat      (notice_repeat),
    .notice_mb_hit      (notice_mb_hit),
    .notice_slot_hit    (notice_slot_hit),
    .notice_last        (notice_last),
    .window_last        (window_last),
    .window_before_last (window_before_last),
    .ahead_present      (ahead_present),
    .ahead_port         (ahead_port),
    .ahead_last         (ahead_last),
    .head_slot          (head_slot),
    .next_slot          (next_slot),
    .free_head          (free_head),
    .free_next          (free_next),
    .err_clear          (err_clear),
    .err_window         (st_err_window),
    .err_duplicate      (st_err_duplicate)
  );

  // Issue the reads
  aff_rel_sched u_sched (
    .clk                (clk),
    .rst_n              (rst_n),
    .window_last        (window_last),
    .window_before_last (window_before_last),
    .notice_valid       (notice_valid),
    .notice_mb          (notice_mb),
    .notice_slot        (notice_slot),
    .notice_last        (notice_last),
    .next_busy          (next_busy),
    .ahead_present      (ahead_present),
    .ahead_port         (ahead_port),
    .ahead_last         (ahead_last),
    .head_slot          (head_slot),
    .next_slot          (next_slot),
    .free_head          (free_head),
    .free_next          (free_next),
    .queue_pop          (queue_pop),
    .queue_drop         (pair_drop),
    .rd_valid           (rd_valid),
    .rd_mb              (rd_mb),
    .rd_slot            (rd_slot),
    .issue_valid        (issue_valid),
    .issue_port         (issue_port),
    .issue_mb           (issue_mb),
    .issue_slot         (issue_slot),
    .issue_last         (issue_last)
  );

  assign {rd3_valid, rd2_valid, rd1_valid, rd0_valid} = rd_valid;
  assign {rd3_mb, rd2_mb, rd1_mb, rd0_mb} = rd_mb;
  assign {rd3_slot, rd2_slot, rd1_slot, rd0_slot} = rd_slot;

  // Meet the read data with the issue records
  aff_rel_xbar u_xbar (
    .clk         (clk),
    .rst_n       (rst_n),
    .issue_valid (issue_valid),
    .issue_port  (issue_port),
    .issue_mb    (issue_mb),
    .issue_slot  (issue_slot),
    .issue_last  (issue_last),
    .rdd_valid   ({rdd3_valid, rdd2_valid, rdd1_valid, rdd0_valid}),
    .rdd_data    ({rdd3_data, rdd2_data, rdd1_data, rdd0_data}),
    .next_valid  (next_valid),
    .pair_push   (pair_push),
    .pair_drop   (pair_drop),
    .pair_second (pair_second),
    .pair_data   (pair_data),
    .pair_mb     (pair_mb),
    .pair_slot   (pair_slot),
    .pair_last   (pair_last)
  );

  // Queue the pairs for the stage core
  aff_rel_queue u_queue (
    .clk           (clk),
    .rst_n         (rst_n),
    .next_valid    (next_valid),
    .pair_push     (pair_push),
    .pair_second   (pair_second),
    .pair_data     (pair_data),
    .pair_mb       (pair_mb),
    .pair_slot     (pair_slot),
    .pair_last     (pair_last),
    .queue_pop     (queue_pop),
    .sc_valid      (sc_valid),
    .sc_ready      (sc_ready),
    .sc_data       (sc_data),
    .sc_lane_valid (sc_lane_valid),
    .sc_lane_mb    (sc_lane_mb),
    .sc_lane_slot  (sc_lane_slot),
    .sc_lane_last  (sc_lane_last)
  );

endmodule

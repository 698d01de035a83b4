// Mrigal-AFF top level
module mrigal_aff (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          pclk,
  input  logic          presetn,

  input  logic          lnk0_valid,
  input  logic [31:0]   lnk0_tag,
  input  logic [511:0]  lnk0_data,
  output logic          lnk0_crd_valid,
  output logic [2:0]    lnk0_crd_mb,

  input  logic          lnk1_valid,
  input  logic [31:0]   lnk1_tag,
  input  logic [511:0]  lnk1_data,
  output logic          lnk1_crd_valid,
  output logic [2:0]    lnk1_crd_mb,

  input  logic          lnk2_valid,
  input  logic [31:0]   lnk2_tag,
  input  logic [511:0]  lnk2_data,
  output logic          lnk2_crd_valid,
  output logic [2:0]    lnk2_crd_mb,

  input  logic          lnk3_valid,
  input  logic [31:0]   lnk3_tag,
  input  logic [511:0]  lnk3_data,
  output logic          lnk3_crd_valid,
  output logic [2:0]    lnk3_crd_mb,

  output logic          sc_valid,
  input  logic          sc_ready,
  output logic [1023:0] sc_data,
  output logic [1:0]    sc_lane_valid,
  output logic [5:0]    sc_lane_mb,
  output logic [9:0]    sc_lane_slot,
  output logic [1:0]    sc_lane_last,

  input  logic          apb_psel,
  input  logic          apb_penable,
  input  logic          apb_pwrite,
  input  logic [11:0]   apb_paddr,
  input  logic [31:0]   apb_pwdata,
  output logic [31:0]   apb_prdata,
  output logic          apb_pready,
  output logic          apb_pslverr,

  input  logic          scan_en,
  input  logic [16:0]   scan_in,
  output logic [16:0]   scan_out
);

  localparam logic [5:0] WINDOW = 6'd32;

  logic [3:0]        port_rst_n;
  logic              release_rst_n;
  logic              core_rst_n;
  logic              apb_rst_n;
  logic              apb_core_rst_n;

  logic [3:0]        crd_valid;
  logic [3:0][2:0]   crd_mb;

  logic [3:0]        wn_valid;
  logic [3:0][2:0]   wn_mb;
  logic [3:0][4:0]   wn_slot;
  logic [3:0]        wn_last;
  logic [3:0]        rd_valid;
  logic [3:0][2:0]   rd_mb;
  logic [3:0][4:0]   rd_slot;
  logic [3:0]        rdd_valid;
  logic [3:0][511:0] rdd_data;
  logic [3:0]        rdd_valid_q;
  logic [3:0][511:0] rdd_data_q;

  logic [3:0][8:0]   port_held;
  logic [3:0][9:0]   port_owed;
  logic [3:0][31:0]  port_last_tag;
  logic [3:0][7:0]   port_init_ready;
  logic [3:0]        port_err_drop;
  logic [3:0]        release_err_window;
  logic [3:0]        release_err_duplicate;

  logic [5:0]        window;
  logic [3:0]        link_en;
  logic [3:0]        init_valid;
  logic [2:0]        init_mb;
  logic [5:0]        init_count;
  logic [3:0]        port_err_clear;
  logic [7:0]        release_err_clear;

  logic              ctl_req;
  logic [18:0]       ctl_data;
  logic              ctl_ack;
  logic              ctl_refused;
  logic              sts_req;
  logic              sts_ack;
  logic [16:0]       sts_error;
  logic [5:0]        sts_window;
  logic [3:0]        sts_link_en;
  logic              sts_in_reset;
  logic              sts_locked;
  logic [3:0][8:0]   sts_held;
  logic [3:0][9:0]   sts_owed;
  logic [3:0][31:0]  sts_last_tag;
  logic [3:0][31:0]  sts_flits;

  // Synchronize and distribute the resets
  aff_top_reset u_reset (
    .clk            (clk),
    .pclk           (pclk),
    .rst_n          (rst_n),
    .presetn        (presetn),
    .port_rst_n     (port_rst_n),
    .release_rst_n  (release_rst_n),
    .core_rst_n     (core_rst_n),
    .apb_rst_n      (apb_rst_n),
    .apb_core_rst_n (apb_core_rst_n)
  );

  // Port 0
  aff_port u_port0 (
    .clk           (clk),
    .rst_n         (port_rst_n[0]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[1:0]),
    .scan_out      (scan_out[1:0]),
    .lnk_valid     (lnk0_valid),
    .lnk_tag       (lnk0_tag),
    .lnk_data      (lnk0_data),
    .crd_valid     (crd_valid[0]),
    .crd_mb        (crd_mb[0]),
    .link_en       (link_en[0]),
    .init_valid    (init_valid[0]),
    .init_mb       (init_mb),
    .init_count    (init_count),
    .err_clear     (port_err_clear[0]),
    .wn_valid      (wn_valid[0]),
    .wn_mb         (wn_mb[0]),
    .wn_slot       (wn_slot[0]),
    .wn_last       (wn_last[0]),
    .rd_valid      (rd_valid[0]),
    .rd_mb         (rd_mb[0]),
    .rd_slot       (rd_slot[0]),
    .rdd_valid     (rdd_valid[0]),
    .rdd_data      (rdd_data[0]),
    .st_held       (port_held[0]),
    .st_owed       (port_owed[0]),
    .st_last_tag   (port_last_tag[0]),
    .st_init_ready (port_init_ready[0]),
    .st_err_drop   (port_err_drop[0])
  );

  // Port 1
  aff_port u_port1 (
    .clk           (clk),
    .rst_n         (port_rst_n[1]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[3:2]),
    .scan_out      (scan_out[3:2]),
    .lnk_valid     (lnk1_valid),
    .lnk_tag       (lnk1_tag),
    .lnk_data      (lnk1_data),
    .crd_valid     (crd_valid[1]),
    .crd_mb        (crd_mb[1]),
    .link_en       (link_en[1]),
    .init_valid    (init_valid[1]),
    .init_mb       (init_mb),
    .init_count    (init_count),
    .err_clear     (port_err_clear[1]),
    .wn_valid      (wn_valid[1]),
    .wn_mb         (wn_mb[1]),
    .wn_slot       (wn_slot[1]),
    .wn_last       (wn_last[1]),
    .rd_valid      (rd_valid[1]),
    .rd_mb         (rd_mb[1]),
    .rd_slot       (rd_slot[1]),
    .rdd_valid     (rdd_valid[1]),
    .rdd_data      (rdd_data[1]),
    .st_held       (port_held[1]),
    .st_owed       (port_owed[1]),
    .st_last_tag   (port_last_tag[1]),
    .st_init_ready (port_init_ready[1]),
    .st_err_drop   (port_err_drop[1])
  );

  // Port 2
  aff_port u_port2 (
    .clk           (clk),
    .rst_n         (port_rst_n[2]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[5:4]),
    .scan_out      (scan_out[5:4]),
    .lnk_valid     (lnk2_valid),
    .lnk_tag       (lnk2_tag),
    .lnk_data      (lnk2_data),
    .crd_valid     (crd_valid[2]),
    .crd_mb        (crd_mb[2]),
    .link_en       (link_en[2]),
    .init_valid    (init_valid[2]),
    .init_mb       (init_mb),
    .init_count    (init_count),
    .err_clear     (port_err_clear[2]),
    .wn_valid      (wn_valid[2]),
    .wn_mb         (wn_mb[2]),
    .wn_slot       (wn_slot[2]),
    .wn_last       (wn_last[2]),
    .rd_valid      (rd_valid[2]),
    .rd_mb         (rd_mb[2]),
    .rd_slot       (rd_slot[2]),
    .rdd_valid     (rdd_valid[2]),
    .rdd_data      (rdd_data[2]),
    .st_held       (port_held[2]),
    .st_owed       (port_owed[2]),
    .st_last_tag   (port_last_tag[2]),
    .st_init_ready (port_init_ready[2]),
    .st_err_drop   (port_err_drop[2])
  );

  // Port 3
  aff_port u_port3 (
    .clk           (clk),
    .rst_n         (port_rst_n[3]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[7:6]),
    .scan_out      (scan_out[7:6]),
    .lnk_valid     (lnk3_valid),
    .lnk_tag       (lnk3_tag),
    .lnk_data      (lnk3_data),
    .crd_valid     (crd_valid[3]),
    .crd_mb        (crd_mb[3]),
    .link_en       (link_en[3]),
    .init_valid    (init_valid[3]),
    .init_mb       (init_mb),
    .init_count    (init_count),
    .err_clear     (port_err_clear[3]),
    .wn_valid      (wn_valid[3]),
    .wn_mb         (wn_mb[3]),
    .wn_slot       (wn_slot[3]),
    .wn_last       (wn_last[3]),
    .rd_valid      (rd_valid[3]),
    .rd_mb         (rd_mb[3]),
    .rd_slot       (rd_slot[3]),
    .rdd_valid     (rdd_valid[3]),
    .rdd_data      (rdd_data[3]),
    .st_held       (port_held[3]),
    .st_owed       (port_owed[3]),
    .st_last_tag   (port_last_tag[3]),
    .st_init_ready (port_init_ready[3]),
    .st_err_drop   (port_err_drop[3])
  );

  // Register the credits in the north band
  aff_top_credit u_credit0 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .in_valid  (crd_valid[0]),
    .in_mb     (crd_mb[0]),
    .out_valid (lnk0_crd_valid),
    .out_mb    (lnk0_crd_mb)
  );

  aff_top_credit u_credit1 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .in_valid  (crd_valid[1]),
    .in_mb     (crd_mb[1]),
    .out_valid (lnk1_crd_valid),
    .out_mb    (lnk1_crd_mb)
  );

  aff_top_credit u_credit2 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .in_valid  (crd_valid[2]),
    .in_mb     (crd_mb[2]),
    .out_valid (lnk2_crd_valid),
    .out_mb    (lnk2_crd_mb)
  );

  aff_top_credit u_credit3 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .in_valid  (crd_valid[3]),
    .in_mb     (crd_mb[3]),
    .out_valid (lnk3_crd_valid),
    .out_mb    (lnk3_crd_mb)
  );

  // Register the read data once between port and release
  aff_top_station u_station0 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .in_valid  (rdd_valid[0]),
    .in_data   (rdd_data[0]),
    .out_valid (rdd_valid_q[0]),
    .out_data  (rdd_data_q[0])
  );

  aff_top_station u_station1 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .in_valid  (rdd_valid[1]),
    .in_data   (rdd_data[1]),
    .out_valid (rdd_valid_q[1]),
    .out_data  (rdd_data_q[1])
  );

  aff_top_station u_station2 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .in_valid  (rdd_valid[2]),
    .in_data   (rdd_data[2]),
    .out_valid (rdd_valid_q[2]),
    .out_data  (rdd_data_q[2])
  );

  aff_top_station u_station3 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .in_valid  (rdd_valid[3]),
    .in_data   (rdd_data[3]),
    .out_valid (rdd_valid_q[3]),
    .out_data  (rdd_data_q[3])
  );

  // Release
  aff_release u_release (
    .clk              (clk),
    .rst_n            (release_rst_n),
    .scan_en          (scan_en),
    .scan_in          (scan_in[13:8]),
    .scan_out         (scan_out[13:8]),
    .window           (window),
    .err_clear        (release_err_clear),
    .wn0_valid        (wn_valid[0]),
    .wn0_mb           (wn_mb[0]),
    .wn0_slot         (wn_slot[0]),
    .wn0_last         (wn_last[0]),
    .wn1_valid        (wn_valid[1]),
    .wn1_mb           (wn_mb[1]),
    .wn1_slot         (wn_slot[1]),
    .wn1_last         (wn_last[1]),
    .wn2_valid        (wn_valid[2]),
    .wn2_mb           (wn_mb[2]),
    .wn2_slot         (wn_slot[2]),
    .wn2_last         (wn_last[2]),
    .wn3_valid        (wn_valid[3]),
    .wn3_mb           (wn_mb[3]),
    .wn3_slot         (wn_slot[3]),
    .wn3_last         (wn_last[3]),
    .rd0_valid        (rd_valid[0]),
    .rd0_mb           (rd_mb[0]),
    .rd0_slot         (rd_slot[0]),
    .rd1_valid        (rd_valid[1]),
    .rd1_mb           (rd_mb[1]),
    .rd1_slot         (rd_slot[1]),
    .rd2_valid        (rd_valid[2]),
    .rd2_mb           (rd_mb[2]),
    .rd2_slot         (rd_slot[2]),
    .rd3_valid        (rd_valid[3]),
    .rd3_mb           (rd_mb[3]),
    .rd3_slot         (rd_slot[3]),
    .rdd0_valid       (rdd_valid_q[0]),
    .rdd0_data        (rdd_data_q[0]),
    .rdd1_valid       (rdd_valid_q[1]),
    .rdd1_data        (rdd_data_q[1]),
    .rdd2_valid       (rdd_valid_q[2]),
    .rdd2_data        (rdd_data_q[2]),
    .rdd3_valid       (rdd_valid_q[3]),
    .rdd3_data        (rdd_data_q[3]),
    .sc_valid         (sc_valid),
    .sc_ready         (sc_ready),
    .sc_data          (sc_data),
    .sc_lane_valid    (sc_lane_valid),
    .sc_lane_mb       (sc_lane_mb),
    .sc_lane_slot     (sc_lane_slot),
    .sc_lane_last     (sc_lane_last),
    .st_err_window    (release_err_window),
    .st_err_duplicate (release_err_duplicate)
  );

  // Core control and status snapshot
  aff_top_control #(
    .WINDOW (WINDOW)
  ) u_control (
    .clk                   (clk),
    .rst_n                 (core_rst_n),
    .ctl_req               (ctl_req),
    .ctl_data              (ctl_data),
    .ctl_ack               (ctl_ack),
    .ctl_refused           (ctl_refused),
    .sts_req               (sts_req),
    .sts_ack               (sts_ack),
    .sts_error             (sts_error),
    .sts_window            (sts_window),
    .sts_link_en           (sts_link_en),
    .sts_in_reset          (sts_in_reset),
    .sts_locked            (sts_locked),
    .sts_held              (sts_held),
    .sts_owed              (sts_owed),
    .sts_last_tag          (sts_last_tag),
    .sts_flits             (sts_flits),
    .port_accept           (wn_valid),
    .port_held             (port_held),
    .port_owed             (port_owed),
    .port_last_tag         (port_last_tag),
    .port_init_ready       (port_init_ready),
    .port_err_drop         (port_err_drop),
    .release_err_window    (release_err_window),
    .release_err_duplicate (release_err_duplicate),
    .window                (window),
    .link_en               (link_en),
    .init_valid            (init_valid),
    .init_mb               (init_mb),
    .init_count            (init_count),
    .port_err_clear        (port_err_clear),
    .release_err_clear     (release_err_clear)
  );

  // APB register block
  aff_top_apb #(
    .WINDOW (WINDOW)
  ) u_apb (
    .pclk         (pclk),
    .rst_n        (apb_rst_n),
    .core_rst_n   (apb_core_rst_n),
    .psel         (apb_psel),
    .penable      (apb_penable),
    .pwrite       (apb_pwrite),
    .paddr        (apb_paddr[11:2]),
    .pwdata       (apb_pwdata[16:0]),
    .prdata       (apb_prdata),
    .pready       (apb_pready),
    .pslverr      (apb_pslverr),
    .ctl_req      (ctl_req),
    .ctl_data     (ctl_data),
    .ctl_ack      (ctl_ack),
    .ctl_refused  (ctl_refused),
    .sts_req      (sts_req),
    .sts_ack      (sts_ack),
    .sts_error    (sts_error),
    .sts_window   (sts_window),
    .sts_link_en  (sts_link_en),
    .sts_in_reset (sts_in_reset),
    .sts_locked   (sts_locked),
    .sts_held     (sts_held),
    .sts_owed     (sts_owed),
    .sts_last_tag (sts_last_tag),
    .sts_flits    (sts_flits)
  );

  // Tie off the top chains until the flow stitches them
  assign scan_out[16:14] = '0;

  // Collect the input bits that no logic reads
  // The top chain inputs wait for stitching, the address is word aligned and no register
  // uses write data above bit 16. The name keeps lint quiet and synthesis removes it.
  logic unused_inputs;

  assign unused_inputs = ^{scan_in[16:14], apb_paddr[1:0], apb_pwdata[31:17]};

endmodule

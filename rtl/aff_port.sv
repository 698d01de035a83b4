// Port partition
module aff_port (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [1:0]   scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [1:0]   scan_out,
  input  logic         lnk_valid,
  input  logic [31:0]  lnk_tag,
  input  logic [511:0] lnk_data,
  output logic         crd_valid,
  output logic [2:0]   crd_mb,
  input  logic         link_en,
  input  logic         init_valid,
  input  logic [2:0]   init_mb,
  input  logic [5:0]   init_count,
  input  logic         err_clear,
  output logic         wn_valid,
  output logic [2:0]   wn_mb,
  output logic [4:0]   wn_slot,
  output logic         wn_last,
  input  logic         rd_valid,
  input  logic [2:0]   rd_mb,
  input  logic [4:0]   rd_slot,
  output logic         rdd_valid,
  output logic [511:0] rdd_data,
  output logic [8:0]   st_held,
  output logic [9:0]   st_owed,
  output logic [31:0]  st_last_tag,
  output logic [7:0]   st_init_ready,
  output logic         st_err_drop
);

  logic                 port_rst_n;
  logic                 link_en_q;
  logic                 init_pend_valid;
  logic [2:0]           init_pend_mb;
  logic [5:0]           init_pend_count;
  logic                 port_clk;
  logic                 port_clk_enable;
  logic                 write_busy;
  logic                 read_busy;
  logic                 credit_busy;
  logic [3:0]           stage3_bank;
  logic [5:0]           stage3_row;
  logic [511:0]         stage3_data;
  logic                 request_valid;
  logic [2:0]           request_mb;
  logic [3:0]           request_bank;
  logic [5:0]           request_row;
  logic [3:0]           sram_ce_fall;
  logic [3:0]           sram_we_fall;
  logic [3:0][5:0]      sram_addr_fall;
  logic [511:0]         sram_wdata_fall;
  logic [3:0][511:0]    bank_rdata;

  // Tie off the scan outputs until the chains are stitched after placement
  assign scan_out = '0;

  // Stage reset, link enable and init on the free-running clock
  aff_port_control u_control (
    .clk             (clk),
    .rst_n           (rst_n),
    .link_en         (link_en),
    .lnk_valid       (lnk_valid),
    .err_clear       (err_clear),
    .init_valid      (init_valid),
    .init_mb         (init_mb),
    .init_count      (init_count),
    .port_rst_n      (port_rst_n),
    .link_en_q       (link_en_q),
    .init_pend_valid (init_pend_valid),
    .init_pend_mb    (init_pend_mb),
    .init_pend_count (init_pend_count),
    .st_err_drop     (st_err_drop)
  );

  // Gate the port clock
  assign port_clk_enable = link_en_q
                        || !port_rst_n
                        || init_pend_valid
                        || write_busy
                        || read_busy
                        || credit_busy;

  aff_clock_gate u_root_gate (
    .clk         (clk),
    .enable      (port_clk_enable),
    .test_enable (scan_en),
    .gated_clk   (port_clk)
  );

  // Accept flits and delay them to their SRAM cycle
  aff_port_write u_write (
    .clk         (port_clk),
    .rst_n       (port_rst_n),
    .link_en_q   (link_en_q),
    .lnk_valid   (lnk_valid),
    .lnk_tag     (lnk_tag),
    .lnk_data    (lnk_data),
    .wn_valid    (wn_valid),
    .wn_mb       (wn_mb),
    .wn_slot     (wn_slot),
    .wn_last     (wn_last),
    .st_last_tag (st_last_tag),
    .stage3_bank (stage3_bank),
    .stage3_row  (stage3_row),
    .stage3_data (stage3_data),
    .busy        (write_busy)
  );

  // Serve read requests
  aff_port_read u_read (
    .clk           (port_clk),
    .rst_n         (port_rst_n),
    .rd_valid      (rd_valid),
    .rd_mb         (rd_mb),
    .rd_slot       (rd_slot),
    .bank0_rdata   (bank_rdata[0]),
    .bank1_rdata   (bank_rdata[1]),
    .bank2_rdata   (bank_rdata[2]),
    .bank3_rdata   (bank_rdata[3]),
    .request_valid (request_valid),
    .request_mb    (request_mb),
    .request_bank  (request_bank),
    .request_row   (request_row),
    .rdd_valid     (rdd_valid),
    .rdd_data      (rdd_data),
    .busy          (read_busy)
  );

  // Launch the SRAM inputs
  aff_port_launch u_launch (
    .clk             (port_clk),
    .write_bank      (stage3_bank),
    .write_row       (stage3_row),
    .write_data      (stage3_data),
    .read_bank       (request_bank),
    .read_row        (request_row),
    .sram_ce_fall    (sram_ce_fall),
    .sram_we_fall    (sram_we_fall),
    .sram_addr_fall  (sram_addr_fall),
    .sram_wdata_fall (sram_wdata_fall)
  );

  // Place the four banks
  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    aff_sram_bank u_bank (
      .clk     (port_clk),
      .scan_en (scan_en),
      .ce      (sram_ce_fall[bank]),
      .we      (sram_we_fall[bank]),
      .addr    (sram_addr_fall[bank]),
      .wdata   (sram_wdata_fall),
      .rdata   (bank_rdata[bank])
    );
  end

  // Count slots and return credits
  aff_port_credit u_credit (
    .clk           (port_clk),
    .rst_n         (port_rst_n),
    .accept_valid  (wn_valid),
    .accept_mb     (wn_mb),
    .request_valid (request_valid),
    .request_mb    (request_mb),
    .init_valid    (init_pend_valid),
    .init_mb       (init_pend_mb),
    .init_count    (init_pend_count),
    .crd_valid     (crd_valid),
    .crd_mb        (crd_mb),
    .st_held       (st_held),
    .st_owed       (st_owed),
    .st_init_ready (st_init_ready),
    .busy          (credit_busy)
  );

endmodule

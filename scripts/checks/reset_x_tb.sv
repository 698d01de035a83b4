// Four-state reset testbench
`timescale 1ns / 1ps
module reset_x_tb;

  localparam real CORE_HALF_NS = 0.4444;
  localparam real APB_HALF_NS = 5.0;
  localparam real RESET_NS = 40.0;

  logic          clk = 1'b0;
  logic          pclk = 1'b0;
  logic          rst_n = 1'b1;
  logic          presetn = 1'b1;
  logic          scan_en = 1'b0;
  logic [16:0]   scan_in = '0;
  logic [16:0]   scan_out;

  logic [3:0]    link_valid = '0;
  logic [3:0]    link_crd_valid;
  logic [3:0][2:0] link_crd_mb;
  logic          sc_valid;
  logic          sc_ready = 1'b1;
  logic [1023:0] sc_data;
  logic [1:0]    sc_lane_valid;
  logic [5:0]    sc_lane_mb;
  logic [9:0]    sc_lane_slot;
  logic [1:0]    sc_lane_last;

  logic          apb_psel = 1'b0;
  logic          apb_penable = 1'b0;
  logic          apb_pwrite = 1'b0;
  logic [11:0]   apb_paddr = '0;
  logic [31:0]   apb_pwdata = '0;
  logic [31:0]   apb_prdata;
  logic          apb_pready;
  logic          apb_pslverr;

  integer        failures = 0;
  integer        checks = 0;
  string         phase = "power-up";

  always #(CORE_HALF_NS) clk = ~clk;
  always #(APB_HALF_NS) pclk = ~pclk;

  mrigal_aff dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .pclk           (pclk),
    .presetn        (presetn),
    .lnk0_valid     (link_valid[0]),
    .lnk0_tag       (32'd0),
    .lnk0_data      (512'd0),
    .lnk0_crd_valid (link_crd_valid[0]),
    .lnk0_crd_mb    (link_crd_mb[0]),
    .lnk1_valid     (link_valid[1]),
    .lnk1_tag       (32'd0),
    .lnk1_data      (512'd0),
    .lnk1_crd_valid (link_crd_valid[1]),
    .lnk1_crd_mb    (link_crd_mb[1]),
    .lnk2_valid     (link_valid[2]),
    .lnk2_tag       (32'd0),
    .lnk2_data      (512'd0),
    .lnk2_crd_valid (link_crd_valid[2]),
    .lnk2_crd_mb    (link_crd_mb[2]),
    .lnk3_valid     (link_valid[3]),
    .lnk3_tag       (32'd0),
    .lnk3_data      (512'd0),
    .lnk3_crd_valid (link_crd_valid[3]),
    .lnk3_crd_mb    (link_crd_mb[3]),
    .sc_valid       (sc_valid),
    .sc_ready       (sc_ready),
    .sc_data        (sc_data),
    .sc_lane_valid  (sc_lane_valid),
    .sc_lane_mb     (sc_lane_mb),
    .sc_lane_slot   (sc_lane_slot),
    .sc_lane_last   (sc_lane_last),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_paddr      (apb_paddr),
    .apb_pwdata     (apb_pwdata),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Control outputs of the APB domain
  wire [1:0] apb_controls = {apb_pready, apb_pslverr};

  // Watch a domain's controls at every edge while its flag is set
  logic watch_core = 1'b0;
  logic watch_apb = 1'b0;
  logic watch_scan = 1'b0;
  integer unknown_core = 0;
  integer unknown_apb = 0;
  integer unknown_scan = 0;

  always @(negedge clk) begin
    if (watch_core) begin
      checks = checks + 1;
      if ((^{link_crd_valid, sc_valid, sc_lane_valid}) === 1'bx) begin
        if (unknown_core == 0)
          $display("reset_x: %0t ps, %s: core control unknown: crd_valid %b sc_valid %b sc_lane_valid %b",
                   $time, phase, link_crd_valid, sc_valid, sc_lane_valid);
        unknown_core = unknown_core + 1;
      end
    end
    if (watch_scan) begin
      checks = checks + 1;
      if ((^scan_out) === 1'bx) begin
        if (unknown_scan == 0)
          $display("reset_x: %0t ps, %s: scan_out unknown: %b", $time, phase, scan_out);
        unknown_scan = unknown_scan + 1;
      end
    end
  end

  always @(negedge pclk) begin
    if (watch_apb) begin
      checks = checks + 1;
      if ((^apb_controls) === 1'bx) begin
        if (unknown_apb == 0)
          $display("reset_x: %0t ps, %s: APB control unknown: pready %b pslverr %b",
                   $time, phase, apb_pready, apb_pslverr);
        unknown_apb = unknown_apb + 1;
      end
    end
  end

  // Close one phase with a verdict per domain
  task automatic verdict(input string name, input bit core, input bit apb, input bit scan);
    if (core) begin
      if (unknown_core == 0) $display("PASS reset_x/%s/core", name);
      else begin
        $display("FAIL reset_x/%s/core: %0d samples with an unknown control", name, unknown_core);
        failures = failures + 1;
      end
    end
    if (apb) begin
      if (unknown_apb == 0) $display("PASS reset_x/%s/apb", name);
      else begin
        $display("FAIL reset_x/%s/apb: %0d samples with an unknown control", name, unknown_apb);
        failures = failures + 1;
      end
    end
    if (scan) begin
      if (unknown_scan == 0) $display("PASS reset_x/%s/scan_out", name);
      else begin
        $display("FAIL reset_x/%s/scan_out: %0d samples unknown", name, unknown_scan);
        failures = failures + 1;
      end
    end
    unknown_core = 0;
    unknown_apb = 0;
    unknown_scan = 0;
  endtask

  // Pull the named resets low for the minimum time, then release them
  task automatic pulse(input bit core, input bit apb);
    @(negedge pclk);
    if (core) rst_n = 1'b0;
    if (apb) presetn = 1'b0;
    #(RESET_NS);
    rst_n = 1'b1;
    presetn = 1'b1;
  endtask

  // Carry out one APB transfer, giving up after 40 wait states
  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data);
    integer waits;
    @(posedge pclk);
    #1;
    apb_psel = 1'b1;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    @(posedge pclk);
    #1;
    apb_penable = 1'b1;
    waits = 0;
    @(posedge pclk);
    while (apb_pready !== 1'b1 && waits < 40) begin
      waits = waits + 1;
      @(posedge pclk);
    end
    if (apb_pready !== 1'b1) begin
      $display("FAIL reset_x/%s/apb_transfer: no ready after %0d wait states at 0x%03h", phase, waits, address);
      failures = failures + 1;
    end
    #1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  // Watch both domains for a while after a reset, with APB traffic
  task automatic observe(input bit core, input bit apb);
    watch_core = core;
    watch_apb = apb;
    repeat (4) @(posedge pclk);
    if (apb) begin
      apb_transfer(1'b0, 12'h000, 32'd0);
      apb_transfer(1'b1, 12'h004, 32'd32);
      apb_transfer(1'b0, 12'h014, 32'd0);
    end
    repeat (4) @(posedge pclk);
    watch_core = 1'b0;
    watch_apb = 1'b0;
  endtask

  // Shift for a few cycles and watch scan_out
  task automatic shift(input integer cycles);
    @(negedge clk);
    scan_en = 1'b1;
    repeat (cycles) @(negedge clk);
    watch_scan = 1'b1;
    repeat (32) @(negedge clk);
    watch_scan = 1'b0;
    scan_en = 1'b0;
    repeat (4) @(negedge clk);
  endtask

  integer start;
  integer shift_cycles;

  initial begin
    if (!$value$plusargs("start=%d", start)) start = 0;
    if (!$value$plusargs("shift_cycles=%d", shift_cycles)) shift_cycles = 0;

    // Leave reset from power-up in the way that the run names: 0 both
    // resets, 1 the core reset alone, 2 the APB reset alone
    case (start)
      1: begin
        phase = "core reset from power-up";
        $display("reset_x: %s", phase);
        pulse(1'b1, 1'b0);
        observe(1'b1, 1'b0);
        verdict("core_alone_from_power_up", 1'b1, 1'b0, 1'b0);
      end
      2: begin
        phase = "APB reset from power-up";
        $display("reset_x: %s", phase);
        pulse(1'b0, 1'b1);
        watch_apb = 1'b1;
        repeat (8) @(posedge pclk);
        watch_apb = 1'b0;
        verdict("apb_alone_from_power_up", 1'b0, 1'b1, 1'b0);
      end
      default: begin
        phase = "both resets from power-up";
        $display("reset_x: %s", phase);
        pulse(1'b1, 1'b1);
        observe(1'b1, 1'b1);
        verdict("both_from_power_up", 1'b1, 1'b1, 1'b0);

        phase = "core reset alone";
        $display("reset_x: %s", phase);
        pulse(1'b1, 1'b0);
        observe(1'b1, 1'b1);
        verdict("core_alone", 1'b1, 1'b1, 1'b0);

        phase = "APB reset alone";
        $display("reset_x: %s", phase);
        pulse(1'b0, 1'b1);
        observe(1'b1, 1'b1);
        verdict("apb_alone", 1'b1, 1'b1, 1'b0);

        phase = "both resets";
        $display("reset_x: %s", phase);
        pulse(1'b1, 1'b1);
        observe(1'b1, 1'b1);
        verdict("both", 1'b1, 1'b1, 1'b0);

        phase = "scan shift after reset";
        $display("reset_x: %s, %0d cycles before watching", phase, shift_cycles);
        shift(shift_cycles);
        verdict("shift", 1'b0, 1'b0, 1'b1);
      end
    endcase

    $display("FIGURE reset_x_samples %0d", checks);
    if (failures == 0) $display("reset_x: every check passed");
    else $display("reset_x: %0d checks failed", failures);
    $finish;
  end

endmodule

// Write-notice registers
module aff_rel_notice #(
  parameter int WINDOW = 32
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic [4:0]             window_last,
  input  logic [3:0]             wn_valid,
  input  logic [3:0][2:0]        wn_mb,
  input  logic [3:0][4:0]        wn_slot,
  input  logic [3:0]             wn_last,
  output logic [3:0]             notice_valid,
  output logic [3:0]             notice_in_window,
  output logic [3:0]             notice_repeat,
  output logic [3:0][2:0]        notice_mb,
  output logic [3:0][4:0]        notice_slot,
  output logic [3:0][7:0]        notice_mb_hit,
  output logic [3:0][WINDOW-1:0] notice_slot_hit,
  output logic [3:0]             notice_last,
  output logic [15:0]            next_busy
);

  logic [3:0] in_window;
  logic [3:0] repeated;

  // Decode the bank that each port writes in the SRAM cycle of a read picked next cycle
  // Every valid notice marks its bank busy, errors included, because the port may still write
  // those flits.
  always_comb begin
    next_busy = '0;
    for (int port = 0; port < 4; port++) begin
      logic [1:0] bank;
      bank = 2'(wn_slot[port][1:0] + wn_slot[port][3:2] + wn_mb[port][1:0]);
      next_busy[port * 4 + int'(bank)] = wn_valid[port];
      in_window[port] = wn_slot[port] <= window_last;
    end
  end

  // Find notices that repeat the slot of a lower port in the same cycle
  always_comb begin
    for (int port = 0; port < 4; port++) begin
      repeated[port] = 1'b0;
      for (int lower = 0; lower < port; lower++) begin
        repeated[port] = repeated[port] | (wn_valid[lower] & in_window[lower] & (wn_mb[lower] == wn_mb[port]) & (wn_slot[lower] == wn_slot[port]));
      end
    end
  end

  // Register the valids
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      notice_valid <= '0;
    end else begin
      notice_valid <= wn_valid;
    end
  end

  // Register the notice fields and their decodes
  // The scoreboard takes the decoded micro-batch and slot, because its duplicate search and
  // fills have no time left for a decoder.
  always_ff @(posedge clk) begin
    notice_in_window <= in_window;
    notice_repeat <= repeated;
    notice_mb <= wn_mb;
    notice_slot <= wn_slot;
    for (int port = 0; port < 4; port++) begin
      notice_mb_hit[port] <= 8'b1 << wn_mb[port];
      notice_slot_hit[port] <= WINDOW'(32'b1 << wn_slot[port]);
    end
    notice_last <= wn_last;
  end

endmodule

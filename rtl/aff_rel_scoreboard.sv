// Release scoreboard
module aff_rel_scoreboard #(
  parameter int WINDOW = 32
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic [3:0]             notice_valid,
  input  logic [3:0]             notice_in_window,
  input  logic [3:0]             notice_repeat,
  input  logic [3:0][7:0]        notice_mb_hit,
  input  logic [3:0][WINDOW-1:0] notice_slot_hit,
  input  logic [3:0]             notice_last,
  input  logic [4:0]             window_last,
  input  logic [4:0]             window_before_last,
  output logic [7:0][1:0]        ahead_present,
  output logic [7:0][1:0][1:0]   ahead_port,
  output logic [7:0][1:0]        ahead_last,
  input  logic [7:0][4:0]        head_slot,
  input  logic [7:0][4:0]        next_slot,
  input  logic [7:0]             free_head,
  input  logic [7:0]             free_next,
  input  logic [7:0]             err_clear,
  output logic [3:0]             err_window,
  output logic [3:0]             err_duplicate
);

  logic [7:0][WINDOW-1:0]      present;
  logic [7:0][WINDOW-1:0][1:0] holder;
  logic [7:0][WINDOW-1:0]      last;

  logic [3:0]                  accepted;
  logic [3:0]                  duplicate;
  logic [3:0]                  duplicate_seen;
  logic [3:0]                  unique_fill;
  logic [7:0][WINDOW-1:0]      stay;
  logic [7:0][WINDOW-1:0]      fill;
  logic [7:0][WINDOW-1:0][1:0] fill_port;
  logic [7:0][WINDOW-1:0]      fill_last;
  logic [7:0][WINDOW-1:0]      clear;
  logic [7:0][WINDOW-1:0]      freed;

  assign accepted = notice_valid & notice_in_window;

  // Find duplicates of held slots and of lower ports in the same cycle
  // A slot is held until cycle 0 of its read, the cycle after the one that frees it, so an
  // entry freed at the last edge still counts as held for the notices of this cycle.
  always_comb begin
    for (int port = 0; port < 4; port++) begin
      logic held;
      held = 1'b0;
      for (int mb = 0; mb < 8; mb++) begin
        for (int slot = 0; slot < WINDOW; slot++) begin
          held = held | (notice_mb_hit[port][mb] & notice_slot_hit[port][slot] & (present[mb][slot] | freed[mb][slot]));
        end
      end
      duplicate[port] = accepted[port] & (held | notice_repeat[port]);
      unique_fill[port] = accepted[port] & ~notice_repeat[port];
    end
  end

  // Fill each free entry from the one notice left for it
  // Repeats from higher ports are removed first, so at most one notice hits an entry.
  always_comb begin
    for (int mb = 0; mb < 8; mb++) begin
      for (int slot = 0; slot < WINDOW; slot++) begin
        logic [3:0] hit;
        for (int port = 0; port < 4; port++) begin
          hit[port] = unique_fill[port] & notice_mb_hit[port][mb] & notice_slot_hit[port][slot];
        end
        fill[mb][slot] = ~present[mb][slot] & ~freed[mb][slot] & |hit;
        fill_port[mb][slot] = {hit[3] | hit[2], hit[3] | hit[1]};
        fill_last[mb][slot] = |(hit & notice_last);
      end
    end
  end

  // Free the slots issued in this cycle
  always_comb begin
    for (int mb = 0; mb < 8; mb++) begin
      for (int slot = 0; slot < WINDOW; slot++) begin
        clear[mb][slot] = (free_head[mb] & (head_slot[mb] == 5'(slot))) | (free_next[mb] & (next_slot[mb] == 5'(slot)));
      end
    end
  end

  // Update the present bits
  // Reset acts on the hold leg only. Nothing is freed during reset, because the pick is held
  // off then.
  assign stay = rst_n ? (present | fill) : '0;

  always_ff @(posedge clk) begin
    present <= stay & ~clear;
    freed <= clear;
  end

  // Store the holder and the last flag of each filled entry
  always_ff @(posedge clk) begin
    for (int mb = 0; mb < 8; mb++) begin
      for (int slot = 0; slot < WINDOW; slot++) begin
        if (fill[mb][slot]) begin
          holder[mb][slot] <= fill_port[mb][slot];
          last[mb][slot] <= fill_last[mb][slot];
        end
      end
    end
  end

  // Read the two entries after each next slot
  // The read selects by the registered next slot and resolves the wrap at the window with
  // compares beside the select, so no modulo step is in series with the read.
  always_comb begin
    for (int mb = 0; mb < 8; mb++) begin
      logic [1:0] wraps;
      logic [1:0] straight_present;
      logic [1:0][1:0] straight_port;
      logic [1:0] straight_last;
      wraps[0] = next_slot[mb] == window_last;
      wraps[1] = next_slot[mb] == window_before_last;
      straight_present = '0;
      straight_port = '0;
      straight_last = '0;
      for (int slot = 0; slot < WINDOW; slot++) begin
        for (int ahead = 0; ahead < 2; ahead++) begin
          if (slot + ahead + 1 < WINDOW && next_slot[mb] == 5'(slot)) begin
            straight_present[ahead] = present[mb][slot + ahead + 1];
            straight_port[ahead] = holder[mb][slot + ahead + 1];
            straight_last[ahead] = last[mb][slot + ahead + 1];
          end
        end
      end
      if (wraps[0]) begin
        ahead_present[mb] = {present[mb][1], present[mb][0]};
        ahead_port[mb] = {holder[mb][1], holder[mb][0]};
        ahead_last[mb] = {last[mb][1], last[mb][0]};
      end else if (wraps[1]) begin
        ahead_present[mb] = {present[mb][0], straight_present[0]};
        ahead_port[mb] = {holder[mb][0], straight_port[0]};
        ahead_last[mb] = {last[mb][0], straight_last[0]};
      end else begin
        ahead_present[mb] = straight_present;
        ahead_port[mb] = straight_port;
        ahead_last[mb] = straight_last;
      end
    end
  end

  // Keep the error bits until cleared
  // The duplicate search over all entries takes a cycle of its own, so its error bit is set
  // one cycle after the window error. A new error wins over a clear in the same cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      duplicate_seen <= '0;
      err_window <= '0;
      err_duplicate <= '0;
    end else begin
      duplicate_seen <= duplicate;
      err_window <= (err_window & ~err_clear[3:0]) | (notice_valid & ~notice_in_window);
      err_duplicate <= (err_duplicate & ~err_clear[7:4]) | duplicate_seen;
    end
  end

endmodule

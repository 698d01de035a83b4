// Release read scheduler
module aff_rel_sched (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic [4:0]           window_last,
  input  logic [4:0]           window_before_last,
  input  logic [3:0]           notice_valid,
  input  logic [3:0][2:0]      notice_mb,
  input  logic [3:0][4:0]      notice_slot,
  input  logic [3:0]           notice_last,
  input  logic [15:0]          next_busy,
  input  logic [7:0][1:0]      ahead_present,
  input  logic [7:0][1:0][1:0] ahead_port,
  input  logic [7:0][1:0]      ahead_last,
  output logic [7:0][4:0]      head_slot,
  output logic [7:0][4:0]      next_slot,
  output logic [7:0]           free_head,
  output logic [7:0]           free_next,
  input  logic                 queue_pop,
  input  logic                 queue_drop,
  output logic [3:0]           rd_valid,
  output logic [3:0][2:0]      rd_mb,
  output logic [3:0][4:0]      rd_slot,
  output logic [1:0]           issue_valid,
  output logic [1:0][1:0]      issue_port,
  output logic [1:0][2:0]      issue_mb,
  output logic [1:0][4:0]      issue_slot,
  output logic [1:0]           issue_last
);

  // Head pointers hold the head and the three slots after it, modulo the window.
  logic [7:0][3:0][4:0]  head;
  logic [7:0][3:0]       ready_ahead;
  logic [7:0][2:0]       advanced;
  logic [7:0][1:0][3:0]  candidate_port;
  logic [7:0][1:0]       candidate_last;
  logic [7:0]            candidate_split;
  logic [7:0]            last_winner;
  logic [3:0]            occupancy;
  logic                  room;

  logic [7:0][1:0][4:0]  beyond;
  logic [7:0][3:0]       base_present;
  logic [7:0][3:0][3:0]  base_port;
  logic [7:0][3:0]       base_last;
  logic [7:0][3:0][3:0]  fresh_port;
  logic [7:0][3:0]       fresh_ready;
  logic [7:0][3:0]       fresh_last;
  logic [7:0][2:0]       fresh_split;
  logic [7:0][3:0][4:0]  moved_head;
  logic [7:0][1:0][3:0]  moved_port;
  logic [7:0][1:0]       moved_last;
  logic [7:0]            moved_split;
  logic [7:0][1:0]       candidate_ready;
  logic [7:0][3:0][4:0]  stay_head;
  logic [7:0][1:0][3:0]  stay_port;
  logic [7:0][1:0]       stay_last;
  logic [7:0]            stay_split;
  logic [7:0]            head_eligible;
  logic [7:0]            next_eligible;
  logic [7:0][7:0]       port_differs;
  logic [7:0]            grant_head0;
  logic [7:0]            grant_next1;
  logic [7:0]            grant_head1;
  logic [7:0]            advance_one;
  logic [7:0]            advance_two;
  logic [3:0]            occupancy_left;
  logic [7:0][3:0]       just_freed;

  // Step a slot number by one or two modulo the window
  function automatic logic [4:0] step(input logic [4:0] number, input logic [4:0] final_slot);
    return (number == final_slot) ? 5'd0 : number + 5'd1;
  endfunction

  function automatic logic [4:0] leap(input logic [4:0] number, input logic [4:0] final_slot, input logic [4:0] before_final);
    if (number == final_slot) begin
      return 5'd1;
    end else if (number == before_final) begin
      return 5'd0;
    end else begin
      return number + 5'd2;
    end
  endfunction

  // Encode a one-hot port
  function automatic logic [1:0] encode(input logic [3:1] port);
    return {port[3] | port[2], port[3] | port[1]};
  endfunction

  // Extend the head pointers by two slots
  always_comb begin
    for (int mb = 0; mb < 8; mb++) begin
      beyond[mb][0] = step(head[mb][3], window_last);
      beyond[mb][1] = leap(head[mb][3], window_last, window_before_last);
      head_slot[mb] = head[mb][0];
      next_slot[mb] = head[mb][1];
    end
  end

  // Gather the stored state of the four slots from each head
  always_comb begin
    for (int mb = 0; mb < 8; mb++) begin
      for (int index = 0; index < 2; index++) begin
        base_present[mb][index] = |candidate_port[mb][index];
        base_port[mb][index] = candidate_port[mb][index];
        base_last[mb][index] = candidate_last[mb][index];
        base_present[mb][index + 2] = ahead_present[mb][index];
        base_port[mb][index + 2] = {3'd0, ahead_present[mb][index]} << ahead_port[mb][index];
        base_last[mb][index + 2] = ahead_last[mb][index];
      end
    end
  end

  // Mark the candidates that are slots freed at the last edge
  // A slot is held until cycle 0 of its read, so a notice for a slot freed at the last edge
  // is a duplicate. At W = 4 the slot three after the head is the one freed last, and at
  // W = 4 and 5 the slots two or three after it are those freed by an advance of two.
  always_comb begin
    for (int mb = 0; mb < 8; mb++) begin
      just_freed[mb][1:0] = 2'b00;
      just_freed[mb][2] = window_last == 5'd3 && advanced[mb][2];
      just_freed[mb][3] = (window_last == 5'd3 && !advanced[mb][0]) || (window_last == 5'd4 && advanced[mb][2]);
    end
  end

  // Merge this cycle's notices and check next cycle's written banks
  // A notice for a slot that is already present, or was freed at the last edge, is a
  // duplicate and leaves the entry as it is.
  // A slot is ready when it is present and its port does not write its bank in the SRAM cycle
  // of a read picked next cycle, so the pick itself starts from flops.
  always_comb begin
    for (int mb = 0; mb < 8; mb++) begin
      for (int index = 0; index < 4; index++) begin
        logic [1:0] bank;
        logic       matched;
        logic [1:0] match_port;
        logic       match_last;
        bank = 2'(head[mb][index][1:0] + head[mb][index][3:2] + 2'(mb));
        matched = 1'b0;
        match_port = 2'd0;
        match_last = 1'b0;
        for (int port = 3; port >= 0; port--) begin
          if (notice_valid[port] && !just_freed[mb][index] && notice_mb[port] == 3'(mb) && notice_slot[port] == head[mb][index]) begin
            matched = 1'b1;
            match_port = 2'(port);
            match_last = notice_last[port];
          end
        end
        if (base_present[mb][index]) begin
          fresh_port[mb][index] = base_port[mb][index];
          fresh_last[mb][index] = base_last[mb][index];
        end else begin
          fresh_port[mb][index] = {3'd0, matched} << match_port;
          fresh_last[mb][index] = match_last;
        end
        fresh_ready[mb][index] = 1'b0;
        for (int port = 0; port < 4; port++) begin
          fresh_ready[mb][index] = fresh_ready[mb][index] | (fresh_port[mb][index][port] & ~next_busy[port * 4 + int'(bank)]);
        end
      end
      for (int index = 0; index < 3; index++) begin
        fresh_split[mb][index] = ~|(fresh_port[mb][index] & fresh_port[mb][index + 1]);
      end
    end
  end

  // Select the ready bits of the current candidates
  // The ready bits of the four slots from the previous head are registered as they are,
  // and the advance of the previous cycle picks two of them here. This keeps the write
  // notices, which arrive late, off the advance multiplexers.
  always_comb begin
    for (int mb = 0; mb < 8; mb++) begin
      candidate_ready[mb][0] = |(advanced[mb] & ready_ahead[mb][2:0]);
      candidate_ready[mb][1] = |(advanced[mb] & ready_ahead[mb][3:1]);
    end
  end

  // Qualify the candidates
  always_comb begin
    for (int mb = 0; mb < 8; mb++) begin
      head_eligible[mb] = candidate_ready[mb][0];
      next_eligible[mb] = candidate_split[mb] & candidate_ready[mb][1];
    end
    for (int first = 0; first < 8; first++) begin
      for (int second = 0; second < 8; second++) begin
        port_differs[first][second] = ~|(candidate_port[first][0] & candidate_port[second][0]);
      end
    end
  end

  // Pick the two lanes
  aff_rel_pick u_pick (
    .room          (room),
    .last_winner   (last_winner),
    .head_eligible (head_eligible),
    .next_eligible (next_eligible),
    .port_differs  (port_differs),
    .grant_head0   (grant_head0),
    .grant_next1   (grant_next1),
    .grant_head1   (grant_head1)
  );

  assign advance_one = grant_head0 | grant_head1;
  assign advance_two = grant_next1;
  assign free_head = advance_one;
  assign free_next = advance_two;

  // Collect the issued reads into two lanes
  always_comb begin
    issue_valid[0] = |grant_head0;
    issue_valid[1] = |(grant_next1 | grant_head1);
    issue_port = '0;
    issue_mb = '0;
    issue_slot = '0;
    issue_last = '0;
    for (int mb = 0; mb < 8; mb++) begin
      issue_port[0] = issue_port[0] | ({2{grant_head0[mb]}} & encode(candidate_port[mb][0][3:1]));
      issue_mb[0] = issue_mb[0] | ({3{grant_head0[mb]}} & 3'(mb));
      issue_slot[0] = issue_slot[0] | ({5{grant_head0[mb]}} & head[mb][0]);
      issue_last[0] = issue_last[0] | (grant_head0[mb] & candidate_last[mb][0]);
      issue_port[1] = issue_port[1] | ({2{grant_next1[mb]}} & encode(candidate_port[mb][1][3:1])) | ({2{grant_head1[mb]}} & encode(candidate_port[mb][0][3:1]));
      issue_mb[1] = issue_mb[1] | ({3{grant_next1[mb] | grant_head1[mb]}} & 3'(mb));
      issue_slot[1] = issue_slot[1] | ({5{grant_next1[mb]}} & head[mb][1]) | ({5{grant_head1[mb]}} & head[mb][0]);
      issue_last[1] = issue_last[1] | (grant_next1[mb] & candidate_last[mb][1]) | (grant_head1[mb] & candidate_last[mb][0]);
    end
  end

  // Register the read requests
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_valid <= '0;
    end else begin
      for (int port = 0; port < 4; port++) begin
        rd_valid[port] <= (issue_valid[0] & (issue_port[0] == 2'(port))) | (issue_valid[1] & (issue_port[1] == 2'(port)));
      end
    end
  end

  // Register the request fields
  always_ff @(posedge clk) begin
    for (int port = 0; port < 4; port++) begin
      if (issue_port[0] == 2'(port)) begin
        rd_mb[port] <= issue_mb[0];
        rd_slot[port] <= issue_slot[0];
      end else begin
        rd_mb[port] <= issue_mb[1];
        rd_slot[port] <= issue_slot[1];
      end
    end
  end

  // Prepare the state after an advance of one or two slots
  // The advance by two is known early, so it selects first and the late advance by one
  // drives only the last multiplexer.
  always_comb begin
    for (int mb = 0; mb < 8; mb++) begin
      if (advance_two[mb]) begin
        moved_head[mb] = {beyond[mb], head[mb][3:2]};
        moved_port[mb] = fresh_port[mb][3:2];
        moved_last[mb] = fresh_last[mb][3:2];
        moved_split[mb] = fresh_split[mb][2];
      end else begin
        moved_head[mb] = {beyond[mb][0], head[mb][3:1]};
        moved_port[mb] = fresh_port[mb][2:1];
        moved_last[mb] = fresh_last[mb][2:1];
        moved_split[mb] = fresh_split[mb][1];
      end
    end
  end

  // Prepare the state without an advance
  // Reset acts here only. The room flag is low during reset, so nothing advances and the
  // late advance select keeps a single gate before the flops.
  always_comb begin
    for (int mb = 0; mb < 8; mb++) begin
      if (!rst_n) begin
        stay_head[mb] = {5'd3, 5'd2, 5'd1, 5'd0};
        stay_port[mb] = '0;
        stay_last[mb] = '0;
        stay_split[mb] = 1'b0;
      end else begin
        stay_head[mb] = head[mb];
        stay_port[mb] = fresh_port[mb][1:0];
        stay_last[mb] = fresh_last[mb][1:0];
        stay_split[mb] = fresh_split[mb][0];
      end
    end
  end

  // Advance the heads and load the refreshed candidates
  always_ff @(posedge clk) begin
    for (int mb = 0; mb < 8; mb++) begin
      if (advance_one[mb]) begin
        head[mb] <= moved_head[mb];
        candidate_port[mb] <= moved_port[mb];
        candidate_last[mb] <= moved_last[mb];
        candidate_split[mb] <= moved_split[mb];
      end else begin
        head[mb] <= stay_head[mb];
        candidate_port[mb] <= stay_port[mb];
        candidate_last[mb] <= stay_last[mb];
        candidate_split[mb] <= stay_split[mb];
      end
    end
  end

  // Register the ready bits and the advance
  // The advance needs no reset, because nothing advances while the room flag is low in reset.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_ahead <= '0;
    end else begin
      ready_ahead <= fresh_ready;
    end
  end

  always_ff @(posedge clk) begin
    for (int mb = 0; mb < 8; mb++) begin
      advanced[mb] <= {advance_two[mb], advance_one[mb] & ~advance_two[mb], ~advance_one[mb]};
    end
  end

  // Remember the last lane 0 winner
  // After reset micro-batch 7 counts as the last winner, so micro-batch 0 goes first.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_winner <= 8'h80;
    end else if (issue_valid[0]) begin
      last_winner <= grant_head0;
    end
  end

  // Count the pairs in flight and in the output queue
  // The room flag is registered for the next cycle from both outcomes of this cycle's pick,
  // so the queue's ready input never reaches the pick. It is low during reset and rises in
  // the first cycle after it.
  assign occupancy_left = occupancy - 4'(queue_pop) - 4'(queue_drop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      occupancy <= '0;
      room <= 1'b0;
    end else begin
      occupancy <= occupancy_left + 4'(issue_valid[0]);
      room <= issue_valid[0] ? (occupancy_left <= 4'd6) : (occupancy_left <= 4'd7);
    end
  end

endmodule

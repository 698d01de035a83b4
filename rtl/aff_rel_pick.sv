// Two-lane read pick
module aff_rel_pick (
  input  logic            room,
  input  logic [7:0]      last_winner,
  input  logic [7:0]      head_eligible,
  input  logic [7:0]      next_eligible,
  input  logic [7:0][7:0] port_differs,
  output logic [7:0]      grant_head0,
  output logic [7:0]      grant_next1,
  output logic [7:0]      grant_head1
);

  logic [7:0][7:0] precedes;
  logic [7:0][7:0] follower;

  // Order the micro-batches after the last lane 0 winner
  // The distances are held in unsigned 3-bit variables, because a size cast of a signed
  // integer stays signed and would put the far half of the ring first.
  always_comb begin
    for (int first = 0; first < 8; first++) begin
      for (int second = 0; second < 8; second++) begin
        precedes[first][second] = 1'b0;
        for (int winner = 0; winner < 8; winner++) begin
          logic [2:0] first_distance;
          logic [2:0] second_distance;
          first_distance = 3'(first - winner - 1);
          second_distance = 3'(second - winner - 1);
          if (first_distance < second_distance) begin
            precedes[first][second] = precedes[first][second] | last_winner[winner];
          end
        end
      end
    end
  end

  // Grant lane 0 to the first eligible head while the output queue has room
  always_comb begin
    for (int mb = 0; mb < 8; mb++) begin
      logic blocked;
      blocked = 1'b0;
      for (int other = 0; other < 8; other++) begin
        blocked = blocked | (head_eligible[other] & precedes[other][mb]);
      end
      grant_head0[mb] = room & head_eligible[mb] & ~blocked;
    end
  end

  // Find the head that follows each possible lane 0 winner on another port
  // Heads ahead of the lane 0 winner in the round robin are all ineligible, so the
  // search can start right after the winner and needs no round-robin pointer.
  always_comb begin
    for (int winner = 0; winner < 8; winner++) begin
      follower[winner] = '0;
      for (int distance = 1; distance < 8; distance++) begin
        logic       blocked;
        logic [2:0] mb;
        mb = 3'(winner + distance);
        blocked = 1'b0;
        for (int step = 1; step < distance; step++) begin
          logic [2:0] between;
          between = 3'(winner + step);
          blocked = blocked | (head_eligible[between] & port_differs[winner][between]);
        end
        follower[winner][mb] = head_eligible[mb] & port_differs[winner][mb] & ~blocked;
      end
    end
  end

  // Grant lane 1 to the winner's next slot, else to the following head
  always_comb begin
    grant_next1 = grant_head0 & next_eligible;
    grant_head1 = '0;
    for (int winner = 0; winner < 8; winner++) begin
      grant_head1 = grant_head1 | ({8{grant_head0[winner] & ~next_eligible[winner]}} & follower[winner]);
    end
  end

endmodule

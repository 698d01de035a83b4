// Release output queue
module aff_rel_queue (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          pair_valid,
  input  logic          pair_push,
  input  logic          pair_second,
  input  logic [1023:0] pair_data,
  input  logic [5:0]    pair_mb,
  input  logic [9:0]    pair_slot,
  input  logic [1:0]    pair_last,
  output logic          queue_pop,
  output logic          sc_valid,
  input  logic          sc_ready,
  output logic [1023:0] sc_data,
  output logic [1:0]    sc_lane_valid,
  output logic [5:0]    sc_lane_mb,
  output logic [9:0]    sc_lane_slot,
  output logic [1:0]    sc_lane_last
);

  localparam int DEPTH = 8;

  // Entry 0 is the head, so the stage-core port is driven straight from its flops.
  logic [DEPTH-1:0]         entry_valid;
  logic [DEPTH-1:0]         entry_second;
  logic [DEPTH-1:0][1023:0] entry_data;
  logic [DEPTH-1:0][5:0]    entry_mb;
  logic [DEPTH-1:0][9:0]    entry_slot;
  logic [DEPTH-1:0][1:0]    entry_last;

  logic [DEPTH-1:0]         remaining;
  logic [DEPTH-1:0]         place_if_pop;
  logic [DEPTH-1:0]         place_if_hold;
  logic [DEPTH-1:0]         move_if_pop;
  logic [DEPTH-1:0]         place;
  logic [DEPTH-1:0]         move;
  logic [DEPTH-1:0]         keep;

  // Place the new pair after the valid entries, for both outcomes of sc_ready
  // The data place follows the issue record, which is known from flops. The read-data valid
  // only qualifies the entry valid, and sc_ready only chooses between the two outcomes, so
  // neither late input reaches the wide data selects through more than one gate.
  always_comb begin
    for (int index = 0; index < DEPTH; index++) begin
      if (index == 0) begin
        place_if_hold[index] = pair_valid & ~entry_valid[index];
      end else begin
        place_if_hold[index] = pair_valid & ~entry_valid[index] & entry_valid[index - 1];
      end
      if (index == DEPTH - 1) begin
        place_if_pop[index] = pair_valid & entry_valid[index];
        move_if_pop[index] = 1'b0;
      end else begin
        place_if_pop[index] = pair_valid & ~entry_valid[index + 1] & (index == 0 || entry_valid[index]);
        move_if_pop[index] = entry_valid[index + 1];
      end
    end
  end

  // Choose the outcome of this cycle
  always_comb begin
    queue_pop = entry_valid[0] & sc_ready;
    remaining = queue_pop ? {1'b0, entry_valid[DEPTH-1:1]} : entry_valid;
    place = queue_pop ? place_if_pop : place_if_hold;
    move = queue_pop ? move_if_pop : '0;
    keep = ~place & ~move;
  end

  // Update the valid and side-band flops
  // An entry that is left empty takes the empty lane 1 of the entry above it, so an invalid
  // entry never shows a lane 1.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
      entry_second <= '0;
      entry_mb <= '0;
      entry_slot <= '0;
      entry_last <= '0;
    end else begin
      for (int index = 0; index < DEPTH; index++) begin
        if (place[index]) begin
          entry_second[index] <= pair_second;
          entry_mb[index] <= pair_mb;
          entry_slot[index] <= pair_slot;
          entry_last[index] <= pair_last;
        end else if (queue_pop && index < DEPTH - 1) begin
          entry_second[index] <= entry_second[index + 1];
          entry_mb[index] <= entry_mb[index + 1];
          entry_slot[index] <= entry_slot[index + 1];
          entry_last[index] <= entry_last[index + 1];
        end else if (queue_pop) begin
          entry_second[index] <= 1'b0;
        end
      end
      entry_valid <= remaining | (place & {DEPTH{pair_push}});
    end
  end

  // Update the data flops
  always_ff @(posedge clk) begin
    for (int index = 0; index < DEPTH - 1; index++) begin
      entry_data[index] <= ({1024{place[index]}} & pair_data) | ({1024{move[index]}} & entry_data[index + 1]) | ({1024{keep[index]}} & entry_data[index]);
    end
    entry_data[DEPTH-1] <= ({1024{place[DEPTH-1]}} & pair_data) | ({1024{keep[DEPTH-1]}} & entry_data[DEPTH-1]);
  end

  // Drive the stage-core port from the head entry
  assign sc_valid = entry_valid[0];
  assign sc_data = entry_data[0];
  assign sc_lane_valid = {entry_second[0], entry_valid[0]};
  assign sc_lane_mb = entry_mb[0];
  assign sc_lane_slot = entry_slot[0];
  assign sc_lane_last = entry_last[0];

endmodule

// Release output queue
module aff_rel_queue (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          next_valid,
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

  // The queue holds one pair in the output register and seven in a circular store.
  localparam int STORE = 7;

  logic                     out_valid;
  logic                     out_second;
  logic [1023:0]            out_data;
  logic [5:0]               out_mb;
  logic [9:0]               out_slot;
  logic [1:0]               out_last;

  logic [STORE-1:0]         store_second;
  logic [STORE-1:0][1023:0] store_data;
  logic [STORE-1:0][5:0]    store_mb;
  logic [STORE-1:0][9:0]    store_slot;
  logic [STORE-1:0][1:0]    store_last;
  logic [STORE-1:0]         write_point;
  logic [STORE-1:0]         write;
  logic [STORE-1:0]         keep;
  logic [STORE-1:0]         read_point;
  logic [2:0]               stored;

  logic                     any_stored;
  logic [STORE-1:0]         next_point;
  logic                     head_second;
  logic [1023:0]            head_data;
  logic [5:0]               head_mb;
  logic [9:0]               head_slot;
  logic [1:0]               head_last;
  logic                     incoming_valid;
  logic                     incoming_second;
  logic [1023:0]            incoming_data;
  logic [5:0]               incoming_mb;
  logic [9:0]               incoming_slot;
  logic [1:0]               incoming_last;
  logic [STORE-1:0]         read_if_load;
  logic [2:0]               stored_if_load;
  logic [2:0]               stored_if_hold;
  logic                     load;

  // Write every arriving pair into the store
  // The write enables and their complements are registered a cycle ahead from the issue
  // record, so each store bit is a single AND-OR gate with selects that start from flops. A
  // pair that goes straight to the output register is written too and skipped by the read
  // pointer in the same cycle.
  assign next_point = pair_push ? {write_point[STORE-2:0], write_point[STORE-1]} : write_point;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write <= '0;
      keep <= '1;
    end else begin
      write <= next_point & {STORE{next_valid}};
      keep <= ~(next_point & {STORE{next_valid}});
    end
  end

  always_ff @(posedge clk) begin
    for (int index = 0; index < STORE; index++) begin
      store_data[index] <= ({1024{write[index]}} & pair_data) | ({1024{keep[index]}} & store_data[index]);
      if (write[index]) begin
        store_second[index] <= pair_second;
        store_mb[index] <= pair_mb;
        store_slot[index] <= pair_slot;
        store_last[index] <= pair_last;
      end
    end
  end

  // Read the oldest stored pair
  always_comb begin
    head_second = 1'b0;
    head_data = '0;
    head_mb = '0;
    head_slot = '0;
    head_last = '0;
    for (int index = 0; index < STORE; index++) begin
      head_second = head_second | (read_point[index] & store_second[index]);
      head_data = head_data | ({1024{read_point[index]}} & store_data[index]);
      head_mb = head_mb | ({6{read_point[index]}} & store_mb[index]);
      head_slot = head_slot | ({10{read_point[index]}} & store_slot[index]);
      head_last = head_last | ({2{read_point[index]}} & store_last[index]);
    end
  end

  // Prepare the next output pair and pointers before sc_ready is known
  // The oldest stored pair goes first, else the arriving pair goes straight through.
  always_comb begin
    any_stored = stored != 3'd0;
    incoming_valid = any_stored | pair_push;
    if (any_stored) begin
      incoming_second = head_second;
      incoming_data = head_data;
      incoming_mb = head_mb;
      incoming_slot = head_slot;
      incoming_last = head_last;
    end else begin
      incoming_second = pair_second;
      incoming_data = pair_data;
      incoming_mb = pair_mb;
      incoming_slot = pair_slot;
      incoming_last = pair_last;
    end
    read_if_load = incoming_valid ? {read_point[STORE-2:0], read_point[STORE-1]} : read_point;
    stored_if_hold = stored + 3'(pair_push);
    stored_if_load = stored_if_hold - 3'(incoming_valid);
  end

  // Load the output register when it is empty or taken
  // Only this choice depends on sc_ready, so sc_ready reaches a single multiplexer in front
  // of each output flop and no store flop.
  assign load = ~out_valid | sc_ready;
  assign queue_pop = out_valid & sc_ready;

  always_ff @(posedge clk) begin
    if (load) begin
      out_data <= incoming_data;
    end
  end

  // Track the valids, the side-band and the pointers
  // A lane 0 record without read data is written but not counted, so the next pair
  // overwrites it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_second <= 1'b0;
      out_mb <= '0;
      out_slot <= '0;
      out_last <= '0;
      write_point <= STORE'(1);
      read_point <= STORE'(1);
      stored <= '0;
    end else begin
      if (load) begin
        out_valid <= incoming_valid;
        out_second <= incoming_second;
        out_mb <= incoming_mb;
        out_slot <= incoming_slot;
        out_last <= incoming_last;
        read_point <= read_if_load;
        stored <= stored_if_load;
      end else begin
        stored <= stored_if_hold;
      end
      write_point <= next_point;
    end
  end

  // Drive the stage-core port from the output register
  assign sc_valid = out_valid;
  assign sc_data = out_data;
  assign sc_lane_valid = {out_second, out_valid};
  assign sc_lane_mb = out_mb;
  assign sc_lane_slot = out_slot;
  assign sc_lane_last = out_last;

endmodule

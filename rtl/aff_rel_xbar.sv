// Issue record and read-data crossbar
module aff_rel_xbar (
  input  logic              clk,
  input  logic              rst_n,
  input  logic [1:0]        issue_valid,
  input  logic [1:0][1:0]   issue_port,
  input  logic [1:0][2:0]   issue_mb,
  input  logic [1:0][4:0]   issue_slot,
  input  logic [1:0]        issue_last,
  input  logic [3:0]        rdd_valid,
  input  logic [3:0][511:0] rdd_data,
  output logic              next_valid,
  output logic              pair_push,
  output logic              pair_drop,
  output logic              pair_second,
  output logic [1023:0]     pair_data,
  output logic [5:0]        pair_mb,
  output logic [9:0]        pair_slot,
  output logic [1:0]        pair_last
);

  localparam int STAGES = 5;

  logic [STAGES-2:0][1:0]      record_valid;
  logic [STAGES-2:0][1:0][1:0] record_port;
  logic [STAGES-1:0][1:0][2:0] record_mb;
  logic [STAGES-1:0][1:0][4:0] record_slot;
  logic [STAGES-1:0][1:0]      record_last;
  logic [1:0][3:0]             lane_select;
  logic [1:0]                  lane_valid;
  logic                        pair_valid;

  // Shift the record valids from issue to the crossbar
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_valid <= '0;
    end else begin
      record_valid <= {record_valid[STAGES-3:0], issue_valid};
    end
  end

  // Shift the record fields
  always_ff @(posedge clk) begin
    record_port <= {record_port[STAGES-3:0], issue_port};
    record_mb <= {record_mb[STAGES-2:0], issue_mb};
    record_slot <= {record_slot[STAGES-2:0], issue_slot};
    record_last <= {record_last[STAGES-2:0], issue_last};
  end

  // Decode the port of each lane into the last record stage
  // The one-hot select is registered so that the wide data multiplexer starts from flops. It
  // also carries the lane valid of that stage.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_select <= '0;
    end else begin
      for (int lane = 0; lane < 2; lane++) begin
        for (int port = 0; port < 4; port++) begin
          lane_select[lane][port] <= record_valid[STAGES-2][lane] & (record_port[STAGES-2][lane] == 2'(port));
        end
      end
    end
  end

  // Select each lane from the read data of its port
  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      lane_valid[lane] = |(lane_select[lane] & rdd_valid);
      pair_data[lane * 512 +: 512] = '0;
      for (int port = 0; port < 4; port++) begin
        pair_data[lane * 512 +: 512] = pair_data[lane * 512 +: 512] | ({512{lane_select[lane][port]}} & rdd_data[port]);
      end
      pair_mb[lane * 3 +: 3] = record_mb[STAGES-1][lane];
      pair_slot[lane * 5 +: 5] = record_slot[STAGES-1][lane];
      pair_last[lane] = record_last[STAGES-1][lane];
    end
  end

  // Push the pair when its lane 0 data is valid
  // A lane 0 record without read data is dropped and counted out of the occupancy, so the
  // queue never offers a pair with an empty lane 0.
  assign next_valid = record_valid[STAGES-2][0];
  assign pair_valid = |lane_select[0];
  assign pair_push = lane_valid[0];
  assign pair_second = lane_valid[0] & lane_valid[1];
  assign pair_drop = pair_valid & ~lane_valid[0];

endmodule

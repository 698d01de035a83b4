// APB register block
module aff_top_apb #(
  parameter logic [5:0] WINDOW = 6'd32
) (
  input  logic             pclk,
  input  logic             rst_n,
  input  logic             core_rst_n,

  input  logic             psel,
  input  logic             penable,
  input  logic             pwrite,
  input  logic [11:2]      paddr,
  input  logic [16:0]      pwdata,
  output logic [31:0]      prdata,
  output logic             pready,
  output logic             pslverr,

  output logic             ctl_req,
  output logic [18:0]      ctl_data,
  input  logic             ctl_ack,
  input  logic             ctl_refused,

  output logic             sts_req,
  input  logic             sts_ack,
  input  logic [16:0]      sts_error,
  input  logic [5:0]       sts_window,
  input  logic [3:0]       sts_link_en,
  input  logic             sts_in_reset,
  input  logic             sts_locked,
  input  logic [3:0][8:0]  sts_held,
  input  logic [3:0][9:0]  sts_owed,
  input  logic [3:0][31:0] sts_last_tag,
  input  logic [3:0][31:0] sts_flits
);

  localparam logic [1:0] OP_ERROR = 2'd0;
  localparam logic [1:0] OP_WINDOW = 2'd1;
  localparam logic [1:0] OP_LINK_EN = 2'd2;
  localparam logic [1:0] OP_CREDIT_INIT = 2'd3;

  logic             ctl_ack_sync;
  logic             sts_ack_sync;
  logic             ctl_req_q;
  logic [18:0]      ctl_data_q;
  logic             ctl_done_q;
  logic             pready_q;
  logic             pslverr_q;
  logic [31:0]      prdata_q;
  logic [5:0]       window_copy_q;
  logic [3:0]       link_en_copy_q;
  logic             sts_req_q;
  logic             sts_discard_q;
  logic             shadow_valid_q;
  logic [16:0]      shadow_error_q;
  logic [5:0]       shadow_window_q;
  logic [3:0]       shadow_link_en_q;
  logic             shadow_in_reset_q;
  logic             shadow_locked_q;
  logic [3:0][8:0]  shadow_held_q;
  logic [3:0][9:0]  shadow_owed_q;
  logic [3:0][31:0] shadow_last_tag_q;
  logic [3:0][31:0] shadow_flits_q;

  // Synchronize both acknowledges
  aff_sync2 u_ctl_ack_sync (
    .clk (pclk),
    .d   (ctl_ack),
    .q   (ctl_ack_sync)
  );

  aff_sync2 u_sts_ack_sync (
    .clk (pclk),
    .d   (sts_ack),
    .q   (sts_ack_sync)
  );

  // Decode the address
  logic        mapped;
  logic        control;
  logic        status;
  logic [1:0]  opcode;
  logic [31:0] read_data;
  logic [1:0]  link;

  assign link = paddr[3:2];

  always_comb begin
    mapped = 1'b1;
    control = 1'b0;
    status = 1'b0;
    opcode = OP_ERROR;
    read_data = '0;
    if (paddr[11:4] == 8'h04) begin
      status = 1'b1;
      read_data = shadow_flits_q[link];
    end else if (paddr[11:6] != 6'd0) begin
      mapped = 1'b0;
    end else begin
      case (paddr[5:2])
        4'h0: begin
          read_data[5:0] = WINDOW;
          read_data[10:8] = 3'd3;
          read_data[14:12] = 3'd7;
        end
        4'h1: begin
          control = 1'b1;
          opcode = OP_WINDOW;
          read_data[5:0] = window_copy_q;
        end
        4'h2: begin
          control = 1'b1;
          opcode = OP_LINK_EN;
          read_data[3:0] = link_en_copy_q;
        end
        4'h3: begin
          control = 1'b1;
          opcode = OP_CREDIT_INIT;
        end
        4'h4: begin
          control = 1'b1;
          status = 1'b1;
          opcode = OP_ERROR;
          read_data[16:0] = shadow_error_q;
        end
        4'h5: begin
          status = 1'b1;
          read_data[5:0] = shadow_window_q;
          read_data[11:8] = shadow_link_en_q;
          read_data[12] = shadow_in_reset_q;
          read_data[13] = shadow_locked_q;
        end
        4'h8, 4'h9, 4'hA, 4'hB: begin
          status = 1'b1;
          read_data[8:0] = shadow_held_q[link];
          read_data[25:16] = shadow_owed_q[link];
        end
        4'hC, 4'hD, 4'hE, 4'hF: begin
          status = 1'b1;
          read_data = shadow_last_tag_q[link];
        end
        default: begin
          mapped = 1'b0;
        end
      endcase
    end
  end

  // Classify the transfer
  // A status read waits until the first snapshot after an APB reset has arrived,
  // because the shadow holds no core state before it.
  logic start;
  logic read_now;
  logic error_now;
  logic ctl_launch;

  assign start = psel && !pready_q && !ctl_req_q;
  assign read_now = start && !pwrite && !(status && !shadow_valid_q);
  assign error_now = start && pwrite && !control;
  assign ctl_launch = start && pwrite && control && core_rst_n && !ctl_ack_sync;

  // Run the transfer
  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      pready_q <= 1'b0;
      pslverr_q <= 1'b0;
      prdata_q <= '0;
      ctl_req_q <= 1'b0;
      ctl_done_q <= 1'b0;
    end else begin
      pready_q <= pready_q && !penable;
      ctl_done_q <= 1'b0;
      if (ctl_req_q) begin
        if (!core_rst_n) begin
          ctl_req_q <= 1'b0;
          pready_q <= 1'b1;
          pslverr_q <= 1'b1;
        end else if (ctl_ack_sync) begin
          ctl_req_q <= 1'b0;
          ctl_done_q <= 1'b1;
          pready_q <= 1'b1;
          pslverr_q <= ctl_refused;
        end
      end else if (read_now) begin
        pready_q <= 1'b1;
        pslverr_q <= !mapped;
        prdata_q <= read_data;
      end else if (error_now) begin
        pready_q <= 1'b1;
        pslverr_q <= 1'b1;
        prdata_q <= '0;
      end else if (ctl_launch) begin
        ctl_req_q <= 1'b1;
        prdata_q <= '0;
      end
    end
  end

  // Hold the request data while the request is high
  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      ctl_data_q <= '0;
    end else if (ctl_launch) begin
      ctl_data_q <= {opcode, pwdata};
    end
  end

  // Update the control copies
  logic [1:0] ctl_op;

  assign ctl_op = ctl_data_q[18:17];

  always_ff @(posedge pclk) begin
    if (!rst_n || !core_rst_n) begin
      window_copy_q <= WINDOW;
      link_en_copy_q <= '0;
    end else if (ctl_done_q && !pslverr_q) begin
      if (ctl_op == OP_WINDOW) begin
        window_copy_q <= ctl_data_q[5:0];
      end
      if (ctl_op == OP_LINK_EN) begin
        link_en_copy_q <= ctl_data_q[3:0];
      end
    end
  end

  // Run the status handshake continuously
  // A snapshot that may predate a finished control write is dropped, so the shadow never
  // shows a state older than the write.
  logic capture;

  assign capture = sts_req_q && sts_ack_sync && !sts_discard_q && !ctl_done_q;

  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      sts_req_q <= 1'b0;
      sts_discard_q <= 1'b0;
      shadow_valid_q <= 1'b0;
    end else if (!sts_req_q) begin
      if (!sts_ack_sync) begin
        sts_req_q <= 1'b1;
      end
    end else if (sts_ack_sync) begin
      sts_req_q <= 1'b0;
      sts_discard_q <= 1'b0;
      if (capture) begin
        shadow_valid_q <= 1'b1;
      end
    end else if (ctl_done_q) begin
      sts_discard_q <= 1'b1;
    end
  end

  // Load or patch the status shadow
  // A finished control write is applied to the shadow at once, so a read right after
  // it agrees with the write.
  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      shadow_error_q <= '0;
      shadow_window_q <= '0;
      shadow_link_en_q <= '0;
      shadow_in_reset_q <= 1'b0;
      shadow_locked_q <= 1'b0;
      shadow_held_q <= '0;
      shadow_owed_q <= '0;
      shadow_last_tag_q <= '0;
      shadow_flits_q <= '0;
    end else if (capture) begin
      shadow_error_q <= sts_error;
      shadow_window_q <= sts_window;
      shadow_link_en_q <= sts_link_en;
      shadow_in_reset_q <= sts_in_reset;
      shadow_locked_q <= sts_locked;
      shadow_held_q <= sts_held;
      shadow_owed_q <= sts_owed;
      shadow_last_tag_q <= sts_last_tag;
      shadow_flits_q <= sts_flits;
    end else if (ctl_done_q) begin
      case (ctl_op)
        OP_ERROR: begin
          shadow_error_q <= shadow_error_q & ~ctl_data_q[16:0];
        end
        OP_WINDOW: begin
          if (pslverr_q) begin
            shadow_error_q[16] <= 1'b1;
          end else begin
            shadow_window_q <= ctl_data_q[5:0];
          end
        end
        OP_LINK_EN: begin
          shadow_link_en_q <= ctl_data_q[3:0];
        end
        default: begin
          shadow_locked_q <= 1'b1;
          if (pslverr_q) begin
            shadow_error_q[4 + ctl_data_q[13:12]] <= 1'b1;
          end
        end
      endcase
    end
  end

  // Drive the outputs
  assign prdata = prdata_q;
  assign pready = pready_q;
  assign pslverr = pslverr_q;
  assign ctl_req = ctl_req_q;
  assign ctl_data = ctl_data_q;
  assign sts_req = sts_req_q;

endmodule

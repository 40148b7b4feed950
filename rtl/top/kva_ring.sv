// Ring interface

module kva_ring (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        ring_in_valid,
  input  logic        ring_in_start,
  input  logic [7:0]  ring_in_data,
  output logic        out_valid_reg,
  output logic        ring_out_start,
  output logic [7:0]  ring_out_data,

  output logic        req_toggle,
  output logic        req_write,
  output logic [5:0]  req_index,
  output logic [31:0] req_data,
  input  logic        ack_toggle,
  input  logic        resp_ok,
  input  logic [31:0] resp_data
);

  localparam int STAGES = 12;
  localparam int MARK_FIRST = 5;
  localparam logic [5:0] LAST_INDEX = 6'd9;
  localparam logic [1:0] OP_RESPONSE = 2'd2;
  localparam logic [1:0] OP_ERROR = 2'd3;

  logic [STAGES-1:0] line_valid;
  logic [STAGES-1:0] line_start;
  logic [7:0]        line_data [STAGES];
  logic [STAGES-1:0] mark_local;
  logic [STAGES-1:0] mark_launch;
  logic [STAGES-1:0] mark_read;

  logic              in_frame;
  logic [2:0]        frame_length;
  logic              complete;
  logic [7:0]        hop;
  logic [1:0]        operation;
  logic [5:0]        index;
  logic              request;
  logic              local_request;
  logic              launch;
  logic [7:0]        forward_byte;

  logic              ack_sync;
  logic              waiting;
  logic              idle;
  logic              answer_valid;
  logic              answer_ok;
  logic [31:0]       answer_data;

  logic [2:0]        reply_count;
  logic              reply_replace;
  logic [31:0]       reply_data;
  logic              answer_now;
  logic [7:0]        out_byte;

  // Follow candidate frames in the first stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_frame <= 1'b0;
      frame_length <= '0;
    end else begin
      if (line_valid[0] & line_start[0]) begin
        in_frame <= 1'b1;
        frame_length <= '0;
      end else if (line_valid[0] & in_frame & (frame_length != 3'd5)) begin
        frame_length <= frame_length + 3'd1;
      end else begin
        in_frame <= 1'b0;
      end
    end
  end

  // Decode a complete frame when its last byte is in the first stage
  assign complete = line_valid[0] & ~line_start[0] & in_frame & (frame_length == 3'd4);
  assign hop = line_data[5];
  assign operation = line_data[4][7:6];
  assign index = line_data[4][5:0];
  assign request = complete & ~operation[1];
  assign local_request = request & (hop == 8'd0);
  assign launch = local_request & (index <= LAST_INDEX) & idle;
  assign forward_byte = (request & (hop != 8'd0)) ? hop - 8'd1 : hop;

  // Keep the input stage out of reset, so that a byte taken at the edge that
  // releases the synchronized reset is passed on and not lost
  always_ff @(posedge clk) begin
    line_valid[0] <= ring_in_valid;
  end

  // Pass every byte on through the stages
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_valid[STAGES-1:1] <= '0;
      mark_local <= '0;
      mark_launch <= '0;
      mark_read <= '0;
    end else begin
      line_valid[STAGES-1:1] <= line_valid[STAGES-2:0];
      mark_local <= {mark_local[STAGES-2:0], 1'b0};
      mark_launch <= {mark_launch[STAGES-2:0], 1'b0};
      mark_read <= {mark_read[STAGES-2:0], 1'b0};
      mark_local[MARK_FIRST] <= local_request;
      mark_launch[MARK_FIRST] <= launch;
      mark_read[MARK_FIRST] <= ~operation[0];
    end
  end

  always_ff @(posedge clk) begin
    line_start <= {line_start[STAGES-2:0], ring_in_start};
    line_data[0] <= ring_in_data;
    for (int stage = 1; stage < STAGES - 1; stage++) begin
      line_data[stage] <= line_data[stage-1];
    end
    line_data[6] <= forward_byte;
    line_data[STAGES-1] <= out_byte;
  end

  // Send the request to the core domain
  kva_sync u_ack_sync (
    .clk      (clk),
    .async_in (ack_toggle),
    .sync_out (ack_sync)
  );

  assign idle = ~waiting & (ack_sync == req_toggle);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_toggle <= 1'b0;
      req_write <= 1'b0;
      waiting <= 1'b0;
      answer_valid <= 1'b0;
    end else begin
      if (launch) begin
        req_toggle <= ~req_toggle;
        req_write <= operation[0];
        waiting <= 1'b1;
        answer_valid <= 1'b0;
      end else if (waiting & (ack_sync == req_toggle)) begin
        waiting <= 1'b0;
        answer_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (launch) begin
      req_index <= index;
      req_data <= {line_data[0], line_data[1], line_data[2], line_data[3]};
    end
    if (waiting & (ack_sync == req_toggle)) begin
      answer_ok <= resp_ok;
      answer_data <= resp_data;
    end
  end

  // Replace the operation and the data of an answered request
  assign answer_now = mark_launch[STAGES-2] & answer_valid & answer_ok;

  always_comb begin
    out_byte = line_data[STAGES-2];
    if (mark_local[STAGES-2]) begin
      out_byte = {answer_now ? OP_RESPONSE : OP_ERROR, line_data[STAGES-2][5:0]};
    end else if ((reply_count != 3'd0) & reply_replace) begin
      out_byte = reply_data[7:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reply_count <= '0;
    end else if (mark_local[STAGES-2]) begin
      reply_count <= 3'd4;
    end else if (reply_count != 3'd0) begin
      reply_count <= reply_count - 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (mark_local[STAGES-2]) begin
      reply_replace <= answer_now & mark_read[STAGES-2];
      reply_data <= answer_data;
    end else begin
      reply_data <= {8'd0, reply_data[31:8]};
    end
  end

  assign out_valid_reg = line_valid[STAGES-1];
  assign ring_out_start = line_start[STAGES-1];
  assign ring_out_data = line_data[STAGES-1];

endmodule

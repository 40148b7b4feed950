// Register file in the core domain

module kva_regfile (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        req_toggle,
  input  logic        req_write,
  input  logic [5:0]  req_index,
  input  logic [31:0] req_data,
  output logic        ack_toggle,
  output logic        resp_ok,
  output logic [31:0] resp_data,

  input  logic        token_accepted,
  input  logic        query_accepted,
  input  logic        result_taken,
  input  logic        result_empty,
  input  logic        kv_stalled,
  input  logic        set_append_order,
  input  logic        set_host_order,
  input  logic        set_short_window,
  input  logic [20:0] slot0_state,
  input  logic [20:0] slot1_state,

  output logic        q_enable,
  output logic        kv_enable
);

  localparam logic [31:0] ENGINE_ID = 32'h4B56_4101;

  localparam logic [5:0] INDEX_ID = 6'd0;
  localparam logic [5:0] INDEX_CONTROL = 6'd1;
  localparam logic [5:0] INDEX_STATUS = 6'd2;
  localparam logic [5:0] INDEX_TOKENS = 6'd3;
  localparam logic [5:0] INDEX_QUERIES = 6'd4;
  localparam logic [5:0] INDEX_RESULTS = 6'd5;
  localparam logic [5:0] INDEX_STALLS = 6'd6;
  localparam logic [5:0] INDEX_SLOT0 = 6'd7;
  localparam logic [5:0] INDEX_SLOT1 = 6'd8;
  localparam logic [5:0] INDEX_SCRATCH = 6'd9;

  logic        req_sync;
  logic        req_seen;
  logic        armed;
  logic        new_request;
  logic        write_strobe;
  logic [31:0] read_value;

  logic [1:0]  control;
  logic [3:0]  status;
  logic [31:0] tokens;
  logic [31:0] queries;
  logic [31:0] results;
  logic [31:0] stalls;
  logic [31:0] scratch;

  logic        token_event;
  logic        query_event;
  logic        result_event;
  logic        empty_event;
  logic        stall_event;
  logic [3:0]  status_set;

  // Bring the ring request across
  kva_sync u_req_sync (
    .clk      (clk),
    .async_in (req_toggle),
    .sync_out (req_sync)
  );

  // Serve each request once, and answer with an error while in reset
  assign new_request = req_sync ^ req_seen;
  assign write_strobe = new_request & armed & req_write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed <= 1'b0;
    end else begin
      armed <= 1'b1;
    end
  end

  // Track the request toggle through reset so that no stale request is served
  always_ff @(posedge clk) begin
    if (!rst_n | new_request) begin
      req_seen <= req_sync;
    end
  end

  // Change the answer only together with the acknowledge
  always_ff @(posedge clk) begin
    if (new_request) begin
      resp_ok <= armed;
      resp_data <= read_value;
    end
  end

  assign ack_toggle = req_seen;

  // Select the read value
  always_comb begin
    case (req_index)
      INDEX_ID:      read_value = ENGINE_ID;
      INDEX_CONTROL: read_value = {30'd0, control};
      INDEX_STATUS:  read_value = {28'd0, status};
      INDEX_TOKENS:  read_value = tokens;
      INDEX_QUERIES: read_value = queries;
      INDEX_RESULTS: read_value = results;
      INDEX_STALLS:  read_value = stalls;
      INDEX_SLOT0:   read_value = {11'd0, slot0_state};
      INDEX_SLOT1:   read_value = {11'd0, slot1_state};
      INDEX_SCRATCH: read_value = scratch;
      default:       read_value = '0;
    endcase
  end

  // Register the hardware events
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      token_event <= 1'b0;
      query_event <= 1'b0;
      result_event <= 1'b0;
      empty_event <= 1'b0;
      stall_event <= 1'b0;
      status_set <= '0;
    end else begin
      token_event <= token_accepted;
      query_event <= query_accepted;
      result_event <= result_taken;
      empty_event <= result_taken & result_empty;
      stall_event <= kv_stalled;
      status_set <= {set_short_window, empty_event, set_host_order, set_append_order};
    end
  end

  // Update the registers, a ring write taking precedence over a count
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      control <= 2'b11;
      status <= '0;
      tokens <= '0;
      queries <= '0;
      results <= '0;
      stalls <= '0;
      scratch <= '0;
    end else begin
      if (write_strobe && req_index == INDEX_CONTROL) begin
        control <= req_data[1:0];
      end

      if (write_strobe && req_index == INDEX_STATUS) begin
        status <= (status & ~req_data[3:0]) | status_set;
      end else begin
        status <= status | status_set;
      end

      if (write_strobe && req_index == INDEX_TOKENS) begin
        tokens <= req_data;
      end else if (token_event) begin
        tokens <= tokens + 32'd1;
      end

      if (write_strobe && req_index == INDEX_QUERIES) begin
        queries <= req_data;
      end else if (query_event) begin
        queries <= queries + 32'd1;
      end

      if (write_strobe && req_index == INDEX_RESULTS) begin
        results <= req_data;
      end else if (result_event) begin
        results <= results + 32'd1;
      end

      if (write_strobe && req_index == INDEX_STALLS) begin
        stalls <= req_data;
      end else if (stall_event) begin
        stalls <= stalls + 32'd1;
      end

      if (write_strobe && req_index == INDEX_SCRATCH) begin
        scratch <= req_data;
      end
    end
  end

  assign q_enable = control[0];
  assign kv_enable = control[1];

endmodule

// Row release check

module kva_slice_row_check (
  input  logic       allocated,
  input  logic       appended,
  input  logic       closed,
  input  logic [7:0] first_offset,
  input  logic [8:0] bound,
  input  logic [7:0] query_offset,
  input  logic [7:0] row_offset,
  output logic       read,
  output logic       hold
);

  logic in_window;
  logic released;

  assign in_window = (row_offset >= first_offset) && (row_offset <= query_offset);
  assign released = {1'b0, row_offset} < bound;

  // A closed pair gets no more tokens, so its rows never wait
  always_comb begin
    read = 1'b0;
    hold = 1'b0;
    if (!allocated) begin
      hold = 1'b1;
    end else if (!appended) begin
      hold = !closed;
    end else if (in_window && released) begin
      read = 1'b1;
    end else if (in_window) begin
      hold = !closed;
    end
  end

endmodule

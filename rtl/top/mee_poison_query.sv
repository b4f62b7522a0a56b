// Poison query: one tensor-table read per request, answered with the poison and pass-open bits.
module mee_poison_query (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       enable,

  input  logic       req_valid,
  output logic       req_ready,
  input  logic [8:0] req_tensor,
  output logic       resp_valid,
  input  logic       resp_ready,
  output logic       resp_poison,
  output logic       resp_open,

  output logic       read_valid,
  output logic [8:0] read_tensor,
  input  logic       read_grant,
  input  logic       read_poison,
  input  logic       read_open
);

  logic pending;
  logic reading;
  logic accept;
  logic busy_next;

  assign accept = req_valid & req_ready;
  assign read_valid = pending & !reading;

  // One query at a time, from its request until its response is taken
  assign busy_next = (pending & !(resp_valid & resp_ready)) | accept;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_ready <= 1'b0;
      pending <= 1'b0;
      reading <= 1'b0;
      resp_valid <= 1'b0;
    end else begin
      req_ready <= enable & !busy_next;
      pending <= busy_next;
      reading <= (reading | (read_valid & read_grant)) & busy_next;
      if (reading && !resp_valid) begin
        resp_valid <= 1'b1;
      end else if (resp_ready) begin
        resp_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      read_tensor <= req_tensor;
    end
    if (reading && !resp_valid) begin
      // While a read pass is open the entry's bit marks unfolded lines, so the query reads open
      // passes as poisoned
      resp_poison <= read_poison | read_open;
      resp_open <= read_open;
    end
  end

endmodule

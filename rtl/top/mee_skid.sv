// Input port register with one skid entry, so that the ready output comes straight from a flop.
module mee_skid #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_en,
  input  logic             enable,      // accept new transfers from the next cycle
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data,
  output logic             empty
);

  logic             skid_valid;
  logic [WIDTH-1:0] skid_data;
  logic             accept;
  logic             pop;
  logic             main_load;
  logic             main_from_skid;
  logic             skid_load;
  logic             main_valid_next;
  logic             skid_valid_next;
  logic             main_clk;
  logic             skid_clk;

  // HANDSHAKES
  assign accept = in_valid & in_ready;
  assign pop = out_valid & out_ready;

  assign main_load = !out_valid | pop;
  assign main_from_skid = main_load & skid_valid;
  assign skid_load = accept & !main_load;

  assign main_valid_next = main_load ? (skid_valid | accept) : 1'b1;
  assign skid_valid_next = main_from_skid ? 1'b0 : (skid_valid | skid_load);

  // CONTROL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      out_valid <= main_valid_next;
      skid_valid <= skid_valid_next;
      in_ready <= enable & !skid_valid_next;
    end
  end

  assign empty = !out_valid & !skid_valid;

  // DATA
  mee_clock_gate u_main_gate (
    .clk       (clk),
    .enable    (main_from_skid | (main_load & accept)),
    .test_en   (test_en),
    .gated_clk (main_clk)
  );

  always_ff @(posedge main_clk) begin
    out_data <= skid_valid ? skid_data : in_data;
  end

  mee_clock_gate u_skid_gate (
    .clk       (clk),
    .enable    (skid_load),
    .test_en   (test_en),
    .gated_clk (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data <= in_data;
  end

endmodule

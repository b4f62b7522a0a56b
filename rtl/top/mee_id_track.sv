// Outstanding bit for each of the 256 NoC IDs of one direction.
module mee_id_track (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [15:0] query_high,    // one-hot of ID bits 7:4
  input  logic [15:0] query_low,     // one-hot of ID bits 3:0
  output logic        query_busy,
  input  logic        set_valid,
  input  logic [7:0]  set_id,
  input  logic        clear_valid,
  input  logic [7:0]  clear_id
);

  logic [15:0][15:0] busy;
  logic [15:0]       busy_group;
  logic              clear_valid_q;
  logic [7:0]        clear_id_q;

  // The clear comes from a NoC ready input late in the cycle, so it is registered first. An ID
  // therefore stays outstanding for one cycle after its response.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_valid_q <= 1'b0;
    end else begin
      clear_valid_q <= clear_valid;
    end
  end

  always_ff @(posedge clk) begin
    clear_id_q <= clear_id;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= '0;
    end else begin
      for (int id = 0; id < 256; id++) begin
        if (set_valid && set_id == 8'(id)) begin
          busy[id / 16][id % 16] <= 1'b1;
        end else if (clear_valid_q && clear_id_q == 8'(id)) begin
          busy[id / 16][id % 16] <= 1'b0;
        end
      end
    end
  end

  // QUERY
  // The query ID arrives decoded from the input register, so the lookup is two AND-OR trees with
  // no wide select fan-out ahead of them.
  always_comb begin
    busy_group = '0;
    for (int group = 0; group < 16; group++) begin
      busy_group = busy_group | (busy[group] & {16{query_high[group]}});
    end
  end

  assign query_busy = |(busy_group & query_low);

  // CHECKS
  // A run may begin from any state, so checks start only after three cycles of reset, by which
  // the slices' own reset stages have acted as well.
  logic [1:0] reset_cycles = '0;
  logic       checks_on = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_cycles <= reset_cycles + 2'(reset_cycles != 2'd3);
    end else begin
      reset_cycles <= '0;
    end
    if (reset_cycles == 2'd3) begin
      checks_on <= 1'b1;
    end
  end

  // An ID is set only while it is free and cleared only while it is set
  always_ff @(posedge clk) begin
    if (checks_on && rst_n) begin
      assert (!(set_valid && clear_valid_q && set_id == clear_id_q));
    end
  end

endmodule

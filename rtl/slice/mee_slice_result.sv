// Result port: picks a finished line or pad in turn and holds its result until the top takes it.
module mee_slice_result (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [31:0] result_ready,
  input  logic [31:0] unhashable,
  input  logic [31:0] error,

  // SHARED READS
  output logic        tag_read,
  output logic [4:0]  tag_read_tag,
  input  logic        tag_grant,
  input  logic [1:0]  read_kind,
  input  logic [8:0]  read_tensor,
  input  logic [7:0]  read_noc_id,
  output logic        value_read,
  output logic [4:0]  value_read_tag,
  input  logic        value_grant,
  input  logic [63:0] value_data,

  // RESULT PORT
  output logic        res_valid,
  input  logic        res_ready,
  output logic        res_pad,
  output logic        res_fold,
  output logic        res_b,
  output logic        res_error,
  output logic [8:0]  res_tensor,
  output logic [7:0]  res_noc_id,
  output logic [63:0] res_value,

  output logic        result_taken,
  output logic [4:0]  result_tag
);

  localparam logic [1:0] KIND_READ = 2'd0;
  localparam logic [1:0] KIND_PAD = 2'd2;

  // ROUND-ROBIN CHOICE
  function automatic logic [4:0] lowest(input logic [31:0] vector);
    logic [4:0] index;
    index = '0;
    for (int bit_index = 31; bit_index >= 0; bit_index--) begin
      if (vector[bit_index]) begin
        index = 5'(bit_index);
      end
    end
    return index;
  endfunction

  logic [4:0]  pointer_q;
  logic [31:0] at_or_after;
  logic [4:0]  choice;

  assign at_or_after = result_ready & ~((32'd1 << pointer_q) - 32'd1);
  assign choice = at_or_after != '0 ? lowest(at_or_after) : lowest(result_ready);

  // SELECTED TAG
  logic       selected_q;
  logic [4:0] selected_tag_q;
  logic       info_done_q;
  logic       value_done_q;
  logic       pick;
  logic       selected_unhashable;

  assign pick = !selected_q && result_ready != '0;
  assign selected_unhashable = unhashable[selected_tag_q];
  assign result_taken = res_valid && res_ready;
  assign result_tag = selected_tag_q;

  assign tag_read = selected_q && !info_done_q;
  assign tag_read_tag = selected_tag_q;
  assign value_read = selected_q && !value_done_q && !selected_unhashable;
  assign value_read_tag = selected_tag_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pointer_q <= '0;
      selected_q <= 1'b0;
      info_done_q <= 1'b0;
      value_done_q <= 1'b0;
      res_valid <= 1'b0;
    end else begin
      if (pick) begin
        pointer_q <= choice + 5'd1;
        selected_q <= 1'b1;
        info_done_q <= 1'b0;
        value_done_q <= 1'b0;
      end else if (result_taken) begin
        selected_q <= 1'b0;
      end else if (selected_q) begin
        if (tag_grant) begin
          info_done_q <= 1'b1;
        end
        if ((value_read && value_grant) || (!value_done_q && selected_unhashable)) begin
          value_done_q <= 1'b1;
        end
      end
      if (res_valid) begin
        res_valid <= !res_ready;
      end else begin
        res_valid <= selected_q && info_done_q && value_done_q;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pick) begin
      selected_tag_q <= choice;
    end
  end

  // RESULT FIELDS
  // A line found unhashable is only counted, so its value reads as zero and never shows its mask.
  always_ff @(posedge clk) begin
    if (selected_q && tag_grant) begin
      res_pad <= read_kind == KIND_PAD;
      res_b <= read_kind != KIND_READ;
      res_fold <= !selected_unhashable;
      res_error <= error[selected_tag_q];
      res_tensor <= read_tensor;
      res_noc_id <= read_noc_id;
    end
    if (value_read && value_grant) begin
      res_value <= value_data;
    end else if (selected_q && !value_done_q && selected_unhashable) begin
      res_value <= '0;
    end
  end

endmodule

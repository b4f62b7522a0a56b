// Tag allocation for the four slices, with slices taken in rotation by arrival.
module mee_tag_alloc #(
  parameter int WAIT_LIMIT = 3             // lines a slice may hold that wait for keystream
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [3:0][31:0] tag_free,       // pulses from the slices
  input  logic [3:0][31:0] line_ready,     // keystream ready, as of the previous cycle
  input  logic             force_valid,    // hash-key request to one given slice
  input  logic [1:0]       force_slice,
  output logic             choice_valid,
  output logic [1:0]       choice_slice,
  output logic [4:0]       choice_tag,
  input  logic             alloc_valid,    // takes the current choice
  input  logic             release_valid,  // gives back a tag that was not dispatched
  input  logic [1:0]       release_slice,
  input  logic [4:0]       release_tag,
  output logic [3:0][31:0] allocated,
  output logic             none_allocated
);

  logic [1:0]       next_slice;
  logic [3:0]       free_any;        // as of the previous cycle
  logic [3:0][4:0]  free_tag;        // lowest free tag, as of the previous cycle
  logic [3:0]       just_taken;      // allocated from in the previous cycle
  logic [3:0]       has_free;
  logic [3:0]       backlogged;      // WAIT_LIMIT lines waiting for keystream
  logic [1:0]       rotated_slice;

  // FREE TAGS
  // The lowest free tag of each slice is found from the vector of the previous cycle, so the
  // search stays off the path through the request checks. That tag is still free unless the slice
  // gave a tag in the previous cycle, which is why such a slice sits out one cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_any <= '0;
      free_tag <= '0;
      just_taken <= '0;
    end else begin
      for (int slice = 0; slice < 4; slice++) begin
        free_any[slice] <= !(&allocated[slice]);
        free_tag[slice] <= '0;
        for (int tag = 31; tag >= 0; tag--) begin
          if (!allocated[slice][tag]) begin
            free_tag[slice] <= 5'(tag);
          end
        end
        just_taken[slice] <= alloc_valid & (choice_slice == 2'(slice));
      end
    end
  end

  // KEYSTREAM BACKLOG
  // A slice that holds WAIT_LIMIT lines still waiting for keystream also sits out, so that later
  // requests wait at the NoC port rather than in the slice. Otherwise the controller returns data
  // long before its keystream, and the read input register and the write head line stall on it.
  // The count saturates at the limit and is taken in two steps, by groups of eight tags and then
  // by slice, the second adding the slice's allocation of the previous cycle.
  localparam int COUNT_WIDTH = $clog2(WAIT_LIMIT + 1);

  function automatic logic [COUNT_WIDTH-1:0] add_to_limit(input logic [COUNT_WIDTH-1:0] first,
                                                          input logic [COUNT_WIDTH-1:0] second);
    logic [COUNT_WIDTH:0] sum;
    sum = {1'b0, first} + {1'b0, second};
    return (sum > (COUNT_WIDTH + 1)'(WAIT_LIMIT)) ? COUNT_WIDTH'(WAIT_LIMIT) : sum[COUNT_WIDTH-1:0];
  endfunction

  logic [3:0][31:0]                 waiting;
  logic [3:0][3:0][COUNT_WIDTH-1:0] group_waiting;
  logic [3:0][3:0][COUNT_WIDTH-1:0] group_waiting_next;
  logic [3:0][COUNT_WIDTH-1:0]      slice_waiting;

  assign waiting = allocated & ~line_ready;

  always_comb begin
    for (int slice = 0; slice < 4; slice++) begin
      for (int group = 0; group < 4; group++) begin
        group_waiting_next[slice][group] = '0;
        for (int tag = 8 * group; tag < 8 * group + 8; tag++) begin
          group_waiting_next[slice][group] = add_to_limit(group_waiting_next[slice][group],
                                                          COUNT_WIDTH'(waiting[slice][tag]));
        end
      end
      slice_waiting[slice] = add_to_limit(add_to_limit(group_waiting[slice][0], group_waiting[slice][1]),
                                          add_to_limit(group_waiting[slice][2], group_waiting[slice][3]));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_waiting <= '0;
      backlogged <= '0;
    end else begin
      group_waiting <= group_waiting_next;
      for (int slice = 0; slice < 4; slice++) begin
        backlogged[slice] <= add_to_limit(slice_waiting[slice], COUNT_WIDTH'(just_taken[slice]))
                             == COUNT_WIDTH'(WAIT_LIMIT);
      end
    end
  end

  assign has_free = free_any & ~just_taken & ~backlogged;

  // ROTATION
  always_comb begin
    rotated_slice = next_slice;
    for (int step = 3; step >= 0; step--) begin
      if (has_free[2'(next_slice + 2'(step))]) begin
        rotated_slice = 2'(next_slice + 2'(step));
      end
    end
  end

  assign choice_slice = force_valid ? force_slice : rotated_slice;
  assign choice_valid = force_valid ? has_free[force_slice] : |has_free;
  assign choice_tag = free_tag[choice_slice];

  // ALLOCATION VECTORS
  // Each slice's free tag is decoded on its own and then picked by slice, so the late allocation
  // strobe meets a two-level select.
  logic [3:0][31:0] free_hot;

  always_comb begin
    for (int slice = 0; slice < 4; slice++) begin
      free_hot[slice] = 32'd1 << free_tag[slice];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      allocated <= '0;
      next_slice <= '0;
    end else begin
      for (int slice = 0; slice < 4; slice++) begin
        for (int tag = 0; tag < 32; tag++) begin
          if (alloc_valid && choice_slice == 2'(slice) && free_hot[slice][tag]) begin
            allocated[slice][tag] <= 1'b1;
          end else if (tag_free[slice][tag] || (release_valid && release_slice == 2'(slice) && release_tag == 5'(tag))) begin
            allocated[slice][tag] <= 1'b0;
          end
        end
      end
      if (alloc_valid && !force_valid) begin
        next_slice <= choice_slice + 2'd1;
      end
    end
  end

  assign none_allocated = allocated == '0;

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

  always_ff @(posedge clk) begin
    if (checks_on && rst_n) begin
      assert (!(alloc_valid && !choice_valid));
      assert (!(release_valid && !allocated[release_slice][release_tag]));
    end
  end

endmodule

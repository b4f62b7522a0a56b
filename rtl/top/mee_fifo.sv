// First-in first-out queue whose head is an output register, with clock-gated storage entries.
module mee_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 3,                      // storage entries behind the output register
  parameter int COUNT_WIDTH = $clog2(DEPTH + 2),
  parameter int RESET_BITS = 0                  // low bits of the output register that are reset
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   test_en,
  input  logic                   push,          // the writer checks count first
  input  logic [WIDTH-1:0]       push_data,
  output logic                   out_valid,
  input  logic                   out_ready,
  output logic [WIDTH-1:0]       out_data,
  output logic                   load,          // the output register takes load_data at this edge
  output logic [WIDTH-1:0]       load_data,
  output logic [COUNT_WIDTH-1:0] count
);

  localparam int POINTER_WIDTH = (DEPTH > 1) ? $clog2(DEPTH) : 1;
  localparam logic [WIDTH-1:0] RESET_MASK = (WIDTH'(1) << RESET_BITS) - WIDTH'(1);

  logic [WIDTH-1:0]         entry_selected [DEPTH];
  logic [WIDTH-1:0]         head_data;
  logic [POINTER_WIDTH-1:0] write_pointer;
  logic [POINTER_WIDTH-1:0] read_pointer;
  logic [COUNT_WIDTH-1:0]   stored;
  logic                     pop;
  logic                     out_load;
  logic                     stored_any;
  logic                     read_entry;
  logic                     push_entry;
  logic                     out_clk;

  // HANDSHAKES
  assign pop = out_valid & out_ready;
  assign out_load = !out_valid | pop;
  assign stored_any = stored != '0;
  assign read_entry = out_load & stored_any;
  assign push_entry = push & !(out_load & !stored_any);

  // POINTERS AND COUNT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      stored <= '0;
      out_valid <= 1'b0;
    end else begin
      if (push_entry) begin
        write_pointer <= (write_pointer == POINTER_WIDTH'(DEPTH - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (read_entry) begin
        read_pointer <= (read_pointer == POINTER_WIDTH'(DEPTH - 1)) ? '0 : read_pointer + 1'b1;
      end
      // The pop arrives late from the port, so it only selects between precomputed counts
      if (push_entry && !read_entry) begin
        stored <= stored + 1'b1;
      end else if (read_entry && !push_entry) begin
        stored <= stored - 1'b1;
      end
      if (out_load) begin
        out_valid <= stored_any | push;
      end
    end
  end

  assign count = stored + COUNT_WIDTH'(out_valid);

  // STORAGE
  // Each entry has its own clock gate, and the head is read through an AND-OR selection.
  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] entry_data;

    mee_clock_gate u_gate (
      .clk       (clk),
      .enable    (push_entry & (write_pointer == POINTER_WIDTH'(index))),
      .test_en   (test_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_data <= push_data;
    end

    assign entry_selected[index] = (read_pointer == POINTER_WIDTH'(index)) ? entry_data : '0;
  end

  always_comb begin
    head_data = '0;
    for (int index = 0; index < DEPTH; index++) begin
      head_data = head_data | entry_selected[index];
    end
  end

  // OUTPUT REGISTER
  // Port fields such as last and response flags sit in the low bits and are cleared by the
  // reset, so that a port shows no unknown control output before its first transfer.
  assign load = out_load & (stored_any | push);
  assign load_data = stored_any ? head_data : push_data;

  mee_clock_gate u_out_gate (
    .clk       (clk),
    .enable    (load | (!rst_n & (RESET_BITS > 0))),
    .test_en   (test_en),
    .gated_clk (out_clk)
  );

  always_ff @(posedge out_clk) begin
    if (!rst_n) begin
      out_data <= load_data & ~RESET_MASK;
    end else begin
      out_data <= load_data;
    end
  end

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
      assert (!(push_entry && !read_entry && stored == COUNT_WIDTH'(DEPTH)));
    end
  end

endmodule

// Single-port 32x46 SRAM macro wrapper.
module mee_sram_32x46 (
  input  logic          clk,
  input  logic          test_en,     // scan_en | scan_mode
  input  logic          enable,
  input  logic          write,
  input  logic [4:0]   addr,
  input  logic [45:0]  wdata,
  output logic [45:0]  rdata
);

  // CLOCK GATE
  // The macro draws power on every clock edge, enabled or not. The gate takes the chip enable
  // itself, so it is open in every access cycle.
  logic macro_clk;

  mee_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (enable),
    .test_en   (test_en),
    .gated_clk (macro_clk)
  );

  fakeram_32x46 u_macro (
    .clk     (macro_clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule

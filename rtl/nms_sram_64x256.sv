// Cost matrix SRAM wrapper

module nms_sram_64x256 (
  input  logic         clk,
  input  logic         ce,
  input  logic         we,
  input  logic [5:0]   addr,
  input  logic [255:0] wdata,
  output logic [255:0] rdata
);

  logic [255:0] macro_data;
  logic         macro_clk;
  logic         read_pending;

  // Clock the macro only in the cycles that access it. The test enable is tied
  // to scan_en when the scan flops go in, as for the gates that synthesis infers.
  nms_clock_gate u_gate (
    .clk         (clk),
    .enable      (ce),
    .test_enable (1'b0),
    .gated_clk   (macro_clk)
  );

  fakeram7_64x256 u_mem (
    .rd_out  (macro_data),
    .addr_in (addr),
    .we_in   (we),
    .wd_in   (wdata),
    .clk     (macro_clk),
    .ce_in   (ce)
  );

  // Track a read issued in the previous cycle
  always_ff @(posedge clk)
    read_pending <= ce & ~we;

  // Capture the macro output one cycle after the read
  always_ff @(posedge clk)
    if (read_pending)
      rdata <= macro_data;

endmodule

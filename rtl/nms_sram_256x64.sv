// 256x64 SRAM wrapper

module nms_sram_256x64 (
  input  logic        clk,
  input  logic        ce,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  logic [63:0] mem_out;
  logic        mem_clk;
  logic        read_pending;

  // Clock the macro only in the cycles that access it. The test enable is tied
  // to scan_en when the scan flops go in, as for the gates that synthesis infers.
  nms_clock_gate u_gate (
    .clk         (clk),
    .enable      (ce),
    .test_enable (1'b0),
    .gated_clk   (mem_clk)
  );

  fakeram_256x64 u_mem (
    .rd_out  (mem_out),
    .addr_in (addr),
    .we_in   (we),
    .wd_in   (wdata),
    .clk     (mem_clk),
    .ce_in   (ce)
  );

  // Mark a read for the register at the pins
  always_ff @(posedge clk) begin
    read_pending <= ce & ~we;
  end

  // Capture read data one cycle after the read
  always_ff @(posedge clk) begin
    if (read_pending) begin
      rdata <= mem_out;
    end
  end

endmodule

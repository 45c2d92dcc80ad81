// Reset synchronizer

module nms_reset_sync (
    input  logic clk,
    input  logic rst_n_in,
    output logic reset
);

    logic first_qn;
    logic second_qn;

    // Sample both edges of the reset. These flops have no asynchronous set or
    // clear, so the ports that the reset gates change only after clock edges.
    DFFHQNx1_ASAP7_75t_L u_first (
        .QN  (first_qn),
        .D   (rst_n_in),
        .CLK (clk)
    );

    DFFHQNx1_ASAP7_75t_L u_second (
        .QN  (second_qn),
        .D   (first_qn),
        .CLK (clk)
    );

    // first_qn is the inverted input, so second_qn is the input two edges late
    assign reset = !second_qn;

endmodule

// Reset synchronizer

module nms_reset_sync (
    input  logic clk,
    input  logic rst_n_in,
    output logic reset
);

    logic first_qn;

    // Assert at once, release two edges after the input rises
    DFFASRHQNx1_ASAP7_75t_L u_first (
        .QN     (first_qn),
        .D      (1'b0),
        .RESETN (1'b1),
        .SETN   (rst_n_in),
        .CLK    (clk)
    );

    DFFASRHQNx1_ASAP7_75t_L u_second (
        .QN     (reset),
        .D      (first_qn),
        .RESETN (rst_n_in),
        .SETN   (1'b1),
        .CLK    (clk)
    );

endmodule

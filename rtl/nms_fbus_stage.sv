// Feature bus stage

module nms_fbus_stage (
    input  logic         clk,
    input  logic [543:0] d,
    output logic [543:0] q
);

    always_ff @(posedge clk)
        q <= d;

endmodule

// Kit cell models for simulation

// Integrated clock gate, latch open while CLK is low
module ICGx1_ASAP7_75t_L (
    input  logic CLK,
    input  logic ENA,
    input  logic SE,
    output logic GCLK
);

    logic enable_latch;

    always_latch begin
        if (!CLK)
            enable_latch = ENA | SE;
    end

    assign GCLK = CLK & enable_latch;

endmodule

// Flop with asynchronous set and reset and inverted output
// SETN low clears the stored complement and wins over RESETN, as the
// cell's clear_preset_var1 gives.
module DFFASRHQNx1_ASAP7_75t_L (
    output logic QN,
    input  logic D,
    input  logic RESETN,
    input  logic SETN,
    input  logic CLK
);

    logic stored_qn;

    always_ff @(posedge CLK or negedge SETN or negedge RESETN) begin
        if (!SETN)
            stored_qn <= 1'b0;
        else if (!RESETN)
            stored_qn <= 1'b1;
        else
            stored_qn <= !D;
    end

    assign QN = stored_qn;

endmodule

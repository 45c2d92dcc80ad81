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

// Flop with inverted output
module DFFHQNx1_ASAP7_75t_L (
    output logic QN,
    input  logic D,
    input  logic CLK
);

    always_ff @(posedge CLK)
        QN <= !D;

endmodule

// Box extents on one axis

module nms_iou_extent (
    input  logic [11:0] a_low,
    input  logic [11:0] a_high,
    input  logic [11:0] b_low,
    input  logic [11:0] b_high,
    output logic [11:0] a_length,
    output logic [11:0] b_length,
    output logic [11:0] overlap_length
);

    // Take every high-minus-low difference at once
    logic [12:0] a_high_a_low;
    logic [12:0] a_high_b_low;
    logic [12:0] b_high_a_low;
    logic [12:0] b_high_b_low;

    assign a_high_a_low = {1'b0, a_high} - {1'b0, a_low};
    assign a_high_b_low = {1'b0, a_high} - {1'b0, b_low};
    assign b_high_a_low = {1'b0, b_high} - {1'b0, a_low};
    assign b_high_b_low = {1'b0, b_high} - {1'b0, b_low};

    // Pick min(high) - max(low) with the two compares beside the subtracts
    logic        a_high_lower;
    logic        a_low_higher;
    logic [12:0] overlap_difference;

    assign a_high_lower = a_high < b_high;
    assign a_low_higher = a_low > b_low;

    always_comb begin
        case ({a_high_lower, a_low_higher})
            2'b11: overlap_difference = a_high_a_low;
            2'b10: overlap_difference = a_high_b_low;
            2'b01: overlap_difference = b_high_a_low;
            default: overlap_difference = b_high_b_low;
        endcase
    end

    // Clamp negative lengths at zero
    assign a_length = a_high_a_low[12] ? 12'd0 : a_high_a_low[11:0];
    assign b_length = b_high_b_low[12] ? 12'd0 : b_high_b_low[11:0];
    assign overlap_length = overlap_difference[12] ? 12'd0 : overlap_difference[11:0];

endmodule

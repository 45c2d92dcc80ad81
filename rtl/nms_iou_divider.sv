// IoU quotient divider

module nms_iou_divider (
    input  logic        clk,
    input  logic        reset,
    input  logic        in_valid,
    input  logic [23:0] in_numerator,
    input  logic [24:0] in_denominator,
    output logic        out_valid,
    output logic [7:0]  out_quotient
);

    localparam int STAGES = 4;

    // Stage registers; index 0 holds the operands with 3U
    logic        stage_valid [STAGES+1];
    logic [24:0] stage_remainder [STAGES+1];
    logic [24:0] stage_single [STAGES+1];
    logic [26:0] stage_triple [STAGES+1];
    logic [7:0]  stage_quotient [STAGES+1];

    logic [26:0] triple_sum;
    logic        triple_carry;

    // Form 3U once
    nms_prefix_adder #(
        .WIDTH(27)
    ) u_triple (
        .a({2'b00, in_denominator}),
        .b({1'b0, in_denominator, 1'b0}),
        .carry_in(1'b0),
        .sum(triple_sum),
        .carry_out(triple_carry)
    );

    always_ff @(posedge clk) begin
        if (reset) begin
            stage_valid[0] <= 1'b0;
        end else begin
            stage_valid[0] <= in_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (in_valid) begin
            stage_remainder[0] <= {1'b0, in_numerator};
            stage_single[0] <= in_denominator;
            stage_triple[0] <= triple_sum;
            stage_quotient[0] <= 8'd0;
        end
    end

    // Retire two quotient bits a stage
    for (genvar s = 0; s < STAGES; s++) begin : g_stage
        logic [26:0] shifted;
        logic [26:0] minus_one;
        logic [26:0] minus_two;
        logic [26:0] minus_three;
        logic        fits_one;
        logic        fits_two;
        logic        fits_three;
        logic [24:0] next_remainder;
        logic [1:0]  digit;

        assign shifted = {stage_remainder[s], 2'b00};

        // Subtract U, 2U and 3U in parallel; a carry out means the difference is not negative
        nms_prefix_adder #(
            .WIDTH(27)
        ) u_minus_one (
            .a(shifted),
            .b(~{2'b00, stage_single[s]}),
            .carry_in(1'b1),
            .sum(minus_one),
            .carry_out(fits_one)
        );

        nms_prefix_adder #(
            .WIDTH(27)
        ) u_minus_two (
            .a(shifted),
            .b(~{1'b0, stage_single[s], 1'b0}),
            .carry_in(1'b1),
            .sum(minus_two),
            .carry_out(fits_two)
        );

        nms_prefix_adder #(
            .WIDTH(27)
        ) u_minus_three (
            .a(shifted),
            .b(~stage_triple[s]),
            .carry_in(1'b1),
            .sum(minus_three),
            .carry_out(fits_three)
        );

        // Select the largest multiple that fits
        always_comb begin
            if (fits_three) begin
                digit = 2'd3;
                next_remainder = minus_three[24:0];
            end else if (fits_two) begin
                digit = 2'd2;
                next_remainder = minus_two[24:0];
            end else if (fits_one) begin
                digit = 2'd1;
                next_remainder = minus_one[24:0];
            end else begin
                digit = 2'd0;
                next_remainder = shifted[24:0];
            end
        end

        always_ff @(posedge clk) begin
            if (reset) begin
                stage_valid[s+1] <= 1'b0;
            end else begin
                stage_valid[s+1] <= stage_valid[s];
            end
        end

        always_ff @(posedge clk) begin
            if (stage_valid[s]) begin
                stage_remainder[s+1] <= next_remainder;
                stage_single[s+1] <= stage_single[s];
                stage_triple[s+1] <= stage_triple[s];
                stage_quotient[s+1] <= {stage_quotient[s][5:0], digit};
            end
        end
    end

    assign out_valid = stage_valid[STAGES];
    assign out_quotient = stage_quotient[STAGES];

endmodule

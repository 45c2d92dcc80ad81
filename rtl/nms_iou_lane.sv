// IoU lane

module nms_iou_lane (
    input  logic        clk,
    input  logic        reset,
    input  logic        in_valid,
    input  logic [47:0] in_a,
    input  logic [47:0] in_b,
    output logic        out_valid,
    output logic [7:0]  out_iou
);

    // Operand registers
    logic        operand_valid;
    logic [47:0] operand_a;
    logic [47:0] operand_b;

    always_ff @(posedge clk) begin
        if (reset) begin
            operand_valid <= 1'b0;
        end else begin
            operand_valid <= in_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (in_valid) begin
            operand_a <= in_a;
            operand_b <= in_b;
        end
    end

    // Split the coordinates
    logic [11:0] a_x0;
    logic [11:0] a_y0;
    logic [11:0] a_x1;
    logic [11:0] a_y1;
    logic [11:0] b_x0;
    logic [11:0] b_y0;
    logic [11:0] b_x1;
    logic [11:0] b_y1;

    assign {a_x0, a_y0, a_x1, a_y1} = operand_a;
    assign {b_x0, b_y0, b_x1, b_y1} = operand_b;

    // Measure both boxes and their overlap on each axis
    logic [11:0] a_width;
    logic [11:0] a_height;
    logic [11:0] b_width;
    logic [11:0] b_height;
    logic [11:0] overlap_width;
    logic [11:0] overlap_height;

    nms_iou_extent u_extent_x (
        .a_low(a_x0),
        .a_high(a_x1),
        .b_low(b_x0),
        .b_high(b_x1),
        .a_length(a_width),
        .b_length(b_width),
        .overlap_length(overlap_width)
    );

    nms_iou_extent u_extent_y (
        .a_low(a_y0),
        .a_high(a_y1),
        .b_low(b_y0),
        .b_high(b_y1),
        .a_length(a_height),
        .b_length(b_height),
        .overlap_length(overlap_height)
    );

    // U is 0 exactly when both boxes have zero area
    logic both_empty;

    assign both_empty = ((a_width == 12'd0) | (a_height == 12'd0)) & ((b_width == 12'd0) | (b_height == 12'd0));

    logic        extent_valid;
    logic        extent_empty;
    logic [11:0] extent_a_width;
    logic [11:0] extent_a_height;
    logic [11:0] extent_b_width;
    logic [11:0] extent_b_height;
    logic [11:0] extent_overlap_width;
    logic [11:0] extent_overlap_height;

    always_ff @(posedge clk) begin
        if (reset) begin
            extent_valid <= 1'b0;
        end else begin
            extent_valid <= operand_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (operand_valid) begin
            extent_empty <= both_empty;
            extent_a_width <= a_width;
            extent_a_height <= a_height;
            extent_b_width <= b_width;
            extent_b_height <= b_height;
            extent_overlap_width <= overlap_width;
            extent_overlap_height <= overlap_height;
        end
    end

    // Multiply in two steps, first by the low and high halves of the height
    logic        partial_valid;
    logic        partial_empty;
    logic [17:0] partial_a_low;
    logic [17:0] partial_a_high;
    logic [17:0] partial_b_low;
    logic [17:0] partial_b_high;
    logic [17:0] partial_overlap_low;
    logic [17:0] partial_overlap_high;

    always_ff @(posedge clk) begin
        if (reset) begin
            partial_valid <= 1'b0;
        end else begin
            partial_valid <= extent_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (extent_valid) begin
            partial_empty <= extent_empty;
            partial_a_low <= extent_a_width * extent_a_height[5:0];
            partial_a_high <= extent_a_width * extent_a_height[11:6];
            partial_b_low <= extent_b_width * extent_b_height[5:0];
            partial_b_high <= extent_b_width * extent_b_height[11:6];
            partial_overlap_low <= extent_overlap_width * extent_overlap_height[5:0];
            partial_overlap_high <= extent_overlap_width * extent_overlap_height[11:6];
        end
    end

    // Add the halves into the three areas
    logic        area_valid;
    logic        area_empty;
    logic [23:0] area_a;
    logic [23:0] area_b;
    logic [23:0] area_overlap;

    always_ff @(posedge clk) begin
        if (reset) begin
            area_valid <= 1'b0;
        end else begin
            area_valid <= partial_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (partial_valid) begin
            area_empty <= partial_empty;
            area_a <= 24'(partial_a_low) + {partial_a_high, 6'd0};
            area_b <= 24'(partial_b_low) + {partial_b_high, 6'd0};
            area_overlap <= 24'(partial_overlap_low) + {partial_overlap_high, 6'd0};
        end
    end

    // Form the union; an empty pair divides 0 by 1 to give IoU 0
    logic        union_valid;
    logic [23:0] union_overlap;
    logic [24:0] union_area;
    logic [24:0] union_sum;

    assign union_sum = {1'b0, area_a} + {1'b0, area_b} - {1'b0, area_overlap};

    always_ff @(posedge clk) begin
        if (reset) begin
            union_valid <= 1'b0;
        end else begin
            union_valid <= area_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (area_valid) begin
            union_overlap <= area_overlap;
            union_area <= {union_sum[24:1], union_sum[0] | area_empty};
        end
    end

    // Divide
    nms_iou_divider u_divider (
        .clk(clk),
        .reset(reset),
        .in_valid(union_valid),
        .in_numerator(union_overlap),
        .in_denominator(union_area),
        .out_valid(out_valid),
        .out_quotient(out_iou)
    );

endmodule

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

    // Reduce the twelve partial products of a 12 x 12 product to a sum and a
    // carry row with five levels of 3:2 counters. The final add waits for the
    // next stage, because counters and a carry chain together miss 727 ps.
    function automatic logic [47:0] count_three(logic [23:0] first, logic [23:0] second, logic [23:0] third);
        logic [23:0] sum;
        logic [23:0] carry;
        sum = first ^ second ^ third;
        carry = ((first & second) | (first & third) | (second & third)) << 1;
        count_three = {sum, carry};
    endfunction

    function automatic logic [47:0] carry_save_product(logic [11:0] width, logic [11:0] height);
        logic [23:0] rows [12];
        for (int k = 0; k < 12; k++)
            rows[k] = height[k] ? (24'(width) << k) : 24'd0;

        // Twelve rows to eight
        {rows[0], rows[1]} = count_three(rows[0], rows[1], rows[2]);
        {rows[2], rows[3]} = count_three(rows[3], rows[4], rows[5]);
        {rows[4], rows[5]} = count_three(rows[6], rows[7], rows[8]);
        {rows[6], rows[7]} = count_three(rows[9], rows[10], rows[11]);

        // Eight to six
        {rows[0], rows[1]} = count_three(rows[0], rows[1], rows[2]);
        {rows[2], rows[3]} = count_three(rows[3], rows[4], rows[5]);
        rows[4] = rows[6];
        rows[5] = rows[7];

        // Six to four
        {rows[0], rows[1]} = count_three(rows[0], rows[1], rows[2]);
        {rows[2], rows[3]} = count_three(rows[3], rows[4], rows[5]);

        // Four to three, then two
        {rows[0], rows[1]} = count_three(rows[0], rows[1], rows[2]);
        {rows[0], rows[1]} = count_three(rows[0], rows[1], rows[3]);
        carry_save_product = {rows[0], rows[1]};
    endfunction

    logic        partial_valid;
    logic        partial_empty;
    logic [23:0] partial_a_sum;
    logic [23:0] partial_a_carry;
    logic [23:0] partial_b_sum;
    logic [23:0] partial_b_carry;
    logic [23:0] partial_overlap_sum;
    logic [23:0] partial_overlap_carry;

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
            {partial_a_sum, partial_a_carry} <= carry_save_product(extent_a_width, extent_a_height);
            {partial_b_sum, partial_b_carry} <= carry_save_product(extent_b_width, extent_b_height);
            {partial_overlap_sum, partial_overlap_carry} <= carry_save_product(extent_overlap_width, extent_overlap_height);
        end
    end

    // Add the sum and carry rows into the three areas
    logic [23:0] a_product;
    logic [23:0] b_product;
    logic [23:0] overlap_product;
    logic        a_product_carry;
    logic        b_product_carry;
    logic        overlap_product_carry;

    nms_prefix_adder #(
        .WIDTH(24)
    ) u_a_product (
        .a(partial_a_sum),
        .b(partial_a_carry),
        .carry_in(1'b0),
        .sum(a_product),
        .carry_out(a_product_carry)
    );

    nms_prefix_adder #(
        .WIDTH(24)
    ) u_b_product (
        .a(partial_b_sum),
        .b(partial_b_carry),
        .carry_in(1'b0),
        .sum(b_product),
        .carry_out(b_product_carry)
    );

    nms_prefix_adder #(
        .WIDTH(24)
    ) u_overlap_product (
        .a(partial_overlap_sum),
        .b(partial_overlap_carry),
        .carry_in(1'b0),
        .sum(overlap_product),
        .carry_out(overlap_product_carry)
    );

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
            area_a <= a_product;
            area_b <= b_product;
            area_overlap <= overlap_product;
        end
    end

    // Form the union A + B - I from one 3:2 level and a prefix adder; an
    // empty pair divides 0 by 1 to give IoU 0
    logic        union_valid;
    logic [23:0] union_overlap;
    logic [24:0] union_area;
    logic [24:0] union_first;
    logic [24:0] union_second;
    logic [24:0] union_third;
    logic [24:0] union_save;
    logic [24:0] union_carry;
    logic [24:0] union_sum;
    logic        union_sum_carry;

    assign union_first = {1'b0, area_a};
    assign union_second = {1'b0, area_b};
    assign union_third = ~{1'b0, area_overlap};
    assign union_save = union_first ^ union_second ^ union_third;
    assign union_carry = {(union_first[23:0] & union_second[23:0]) | (union_first[23:0] & union_third[23:0]) | (union_second[23:0] & union_third[23:0]), 1'b0};

    nms_prefix_adder #(
        .WIDTH(25)
    ) u_union (
        .a(union_save),
        .b(union_carry),
        .carry_in(1'b1),
        .sum(union_sum),
        .carry_out(union_sum_carry)
    );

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

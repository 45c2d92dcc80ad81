// Brent-Kung prefix adder

module nms_prefix_adder #(
    parameter int WIDTH = 27
) (
    input  logic [WIDTH-1:0] a,
    input  logic [WIDTH-1:0] b,
    input  logic             carry_in,
    output logic [WIDTH-1:0] sum,
    output logic             carry_out
);

    localparam int LEVELS = $clog2(WIDTH);

    // Generate and propagate after each level; level 0 is the bit level
    logic [WIDTH-1:0] up_generate [LEVELS+1];
    logic [WIDTH-1:0] up_propagate [LEVELS+1];
    logic [WIDTH-1:0] down_generate [LEVELS+1];
    logic [WIDTH-1:0] down_propagate [LEVELS+1];
    logic [WIDTH-1:0] bit_propagate;
    logic [WIDTH:0] carry;

    // Form bit generate and propagate, folding the carry in at bit 0
    assign bit_propagate = a ^ b;
    assign up_propagate[0] = bit_propagate;
    assign up_generate[0][0] = (a[0] & b[0]) | (bit_propagate[0] & carry_in);
    assign up_generate[0][WIDTH-1:1] = a[WIDTH-1:1] & b[WIDTH-1:1];

    // Combine spans of 2^level ending at positions 2^level - 1, 2 * 2^level - 1, ...
    for (genvar level = 1; level <= LEVELS; level++) begin : g_up
        for (genvar i = 0; i < WIDTH; i++) begin : g_bit
            if ((i + 1) % (1 << level) == 0) begin : g_node
                assign up_generate[level][i] = up_generate[level-1][i]
                    | (up_propagate[level-1][i] & up_generate[level-1][i - (1 << (level - 1))]);
                assign up_propagate[level][i] = up_propagate[level-1][i]
                    & up_propagate[level-1][i - (1 << (level - 1))];
            end else begin : g_pass
                assign up_generate[level][i] = up_generate[level-1][i];
                assign up_propagate[level][i] = up_propagate[level-1][i];
            end
        end
    end

    // Fill in the odd multiples of each span from the finished prefix below
    assign down_generate[LEVELS] = up_generate[LEVELS];
    assign down_propagate[LEVELS] = up_propagate[LEVELS];

    for (genvar level = LEVELS - 1; level >= 0; level--) begin : g_down
        for (genvar i = 0; i < WIDTH; i++) begin : g_bit
            if (((i + 1) % (2 << level) == (1 << level)) && (i + 1 > (2 << level))) begin : g_node
                assign down_generate[level][i] = down_generate[level+1][i]
                    | (down_propagate[level+1][i] & down_generate[level+1][i - (1 << level)]);
                assign down_propagate[level][i] = down_propagate[level+1][i]
                    & down_propagate[level+1][i - (1 << level)];
            end else begin : g_pass
                assign down_generate[level][i] = down_generate[level+1][i];
                assign down_propagate[level][i] = down_propagate[level+1][i];
            end
        end
    end

    // Form the sum from the carries into each bit
    assign carry[0] = carry_in;
    assign carry[WIDTH:1] = down_generate[0];
    assign sum = bit_propagate ^ carry[WIDTH-1:0];
    assign carry_out = carry[WIDTH];

endmodule

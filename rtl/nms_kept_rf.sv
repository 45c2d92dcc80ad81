// Kept-box register file

module nms_kept_rf #(
    parameter int LANES = 5
) (
    input  logic                 clk,
    input  logic                 reset,
    input  logic                 scan_en,

    // Write port 0: keep a candidate
    input  logic                 keep_en,
    input  logic [4:0]           keep_index,
    input  logic [63:0]          keep_data,
    input  logic [2:0]           keep_band,

    // Write port 1: invalidate every entry
    input  logic                 clear,

    // Entry state for the match vector
    output logic [31:0]          entry_valid,
    output logic [127:0]         entry_class,
    output logic [95:0]          entry_band,

    // Lane read ports, one-hot entry select
    input  logic                 lane_rd_load,
    input  logic [32*LANES-1:0]  lane_rd_select,
    output logic [48*LANES-1:0]  lane_rd_data,

    // Cost build operand into lane 0
    input  logic                 cost_select,
    input  logic [47:0]          cost_lane_a,

    // Survivor read port
    input  logic                 surv_rd_en,
    input  logic [4:0]           surv_rd_index,
    output logic [63:0]          surv_rd_data
);

    // Entries
    logic [32*64-1:0] entry_word;
    logic [31:0] entry_write;
    logic [31:0] entry_clock;

    for (genvar e = 0; e < 32; e++) begin : g_entry
        assign entry_write[e] = keep_en & (keep_index == 5'(e));

        nms_clock_gate u_gate (
            .clk(clk),
            .enable(entry_write[e] | clear | reset),
            .test_enable(scan_en),
            .gated_clk(entry_clock[e])
        );

        always_ff @(posedge entry_clock[e]) begin
            if (reset | clear) begin
                entry_valid[e] <= 1'b0;
            end else if (entry_write[e]) begin
                entry_valid[e] <= 1'b1;
            end
        end

        // Load the word on every edge that the gate lets through, because it is read only while valid is set
        always_ff @(posedge entry_clock[e]) begin
            entry_word[64*e +: 64] <= keep_data;
            entry_band[3*e +: 3] <= keep_band;
        end

        assign entry_class[4*e +: 4] = entry_word[64*e+4 +: 4];
    end

    // Lane read ports
    logic [31:0] lane_select_q [LANES];

    for (genvar p = 0; p < LANES; p++) begin : g_lane_port
        always_ff @(posedge clk) begin
            if (reset) begin
                lane_select_q[p] <= '0;
            end else if (lane_rd_load) begin
                lane_select_q[p] <= lane_rd_select[32*p +: 32];
            end
        end

        logic [47:0] selected;

        always_comb begin
            selected = '0;
            for (int e = 0; e < 32; e++) begin
                selected = selected | (entry_word[64*e+16 +: 48] & {48{lane_select_q[p][e]}});
            end
        end

        // The cost operand joins port 0 as one more leg of the AND-OR selection, at its last OR level
        if (p == 0) begin : g_cost
            assign lane_rd_data[47:0] = selected | (cost_lane_a & {48{cost_select}});
        end else begin : g_loop
            assign lane_rd_data[48*p +: 48] = selected;
        end
    end

    // Survivor read port, decoded ahead of its register
    logic [31:0] surv_select_q;

    always_ff @(posedge clk) begin
        if (surv_rd_en) begin
            surv_select_q <= 32'd1 << surv_rd_index;
        end
    end

    always_comb begin
        surv_rd_data = '0;
        for (int e = 0; e < 32; e++) begin
            surv_rd_data = surv_rd_data | (entry_word[64*e +: 64] & {64{surv_select_q[e]}});
        end
    end

endmodule

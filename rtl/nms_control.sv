// Candidate loop control

module nms_control #(
    parameter int LANES = 5
) (
    input  logic                 clk,
    input  logic                 reset,

    // Loop sequencing
    input  logic                 loop_start,
    output logic                 loop_done,
    output logic                 merge_stop,
    output logic [5:0]           survivor_count,

    // Candidates from the merge
    input  logic                 cand_valid,
    output logic                 cand_ready,
    input  logic [63:0]          cand_data,
    input  logic [2:0]           cand_band,
    input  logic                 cand_exhausted,
    input  logic [127:0]         class_threshold,

    // Register file
    output logic                 rf_keep_en,
    output logic [4:0]           rf_keep_index,
    output logic [63:0]          rf_keep_data,
    output logic [2:0]           rf_keep_band,
    output logic                 rf_clear,
    input  logic [31:0]          rf_entry_valid,
    input  logic [127:0]         rf_entry_class,
    input  logic [95:0]          rf_entry_band,
    output logic                 rf_lane_rd_load,
    output logic [32*LANES-1:0]  rf_lane_rd_select,

    // Lanes
    output logic [LANES-1:0]     lane_valid,
    output logic [48*LANES-1:0]  lane_b,
    input  logic [LANES-1:0]     lane_out_valid,
    input  logic [8*LANES-1:0]   lane_out_iou,

    // Cost build on lane 0
    input  logic                 cost_select,
    input  logic                 cost_lane_valid,
    input  logic [47:0]          cost_lane_b
);

    // Cycles from an issue to the lane result: select register, then the lane's ten
    localparam int RESULT_DELAY = 11;

    typedef enum logic [2:0] {
        IDLE,
        SETTLE,
        WAIT,
        MATCH,
        RANK,
        ISSUE,
        DRAIN,
        FINISH
    } state_t;

    state_t state;
    state_t state_next;

    logic        keep_q;
    logic        keep_next;
    logic        cand_take;
    logic        last_keep;

    // Candidate registers
    logic [63:0] cand_word;
    logic [2:0]  cand_band_q;
    logic [7:0]  band_mask;
    logic [7:0]  threshold [LANES];

    assign cand_take = cand_valid & cand_ready;

    always_ff @(posedge clk) begin
        if (cand_take) begin
            cand_word <= cand_data;
            cand_band_q <= cand_band;
            // Give every lane a copy of the threshold to keep its compare local
            for (int p = 0; p < LANES; p++) begin
                threshold[p] <= class_threshold[8*cand_data[7:4] +: 8];
            end
            for (int b = 0; b < 8; b++) begin
                band_mask[b] <= (3'(b) == cand_band) | (3'(b) == cand_band + 3'd1 && cand_band != 3'd7)
                    | (3'(b) + 3'd1 == cand_band && cand_band != 3'd0);
            end
        end
    end

    // Match vector and ranks within each byte
    logic [31:0] match;
    logic [31:0] match_q;
    logic [2:0]  byte_rank [32];
    logic [2:0]  byte_rank_q [32];
    logic [3:0]  byte_total [4];
    logic [3:0]  byte_total_q [4];

    always_comb begin
        for (int e = 0; e < 32; e++) begin
            match[e] = rf_entry_valid[e] & (rf_entry_class[4*e +: 4] == cand_word[7:4])
                & band_mask[rf_entry_band[3*e +: 3]];
        end
        for (int k = 0; k < 4; k++) begin
            for (int j = 0; j < 8; j++) begin
                byte_rank[8*k+j] = '0;
                for (int i = 0; i < j; i++) begin
                    byte_rank[8*k+j] = byte_rank[8*k+j] + 3'(match[8*k+i]);
                end
            end
            byte_total[k] = 4'(byte_rank[8*k+7]) + 4'(match[8*k+7]);
        end
    end

    always_ff @(posedge clk) begin
        if (state == MATCH) begin
            match_q <= match;
            byte_rank_q <= byte_rank;
            byte_total_q <= byte_total;
        end
    end

    // Full ranks and the match count
    logic [4:0] rank [32];
    logic [4:0] rank_q [32];
    logic [5:0] match_count;
    logic [5:0] match_count_q;
    logic       any_match;

    // Sum each rank in one expression so that the byte totals and the byte rank share one carry-save tree
    always_comb begin
        for (int e = 0; e < 32; e++) begin
            rank[e] = 5'(byte_rank_q[e]);
            for (int k = 0; k < e / 8; k++) begin
                rank[e] = rank[e] + 5'(byte_total_q[k]);
            end
        end
        match_count = 6'(byte_total_q[0]) + 6'(byte_total_q[1]) + 6'(byte_total_q[2]) + 6'(byte_total_q[3]);
    end

    assign any_match = |match_q;

    always_ff @(posedge clk) begin
        if (state == RANK) begin
            rank_q <= rank;
            match_count_q <= match_count;
        end
    end

    // Issue groups of LANES ranks, lowest rank first
    logic             result_live;
    logic             result_hit;
    logic             result_last;

    logic [5:0]       target [LANES];
    logic [LANES-1:0] port_used;
    logic             last_group;
    logic             issuing;
    logic             issued_q;

    assign issuing = state == ISSUE;
    assign last_group = 7'(target[0]) + 7'(LANES) >= 7'(match_count_q);

    for (genvar p = 0; p < LANES; p++) begin : g_issue
        assign port_used[p] = target[p] < match_count_q;

        for (genvar e = 0; e < 32; e++) begin : g_entry
            assign rf_lane_rd_select[32*p+e] = issuing & match_q[e] & ({1'b0, rank_q[e]} == target[p]);
        end

        // Park the target out of range outside ISSUE
        logic [5:0] target_plan;

        always_comb begin
            if (state == RANK && any_match) begin
                target_plan = 6'(p);
            end else if (issuing && !last_group) begin
                target_plan = target[p] + 6'(LANES);
            end else begin
                target_plan = 6'h3f;
            end
        end

        // A suppression does not park the target, since the lane results arrive late in the
        // cycle. The target then stays live for the one FINISH cycle, so the selects and
        // lane_valid_q are gated by ISSUE.
        always_ff @(posedge clk) begin
            if (reset) begin
                target[p] <= 6'h3f;
            end else begin
                target[p] <= target_plan;
            end
        end
    end

    assign rf_lane_rd_load = issuing | issued_q;

    logic [LANES-1:0] lane_valid_q;

    always_ff @(posedge clk) begin
        if (reset) begin
            issued_q <= 1'b0;
            lane_valid_q <= '0;
        end else begin
            issued_q <= issuing;
            lane_valid_q <= issuing ? port_used : '0;
        end
    end

    // Track issues in flight; results of a finished candidate are dropped
    logic [RESULT_DELAY-1:0] flight_live;
    logic [RESULT_DELAY-1:0] flight_last;
    logic [3:0]              flight_count;

    always_ff @(posedge clk) begin
        if (reset | loop_start | (state == FINISH)) begin
            flight_live <= '0;
        end else begin
            flight_live <= {flight_live[RESULT_DELAY-2:0], issuing};
        end
    end

    always_ff @(posedge clk) begin
        flight_last <= {flight_last[RESULT_DELAY-2:0], last_group};
    end

    // Count down the lanes' drain so that lane 0 is empty before the cost build takes it
    always_ff @(posedge clk) begin
        if (reset) begin
            flight_count <= '0;
        end else if (issuing) begin
            flight_count <= 4'(RESULT_DELAY);
        end else if (flight_count != 4'd0) begin
            flight_count <= flight_count - 4'd1;
        end
    end

    // Compare returning IoUs with the class threshold
    always_comb begin
        result_live = flight_live[RESULT_DELAY-1];
        result_last = result_live & flight_last[RESULT_DELAY-1];
        result_hit = 1'b0;
        for (int p = 0; p < LANES; p++) begin
            result_hit = result_hit | (lane_out_valid[p] & (lane_out_iou[8*p +: 8] > threshold[p]));
        end
        result_hit = result_hit & result_live;
    end

    // Sequence the loop
    // The plan leaves out suppressions, which the lanes report late in the cycle. A
    // suppression in ISSUE or DRAIN then overrides the plan with FINISH and no keep.
    state_t state_plan;
    logic   keep_plan;
    logic   stop_hit;

    assign last_keep = keep_q & (survivor_count == 6'd31);

    always_comb begin
        state_plan = state;
        keep_plan = keep_q;
        cand_ready = 1'b0;
        case (state)
            IDLE: begin
            end
            SETTLE: begin
                state_plan = WAIT;
            end
            WAIT: begin
                cand_ready = 1'b1;
                if (cand_valid) begin
                    state_plan = MATCH;
                end else if (cand_exhausted && flight_count == 4'd0) begin
                    state_plan = IDLE;
                end
            end
            MATCH: begin
                state_plan = RANK;
            end
            RANK: begin
                if (any_match) begin
                    state_plan = ISSUE;
                end else begin
                    state_plan = FINISH;
                    keep_plan = 1'b1;
                end
            end
            ISSUE: begin
                if (last_group) begin
                    state_plan = DRAIN;
                end
            end
            DRAIN: begin
                if (result_last) begin
                    state_plan = FINISH;
                    keep_plan = 1'b1;
                end
            end
            FINISH: begin
                cand_ready = ~last_keep;
                if (last_keep) begin
                    state_plan = IDLE;
                end else if (cand_valid) begin
                    state_plan = MATCH;
                end else begin
                    state_plan = WAIT;
                end
            end
            default: begin
                state_plan = IDLE;
            end
        endcase
        if (loop_start) begin
            state_plan = SETTLE;
        end
        if (reset) begin
            cand_ready = 1'b0;
        end
    end

    assign stop_hit = result_hit & ~loop_start & ((state == ISSUE) | (state == DRAIN));
    assign state_next = stop_hit ? FINISH : state_plan;
    assign keep_next = keep_plan & ~stop_hit;

    always_ff @(posedge clk) begin
        if (reset) begin
            state <= IDLE;
            keep_q <= 1'b0;
        end else begin
            state <= state_next;
            keep_q <= keep_next;
        end
    end

    // Survivor count and loop end pulses
    logic loop_done_q;
    logic merge_stop_q;
    logic loop_ending;
    logic lane_clear;
    logic end_pending;

    always_ff @(posedge clk) begin
        if (reset | loop_start) begin
            survivor_count <= '0;
        end else if ((state == FINISH) && keep_q) begin
            survivor_count <= survivor_count + 6'd1;
        end
    end

    // Cost build counts every lane 0 result from the cycle after loop_done. With fewer
    // than six lanes a loop that ends at its 32nd keep can still have results of a
    // suppressed candidate in flight, so loop_done waits until the last one leaves lane 0
    // no later than its own cycle.
    assign loop_ending = (state != IDLE) & (state_plan == IDLE);
    assign lane_clear = flight_count <= 4'd2;

    always_ff @(posedge clk) begin
        if (reset) begin
            loop_done_q <= 1'b0;
            merge_stop_q <= 1'b0;
            end_pending <= 1'b0;
        end else begin
            loop_done_q <= ~loop_start & (loop_ending | end_pending) & lane_clear;
            merge_stop_q <= ~loop_start & (state == FINISH) & last_keep;
            end_pending <= ~loop_start & (loop_ending | end_pending) & ~lane_clear;
        end
    end

    assign loop_done = loop_done_q;
    assign merge_stop = merge_stop_q;

    // Register file writes
    assign rf_keep_en = (state == FINISH) & keep_q;
    assign rf_keep_index = survivor_count[4:0];
    assign rf_keep_data = cand_word;
    assign rf_keep_band = cand_band_q;
    assign rf_clear = state == SETTLE;

    // Lane operands, with lane 0 handed to the cost build on request
    for (genvar p = 0; p < LANES; p++) begin : g_lane
        if (p == 0) begin : g_shared
            assign lane_valid[0] = cost_select ? cost_lane_valid : lane_valid_q[0];
            assign lane_b[47:0] = cost_select ? cost_lane_b : cand_word[63:16];
        end else begin : g_loop
            assign lane_valid[p] = lane_valid_q[p];
            assign lane_b[48*p +: 48] = cand_word[63:16];
        end
    end

endmodule

// Candidate loop cluster testbench

`timescale 1ns / 1ps

module nms_loop_tb;

    parameter int LANES = 5;

    localparam int LANE_LATENCY = 10;
    localparam int MEMORY_LINES = 1 << 16;

    logic clk = 1'b0;
    logic reset = 1'b1;

    always #0.5 clk = ~clk;

    // Cluster connections
    logic                 loop_start = 1'b0;
    logic                 loop_done;
    logic                 merge_stop;
    logic [5:0]           survivor_count;
    logic                 cand_valid = 1'b0;
    logic                 cand_ready;
    logic [63:0]          cand_data = '0;
    logic [2:0]           cand_band = '0;
    logic                 cand_exhausted = 1'b0;
    logic [127:0]         class_threshold = '0;
    logic                 rf_keep_en;
    logic [4:0]           rf_keep_index;
    logic [63:0]          rf_keep_data;
    logic [2:0]           rf_keep_band;
    logic                 rf_clear;
    logic [31:0]          rf_entry_valid;
    logic [127:0]         rf_entry_class;
    logic [95:0]          rf_entry_band;
    logic                 rf_lane_rd_load;
    logic [32*LANES-1:0]  rf_lane_rd_select;
    logic [48*LANES-1:0]  lane_a;
    logic [LANES-1:0]     lane_valid;
    logic [48*LANES-1:0]  lane_b;
    logic [LANES-1:0]     lane_out_valid;
    logic [8*LANES-1:0]   lane_out_iou;
    logic                 cost_select = 1'b0;
    logic                 cost_lane_valid = 1'b0;
    logic [47:0]          cost_lane_a = '0;
    logic [47:0]          cost_lane_b = '0;
    logic                 surv_rd_en = 1'b0;
    logic [4:0]           surv_rd_index = '0;
    logic [63:0]          surv_rd_data;

    nms_control #(
        .LANES(LANES)
    ) u_control (
        .clk(clk),
        .reset(reset),
        .loop_start(loop_start),
        .loop_done(loop_done),
        .merge_stop(merge_stop),
        .survivor_count(survivor_count),
        .cand_valid(cand_valid),
        .cand_ready(cand_ready),
        .cand_data(cand_data),
        .cand_band(cand_band),
        .cand_exhausted(cand_exhausted),
        .class_threshold(class_threshold),
        .rf_keep_en(rf_keep_en),
        .rf_keep_index(rf_keep_index),
        .rf_keep_data(rf_keep_data),
        .rf_keep_band(rf_keep_band),
        .rf_clear(rf_clear),
        .rf_entry_valid(rf_entry_valid),
        .rf_entry_class(rf_entry_class),
        .rf_entry_band(rf_entry_band),
        .rf_lane_rd_load(rf_lane_rd_load),
        .rf_lane_rd_select(rf_lane_rd_select),
        .lane_valid(lane_valid),
        .lane_b(lane_b),
        .lane_out_valid(lane_out_valid),
        .lane_out_iou(lane_out_iou),
        .cost_select(cost_select),
        .cost_lane_valid(cost_lane_valid),
        .cost_lane_b(cost_lane_b)
    );

    nms_kept_rf #(
        .LANES(LANES)
    ) u_kept_rf (
        .clk(clk),
        .reset(reset),
        .scan_en(1'b0),
        .keep_en(rf_keep_en),
        .keep_index(rf_keep_index),
        .keep_data(rf_keep_data),
        .keep_band(rf_keep_band),
        .clear(rf_clear),
        .entry_valid(rf_entry_valid),
        .entry_class(rf_entry_class),
        .entry_band(rf_entry_band),
        .lane_rd_load(rf_lane_rd_load),
        .lane_rd_select(rf_lane_rd_select),
        .lane_rd_data(lane_a),
        .cost_select(cost_select),
        .cost_lane_a(cost_lane_a),
        .surv_rd_en(surv_rd_en),
        .surv_rd_index(surv_rd_index),
        .surv_rd_data(surv_rd_data)
    );

    for (genvar l = 0; l < LANES; l++) begin : g_lane
        nms_iou_lane u_lane (
            .clk(clk),
            .reset(reset),
            .in_valid(lane_valid[l]),
            .in_a(lane_a[48*l +: 48]),
            .in_b(lane_b[48*l +: 48]),
            .out_valid(lane_out_valid[l]),
            .out_iou(lane_out_iou[8*l +: 8])
        );
    end

    // Exact IoU of two operand words
    function automatic int exact_iou(input logic [47:0] a, input logic [47:0] b);
        longint ax0 = a[47:36];
        longint ay0 = a[35:24];
        longint ax1 = a[23:12];
        longint ay1 = a[11:0];
        longint bx0 = b[47:36];
        longint by0 = b[35:24];
        longint bx1 = b[23:12];
        longint by1 = b[11:0];
        longint area_a = (ax1 > ax0 ? ax1 - ax0 : 0) * (ay1 > ay0 ? ay1 - ay0 : 0);
        longint area_b = (bx1 > bx0 ? bx1 - bx0 : 0) * (by1 > by0 ? by1 - by0 : 0);
        longint iw = (ax1 < bx1 ? ax1 : bx1) - (ax0 > bx0 ? ax0 : bx0);
        longint ih = (ay1 < by1 ? ay1 : by1) - (ay0 > by0 ? ay0 : by0);
        longint inter = (iw > 0 ? iw : 0) * (ih > 0 ? ih : 0);
        longint union_area = area_a + area_b - inter;
        longint quotient;
        if (union_area == 0) begin
            return 0;
        end
        quotient = (256 * inter) / union_area;
        return quotient > 255 ? 255 : int'(quotient);
    endfunction

    // Check every lane result against its operands and the fixed latency
    longint cycle = 0;
    int errors = 0;
    int lane_checks = 0;

    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    for (genvar l = 0; l < LANES; l++) begin : g_check
        int expected_iou [$];
        longint issue_cycle [$];

        always @(posedge clk) begin
            if (!reset && lane_valid[l]) begin
                expected_iou.push_back(exact_iou(lane_a[48*l +: 48], lane_b[48*l +: 48]));
                issue_cycle.push_back(cycle);
            end
            if (!reset && lane_out_valid[l]) begin
                if (expected_iou.size() == 0) begin
                    $display("ERROR lane %0d: result without an operand at cycle %0d", l, cycle);
                    errors++;
                end else begin
                    automatic int want = expected_iou.pop_front();
                    automatic longint sent = issue_cycle.pop_front();
                    if (lane_out_iou[8*l +: 8] != 8'(want) || cycle - sent != LANE_LATENCY) begin
                        $display("ERROR lane %0d: IoU %0d after %0d cycles, expected %0d after %0d",
                                 l, lane_out_iou[8*l +: 8], cycle - sent, want, LANE_LATENCY);
                        errors++;
                    end
                    lane_checks++;
                end
            end
        end
    end

    // Watch the loop end pulses
    int done_pulses = 0;
    int stop_pulses = 0;
    logic stopped = 1'b0;

    always @(posedge clk) begin
        if (!reset && loop_done) begin
            done_pulses++;
        end
        if (!reset && merge_stop) begin
            stop_pulses++;
            stopped <= 1'b1;
            if (survivor_count != 6'd32) begin
                $display("ERROR merge_stop with %0d survivors", survivor_count);
                errors++;
            end
        end
        if (!reset && stopped && cand_valid && cand_ready) begin
            $display("ERROR candidate taken after merge_stop");
            errors++;
        end
    end

    // Vectors
    logic [127:0] frame_memory [MEMORY_LINES];
    logic [127:0] iou_memory [MEMORY_LINES];
    string folder;

    task automatic step();
        @(posedge clk);
        #0.1;
    endtask

    // Drive IoU operands into lane 0 through the cost build path
    task automatic run_iou_vectors();
        int count = int'(iou_memory[0]);
        int sent = 0;
        int first_checks = lane_checks;
        int first_errors = errors;
        cost_select = 1'b1;
        while (sent < count) begin
            logic [127:0] line = iou_memory[sent + 1];
            cost_lane_valid = ($urandom_range(0, 3) != 0);
            cost_lane_a = line[103:56];
            cost_lane_b = line[55:8];
            if (cost_lane_valid) begin
                if (exact_iou(line[103:56], line[55:8]) != int'(line[7:0])) begin
                    $display("ERROR IoU vector %0d: testbench gives %0d, file %0d",
                             sent, exact_iou(line[103:56], line[55:8]), line[7:0]);
                    errors++;
                end
                sent++;
            end
            step();
        end
        cost_lane_valid = 1'b0;
        repeat (LANE_LATENCY + 2) step();
        cost_select = 1'b0;
        $display("iou: %0d vectors, %0d lane results checked, %0d errors",
                 count, lane_checks - first_checks, errors - first_errors);
    endtask

    // Run one frame through the loop and check its survivors
    task automatic run_frame(input int frame, inout int line);
        logic [127:0] header = frame_memory[line];
        int candidates = int'(header[15:0]);
        int survivors = int'(header[31:16]);
        bit back_to_back = header[32];
        bit measure = header[33];
        int first = line + 2;
        int next = 0;
        int taken = 0;
        longint start_cycle;
        longint first_take = -1;
        longint middle_take = -1;
        longint last_take = -1;
        longint end_cycle;
        int first_errors = errors;
        int first_done = done_pulses;

        class_threshold = frame_memory[line + 1];
        stopped = 1'b0;
        loop_start = 1'b1;
        start_cycle = cycle;
        step();
        loop_start = 1'b0;
        cand_exhausted = (candidates == 0);

        // Offer candidates until loop_done, holding each until it is taken
        while (done_pulses == first_done) begin
            bit take = cand_valid && cand_ready;
            step();
            if (take) begin
                if (first_take < 0) begin
                    first_take = cycle;
                end
                if (taken == candidates / 2) begin
                    middle_take = cycle;
                end
                last_take = cycle;
                taken++;
                next++;
                cand_valid = 1'b0;
            end
            if (merge_stop || stopped) begin
                cand_valid = 1'b0;
            end else if (!cand_valid && next < candidates) begin
                if (back_to_back || $urandom_range(0, 3) != 0) begin
                    logic [127:0] word = frame_memory[first + next];
                    cand_valid = 1'b1;
                    cand_data = word[63:0];
                    cand_band = word[66:64];
                end
            end
            cand_exhausted = (next == candidates) && !cand_valid;
            if (cycle - start_cycle > 100000) begin
                $display("ERROR frame %0d: no loop_done", frame);
                errors++;
                break;
            end
        end
        end_cycle = cycle;
        cand_valid = 1'b0;
        step();

        // Read the survivors back through the survivor port
        if (survivor_count != 6'(survivors)) begin
            $display("ERROR frame %0d: %0d survivors, expected %0d", frame, survivor_count, survivors);
            errors++;
        end
        for (int s = 0; s < survivors; s++) begin
            logic [127:0] want = frame_memory[first + candidates + s];
            surv_rd_en = 1'b1;
            surv_rd_index = 5'(s);
            step();
            surv_rd_en = 1'b0;
            if (surv_rd_data != want[63:0]) begin
                $display("ERROR frame %0d survivor %0d: %016x, expected %016x", frame, s, surv_rd_data, want[63:0]);
                errors++;
            end
        end
        if (done_pulses != first_done + 1) begin
            $display("ERROR frame %0d: %0d loop_done pulses", frame, done_pulses - first_done);
            errors++;
        end
        step();
        if (done_pulses != first_done + 1) begin
            $display("ERROR frame %0d: loop_done repeated", frame);
            errors++;
        end

        $display("frame %0d: %0d candidates offered, %0d taken, %0d survivors, %0d cycles, %0d errors",
                 frame, candidates, taken, survivor_count, end_cycle - start_cycle, errors - first_errors);
        if (measure) begin
            $display("frame %0d: %.2f cycles per candidate from the first take to loop_done",
                     frame, real'(end_cycle - first_take) / real'(taken));
            $display("frame %0d: %.2f cycles per candidate over the second half",
                     frame, real'(last_take - middle_take) / real'(taken - 1 - candidates / 2));
        end
        line = first + candidates + survivors;
    endtask

    initial begin
        automatic int line = 1;
        automatic int frames = 0;
        if (!$value$plusargs("vectors=%s", folder)) begin
            folder = ".";
        end
        frame_memory[0] = '0;
        iou_memory[0] = '0;
        $readmemh({folder, "/frames.hex"}, frame_memory);
        $readmemh({folder, "/iou.hex"}, iou_memory);
        frames = int'(frame_memory[0]);
        if (frames == 0 || iou_memory[0] == '0) begin
            $display("ERROR no vectors in %s", folder);
            $display("FAIL");
            $finish;
        end
        $display("loop testbench: LANES=%0d, %0d frames from %s", LANES, frames, folder);

        repeat (4) step();
        reset = 1'b0;
        repeat (2) step();

        run_iou_vectors();
        for (int f = 0; f < frames; f++) begin
            run_frame(f, line);
        end

        // Hand lane 0 back to the cost build after the loop
        run_iou_vectors();
        repeat (LANE_LATENCY + 2) step();

        $display("lane results checked: %0d, merge_stop pulses: %0d", lane_checks, stop_pulses);
        if (errors == 0 && lane_checks > 0) begin
            $display("PASS");
        end else begin
            $display("FAIL (%0d errors)", errors);
        end
        $finish;
    end

    // Stop a run that hangs
    initial begin
        #5000000;
        $display("ERROR watchdog");
        $display("FAIL");
        $finish;
    end

endmodule

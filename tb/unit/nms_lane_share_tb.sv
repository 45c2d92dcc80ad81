// Lane 0 shared by the candidate loop and cost build

`timescale 1ns / 1ps

module nms_lane_share_tb;

    parameter int LANES = 6;

    localparam int LANE_LATENCY = 10;
    localparam int MEMORY_LINES = 1 << 16;
    localparam int COST_LINES = 1 << 12;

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
    logic                 cost_select;
    logic                 cost_lane_valid;
    logic [47:0]          cost_lane_a;
    logic [47:0]          cost_lane_b;
    logic                 surv_rd_en;
    logic [4:0]           surv_rd_index;
    logic [63:0]          surv_rd_data;

    // Cost build and track table connections
    logic                 cost_done;
    logic                 cost_surv_rd_en;
    logic [4:0]           cost_surv_rd_index;
    logic                 track_rd_en;
    logic [7:0]           track_rd_addr;
    logic [63:0]          track_rd_data;
    logic                 cost_we;
    logic [5:0]           cost_waddr;
    logic [255:0]         cost_wdata;
    logic [2:0]           camera = '0;
    logic [7:0]           assign_gate = '0;

    // Bench access to the survivor port and the track table
    logic                 bench_surv_rd_en = 1'b0;
    logic [4:0]           bench_surv_rd_index = '0;
    logic                 table_we = 1'b0;
    logic [7:0]           table_addr = '0;
    logic [63:0]          table_wdata = '0;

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

    nms_cost_build u_cost_build (
        .clk(clk),
        .reset(reset),
        .start(loop_done),
        .survivor_count(survivor_count),
        .camera(camera),
        .assign_gate(assign_gate),
        .done(cost_done),
        .surv_rd_en(cost_surv_rd_en),
        .surv_rd_index(cost_surv_rd_index),
        .surv_rd_data(surv_rd_data),
        .track_rd_en(track_rd_en),
        .track_rd_addr(track_rd_addr),
        .track_rd_data(track_rd_data),
        .lane_valid(cost_lane_valid),
        .lane_a(cost_lane_a),
        .lane_b(cost_lane_b),
        .lane_out_valid(lane_out_valid[0]),
        .lane_out_iou(lane_out_iou[7:0]),
        .cost_select(cost_select),
        .cost_we(cost_we),
        .cost_waddr(cost_waddr),
        .cost_wdata(cost_wdata)
    );

    // Survivor port, shared with the bench's read-back in place of the track update
    assign surv_rd_en    = cost_surv_rd_en | bench_surv_rd_en;
    assign surv_rd_index = bench_surv_rd_en ? bench_surv_rd_index : cost_surv_rd_index;

    // Track table, written by the bench between frames
    logic       table_ce;
    logic [7:0] table_port_addr;

    assign table_ce        = track_rd_en | table_we;
    assign table_port_addr = table_we ? table_addr : track_rd_addr;

    nms_sram_256x64 u_tracks (
        .clk(clk),
        .ce(table_ce),
        .we(table_we),
        .addr(table_port_addr),
        .wdata(table_wdata),
        .rdata(track_rd_data)
    );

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
    logic loop_over = 1'b0;
    int late_results = 0;
    longint loop_done_cycle = -1;
    longint first_take_cycle = -1;

    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    // Mark the cycles after loop_done
    always @(posedge clk) begin
        if (reset || loop_start)
            loop_over <= 1'b0;
        else if (loop_done)
            loop_over <= 1'b1;
    end

    // Note the loop's first take and its end
    always @(posedge clk) begin
        if (!reset && cand_valid && cand_ready && first_take_cycle < 0) begin
            first_take_cycle = cycle;
        end
        if (!reset && loop_done) begin
            loop_done_cycle = cycle;
        end
    end

    for (genvar l = 0; l < LANES; l++) begin : g_check
        int expected_iou [$];
        longint issue_cycle [$];
        bit from_loop [$];

        always @(posedge clk) begin
            if (!reset && lane_valid[l]) begin
                expected_iou.push_back(exact_iou(lane_a[48*l +: 48], lane_b[48*l +: 48]));
                issue_cycle.push_back(cycle);
                from_loop.push_back(!cost_select);
            end
            if (!reset && lane_out_valid[l]) begin
                if (expected_iou.size() == 0) begin
                    $display("ERROR lane %0d: result without an operand at cycle %0d", l, cycle);
                    errors++;
                end else begin
                    automatic int want = expected_iou.pop_front();
                    automatic longint sent = issue_cycle.pop_front();
                    automatic bit loop_result = from_loop.pop_front();
                    if (l == 0 && loop_result && loop_over) begin
                        $display("ERROR cycle %0d: loop result left lane 0 %0d cycles after loop_done",
                                 cycle, cycle - loop_done_cycle);
                        late_results++;
                        errors++;
                    end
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

    // Check every cost row as it is written, and time cost build from loop_done
    logic [255:0] cost_memory [COST_LINES];
    int cost_line = 1;
    int rows_expected = 0;
    int rows_seen = 0;
    int row_checks = 0;
    longint cost_done_cycle = -1;
    int cost_done_pulses = 0;

    always @(posedge clk) begin
        if (!reset && cost_we) begin
            if (rows_seen >= rows_expected) begin
                $display("ERROR cycle %0d: cost row %0d written to row %0d, beyond the %0d survivors",
                         cycle, rows_seen, cost_waddr, rows_expected);
                errors++;
            end else begin
                automatic logic [255:0] want = cost_memory[cost_line + rows_seen];
                if (cost_waddr != 6'(rows_seen)) begin
                    $display("ERROR cycle %0d: cost row %0d written to row %0d", cycle, rows_seen, cost_waddr);
                    errors++;
                end
                if (cost_wdata !== want) begin
                    automatic int first = -1;
                    automatic int wrong = 0;
                    for (int t = 0; t < 32; t++) begin
                        if (cost_wdata[8*t +: 8] !== want[8*t +: 8]) begin
                            first = (first < 0) ? t : first;
                            wrong++;
                        end
                    end
                    $display("ERROR cycle %0d: cost row %0d has %0d wrong costs, track %0d cost %0d, expected %0d",
                             cycle, rows_seen, wrong, first, cost_wdata[8*first +: 8], want[8*first +: 8]);
                    $display("      row      %064x", cost_wdata);
                    $display("      expected %064x", want);
                    errors++;
                end
                row_checks++;
            end
            rows_seen++;
        end
        if (!reset && cost_done) begin
            cost_done_pulses++;
            cost_done_cycle = cycle;
        end
        if (!reset && table_we && track_rd_en) begin
            $display("ERROR cycle %0d: track read while the bench writes the table", cycle);
            errors++;
        end
    end

    // Vectors
    logic [127:0] frame_memory [MEMORY_LINES];
    string folder;

    task automatic step();
        @(posedge clk);
        #0.1;
    endtask

    // Run one frame through the loop and cost build, and check both
    task automatic run_frame(input int frame, inout int line);
        logic [127:0] header = frame_memory[line];
        int candidates = int'(header[15:0]);
        int survivors = int'(header[31:16]);
        bit back_to_back = header[32];
        int held = int'(header[47:40]);
        longint end_expected = longint'(header[95:64]);
        int first = line + 2 + 32;
        int next = 0;
        int taken = 0;
        longint start_cycle;
        longint end_cycle;
        longint loop_cycles = -1;
        int first_errors = errors;
        int first_done = done_pulses;
        int first_cost_done = cost_done_pulses;
        int first_checks = row_checks;
        longint cost_cycles;
        longint cost_cycles_expected = (survivors == 0) ? 1 : 32 * survivors + 15;

        // Load the camera's tracks
        camera = header[50:48];
        assign_gate = header[63:56];
        for (int t = 0; t < 32; t++) begin
            logic [127:0] word = frame_memory[line + 2 + t];
            table_we = 1'b1;
            table_addr = {camera, 5'(t)};
            table_wdata = word[63:0];
            step();
        end
        table_we = 1'b0;
        rows_expected = survivors;
        rows_seen = 0;
        late_results = 0;
        first_take_cycle = -1;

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

        // Check the loop's end against the cycles of the 32nd keep
        if (first_take_cycle >= 0) begin
            loop_cycles = loop_done_cycle - first_take_cycle;
        end
        if (end_expected != 0 && loop_cycles != end_expected) begin
            $display("ERROR frame %0d: loop_done %0d cycles after the first take, expected %0d (held %0d)",
                     frame, loop_cycles, end_expected, held);
            errors++;
        end

        // Wait for cost build, then check its rows and time
        while (cost_done_pulses == first_cost_done && cycle - end_cycle < 32 * 32 + 100) begin
            step();
        end
        repeat (LANE_LATENCY + 2) step();
        cost_cycles = cost_done_cycle - loop_done_cycle;
        if (cost_done_pulses != first_cost_done + 1) begin
            $display("ERROR frame %0d: %0d cost build done pulses", frame, cost_done_pulses - first_cost_done);
            errors++;
        end else if (cost_cycles != cost_cycles_expected) begin
            $display("ERROR frame %0d: cost build done at cycle %0d, %0d cycles after loop_done, expected %0d",
                     frame, cost_done_cycle, cost_cycles, cost_cycles_expected);
            errors++;
        end
        if (rows_seen != survivors) begin
            $display("ERROR frame %0d: %0d cost rows written, expected %0d", frame, rows_seen, survivors);
            errors++;
        end

        // Read the survivors back through the survivor port
        if (survivor_count != 6'(survivors)) begin
            $display("ERROR frame %0d: %0d survivors, expected %0d", frame, survivor_count, survivors);
            errors++;
        end
        for (int s = 0; s < survivors; s++) begin
            logic [127:0] want = frame_memory[first + candidates + s];
            bench_surv_rd_en = 1'b1;
            bench_surv_rd_index = 5'(s);
            step();
            bench_surv_rd_en = 1'b0;
            if (surv_rd_data != want[63:0]) begin
                $display("ERROR frame %0d survivor %0d: %016x, expected %016x", frame, s, surv_rd_data, want[63:0]);
                errors++;
            end
        end
        step();
        if (done_pulses != first_done + 1) begin
            $display("ERROR frame %0d: %0d loop_done pulses", frame, done_pulses - first_done);
            errors++;
        end

        $display("frame %0d: %0d candidates offered, %0d taken, %0d survivors, loop_done %0d cycles after the first take%s",
                 frame, candidates, taken, survivor_count, loop_cycles,
                 end_expected != 0 ? $sformatf(" (expected %0d, held %0d)", end_expected, held) : "");
        $display("frame %0d: camera %0d, gate %0d, %0d cost rows checked, cost build %0d cycles, %0d late loop results, %0d errors",
                 frame, camera, assign_gate, row_checks - first_checks, cost_cycles, late_results, errors - first_errors);
        line = first + candidates + survivors;
        cost_line += survivors;
    endtask

    initial begin
        automatic int line = 1;
        automatic int frames = 0;
        automatic int ends_checked = 0;
        if (!$value$plusargs("vectors=%s", folder)) begin
            folder = ".";
        end
        frame_memory[0] = '0;
        cost_memory[0] = '0;
        $readmemh({folder, "/frames.hex"}, frame_memory);
        $readmemh({folder, "/costs.hex"}, cost_memory);
        frames = int'(frame_memory[0]);
        if (frames == 0 || cost_memory[0] == '0) begin
            $display("ERROR no vectors in %s", folder);
            $display("FAIL");
            $finish;
        end
        $display("lane share testbench: LANES=%0d, %0d frames from %s", LANES, frames, folder);

        repeat (4) step();
        reset = 1'b0;
        repeat (2) step();

        // Fill every camera's tracks, so that a read of the wrong camera shows
        for (int a = 0; a < 256; a++) begin
            table_we = 1'b1;
            table_addr = 8'(a);
            table_wdata = {$urandom, $urandom};
            step();
        end
        table_we = 1'b0;

        for (int f = 0; f < frames; f++) begin
            automatic logic [127:0] header = frame_memory[line];
            ends_checked += (header[95:64] != '0);
            run_frame(f, line);
        end

        $display("lane results checked: %0d, cost rows checked: %0d, loop ends checked: %0d, merge_stop pulses: %0d",
                 lane_checks, row_checks, ends_checked, stop_pulses);
        if (row_checks != int'(cost_memory[0])) begin
            $display("ERROR %0d cost rows checked, %0d in the vectors", row_checks, int'(cost_memory[0]));
            errors++;
        end
        if (errors == 0 && lane_checks > 0 && row_checks > 0 && ends_checked > 0) begin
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

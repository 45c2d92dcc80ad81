// Track stage testbench

`timescale 1ns / 1ps

module nms_track_tb;

    localparam int LANE_LATENCY = 9;
    localparam int FRAME_LIMIT = 5000;

    logic clk = 1'b0;
    logic reset = 1'b1;

    always #0.5 clk = ~clk;

    // Stage connections
    logic         cost_start = 1'b0;
    logic         update_start = 1'b0;
    logic [5:0]   survivor_count = '0;
    logic [2:0]   camera = '0;
    logic [7:0]   assign_gate = '0;
    logic         cost_done;
    logic         cost_surv_rd_en;
    logic [4:0]   cost_surv_rd_index;
    logic         cost_track_rd_en;
    logic [7:0]   cost_track_rd_addr;
    logic         lane_valid;
    logic [47:0]  lane_a;
    logic [47:0]  lane_b;
    logic         lane_out_valid;
    logic [7:0]   lane_out_iou;
    logic         cost_select;
    logic         cost_we;
    logic [5:0]   cost_waddr;
    logic [255:0] cost_wdata;

    logic [159:0] assigned_track = '0;
    logic [31:0]  assigned_hit = '0;
    logic [1:0]   expiry_limit = 2'd3;
    logic         update_done;
    logic         update_surv_rd_en;
    logic [4:0]   update_surv_rd_index;
    logic         track_rd_en;
    logic [7:0]   track_rd_addr;
    logic [63:0]  track_rd_data;
    logic         init_busy;
    logic         clear_start = 1'b0;
    logic [2:0]   clear_camera = '0;
    logic         clear_busy;
    logic         obj_valid;
    logic [63:0]  obj_data;
    logic         obj_ready;
    logic [5:0]   match_count;
    logic [5:0]   new_count;

    logic         frame_start = 1'b0;
    logic [11:0]  frame_number = '0;
    logic [9:0]   dropped_count = '0;
    logic [3:0]   rejected_count = '0;
    logic         status_taken;
    logic         obj_out_valid;
    logic [63:0]  obj_out_data;
    logic         obj_out_status;
    logic         obj_out_ready = 1'b1;

    logic         surv_rd_en;
    logic [4:0]   surv_rd_index;
    logic [63:0]  surv_rd_data;

    logic         bench_rd_en = 1'b0;
    logic [7:0]   bench_rd_addr = '0;

    nms_cost_build u_cost_build (
        .clk            (clk),
        .reset          (reset),
        .start          (cost_start),
        .survivor_count (survivor_count),
        .camera         (camera),
        .assign_gate    (assign_gate),
        .done           (cost_done),
        .surv_rd_en     (cost_surv_rd_en),
        .surv_rd_index  (cost_surv_rd_index),
        .surv_rd_data   (surv_rd_data),
        .track_rd_en    (cost_track_rd_en),
        .track_rd_addr  (cost_track_rd_addr),
        .track_rd_data  (track_rd_data),
        .lane_valid     (lane_valid),
        .lane_a         (lane_a),
        .lane_b         (lane_b),
        .lane_out_valid (lane_out_valid),
        .lane_out_iou   (lane_out_iou),
        .cost_select    (cost_select),
        .cost_we        (cost_we),
        .cost_waddr     (cost_waddr),
        .cost_wdata     (cost_wdata)
    );

    nms_track_update u_track_update (
        .clk            (clk),
        .reset          (reset),
        .start          (update_start),
        .survivor_count (survivor_count),
        .camera         (camera),
        .assigned_track (assigned_track),
        .assigned_hit   (assigned_hit),
        .expiry_limit   (expiry_limit),
        .done           (update_done),
        .surv_rd_en     (update_surv_rd_en),
        .surv_rd_index  (update_surv_rd_index),
        .surv_rd_data   (surv_rd_data),
        .track_rd_en    (track_rd_en),
        .track_rd_addr  (track_rd_addr),
        .track_rd_data  (track_rd_data),
        .init_busy      (init_busy),
        .clear_start    (clear_start),
        .clear_camera   (clear_camera),
        .clear_busy     (clear_busy),
        .obj_valid      (obj_valid),
        .obj_data       (obj_data),
        .obj_ready      (obj_ready),
        .match_count    (match_count),
        .new_count      (new_count)
    );

    nms_egress u_egress (
        .clk            (clk),
        .reset          (reset),
        .frame_start    (frame_start),
        .obj_valid      (obj_valid),
        .obj_data       (obj_data),
        .obj_ready      (obj_ready),
        .status_request (update_done),
        .frame_number   (frame_number),
        .camera         (camera),
        .survivor_count (survivor_count),
        .match_count    (match_count),
        .new_count      (new_count),
        .dropped_count  (dropped_count),
        .rejected_count (rejected_count),
        .status_taken   (status_taken),
        .obj_out_valid  (obj_out_valid),
        .obj_out_data   (obj_out_data),
        .obj_out_status (obj_out_status),
        .obj_out_ready  (obj_out_ready)
    );

    // Share the track read port with the bench between frames
    assign track_rd_en   = cost_track_rd_en | bench_rd_en;
    assign track_rd_addr = bench_rd_en ? bench_rd_addr : cost_track_rd_addr;

    // Register file stand-in: survivor port, data for one cycle only
    logic [63:0] survivor_words [32];
    logic        surv_data_valid = 1'b0;
    logic [4:0]  surv_data_index = '0;

    assign surv_rd_en    = cost_surv_rd_en | update_surv_rd_en;
    assign surv_rd_index = update_surv_rd_en ? update_surv_rd_index : cost_surv_rd_index;

    always_ff @(posedge clk) begin
        surv_data_valid <= surv_rd_en;
        surv_data_index <= surv_rd_index;
    end

    assign surv_rd_data = surv_data_valid ? survivor_words[surv_data_index] : 64'hdead_beef_dead_beef;

    // Lane stand-in: IoU with a fixed latency
    function automatic logic [7:0] iou_of(input logic [47:0] a, input logic [47:0] b);
        longint ax0 = a[47:36];
        longint ay0 = a[35:24];
        longint ax1 = a[23:12];
        longint ay1 = a[11:0];
        longint bx0 = b[47:36];
        longint by0 = b[35:24];
        longint bx1 = b[23:12];
        longint by1 = b[11:0];
        longint area_a;
        longint area_b;
        longint width;
        longint height;
        longint inter;
        longint union_area;
        longint ratio;
        area_a = (ax1 > ax0 ? ax1 - ax0 : 0) * (ay1 > ay0 ? ay1 - ay0 : 0);
        area_b = (bx1 > bx0 ? bx1 - bx0 : 0) * (by1 > by0 ? by1 - by0 : 0);
        width = (ax1 < bx1 ? ax1 : bx1) - (ax0 > bx0 ? ax0 : bx0);
        height = (ay1 < by1 ? ay1 : by1) - (ay0 > by0 ? ay0 : by0);
        inter = (width > 0 && height > 0) ? width * height : 0;
        union_area = area_a + area_b - inter;
        if (union_area == 0)
            return 8'd0;
        ratio = (256 * inter) / union_area;
        return ratio > 255 ? 8'd255 : 8'(ratio);
    endfunction

    logic [LANE_LATENCY-1:0] lane_pipe_valid = '0;
    logic [7:0]              lane_pipe_iou [LANE_LATENCY];

    always_ff @(posedge clk) begin
        lane_pipe_valid <= {lane_pipe_valid[LANE_LATENCY-2:0], lane_valid && cost_select};
        lane_pipe_iou[0] <= iou_of(lane_a, lane_b);
        for (int i = 1; i < LANE_LATENCY; i++)
            lane_pipe_iou[i] <= lane_pipe_iou[i-1];
    end

    assign lane_out_valid = lane_pipe_valid[LANE_LATENCY-1];
    assign lane_out_iou   = lane_pipe_iou[LANE_LATENCY-1];

    // Bench state
    int          errors = 0;
    int          edge_count = 0;
    int          fd;
    string       tag;
    logic [255:0] expected_rows [32];
    int          rows_seen;
    int          row_errors;
    logic [63:0] received_words [$];
    logic        received_status [$];
    int          status_edge;
    logic        hold_valid = 1'b0;
    logic [63:0] hold_data;
    logic        hold_status;
    logic        random_ready = 1'b0;
    int          frames_run = 0;
    int          cost_cycles_max = 0;
    int          update_cycles_max = 0;

    always @(posedge clk)
        edge_count <= edge_count + 1;

    task automatic fail(input string message);
        errors++;
        $display("ERROR at edge %0d: %s", edge_count, message);
    endtask

    // Check cost rows as they are written
    always @(posedge clk) begin
        if (!reset && cost_we) begin
            if (cost_waddr != 6'(rows_seen))
                fail($sformatf("cost row %0d written as row %0d", rows_seen, cost_waddr));
            else if (cost_wdata !== expected_rows[rows_seen]) begin
                fail($sformatf("cost row %0d is %064h, expected %064h", rows_seen, cost_wdata, expected_rows[rows_seen]));
                row_errors++;
            end
            rows_seen = rows_seen + 1;
        end
    end

    // Watch the east port
    always @(negedge clk) begin
        if (!reset) begin
            if (obj_out_valid && obj_out_status && status_edge < 0)
                status_edge = edge_count;
            if (hold_valid && (!obj_out_valid || obj_out_data !== hold_data || obj_out_status !== hold_status))
                fail("east word changed or withdrawn before it was taken");
            if (status_taken !== (obj_out_valid && obj_out_ready && obj_out_status))
                fail("status_taken does not mark the status transfer");
        end
    end

    always @(posedge clk) begin
        if (!reset && obj_out_valid) begin
            if (obj_out_ready) begin
                received_words.push_back(obj_out_data);
                received_status.push_back(obj_out_status);
                hold_valid <= 1'b0;
            end else begin
                hold_valid  <= 1'b1;
                hold_data   <= obj_out_data;
                hold_status <= obj_out_status;
            end
        end
    end

    always @(negedge clk)
        obj_out_ready <= random_ready ? ($urandom_range(0, 2) != 0) : 1'b1;

    // Read tokens
    function automatic logic [255:0] read_hex();
        logic [255:0] value;
        void'($fscanf(fd, "%h", value));
        return value;
    endfunction

    function automatic int read_int();
        int value;
        void'($fscanf(fd, "%d", value));
        return value;
    endfunction

    // Read one track word through the shared port
    task automatic read_track(input logic [7:0] address, output logic [63:0] word);
        @(negedge clk);
        bench_rd_en   = 1'b1;
        bench_rd_addr = address;
        @(negedge clk);
        bench_rd_en = 1'b0;
        @(negedge clk);
        word = track_rd_data;
    endtask

    task automatic check_table();
        int cam;
        logic [63:0] expected;
        logic [63:0] word;
        int bad;
        cam = read_int();
        bad = 0;
        for (int t = 0; t < 32; t++) begin
            void'($fscanf(fd, "%s", tag));
            expected = 64'(read_hex());
            read_track(8'(cam * 32 + t), word);
            if (word !== expected) begin
                fail($sformatf("camera %0d track %0d is %016h, expected %016h", cam, t, word, expected));
                bad++;
            end
        end
        $display("edge %0d: camera %0d track table %s", edge_count, cam, bad == 0 ? "matches" : "differs");
    endtask

    task automatic camera_clear();
        int cam;
        int cycles;
        cam = read_int();
        @(negedge clk);
        clear_start  = 1'b1;
        clear_camera = 3'(cam);
        @(negedge clk);
        clear_start = 1'b0;
        cycles = 1;
        if (!clear_busy)
            fail("clear_busy did not rise after clear_start");
        while (clear_busy) begin
            @(negedge clk);
            cycles++;
        end
        $display("edge %0d: camera %0d cleared in %0d cycles", edge_count, cam, cycles);
        if (cycles > 40)
            fail("camera clear took more than 40 cycles");
    endtask

    task automatic run_frame();
        int cam;
        int number;
        int gate;
        int limit;
        int count;
        int stall;
        int dropped;
        int rejected;
        int object_count;
        int start_edge;
        int cycles;
        logic [63:0] expected_words [$];
        logic [63:0] expected_status;
        logic [63:0] status_word;

        cam      = read_int();
        number   = read_int();
        gate     = read_int();
        limit    = read_int();
        count    = read_int();
        stall    = read_int();
        dropped  = read_int();
        rejected = read_int();
        for (int s = 0; s < count; s++) begin
            void'($fscanf(fd, "%s", tag));
            survivor_words[s] = 64'(read_hex());
        end
        for (int s = count; s < 32; s++)
            survivor_words[s] = {$urandom, $urandom};
        for (int s = 0; s < count; s++) begin
            void'($fscanf(fd, "%s", tag));
            expected_rows[s] = read_hex();
        end

        // Open the frame on the east port
        @(negedge clk);
        camera         = 3'(cam);
        frame_number   = 12'(number);
        assign_gate    = 8'(gate);
        expiry_limit   = 2'(limit);
        survivor_count = 6'(count);
        dropped_count  = 10'(dropped);
        rejected_count = 4'(rejected);
        random_ready   = stall != 0;
        received_words.delete();
        received_status.delete();
        status_edge = -1;
        // Ingest raises frame_start two edges after the edge that takes the word
        frame_start = 1'b1;
        start_edge  = edge_count - 1;
        @(negedge clk);
        frame_start = 1'b0;
        repeat (3) @(negedge clk);

        // Build the cost rows
        rows_seen  = 0;
        row_errors = 0;
        cost_start = 1'b1;
        @(negedge clk);
        cost_start = 1'b0;
        cycles = 1;
        while (!cost_done && cycles < FRAME_LIMIT) begin
            @(negedge clk);
            cycles++;
        end
        if (!cost_done)
            fail("cost build never finished");
        if (rows_seen != count)
            fail($sformatf("%0d cost rows written, expected %0d", rows_seen, count));
        if (cycles > cost_cycles_max)
            cost_cycles_max = cycles;
        $display("edge %0d: frame %0d camera %0d: %0d cost rows in %0d cycles, %0d differ",
                 edge_count, number, cam, rows_seen, cycles, row_errors);

        // Apply the assignment
        void'($fscanf(fd, "%s", tag));
        assigned_track = 160'(read_hex());
        assigned_hit   = 32'(read_hex());
        void'($fscanf(fd, "%s", tag));
        object_count = read_int();
        for (int i = 0; i < object_count; i++) begin
            void'($fscanf(fd, "%s", tag));
            expected_words.push_back(64'(read_hex()));
        end
        void'($fscanf(fd, "%s", tag));
        expected_status = 64'(read_hex());
        @(negedge clk);
        update_start = 1'b1;
        @(negedge clk);
        update_start = 1'b0;
        cycles = 1;
        while (!update_done && cycles < FRAME_LIMIT) begin
            @(negedge clk);
            cycles++;
        end
        if (!update_done)
            fail("track update never finished");
        if (stall == 0 && cycles > update_cycles_max)
            update_cycles_max = cycles;

        // Wait for the status word to be taken
        while (!(received_status.size() > 0 && received_status[received_status.size() - 1]) && cycles < FRAME_LIMIT) begin
            @(negedge clk);
            cycles++;
        end
        random_ready = 1'b0;

        // Compare the east words
        if (received_words.size() != object_count + 1)
            fail($sformatf("%0d east words, expected %0d", received_words.size(), object_count + 1));
        for (int i = 0; i < received_words.size() && i < object_count; i++) begin
            if (received_status[i] !== 1'b0 || received_words[i] !== expected_words[i])
                fail($sformatf("object word %0d is %016h status %b, expected %016h", i, received_words[i],
                               received_status[i], expected_words[i]));
        end
        if (received_words.size() == object_count + 1) begin
            status_word = received_words[object_count];
            if (received_status[object_count] !== 1'b1)
                fail("last east word is not marked as status");
            if (status_word[63:17] !== expected_status[63:17])
                fail($sformatf("status word %016h, expected %016h without its cycle field", status_word, expected_status));
            if (int'(status_word[16:0]) != status_edge - start_edge)
                fail($sformatf("status cycle field %0d, the bench counted %0d", status_word[16:0], status_edge - start_edge));
        end
        $display("edge %0d: frame %0d camera %0d: limit %0d, %0d survivors, %0d matched, %0d new, %0d object words, update and output %0d cycles%s",
                 edge_count, number, cam, limit, count, match_count, new_count, object_count, cycles,
                 stall != 0 ? " with backpressure" : "");
        frames_run++;
    endtask

    // Run the vector file
    initial begin
        string path;
        int cycles;
        if (!$value$plusargs("vectors=%s", path))
            path = "/var/cache/carpinus/track/track_vectors.txt";
        fd = $fopen(path, "r");
        if (fd == 0) begin
            $display("ERROR: cannot open %s", path);
            $display("TRACK FAIL");
            $fatal(1, "no vectors");
        end
        $display("reading %s", path);

        repeat (4) @(negedge clk);
        reset = 1'b0;
        cycles = 0;
        while (init_busy) begin
            @(negedge clk);
            cycles++;
        end
        $display("edge %0d: track table cleared %0d cycles after reset", edge_count, cycles);
        if (cycles < 256 || cycles > 300)
            fail($sformatf("track table clear took %0d cycles", cycles));

        while ($fscanf(fd, "%s", tag) == 1 && tag != "END") begin
            case (tag)
                "TABLE": check_table();
                "CLEAR": camera_clear();
                "FRAME": run_frame();
                default: begin
                    fail($sformatf("unknown vector token %s", tag));
                    break;
                end
            endcase
        end
        $fclose(fd);

        if (tag != "END")
            fail("vector file ended early");
        $display("%0d frames, cost build at most %0d cycles, update and output at most %0d cycles with the output ready",
                 frames_run, cost_cycles_max, update_cycles_max);
        if (errors == 0)
            $display("TRACK PASS");
        else begin
            $display("TRACK FAIL: %0d errors", errors);
            $error("track testbench failed");
        end
        $finish;
    end

endmodule

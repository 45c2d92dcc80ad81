// Track table update

module nms_track_update (
    input  logic         clk,
    input  logic         reset,
    input  logic         start,
    input  logic [5:0]   survivor_count,
    input  logic [2:0]   camera,
    input  logic [159:0] assigned_track,
    input  logic [31:0]  assigned_hit,
    input  logic [1:0]   expiry_limit,
    output logic         done,
    output logic         surv_rd_en,
    output logic [4:0]   surv_rd_index,
    input  logic [63:0]  surv_rd_data,
    input  logic         track_rd_en,
    input  logic [7:0]   track_rd_addr,
    output logic [63:0]  track_rd_data,
    output logic         init_busy,
    input  logic         clear_start,
    input  logic [2:0]   clear_camera,
    output logic         clear_busy,
    output logic         obj_valid,
    output logic [63:0]  obj_data,
    input  logic         obj_ready,
    output logic [5:0]   match_count,
    output logic [5:0]   new_count
);

    localparam logic [1:0] KIND_IDLE  = 2'd0;
    localparam logic [1:0] KIND_AGE   = 2'd1;
    localparam logic [1:0] KIND_MATCH = 2'd2;
    localparam logic [1:0] KIND_START = 2'd3;

    logic        mem_ce;
    logic        mem_we;
    logic [7:0]  mem_addr;
    logic [63:0] mem_wdata;
    logic [63:0] mem_rdata;

    logic [7:0]  init_addr;
    logic [4:0]  clear_addr;
    logic [2:0]  clear_camera_q;

    logic [2:0]  camera_q;
    logic [31:0] survivor_mask;
    logic [31:0] unmatched;
    logic [31:0] live;

    logic        scan_active;
    logic [4:0]  scan_index;
    logic        scan_stage1;
    logic        scan_stage2;

    logic        walk_active;
    logic        walk_read_phase;
    logic [5:0]  walk_step;
    logic        walk_finish;
    logic        advance;

    logic [31:0] match_onehot;
    logic [4:0]  match_survivor;
    logic [31:0] start_onehot;
    logic [4:0]  start_survivor;
    logic [1:0]  lookup_kind;

    logic [1:0]  next_kind;
    logic [4:0]  next_survivor;
    logic [1:0]  fetch_kind;
    logic        surv_pending;
    logic [63:0] survivor_word;

    logic [11:0] moved [4];
    logic [8:0]  confidence_sum;
    logic [7:0]  confidence_new;
    logic [2:0]  age_count;
    logic [63:0] update_word;
    logic [1:0]  write_kind;
    logic [63:0] write_word;

    logic        walk_write;
    logic        walk_read;
    logic        walk_compute;
    logic [4:0]  lookup_track;
    logic [4:0]  compute_track;
    logic [4:0]  write_track;

    // Track table
    nms_sram_256x64 u_tracks (
        .clk   (clk),
        .ce    (mem_ce),
        .we    (mem_we),
        .addr  (mem_addr),
        .wdata (mem_wdata),
        .rdata (mem_rdata)
    );

    assign track_rd_data = mem_rdata;

    // Clear the whole table after reset
    always_ff @(posedge clk) begin
        if (reset) begin
            init_busy <= 1'b1;
            init_addr <= 8'd0;
        end else if (init_busy) begin
            init_addr <= init_addr + 8'd1;
            if (init_addr == 8'd255)
                init_busy <= 1'b0;
        end
    end

    // Clear one camera on request
    always_ff @(posedge clk) begin
        if (reset) begin
            clear_busy <= 1'b0;
            clear_addr <= 5'd0;
        end else if (clear_start) begin
            clear_busy <= 1'b1;
            clear_addr <= 5'd0;
        end else if (clear_busy) begin
            clear_addr <= clear_addr + 5'd1;
            if (clear_addr == 5'd31)
                clear_busy <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (clear_start)
            clear_camera_q <= clear_camera;
    end

    // Take the frame parameters
    always_ff @(posedge clk) begin
        if (start) begin
            camera_q      <= camera;
            survivor_mask <= survivor_count[5] ? 32'hffff_ffff : (32'd1 << survivor_count[4:0]) - 32'd1;
        end
    end

    // Read the live flags of the camera's tracks
    always_ff @(posedge clk) begin
        if (reset) begin
            scan_active <= 1'b0;
            scan_index  <= 5'd0;
        end else if (start) begin
            scan_active <= 1'b1;
            scan_index  <= 5'd0;
        end else if (scan_active) begin
            scan_index <= scan_index + 5'd1;
            if (scan_index == 5'd31)
                scan_active <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            scan_stage1 <= 1'b0;
            scan_stage2 <= 1'b0;
        end else begin
            scan_stage1 <= scan_active;
            scan_stage2 <= scan_stage1;
        end
    end

    always_ff @(posedge clk) begin
        if (scan_stage2)
            live <= {mem_rdata[3], live[31:1]};
    end

    // Walk the tracks in two-cycle steps
    // Step j looks up track j and writes track j-2 in its first cycle, then
    // reads track j and computes track j-1 in its second.
    assign advance = !(obj_valid && !obj_ready);

    always_ff @(posedge clk) begin
        if (reset) begin
            walk_active     <= 1'b0;
            walk_read_phase <= 1'b0;
            walk_step       <= 6'd0;
        end else if (scan_stage2 && !scan_stage1) begin
            walk_active     <= 1'b1;
            walk_read_phase <= 1'b0;
            walk_step       <= 6'd0;
        end else if (walk_active && advance) begin
            walk_read_phase <= !walk_read_phase;
            if (walk_read_phase)
                walk_step <= walk_step + 6'd1;
            if (!walk_read_phase && walk_step == 6'd33)
                walk_active <= 1'b0;
        end
    end

    assign lookup_track  = walk_step[4:0];
    assign compute_track = walk_step[4:0] - 5'd1;
    assign write_track   = walk_step[4:0] - 5'd2;
    assign walk_write    = walk_active && advance && !walk_read_phase && walk_step >= 6'd2 && write_kind != KIND_IDLE;
    assign walk_read     = walk_active && advance && walk_read_phase && walk_step <= 6'd31;
    assign walk_compute  = walk_active && advance && walk_read_phase && walk_step >= 6'd1 && walk_step <= 6'd32;

    // Find the survivor matched to the track
    always_comb begin
        for (int s = 0; s < 32; s++)
            match_onehot[s] = assigned_hit[s] && survivor_mask[s] && assigned_track[5*s +: 5] == lookup_track;
    end

    always_comb begin
        match_survivor = 5'd0;
        for (int s = 0; s < 32; s++)
            if (match_onehot[s])
                match_survivor = match_survivor | 5'(s);
    end

    // Find the next unmatched survivor for a free track
    assign start_onehot = unmatched & (~unmatched + 32'd1);

    always_comb begin
        start_survivor = 5'd0;
        for (int s = 0; s < 32; s++)
            if (start_onehot[s])
                start_survivor = start_survivor | 5'(s);
    end

    always_comb begin
        if (match_onehot != 32'd0)
            lookup_kind = KIND_MATCH;
        else if (live[lookup_track])
            lookup_kind = KIND_AGE;
        else if (unmatched != 32'd0)
            lookup_kind = KIND_START;
        else
            lookup_kind = KIND_IDLE;
    end

    always_ff @(posedge clk) begin
        if (start)
            unmatched <= ~assigned_hit & (survivor_count[5] ? 32'hffff_ffff : (32'd1 << survivor_count[4:0]) - 32'd1);
        else if (walk_active && advance && !walk_read_phase && walk_step <= 6'd31 && lookup_kind == KIND_START)
            unmatched <= unmatched & ~start_onehot;
    end

    always_ff @(posedge clk) begin
        if (walk_active && advance && !walk_read_phase) begin
            next_kind     <= walk_step <= 6'd31 ? lookup_kind : KIND_IDLE;
            next_survivor <= lookup_kind == KIND_MATCH ? match_survivor : start_survivor;
        end
    end

    // Read the track and its survivor
    assign surv_rd_en    = walk_read && (next_kind == KIND_MATCH || next_kind == KIND_START);
    assign surv_rd_index = next_survivor;

    always_ff @(posedge clk) begin
        if (reset)
            surv_pending <= 1'b0;
        else
            surv_pending <= surv_rd_en;
    end

    always_ff @(posedge clk) begin
        if (surv_pending)
            survivor_word <= surv_rd_data;
    end

    always_ff @(posedge clk) begin
        if (walk_read_phase && walk_active && advance)
            fetch_kind <= walk_read ? next_kind : KIND_IDLE;
    end

    // Move a matched track a quarter of the way to its survivor
    // t + floor((d - t) / 4) equals floor((3t + d) / 4), which takes one carry chain
    // after a carry-save row instead of a subtract followed by an add.
    for (genvar i = 0; i < 4; i++) begin : g_move
        logic [13:0] track_once;
        logic [13:0] track_twice;
        logic [13:0] survivor_coord;
        logic [13:0] save_sum;
        logic [13:0] save_carry;
        logic [13:0] weighted;

        assign track_once = {2'b0, mem_rdata[16+12*i +: 12]};
        assign track_twice = {1'b0, mem_rdata[16+12*i +: 12], 1'b0};
        assign survivor_coord = {2'b0, survivor_word[16+12*i +: 12]};
        assign save_sum = track_once ^ track_twice ^ survivor_coord;
        assign save_carry = {((track_once[12:0] & track_twice[12:0]) | (track_once[12:0] & survivor_coord[12:0])
            | (track_twice[12:0] & survivor_coord[12:0])), 1'b0};

        nms_prefix_adder #(
            .WIDTH (14)
        ) u_weigh (
            .a         (save_sum),
            .b         (save_carry),
            .carry_in  (1'b0),
            .sum       (weighted),
            .carry_out ()
        );

        assign moved[i] = weighted[13:2];
    end

    assign confidence_sum = {1'b0, mem_rdata[15:8]} - {3'b0, mem_rdata[15:10]} + {2'b0, survivor_word[15:9]};
    assign confidence_new = confidence_sum[8] ? 8'd255 : confidence_sum[7:0];
    assign age_count      = mem_rdata[2:0] + 3'd1;

    always_comb begin
        case (fetch_kind)
            KIND_MATCH: update_word = {moved[3], moved[2], moved[1], moved[0], confidence_new, mem_rdata[7:4], 1'b1, 3'd0};
            KIND_START: update_word = {survivor_word[63:16], 1'b0, survivor_word[15:9], survivor_word[7:4], 1'b1, 3'd0};
            KIND_AGE:   update_word = age_count > {1'b0, expiry_limit} ? 64'd0 : {mem_rdata[63:3], age_count};
            default:    update_word = mem_rdata;
        endcase
    end

    // Hold the result for the write and the east port
    always_ff @(posedge clk) begin
        if (reset)
            write_kind <= KIND_IDLE;
        else if (walk_active && advance && walk_read_phase)
            write_kind <= walk_compute ? fetch_kind : KIND_IDLE;
    end

    always_ff @(posedge clk) begin
        if (walk_compute)
            write_word <= update_word;
    end

    always_ff @(posedge clk) begin
        if (reset)
            obj_valid <= 1'b0;
        else if (walk_compute && (fetch_kind == KIND_MATCH || fetch_kind == KIND_START))
            obj_valid <= 1'b1;
        else if (obj_ready)
            obj_valid <= 1'b0;
    end

    always_ff @(posedge clk) begin
        if (walk_compute && (fetch_kind == KIND_MATCH || fetch_kind == KIND_START))
            obj_data <= {update_word[63:8], compute_track, camera_q};
    end

    // Count matches and new tracks
    always_ff @(posedge clk) begin
        if (reset || start) begin
            match_count <= 6'd0;
            new_count   <= 6'd0;
        end else if (walk_compute) begin
            if (fetch_kind == KIND_MATCH)
                match_count <= match_count + 6'd1;
            if (fetch_kind == KIND_START)
                new_count <= new_count + 6'd1;
        end
    end

    // Report once the last object word has left
    always_ff @(posedge clk) begin
        if (reset) begin
            walk_finish <= 1'b0;
            done        <= 1'b0;
        end else begin
            done <= 1'b0;
            if (walk_active && advance && !walk_read_phase && walk_step == 6'd33)
                walk_finish <= 1'b1;
            else if (walk_finish && !obj_valid) begin
                walk_finish <= 1'b0;
                done        <= 1'b1;
            end
        end
    end

    // Share the single port
    always_comb begin
        mem_ce    = 1'b0;
        mem_we    = 1'b0;
        mem_addr  = track_rd_addr;
        mem_wdata = 64'd0;
        if (init_busy) begin
            mem_ce   = 1'b1;
            mem_we   = 1'b1;
            mem_addr = init_addr;
        end else if (clear_busy) begin
            mem_ce   = 1'b1;
            mem_we   = 1'b1;
            mem_addr = {clear_camera_q, clear_addr};
        end else if (scan_active) begin
            mem_ce   = 1'b1;
            mem_addr = {camera_q, scan_index};
        end else if (walk_write) begin
            mem_ce    = 1'b1;
            mem_we    = 1'b1;
            mem_addr  = {camera_q, write_track};
            mem_wdata = write_word;
        end else if (walk_read) begin
            mem_ce   = 1'b1;
            mem_addr = {camera_q, lookup_track};
        end else if (track_rd_en) begin
            mem_ce = 1'b1;
        end
    end

endmodule

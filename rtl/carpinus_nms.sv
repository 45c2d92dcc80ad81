// Carpinus-NMS top level

module carpinus_nms #(
    parameter int LANES = 6
) (
    input  logic         core_clk,
    input  logic         core_rst_n,
    input  logic         box_in_valid,
    output logic         box_in_ready,
    input  logic [63:0]  box_in_data,
    input  logic         box_in_cmd,
    output logic         obj_out_valid,
    input  logic         obj_out_ready,
    output logic [63:0]  obj_out_data,
    output logic         obj_out_status,
    input  logic [511:0] fbus_in_data,
    input  logic [31:0]  fbus_in_side,
    output logic [511:0] fbus_out_data,
    output logic [31:0]  fbus_out_side,
    input  logic         scan_en,
    input  logic [15:0]  scan_in,
    output logic [15:0]  scan_out
);

    logic clk;
    logic reset;

    assign clk = core_clk;

    // Ingest and configuration
    logic         init_busy;
    logic         clear_busy;
    logic         clear_start;
    logic [2:0]   clear_camera;
    logic         frame_done;
    logic         frame_start;
    logic         frame_end;
    logic [2:0]   frame_camera;
    logic [11:0]  frame_number;
    logic [9:0]   dropped_count;
    logic [3:0]   rejected_count;
    logic [127:0] class_threshold;
    logic [7:0]   assign_gate;
    logic [1:0]   expiry_limit;
    logic [7:0]   band_we;
    logic [7:0]   band_waddr;
    logic [63:0]  band_wdata;
    logic [71:0]  band_count;

    // Sort and merge
    logic [7:0]   sort_done;
    logic         sort_waiting;
    logic         sorted;
    logic [7:0]   band_rd_en;
    logic [63:0]  band_rd_addr;
    logic [511:0] band_rd_data;
    logic         cand_valid;
    logic [63:0]  cand_data;
    logic [2:0]   cand_band;
    logic         cand_ready;
    logic         cand_exhausted;

    // Candidate loop
    logic                 loop_done;
    logic                 merge_stop;
    logic [5:0]           survivor_count;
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
    logic                 surv_rd_en;
    logic [4:0]           surv_rd_index;
    logic [63:0]          surv_rd_data;

    // Cost build
    logic         cost_done;
    logic         cost_surv_rd_en;
    logic [4:0]   cost_surv_rd_index;
    logic         track_rd_en;
    logic [7:0]   track_rd_addr;
    logic [63:0]  track_rd_data;
    logic         cost_lane_valid;
    logic [47:0]  cost_lane_a;
    logic [47:0]  cost_lane_b;
    logic         cost_select;
    logic         cost_we;
    logic [5:0]   cost_waddr;
    logic [255:0] cost_wdata;

    // Assignment, update and output
    logic         assign_done;
    logic [159:0] assigned_track;
    logic [31:0]  assigned_hit;
    logic         update_done;
    logic         update_surv_rd_en;
    logic [4:0]   update_surv_rd_index;
    logic         obj_valid;
    logic [63:0]  obj_data;
    logic         obj_ready;
    logic [5:0]   match_count;
    logic [5:0]   new_count;

    logic [543:0] fbus_north_q;

    // Reset
    nms_reset_sync u_reset_sync (
        .clk      (clk),
        .rst_n_in (core_rst_n),
        .reset    (reset)
    );

    nms_ingest u_ingest (
        .clk             (clk),
        .reset           (reset),
        .box_in_valid    (box_in_valid),
        .box_in_data     (box_in_data),
        .box_in_cmd      (box_in_cmd),
        .box_in_ready    (box_in_ready),
        .init_busy       (init_busy),
        .clear_busy      (clear_busy),
        .clear_start     (clear_start),
        .clear_camera    (clear_camera),
        .frame_done      (frame_done),
        .frame_start     (frame_start),
        .frame_end       (frame_end),
        .frame_camera    (frame_camera),
        .frame_number    (frame_number),
        .dropped_count   (dropped_count),
        .rejected_count  (rejected_count),
        .class_threshold (class_threshold),
        .assign_gate     (assign_gate),
        .expiry_limit    (expiry_limit),
        .band_we         (band_we),
        .band_waddr      (band_waddr),
        .band_wdata      (band_wdata),
        .band_count      (band_count)
    );

    // Band sorters
    for (genvar b = 0; b < 8; b++) begin : g_band
        nms_band_sort u_sort (
            .clk        (clk),
            .reset      (reset),
            .wr_en      (band_we[b]),
            .wr_addr    (band_waddr),
            .wr_data    (band_wdata),
            .sort_start (frame_end),
            .count      (band_count[9*b +: 9]),
            .sort_done  (sort_done[b]),
            .rd_en      (band_rd_en[b]),
            .rd_addr    (band_rd_addr[8*b +: 8]),
            .rd_data    (band_rd_data[64*b +: 64])
        );
    end

    // Start the merge and the loop once every band is sorted
    // The sorters lower sort_done at the edge that takes sort_start, so the
    // wait begins one cycle later.
    always_ff @(posedge clk) begin
        if (reset)
            sort_waiting <= 1'b0;
        else if (frame_end)
            sort_waiting <= 1'b1;
        else if (sort_waiting && &sort_done)
            sort_waiting <= 1'b0;
    end

    always_ff @(posedge clk) begin
        if (reset)
            sorted <= 1'b0;
        else
            sorted <= sort_waiting && &sort_done;
    end

    nms_merge8 u_merge (
        .clk            (clk),
        .reset          (reset),
        .start          (sorted),
        .stop           (merge_stop),
        .band_count     (band_count),
        .rd_en          (band_rd_en),
        .rd_addr        (band_rd_addr),
        .rd_data        (band_rd_data),
        .cand_valid     (cand_valid),
        .cand_data      (cand_data),
        .cand_band      (cand_band),
        .cand_ready     (cand_ready),
        .cand_exhausted (cand_exhausted)
    );

    // Candidate loop
    nms_control #(
        .LANES (LANES)
    ) u_control (
        .clk               (clk),
        .reset             (reset),
        .loop_start        (sorted),
        .loop_done         (loop_done),
        .merge_stop        (merge_stop),
        .survivor_count    (survivor_count),
        .cand_valid        (cand_valid),
        .cand_ready        (cand_ready),
        .cand_data         (cand_data),
        .cand_band         (cand_band),
        .cand_exhausted    (cand_exhausted),
        .class_threshold   (class_threshold),
        .rf_keep_en        (rf_keep_en),
        .rf_keep_index     (rf_keep_index),
        .rf_keep_data      (rf_keep_data),
        .rf_keep_band      (rf_keep_band),
        .rf_clear          (rf_clear),
        .rf_entry_valid    (rf_entry_valid),
        .rf_entry_class    (rf_entry_class),
        .rf_entry_band     (rf_entry_band),
        .rf_lane_rd_load   (rf_lane_rd_load),
        .rf_lane_rd_select (rf_lane_rd_select),
        .lane_valid        (lane_valid),
        .lane_b            (lane_b),
        .lane_out_valid    (lane_out_valid),
        .lane_out_iou      (lane_out_iou),
        .cost_select       (cost_select),
        .cost_lane_valid   (cost_lane_valid),
        .cost_lane_b       (cost_lane_b)
    );

    // Survivor port, shared by the cost build and the update
    assign surv_rd_en    = cost_surv_rd_en | update_surv_rd_en;
    assign surv_rd_index = update_surv_rd_en ? update_surv_rd_index : cost_surv_rd_index;

    nms_kept_rf #(
        .LANES (LANES)
    ) u_kept_rf (
        .clk            (clk),
        .reset          (reset),
        .scan_en        (scan_en),
        .keep_en        (rf_keep_en),
        .keep_index     (rf_keep_index),
        .keep_data      (rf_keep_data),
        .keep_band      (rf_keep_band),
        .clear          (rf_clear),
        .entry_valid    (rf_entry_valid),
        .entry_class    (rf_entry_class),
        .entry_band     (rf_entry_band),
        .lane_rd_load   (rf_lane_rd_load),
        .lane_rd_select (rf_lane_rd_select),
        .lane_rd_data   (lane_a),
        .cost_select    (cost_select),
        .cost_lane_a    (cost_lane_a),
        .surv_rd_en     (surv_rd_en),
        .surv_rd_index  (surv_rd_index),
        .surv_rd_data   (surv_rd_data)
    );

    for (genvar l = 0; l < LANES; l++) begin : g_lane
        nms_iou_lane u_lane (
            .clk       (clk),
            .reset     (reset),
            .in_valid  (lane_valid[l]),
            .in_a      (lane_a[48*l +: 48]),
            .in_b      (lane_b[48*l +: 48]),
            .out_valid (lane_out_valid[l]),
            .out_iou   (lane_out_iou[8*l +: 8])
        );
    end

    // Cost matrix rows
    nms_cost_build u_cost_build (
        .clk            (clk),
        .reset          (reset),
        .start          (loop_done),
        .survivor_count (survivor_count),
        .camera         (frame_camera),
        .assign_gate    (assign_gate),
        .done           (cost_done),
        .surv_rd_en     (cost_surv_rd_en),
        .surv_rd_index  (cost_surv_rd_index),
        .surv_rd_data   (surv_rd_data),
        .track_rd_en    (track_rd_en),
        .track_rd_addr  (track_rd_addr),
        .track_rd_data  (track_rd_data),
        .lane_valid     (cost_lane_valid),
        .lane_a         (cost_lane_a),
        .lane_b         (cost_lane_b),
        .lane_out_valid (lane_out_valid[0]),
        .lane_out_iou   (lane_out_iou[7:0]),
        .cost_select    (cost_select),
        .cost_we        (cost_we),
        .cost_waddr     (cost_waddr),
        .cost_wdata     (cost_wdata)
    );

    nms_assign u_assign (
        .clk            (clk),
        .reset          (reset),
        .start          (cost_done),
        .survivor_count (survivor_count),
        .done           (assign_done),
        .cost_we        (cost_we),
        .cost_waddr     (cost_waddr),
        .cost_wdata     (cost_wdata),
        .assigned_track (assigned_track),
        .assigned_hit   (assigned_hit)
    );

    nms_track_update u_track_update (
        .clk            (clk),
        .reset          (reset),
        .start          (assign_done),
        .survivor_count (survivor_count),
        .camera         (frame_camera),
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

    // East port
    nms_egress u_egress (
        .clk            (clk),
        .reset          (reset),
        .frame_start    (frame_start),
        .obj_valid      (obj_valid),
        .obj_data       (obj_data),
        .obj_ready      (obj_ready),
        .status_request (update_done),
        .frame_number   (frame_number),
        .camera         (frame_camera),
        .survivor_count (survivor_count),
        .match_count    (match_count),
        .new_count      (new_count),
        .dropped_count  (dropped_count),
        .rejected_count (rejected_count),
        .status_taken   (frame_done),
        .obj_out_valid  (obj_out_valid),
        .obj_out_data   (obj_out_data),
        .obj_out_status (obj_out_status),
        .obj_out_ready  (obj_out_ready)
    );

    // Feature bus pass-through
    nms_fbus_stage u_fbus_north (
        .clk (clk),
        .d   ({fbus_in_side, fbus_in_data}),
        .q   (fbus_north_q)
    );

    nms_fbus_stage u_fbus_south (
        .clk (clk),
        .d   (fbus_north_q),
        .q   ({fbus_out_side, fbus_out_data})
    );

    // Chains are stitched in the layout
    assign scan_out = 16'd0;

endmodule

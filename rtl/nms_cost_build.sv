// Assignment cost rows

module nms_cost_build (
    input  logic         clk,
    input  logic         reset,
    input  logic         start,
    input  logic [5:0]   survivor_count,
    input  logic [2:0]   camera,
    input  logic [7:0]   assign_gate,
    output logic         done,
    output logic         surv_rd_en,
    output logic [4:0]   surv_rd_index,
    input  logic [63:0]  surv_rd_data,
    output logic         track_rd_en,
    output logic [7:0]   track_rd_addr,
    input  logic [63:0]  track_rd_data,
    output logic         lane_valid,
    output logic [47:0]  lane_a,
    output logic [47:0]  lane_b,
    input  logic         lane_out_valid,
    input  logic [7:0]   lane_out_iou,
    output logic         cost_select,
    output logic         cost_we,
    output logic [5:0]   cost_waddr,
    output logic [255:0] cost_wdata
);

    logic       active;
    logic [4:0] last_row;
    logic [2:0] camera_q;
    logic [7:0] gate_q;

    logic       read_active;
    logic [4:0] read_row;
    logic [4:0] read_track;

    logic       stage1_valid;
    logic       stage1_first;
    logic [4:0] stage1_row;
    logic       stage2_valid;
    logic       stage2_first;

    logic [47:0] survivor_box;
    logic [3:0]  survivor_class;
    logic [47:0] issue_box;
    logic [3:0]  issue_class;
    logic        track_unusable;

    logic [4:0] out_track;
    logic [4:0] out_row;
    logic [7:0] cost;
    logic       row_complete;
    logic       last_row_written;

    // Take the frame parameters
    always_ff @(posedge clk) begin
        if (start) begin
            last_row <= survivor_count[4:0] - 5'd1;
            camera_q <= camera;
            gate_q   <= assign_gate;
        end
    end

    always_ff @(posedge clk) begin
        if (reset)
            active <= 1'b0;
        else if (start && survivor_count != 6'd0)
            active <= 1'b1;
        else if (done)
            active <= 1'b0;
    end

    assign cost_select = active;

    // Stream survivor rows, 32 tracks each, one track read a cycle
    always_ff @(posedge clk) begin
        if (reset)
            read_active <= 1'b0;
        else if (start && survivor_count != 6'd0)
            read_active <= 1'b1;
        else if (read_active && read_track == 5'd31 && read_row == last_row)
            read_active <= 1'b0;
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            read_row   <= 5'd0;
            read_track <= 5'd0;
        end else if (start) begin
            read_row   <= 5'd0;
            read_track <= 5'd0;
        end else if (read_active) begin
            read_track <= read_track + 5'd1;
            if (read_track == 5'd31)
                read_row <= read_row + 5'd1;
        end
    end

    assign track_rd_en   = read_active;
    assign track_rd_addr = {camera_q, read_track};

    // Fetch the survivor one cycle behind its first track
    always_ff @(posedge clk) begin
        if (reset) begin
            stage1_valid <= 1'b0;
            stage1_first <= 1'b0;
            stage2_valid <= 1'b0;
            stage2_first <= 1'b0;
        end else begin
            stage1_valid <= read_active;
            stage1_first <= read_active && read_track == 5'd0;
            stage2_valid <= stage1_valid;
            stage2_first <= stage1_first;
        end
    end

    always_ff @(posedge clk) begin
        if (read_active)
            stage1_row <= read_row;
    end

    assign surv_rd_en    = stage1_first;
    assign surv_rd_index = stage1_row;

    // Issue one pair a cycle to the lane
    // A free or other-class track is sent as a zero-area box. Its IoU is then 0,
    // which costs 255 at every gate setting, so no flag has to follow the lane.
    assign issue_box      = stage2_first ? surv_rd_data[63:16] : survivor_box;
    assign issue_class    = stage2_first ? surv_rd_data[7:4] : survivor_class;
    assign track_unusable = !track_rd_data[3] || track_rd_data[7:4] != issue_class;

    always_ff @(posedge clk) begin
        if (stage2_first) begin
            survivor_box   <= surv_rd_data[63:16];
            survivor_class <= surv_rd_data[7:4];
        end
    end

    always_ff @(posedge clk) begin
        if (reset)
            lane_valid <= 1'b0;
        else
            lane_valid <= stage2_valid;
    end

    always_ff @(posedge clk) begin
        if (stage2_valid) begin
            lane_a <= issue_box;
            lane_b <= track_unusable ? 48'd0 : track_rd_data[63:16];
        end
    end

    // Collect the row from the lane results
    assign cost         = lane_out_iou < gate_q ? 8'd255 : ~lane_out_iou;
    assign row_complete = active && lane_out_valid && out_track == 5'd31;

    always_ff @(posedge clk) begin
        if (reset) begin
            out_track <= 5'd0;
            out_row   <= 5'd0;
        end else if (start) begin
            out_track <= 5'd0;
            out_row   <= 5'd0;
        end else if (active && lane_out_valid) begin
            out_track <= out_track + 5'd1;
            if (out_track == 5'd31)
                out_row <= out_row + 5'd1;
        end
    end

    always_ff @(posedge clk) begin
        if (active && lane_out_valid)
            cost_wdata <= {cost, cost_wdata[255:8]};
    end

    // Write the finished row
    always_ff @(posedge clk) begin
        if (reset) begin
            cost_we          <= 1'b0;
            last_row_written <= 1'b0;
        end else begin
            cost_we          <= row_complete;
            last_row_written <= row_complete && out_row == last_row;
        end
    end

    always_ff @(posedge clk) begin
        if (row_complete)
            cost_waddr <= {1'b0, out_row};
    end

    // Report one cycle after the last write
    always_ff @(posedge clk) begin
        if (reset)
            done <= 1'b0;
        else
            done <= last_row_written || (start && survivor_count == 6'd0);
    end

endmodule

// East port

module nms_egress #(
    parameter int START_DELAY = 2
) (
    input  logic        clk,
    input  logic        reset,
    input  logic        frame_start,
    input  logic        obj_valid,
    input  logic [63:0] obj_data,
    output logic        obj_ready,
    input  logic        status_request,
    input  logic [11:0] frame_number,
    input  logic [2:0]  camera,
    input  logic [5:0]  survivor_count,
    input  logic [5:0]  match_count,
    input  logic [5:0]  new_count,
    input  logic [9:0]  dropped_count,
    input  logic [3:0]  rejected_count,
    output logic        status_taken,
    output logic        obj_out_valid,
    output logic [63:0] obj_out_data,
    output logic        obj_out_status,
    input  logic        obj_out_ready
);

    logic        word_valid;
    logic        status_pending;
    logic        counting;
    logic [16:0] cycle_count;
    logic [16:0] cycle_next;
    logic        load_object;
    logic        load_status;

    // Take a word only into an empty register
    // Ready comes from the register alone, so the east port's ready input
    // never reaches the track update logic.
    assign obj_ready   = !word_valid;
    assign load_object = obj_valid && !word_valid;
    assign load_status = status_pending && !obj_valid && !word_valid;

    always_ff @(posedge clk) begin
        if (reset)
            word_valid <= 1'b0;
        else if (load_object || load_status)
            word_valid <= 1'b1;
        else if (obj_out_ready)
            word_valid <= 1'b0;
    end

    always_ff @(posedge clk) begin
        if (load_object) begin
            obj_out_data   <= obj_data;
            obj_out_status <= 1'b0;
        end else if (load_status) begin
            obj_out_data   <= {frame_number, camera, survivor_count, match_count, new_count, dropped_count, rejected_count, cycle_next};
            obj_out_status <= 1'b1;
        end
    end

    // Hold the status request until the word register is free
    always_ff @(posedge clk) begin
        if (reset)
            status_pending <= 1'b0;
        else if (status_request)
            status_pending <= 1'b1;
        else if (load_status)
            status_pending <= 1'b0;
    end

    // Count edges from the frame start to the status word
    assign cycle_next = cycle_count == 17'h1ffff ? cycle_count : cycle_count + 17'd1;

    always_ff @(posedge clk) begin
        if (reset)
            counting <= 1'b0;
        else if (frame_start)
            counting <= 1'b1;
        else if (load_status)
            counting <= 1'b0;
    end

    // Start from START_DELAY, the edges by which ingest's frame start pulse
    // trails the edge that took the word.
    always_ff @(posedge clk) begin
        if (frame_start)
            cycle_count <= 17'(START_DELAY);
        else if (counting)
            cycle_count <= cycle_next;
    end

    // Close the port while the engine is in reset
    assign obj_out_valid = word_valid && !reset;
    assign status_taken  = obj_out_valid && obj_out_ready && obj_out_status;

endmodule

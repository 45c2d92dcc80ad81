// Box ingest and command decode

module nms_ingest (
  input  logic         clk,
  input  logic         reset,
  input  logic         box_in_valid,
  input  logic [63:0]  box_in_data,
  input  logic         box_in_cmd,
  output logic         box_in_ready,
  input  logic         init_busy,
  input  logic         clear_busy,
  output logic         clear_start,
  output logic [2:0]   clear_camera,
  input  logic         frame_done,
  output logic         frame_start,
  output logic         frame_end,
  output logic [2:0]   frame_camera,
  output logic [11:0]  frame_number,
  output logic [9:0]   dropped_count,
  output logic [3:0]   rejected_count,
  output logic [127:0] class_threshold,
  output logic [7:0]   assign_gate,
  output logic [1:0]   expiry_limit,
  output logic [7:0]   band_we,
  output logic [7:0]   band_waddr,
  output logic [63:0]  band_wdata,
  output logic [71:0]  band_count
);

  localparam logic [3:0] OP_FRAME_START = 4'h1;
  localparam logic [3:0] OP_FRAME_END   = 4'h2;
  localparam logic [3:0] OP_THRESHOLD   = 4'h3;
  localparam logic [3:0] OP_BAND_ROW    = 4'h4;
  localparam logic [3:0] OP_GATE        = 4'h5;
  localparam logic [3:0] OP_CLEAR       = 4'h6;
  localparam logic [3:0] OP_EXPIRY      = 4'h7;

  logic        ready_q;
  logic        taken;
  logic        word_valid;
  logic        word_cmd;
  logic [63:0] word_data;

  logic        in_frame;
  logic        closed;
  logic        clear_wait;
  logic        closed_next;
  logic        clear_wait_next;

  logic [11:0] band_row [1:7];
  logic [7:0]  threshold [0:15];
  logic [8:0]  band_fill [0:7];
  logic [8:0]  band_copy [0:7];

  logic        box_valid;
  logic [12:0] box_row_sum;
  logic [63:0] box_data;
  logic        end_valid;
  logic        bin_valid;
  logic [7:0]  bin_select;
  logic [63:0] bin_data;
  logic        bin_end;

  // Ready comes from registers only
  assign box_in_ready = ready_q & ~reset;
  assign taken = box_in_valid & box_in_ready;

  // Register the offered word
  always_ff @(posedge clk) begin
    if (reset) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= taken;
    end
  end

  always_ff @(posedge clk) begin
    if (ready_q) begin
      word_cmd <= box_in_cmd;
      word_data <= box_in_data;
    end
  end

  // Decode the registered word
  logic [3:0] opcode;
  logic [3:0] threshold_class;
  logic [2:0] boundary;
  logic       is_box;
  logic       is_cmd;
  logic       accept_box;
  logic       accept_start;
  logic       accept_end;
  logic       accept_threshold;
  logic       accept_row;
  logic       accept_gate;
  logic       accept_clear;
  logic       accept_expiry;
  logic       reject;

  assign opcode = word_data[63:60];
  assign threshold_class = word_data[11:8];
  assign boundary = word_data[14:12];
  assign is_box = word_valid & ~word_cmd;
  assign is_cmd = word_valid & word_cmd;

  assign accept_box = is_box & in_frame;
  assign accept_start = is_cmd & (opcode == OP_FRAME_START) & ~in_frame;
  assign accept_end = is_cmd & (opcode == OP_FRAME_END) & in_frame;
  assign accept_threshold = is_cmd & (opcode == OP_THRESHOLD) & ~in_frame;
  assign accept_row = is_cmd & (opcode == OP_BAND_ROW) & (boundary != 3'd0) & ~in_frame;
  assign accept_gate = is_cmd & (opcode == OP_GATE) & ~in_frame;
  assign accept_clear = is_cmd & (opcode == OP_CLEAR) & ~in_frame;
  assign accept_expiry = is_cmd & (opcode == OP_EXPIRY) & ~in_frame;
  assign reject = word_valid & ~(accept_box | accept_start | accept_end | accept_threshold | accept_row | accept_gate | accept_clear | accept_expiry);

  // Track frame state
  always_ff @(posedge clk) begin
    if (reset) begin
      in_frame <= 1'b0;
    end else if (accept_start | accept_end) begin
      in_frame <= accept_start;
    end
  end

  // Register frame_done, which comes from the east port across the die, at the cost of
  // one more cycle with the port closed after the status word.
  logic frame_done_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      frame_done_q <= 1'b0;
    end else begin
      frame_done_q <= frame_done;
    end
  end

  assign closed_next = (closed & ~frame_done_q) | accept_end;
  assign clear_wait_next = (clear_wait & ~clear_busy) | accept_clear;

  always_ff @(posedge clk) begin
    if (reset) begin
      closed <= 1'b0;
      clear_wait <= 1'b0;
    end else begin
      closed <= closed_next;
      clear_wait <= clear_wait_next;
    end
  end

  // Hold ready low for one cycle after any command so that its decode can close the port.
  always_ff @(posedge clk) begin
    if (reset) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= ~((taken & box_in_cmd) | init_busy | clear_busy | closed_next | clear_wait_next);
    end
  end

  // Load frame identity
  always_ff @(posedge clk) begin
    if (reset) begin
      frame_camera <= 3'd0;
      frame_number <= 12'd0;
    end else if (accept_start) begin
      frame_camera <= word_data[2:0];
      frame_number <= word_data[27:16];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      frame_start <= 1'b0;
      clear_start <= 1'b0;
    end else begin
      frame_start <= accept_start;
      clear_start <= accept_clear;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      clear_camera <= 3'd0;
    end else if (accept_clear) begin
      clear_camera <= word_data[2:0];
    end
  end

  // Load configuration registers
  for (genvar c = 0; c < 16; c++) begin : g_threshold
    always_ff @(posedge clk) begin
      if (reset) begin
        threshold[c] <= 8'd128;
      end else if (accept_threshold && threshold_class == c) begin
        threshold[c] <= word_data[7:0];
      end
    end

    assign class_threshold[8*c +: 8] = threshold[c];
  end

  for (genvar k = 1; k < 8; k++) begin : g_row
    always_ff @(posedge clk) begin
      if (reset) begin
        band_row[k] <= 12'(135 * k);
      end else if (accept_row && boundary == k) begin
        band_row[k] <= word_data[11:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      assign_gate <= 8'd64;
    end else if (accept_gate) begin
      assign_gate <= word_data[7:0];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      expiry_limit <= 2'd3;
    end else if (accept_expiry) begin
      expiry_limit <= word_data[1:0];
    end
  end

  // Count rejected words
  always_ff @(posedge clk) begin
    if (reset) begin
      rejected_count <= 4'd0;
    end else if (frame_done_q) begin
      rejected_count <= 4'd0;
    end else if (reject && rejected_count != 4'd15) begin
      rejected_count <= rejected_count + 4'd1;
    end
  end

  // Sum the box rows
  always_ff @(posedge clk) begin
    if (reset) begin
      box_valid <= 1'b0;
      end_valid <= 1'b0;
    end else begin
      box_valid <= accept_box;
      end_valid <= accept_end;
    end
  end

  always_ff @(posedge clk) begin
    if (accept_box) begin
      box_row_sum <= {1'b0, word_data[51:40]} + {1'b0, word_data[27:16]};
      box_data <= word_data;
    end
  end

  // Bin the box by its centre row
  logic [6:0] at_or_below;
  logic [2:0] band;

  for (genvar k = 1; k < 8; k++) begin : g_compare
    assign at_or_below[k-1] = box_row_sum >= {band_row[k], 1'b0};
  end

  always_comb begin
    band = 3'd0;
    for (int k = 0; k < 7; k++) begin
      band = band + 3'(at_or_below[k]);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      bin_valid <= 1'b0;
      bin_end <= 1'b0;
    end else begin
      bin_valid <= box_valid;
      bin_end <= end_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (box_valid) begin
      bin_select <= 8'd1 << band;
      bin_data <= box_data;
    end
  end

  // Write the box at its band's fill count
  logic [7:0] full;
  logic [7:0] store_band;
  logic [7:0] fill_addr;
  logic       store;
  logic       drop;

  always_comb begin
    fill_addr = 8'd0;
    for (int b = 0; b < 8; b++) begin
      fill_addr = fill_addr | (bin_select[b] ? band_fill[b][7:0] : 8'd0);
    end
  end

  assign store_band = bin_valid ? (bin_select & ~full) : 8'd0;
  assign store = |store_band;
  assign drop = bin_valid & |(bin_select & full);

  for (genvar b = 0; b < 8; b++) begin : g_fill
    assign full[b] = band_fill[b][8];

    always_ff @(posedge clk) begin
      if (reset) begin
        band_fill[b] <= 9'd0;
      end else if (accept_start) begin
        band_fill[b] <= 9'd0;
      end else if (store_band[b]) begin
        band_fill[b] <= band_fill[b] + 9'd1;
      end
    end
  end

  // Copy the fill counts to band_count one cycle late, so that the long wires to the
  // sorters and the merge load the copy and not the counters. The last copy is taken at
  // the edge that raises frame_end.
  logic fill_changed;

  always_ff @(posedge clk) begin
    if (reset) begin
      fill_changed <= 1'b0;
    end else begin
      fill_changed <= store | accept_start;
    end
  end

  for (genvar b = 0; b < 8; b++) begin : g_count
    always_ff @(posedge clk) begin
      if (reset) begin
        band_copy[b] <= 9'd0;
      end else if (fill_changed) begin
        band_copy[b] <= band_fill[b];
      end
    end

    assign band_count[9*b +: 9] = band_copy[b];
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      band_we <= 8'd0;
    end else begin
      band_we <= store_band;
    end
  end

  always_ff @(posedge clk) begin
    if (store) begin
      band_waddr <= fill_addr;
      band_wdata <= bin_data;
    end
  end

  // Count dropped boxes
  always_ff @(posedge clk) begin
    if (reset) begin
      dropped_count <= 10'd0;
    end else if (accept_start) begin
      dropped_count <= 10'd0;
    end else if (drop && dropped_count != 10'd1023) begin
      dropped_count <= dropped_count + 10'd1;
    end
  end

  // Signal the end once the last box is in its bank
  always_ff @(posedge clk) begin
    if (reset) begin
      frame_end <= 1'b0;
    end else begin
      frame_end <= bin_end;
    end
  end

endmodule

// Front-end unit testbench

`timescale 1ns / 1ps

module nms_front_tb;

  localparam int MAX_WORDS = 16384;
  localparam int MAX_FRAMES = 64;
  localparam int MAX_CANDIDATES = 32768;
  localparam int WATCHDOG = 400000;

  logic clk = 1'b0;
  logic reset = 1'b1;
  logic init_busy = 1'b1;

  always #0.3635 clk = ~clk;

  // Front-end under test
  logic         box_in_valid;
  logic [63:0]  box_in_data;
  logic         box_in_cmd;
  logic         box_in_ready;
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
  logic [7:0]   sort_done;
  logic         merge_start;
  logic         merge_stop;
  logic [7:0]   rd_en;
  logic [63:0]  rd_addr;
  logic [511:0] rd_data;
  logic         cand_valid;
  logic [63:0]  cand_data;
  logic [2:0]   cand_band;
  logic         cand_ready;
  logic         cand_exhausted;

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
      .rd_en      (rd_en[b]),
      .rd_addr    (rd_addr[8*b +: 8]),
      .rd_data    (rd_data[64*b +: 64])
    );
  end

  nms_merge8 u_merge (
    .clk            (clk),
    .reset          (reset),
    .start          (merge_start),
    .stop           (merge_stop),
    .band_count     (band_count),
    .rd_en          (rd_en),
    .rd_addr        (rd_addr),
    .rd_data        (rd_data),
    .cand_valid     (cand_valid),
    .cand_data      (cand_data),
    .cand_band      (cand_band),
    .cand_ready     (cand_ready),
    .cand_exhausted (cand_exhausted)
  );

  // Load the vectors
  string folder;
  int    word_count;
  int    frame_total;
  int    clear_total;
  int    candidate_total;
  logic        stim_cmd [0:MAX_WORDS-1];
  logic [63:0] stim_data [0:MAX_WORDS-1];
  int          stim_gap [0:MAX_WORDS-1];
  int          exp_camera [0:MAX_FRAMES-1];
  int          exp_number [0:MAX_FRAMES-1];
  int          exp_dropped [0:MAX_FRAMES-1];
  int          exp_rejected [0:MAX_FRAMES-1];
  int          exp_checked [0:MAX_FRAMES-1];
  int          exp_stop [0:MAX_FRAMES-1];
  int          exp_random [0:MAX_FRAMES-1];
  int          exp_gate [0:MAX_FRAMES-1];
  int          exp_limit [0:MAX_FRAMES-1];
  logic [127:0] exp_thresholds [0:MAX_FRAMES-1];
  int          exp_counts [0:MAX_FRAMES-1][0:7];
  int          exp_first [0:MAX_FRAMES-1];
  logic [63:0] exp_data [0:MAX_CANDIDATES-1];
  int          exp_band [0:MAX_CANDIDATES-1];
  int          exp_clear [0:63];

  initial begin
    int file;
    int code;
    string kind;
    int cmd;
    logic [63:0] data;
    int gap;
    int band;

    if (!$value$plusargs("vectors=%s", folder)) begin
      $fatal(1, "FAIL: no +vectors=FOLDER given");
    end

    file = $fopen({folder, "/stimulus.txt"}, "r");
    if (file == 0) begin
      $fatal(1, "FAIL: cannot open %s/stimulus.txt", folder);
    end
    word_count = 0;
    while ($fscanf(file, "%d %h %d\n", cmd, data, gap) == 3) begin
      stim_cmd[word_count] = cmd[0];
      stim_data[word_count] = data;
      stim_gap[word_count] = gap;
      word_count++;
    end
    $fclose(file);

    file = $fopen({folder, "/expected.txt"}, "r");
    if (file == 0) begin
      $fatal(1, "FAIL: cannot open %s/expected.txt", folder);
    end
    frame_total = 0;
    candidate_total = 0;
    while ($fscanf(file, "%s", kind) == 1) begin
      if (kind == "F") begin
        code = $fscanf(file, "%d %d %d %d %d %d %d %d %d %h", exp_camera[frame_total], exp_number[frame_total],
                       exp_dropped[frame_total], exp_rejected[frame_total], exp_checked[frame_total],
                       exp_stop[frame_total], exp_random[frame_total], exp_gate[frame_total],
                       exp_limit[frame_total], exp_thresholds[frame_total]);
        for (int b = 0; b < 8; b++) begin
          code = $fscanf(file, "%d", exp_counts[frame_total][b]);
        end
        exp_first[frame_total] = candidate_total;
        frame_total++;
      end else begin
        code = $fscanf(file, "%h %d", data, band);
        exp_data[candidate_total] = data;
        exp_band[candidate_total] = band;
        candidate_total++;
      end
    end
    $fclose(file);

    file = $fopen({folder, "/clears.txt"}, "r");
    clear_total = 0;
    if (file != 0) begin
      while ($fscanf(file, "%d", code) == 1) begin
        exp_clear[clear_total] = code;
        clear_total++;
      end
      $fclose(file);
    end

    $display("loaded %0d words, %0d frames, %0d candidates, %0d clears", word_count, frame_total, candidate_total, clear_total);
  end

  // Count cycles and errors
  int cycle;
  int errors;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  initial begin
    cycle = 0;
    errors = 0;
  end

  task automatic fail(input string message);
    errors++;
    $display("ERROR at cycle %0d: %s", cycle, message);
  endtask

  // Release reset and run the track table clear
  int init_left;

  int reset_cycles = 0;

  always @(posedge clk) begin
    reset_cycles <= reset_cycles + 1;
    if (reset_cycles == 5) begin
      reset <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (reset) begin
      init_left <= 30;
      init_busy <= 1'b1;
    end else if (init_left != 0) begin
      init_left <= init_left - 1;
    end else begin
      init_busy <= 1'b0;
    end
  end

  // Offer the stimulus words
  int          word_index;
  int          gap_left;
  logic        offering;
  logic [63:0] noise;

  assign box_in_valid = offering;
  assign box_in_data = offering ? stim_data[word_index] : noise;
  assign box_in_cmd = offering ? stim_cmd[word_index] : noise[0];

  always @(posedge clk) begin
    noise <= {$urandom, $urandom};
    if (reset) begin
      word_index <= 0;
      offering <= 1'b0;
      gap_left <= 0;
    end else if (offering && box_in_ready) begin
      word_index <= word_index + 1;
      if (word_index + 1 < word_count && stim_gap[word_index + 1] == 0) begin
        offering <= 1'b1;
      end else begin
        offering <= 1'b0;
        gap_left <= (word_index + 1 < word_count) ? stim_gap[word_index + 1] : 0;
      end
    end else if (!offering && word_index < word_count) begin
      if (gap_left <= 1) begin
        offering <= 1'b1;
      end
      if (gap_left != 0) begin
        gap_left <= gap_left - 1;
      end
    end
  end

  // Run camera clears
  int clear_index;
  int clear_left;

  always @(posedge clk) begin
    if (reset) begin
      clear_index <= 0;
      clear_left <= 0;
      clear_busy <= 1'b0;
    end else begin
      if (clear_start) begin
        if (clear_index >= clear_total) begin
          fail("camera clear beyond the expected list");
        end else if (clear_camera != 3'(exp_clear[clear_index])) begin
          fail($sformatf("camera clear %0d: camera %0d, expected %0d", clear_index, clear_camera, exp_clear[clear_index]));
        end
        clear_index <= clear_index + 1;
        clear_left <= 1 + ($urandom % 30);
      end
      if (clear_left != 0) begin
        clear_busy <= 1'b1;
        clear_left <= clear_left - 1;
      end else begin
        clear_busy <= 1'b0;
      end
    end
  end

  // Check the port rules
  always @(posedge clk) begin
    if (!reset && box_in_ready && (init_busy || clear_busy)) begin
      fail("box_in_ready high while a clear runs");
    end
  end

  always @(negedge clk) begin
    if (reset && box_in_ready) begin
      fail("box_in_ready high in reset");
    end
  end

  // Follow each frame through sort and merge
  typedef enum logic [2:0] {IDLE, SORT, MERGE, CLOSE} phase_t;

  phase_t phase;
  int     frame_index;
  int     candidate_index;
  int     start_cycle;
  int     end_cycle;
  int     merge_cycle;
  int     close_wait;
  int     frame_boxes;
  logic   sort_seen;
  logic [2:0] last_band;
  logic       last_valid;

  // Draw the loop's backpressure
  logic ready_draw;

  always @(posedge clk) begin
    ready_draw <= ($urandom % 3) != 0;
  end

  assign cand_ready = (phase == MERGE) && (exp_random[frame_index] == 0 || ready_draw);

  always @(posedge clk) begin
    merge_start <= 1'b0;
    merge_stop <= 1'b0;
    frame_done <= 1'b0;
    if (reset) begin
      phase <= IDLE;
      frame_index <= 0;
      sort_seen <= 1'b0;
    end else begin
      // Time the frame from the cycle that took its start word
      if (frame_start) begin
        start_cycle <= cycle - 2;
        frame_boxes <= (box_in_valid && box_in_ready && !box_in_cmd) ? 1 : 0;
      end else if (box_in_valid && box_in_ready && !box_in_cmd) begin
        frame_boxes <= frame_boxes + 1;
      end
      if (box_in_valid && box_in_ready && phase != IDLE) begin
        fail("word taken between frame end and frame done");
      end

      case (phase)
        IDLE: begin
          if (frame_end) begin
            check_frame();
            end_cycle <= cycle;
            phase <= SORT;
            sort_seen <= 1'b0;
          end
        end

        SORT: begin
          sort_seen <= 1'b1;
          if (sort_seen && (&sort_done)) begin
            merge_start <= 1'b1;
            merge_cycle <= cycle;
            candidate_index <= 0;
            phase <= MERGE;
            $display("frame %0d: %0d boxes, ingest %0d cycles from the start word to frame_end, sort %0d cycles",
                     frame_index, frame_boxes, end_cycle - start_cycle, cycle - end_cycle);
          end
        end

        MERGE: begin
          if (cand_valid && cand_ready) begin
            take_candidate();
          end else if (cycle > merge_cycle + 1 && cand_exhausted) begin
            if (candidate_index != exp_checked[frame_index]) begin
              fail($sformatf("frame %0d: exhausted after %0d candidates, expected %0d", frame_index, candidate_index, exp_checked[frame_index]));
            end
            $display("frame %0d: merge issued %0d candidates in %0d cycles%s", frame_index, candidate_index,
                     cycle - merge_cycle, exp_random[frame_index] != 0 ? " under backpressure" : "");
            close_wait <= $urandom % 8;
            phase <= CLOSE;
          end
        end

        CLOSE: begin
          if (close_wait == 0) begin
            frame_done <= 1'b1;
            frame_index <= frame_index + 1;
            phase <= IDLE;
          end else begin
            close_wait <= close_wait - 1;
          end
        end

        default: phase <= IDLE;
      endcase
    end
  end

  task automatic take_candidate();
    int position;

    position = exp_first[frame_index] + candidate_index;
    if (candidate_index >= exp_checked[frame_index]) begin
      fail($sformatf("frame %0d: extra candidate %016h", frame_index, cand_data));
    end else if (cand_data != exp_data[position] || cand_band != 3'(exp_band[position])) begin
      fail($sformatf("frame %0d candidate %0d: %016h band %0d, expected %016h band %0d", frame_index, candidate_index,
                     cand_data, cand_band, exp_data[position], exp_band[position]));
    end
    candidate_index <= candidate_index + 1;
    if (exp_stop[frame_index] >= 0 && candidate_index + 1 == exp_checked[frame_index]) begin
      merge_stop <= 1'b1;
      close_wait <= $urandom % 8;
      phase <= CLOSE;
      $display("frame %0d: merge stopped after %0d candidates", frame_index, candidate_index + 1);
    end
  endtask

  task automatic check_frame();
    if (frame_index >= frame_total) begin
      fail("frame end beyond the expected frames");
      return;
    end
    if (frame_camera != 3'(exp_camera[frame_index]) || frame_number != 12'(exp_number[frame_index])) begin
      fail($sformatf("frame %0d: camera %0d number %0d, expected %0d %0d", frame_index, frame_camera, frame_number,
                     exp_camera[frame_index], exp_number[frame_index]));
    end
    if (dropped_count != 10'(exp_dropped[frame_index])) begin
      fail($sformatf("frame %0d: dropped %0d, expected %0d", frame_index, dropped_count, exp_dropped[frame_index]));
    end
    if (rejected_count != 4'(exp_rejected[frame_index])) begin
      fail($sformatf("frame %0d: rejected %0d, expected %0d", frame_index, rejected_count, exp_rejected[frame_index]));
    end
    if (class_threshold != exp_thresholds[frame_index] || assign_gate != 8'(exp_gate[frame_index])) begin
      fail($sformatf("frame %0d: thresholds %032h gate %0d, expected %032h %0d", frame_index, class_threshold,
                     assign_gate, exp_thresholds[frame_index], exp_gate[frame_index]));
    end
    if (expiry_limit != 2'(exp_limit[frame_index])) begin
      fail($sformatf("frame %0d: expiry limit %0d, expected %0d", frame_index, expiry_limit, exp_limit[frame_index]));
    end
    for (int b = 0; b < 8; b++) begin
      if (band_count[9*b +: 9] != 9'(exp_counts[frame_index][b])) begin
        fail($sformatf("frame %0d band %0d: count %0d, expected %0d", frame_index, b, band_count[9*b +: 9],
                       exp_counts[frame_index][b]));
      end
    end
    $display("frame %0d: camera %0d number %0d, bands checked, dropped %0d, rejected %0d, expiry limit %0d", frame_index,
             frame_camera, frame_number, dropped_count, rejected_count, expiry_limit);
  endtask

  // Finish when every frame is through
  initial begin
    wait (!reset);
    while (cycle < WATCHDOG && !(frame_index == frame_total && frame_total != 0 && word_index == word_count)) begin
      @(posedge clk);
    end
    repeat (20) @(posedge clk);
    if (cycle >= WATCHDOG) begin
      fail("watchdog: frames did not finish");
    end
    if (clear_index != clear_total) begin
      fail($sformatf("%0d camera clears taken, expected %0d", clear_index, clear_total));
    end
    if (rejected_count != 4'd0) begin
      fail("rejected count not cleared at frame done");
    end
    if (errors != 0) begin
      $fatal(1, "FAIL: %0d errors", errors);
    end
    $display("PASS: %0d frames, %0d words, %0d cycles", frame_index, word_index, cycle);
    $finish;
  end

endmodule

// Band merge sorter

module nms_band_sort (
  input  logic        clk,
  input  logic        reset,
  input  logic        wr_en,
  input  logic [7:0]  wr_addr,
  input  logic [63:0] wr_data,
  input  logic        sort_start,
  input  logic [8:0]  count,
  output logic        sort_done,
  input  logic        rd_en,
  input  logic [7:0]  rd_addr,
  output logic [63:0] rd_data
);

  // Entries of each run queue, words in flight included
  localparam int DEPTH = 4;

  // Queue entry: no_right, last, word
  localparam int ENTRY = 66;

  logic       starting;
  logic [8:0] band_size;
  logic [8:0] last_index;
  logic       running;
  logic       finishing;
  logic [2:0] pass;
  logic [7:0] width;
  logic       source_a;

  assign source_a = ~pass[0];

  // Reader state
  logic       reading;
  logic [8:0] next_base;
  logic [9:0] unpaired;
  logic [7:0] left_addr;
  logic [7:0] right_addr;
  logic [8:0] left_remain;
  logic [8:0] right_remain;
  logic       pair_no_right;

  // Queue state, run 0 left and run 1 right
  logic [2:0]       used [0:1];
  logic [2:0]       landed [0:1];
  logic [ENTRY-1:0] queue [0:1][0:DEPTH-1];
  logic [ENTRY-1:0] head [0:1];

  // Merger state
  logic       left_done;
  logic       right_done;
  logic [8:0] out_count;
  logic       write_valid;
  logic       write_to_a;
  logic [7:0] write_addr;
  logic [63:0] write_data;

  // Choose the run to read
  logic       can_left;
  logic       can_right;
  logic       pick_left;
  logic       pick_right;
  logic       issue;
  logic [7:0] read_addr;
  logic       read_last;
  logic       pair_read;

  assign can_left = reading & (left_remain != 9'd0) & (used[0] != 3'(DEPTH));
  assign can_right = reading & (right_remain != 9'd0) & (used[1] != 3'(DEPTH));
  assign pick_left = can_left & (~can_right | (used[0] <= used[1]));
  assign pick_right = can_right & ~pick_left;
  assign issue = pick_left | pick_right;
  assign read_addr = pick_left ? left_addr : right_addr;
  assign read_last = pick_left ? (left_remain == 9'd1) : (right_remain == 9'd1);
  assign pair_read = ((left_remain == 9'd0) | (pick_left & (left_remain == 9'd1))) & ((right_remain == 9'd0) | (pick_right & (right_remain == 9'd1)));

  // Size the next pair of runs
  logic [9:0] avail;
  logic       more_pairs;
  logic [8:0] left_length;
  logic [8:0] right_length;
  logic [8:0] wide;

  assign wide = {1'b0, width};
  assign avail = unpaired;
  assign more_pairs = ~avail[9] & (avail != 10'd0);
  assign left_length = (avail[8:0] > wide) ? wide : avail[8:0];
  assign right_length = (avail[8:0] > {wide[7:0], 1'b0}) ? wide : ((avail[8:0] > wide) ? (avail[8:0] - wide) : 9'd0);

  // Walk the pairs of the pass
  logic begin_pass;
  logic pass_end;

  always_ff @(posedge clk) begin
    if (reset) begin
      reading <= 1'b0;
      left_remain <= 9'd0;
      right_remain <= 9'd0;
    end else if (begin_pass) begin
      reading <= 1'b1;
      left_remain <= 9'd0;
      right_remain <= 9'd0;
    end else if (reading && pair_read) begin
      reading <= more_pairs;
      left_remain <= more_pairs ? left_length : 9'd0;
      right_remain <= more_pairs ? right_length : 9'd0;
    end else begin
      left_remain <= pick_left ? left_remain - 9'd1 : left_remain;
      right_remain <= pick_right ? right_remain - 9'd1 : right_remain;
    end
  end

  // Step the pair base and the words left to pair by two runs
  logic [8:0] base_step;
  logic [9:0] unpaired_step;

  nms_prefix_adder #(
    .WIDTH (9)
  ) u_base_step (
    .a         (next_base),
    .b         ({width, 1'b0}),
    .carry_in  (1'b0),
    .sum       (base_step),
    .carry_out ()
  );

  nms_prefix_adder #(
    .WIDTH (10)
  ) u_unpaired_step (
    .a         (unpaired),
    .b         (~{1'b0, width, 1'b0}),
    .carry_in  (1'b1),
    .sum       (unpaired_step),
    .carry_out ()
  );

  always_ff @(posedge clk) begin
    if (begin_pass) begin
      next_base <= 9'd0;
      unpaired <= {1'b0, band_size};
    end else if (reading && pair_read) begin
      next_base <= base_step;
      unpaired <= unpaired_step;
    end
  end

  // A pair base is a multiple of two runs, so the right run starts at base | width.
  always_ff @(posedge clk) begin
    if (reading && pair_read) begin
      left_addr <= next_base[7:0];
      right_addr <= next_base[7:0] | width;
      pair_no_right <= right_length == 9'd0;
    end else begin
      if (pick_left) begin
        left_addr <= left_addr + 8'd1;
      end
      if (pick_right) begin
        right_addr <= right_addr + 8'd1;
      end
    end
  end

  // Tag reads in flight
  logic       tag1_valid;
  logic       tag1_right;
  logic [1:0] tag1_flags;
  logic       tag2_valid;
  logic       tag2_right;
  logic [1:0] tag2_flags;

  always_ff @(posedge clk) begin
    if (reset) begin
      tag1_valid <= 1'b0;
      tag2_valid <= 1'b0;
    end else begin
      tag1_valid <= issue;
      tag2_valid <= tag1_valid;
    end
  end

  always_ff @(posedge clk) begin
    tag1_right <= pick_right;
    tag1_flags <= {pair_no_right & pick_left, read_last};
    tag2_right <= tag1_right;
    tag2_flags <= tag1_flags;
  end

  // Merge the two heads
  logic [63:0] source_data;
  logic [ENTRY-1:0] left_head;
  logic [ENTRY-1:0] right_head;
  logic        left_ready;
  logic        right_ready;
  logic        right_over;
  logic        take_left;
  logic        take_right;
  logic        take;
  logic        left_finish;
  logic        right_finish;
  logic        pair_end;

  assign left_head = head[0];
  assign right_head = head[1];
  assign left_ready = landed[0] != 3'd0;
  assign right_ready = landed[1] != 3'd0;
  assign right_over = right_done | (~left_done & left_ready & left_head[65]);
  assign take_left = running & left_ready & ~left_done & (right_over | (right_ready & (left_head[15:8] >= right_head[15:8])));
  assign take_right = running & right_ready & ~right_over & (left_done | (left_ready & (right_head[15:8] > left_head[15:8])));
  assign take = take_left | take_right;
  assign left_finish = take_left & left_head[64];
  assign right_finish = take_right & right_head[64];
  assign pair_end = (left_finish & right_over) | (right_finish & left_done);

  always_ff @(posedge clk) begin
    if (reset || begin_pass || pair_end) begin
      left_done <= 1'b0;
      right_done <= 1'b0;
    end else begin
      left_done <= left_done | left_finish;
      right_done <= right_done | right_finish;
    end
  end

  // Move each run queue through a ring of entries
  for (genvar r = 0; r < 2; r++) begin : g_run
    logic             pop;
    logic             push;
    logic             read;
    logic [DEPTH-1:0] head_select;
    logic [1:0]       tail_ptr;
    logic [ENTRY-1:0] head_entry;

    assign pop = (r == 0) ? take_left : take_right;
    assign read = (r == 0) ? pick_left : pick_right;
    assign push = tag2_valid & (tag2_right == (r == 1));

    always_ff @(posedge clk) begin
      if (reset || begin_pass) begin
        used[r] <= 3'd0;
        landed[r] <= 3'd0;
        head_select <= DEPTH'(1);
        tail_ptr <= 2'd0;
      end else begin
        used[r] <= used[r] + 3'(read) - 3'(pop);
        landed[r] <= landed[r] + 3'(push) - 3'(pop);
        head_select <= pop ? {head_select[DEPTH-2:0], head_select[DEPTH-1]} : head_select;
        tail_ptr <= tail_ptr + 2'(push);
      end
    end

    for (genvar i = 0; i < DEPTH; i++) begin : g_entry
      always_ff @(posedge clk) begin
        if (push && tail_ptr == i) begin
          queue[r][i] <= {tag2_flags, source_data};
        end
      end
    end

    // Keep the head pointer one-hot, since the head feeds the merge compare
    always_comb begin
      head_entry = '0;
      for (int i = 0; i < DEPTH; i++) begin
        head_entry = head_entry | (head_select[i] ? queue[r][i] : '0);
      end
    end

    assign head[r] = head_entry;
  end

  // Register the merged word
  always_ff @(posedge clk) begin
    if (reset) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= take;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      write_to_a <= ~source_a;
      write_addr <= out_count[7:0];
      write_data <= take_left ? left_head[63:0] : right_head[63:0];
    end
  end

  // Take the band size at sort_start and begin the first pass a cycle later, so that
  // the ingest's fill counters reach no sorter logic beyond these registers.
  always_ff @(posedge clk) begin
    if (reset) begin
      starting <= 1'b0;
    end else begin
      starting <= sort_start;
    end
  end

  always_ff @(posedge clk) begin
    if (sort_start) begin
      band_size <= count;
      last_index <= count - 9'd1;
    end
  end

  // Step through the passes
  assign pass_end = take & (out_count == last_index);
  assign begin_pass = (starting & (band_size != 9'd0)) | (pass_end & (pass != 3'd7));

  always_ff @(posedge clk) begin
    if (reset) begin
      out_count <= 9'd0;
    end else if (begin_pass) begin
      out_count <= 9'd0;
    end else if (take) begin
      out_count <= out_count + 9'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      running <= 1'b0;
      finishing <= 1'b0;
      sort_done <= 1'b1;
      pass <= 3'd0;
      width <= 8'd1;
    end else if (sort_start) begin
      running <= 1'b0;
      finishing <= 1'b0;
      sort_done <= 1'b0;
      pass <= 3'd0;
      width <= 8'd1;
    end else if (starting) begin
      running <= band_size != 9'd0;
      sort_done <= band_size == 9'd0;
    end else if (pass_end) begin
      running <= pass != 3'd7;
      finishing <= pass == 3'd7;
      pass <= pass + 3'd1;
      width <= {width[6:0], 1'b0};
    end else if (finishing) begin
      finishing <= 1'b0;
      sort_done <= 1'b1;
    end
  end

  // Share bank A between ingest, sorter and merge
  logic        a_ce;
  logic        a_we;
  logic [7:0]  a_addr;
  logic [63:0] a_wdata;
  logic [63:0] a_rdata;
  logic        a_write;
  logic        b_ce;
  logic        b_we;
  logic [7:0]  b_addr;
  logic [63:0] b_rdata;
  logic        b_write;

  assign a_write = write_valid & write_to_a;
  assign b_write = write_valid & ~write_to_a;

  assign a_ce = wr_en | rd_en | a_write | (issue & source_a);
  assign a_we = wr_en | a_write;
  assign a_addr = wr_en ? wr_addr : (rd_en ? rd_addr : (a_write ? write_addr : read_addr));
  assign a_wdata = wr_en ? wr_data : write_data;

  assign b_ce = b_write | (issue & ~source_a);
  assign b_we = b_write;
  assign b_addr = b_write ? write_addr : read_addr;

  nms_sram_256x64 u_band_a (
    .clk   (clk),
    .ce    (a_ce),
    .we    (a_we),
    .addr  (a_addr),
    .wdata (a_wdata),
    .rdata (a_rdata)
  );

  nms_sram_256x64 u_band_b (
    .clk   (clk),
    .ce    (b_ce),
    .we    (b_we),
    .addr  (b_addr),
    .wdata (write_data),
    .rdata (b_rdata)
  );

  assign source_data = source_a ? a_rdata : b_rdata;
  assign rd_data = a_rdata;

endmodule

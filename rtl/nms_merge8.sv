// Eight-way candidate merge

module nms_merge8 (
  input  logic         clk,
  input  logic         reset,
  input  logic         start,
  input  logic         stop,
  input  logic [71:0]  band_count,
  output logic [7:0]   rd_en,
  output logic [63:0]  rd_addr,
  input  logic [511:0] rd_data,
  output logic         cand_valid,
  output logic [63:0]  cand_data,
  output logic [2:0]   cand_band,
  input  logic         cand_ready,
  output logic         cand_exhausted
);

  // Entries of each band queue, words in flight included
  localparam int DEPTH = 2;

  logic        active;
  logic [7:0]  head_valid;
  logic [7:0]  band_finished;
  logic [63:0] head [0:7];
  logic [7:0]  pop;

  // Output queue of two candidates
  logic [1:0]  out_used;
  logic [66:0] out_entry [0:1];
  logic        out_take;
  logic        out_push;
  logic [66:0] out_word;

  // Tournament state
  logic        selecting;
  logic        select_go;

  // Go idle once every word is issued and taken, so that the next frame's counts start no reads.
  logic finished;

  assign finished = active & (&band_finished) & (out_used == 2'd0) & ~selecting;

  always_ff @(posedge clk) begin
    if (reset || stop) begin
      active <= 1'b0;
      cand_exhausted <= 1'b0;
    end else if (start) begin
      active <= 1'b1;
      cand_exhausted <= 1'b0;
    end else if (finished) begin
      active <= 1'b0;
      cand_exhausted <= 1'b1;
    end
  end

  // Prefetch each band in order
  for (genvar b = 0; b < 8; b++) begin : g_band
    logic [8:0]  count;
    logic [8:0]  read_ptr;
    logic [1:0]  used;
    logic [1:0]  landed;
    logic [63:0] entry [0:DEPTH-1];
    logic        want;
    logic        fetch2;
    logic        fetch3;
    logic        push;
    logic [1:0]  landed_next;
    logic        has_head;

    // Hold the band size from start, so that the ingest's fill counters time into this register only
    always_ff @(posedge clk) begin
      if (start) begin
        count <= band_count[9*b +: 9];
      end
    end

    assign want = active & (read_ptr != count) & (used != 2'(DEPTH));

    always_ff @(posedge clk) begin
      if (reset || start) begin
        read_ptr <= 9'd0;
        used <= 2'd0;
        landed <= 2'd0;
        rd_en[b] <= 1'b0;
        fetch2 <= 1'b0;
        fetch3 <= 1'b0;
        has_head <= 1'b0;
      end else begin
        has_head <= landed_next != 2'd0;
        read_ptr <= read_ptr + 9'(want);
        used <= used + 2'(want) - 2'(pop[b]);
        landed <= landed_next;
        rd_en[b] <= want;
        fetch2 <= rd_en[b];
        fetch3 <= fetch2;
      end
    end

    always_ff @(posedge clk) begin
      if (want) begin
        rd_addr[8*b +: 8] <= read_ptr[7:0];
      end
    end

    assign push = fetch3;
    assign landed_next = landed + 2'(push) - 2'(pop[b]);

    // Prepare both outcomes of the pop, which comes late from the final compare
    for (genvar i = 0; i < DEPTH; i++) begin : g_entry
      logic [63:0] behind;
      logic        fill_now;
      logic        fill_shifted;

      if (i == DEPTH - 1) begin : g_tail
        assign behind = '0;
      end else begin : g_body
        assign behind = entry[i+1];
      end

      assign fill_now = push & (landed == 2'(i));
      assign fill_shifted = push & (landed == 2'(i + 1));

      always_ff @(posedge clk) begin
        if (pop[b]) begin
          entry[i] <= fill_shifted ? rd_data[64*b +: 64] : behind;
        end else if (fill_now) begin
          entry[i] <= rd_data[64*b +: 64];
        end
      end
    end

    assign head[b] = entry[0];
    assign head_valid[b] = has_head;
    assign band_finished[b] = (read_ptr == count) & (used == 2'd0);
  end

  // Start a selection once every band with words left shows its head
  assign select_go = active & ~selecting & (&(head_valid | band_finished)) & (|head_valid) & ((out_used != 2'd2) | out_take);

  // Compare every pair of heads while the selection starts
  // A tournament would leave its last compare in front of the pop and the word select,
  // so all 28 compares are registered and the winner is a plain AND of their results.
  localparam int PAIRS = 28;

  function automatic int pair_bit(input int lower, input int upper);
    return lower * (15 - lower) / 2 + upper - lower - 1;
  endfunction

  logic [7:0]       score [0:7];
  logic [PAIRS-1:0] ahead;
  logic [PAIRS-1:0] ahead_q;
  logic [7:0]       valid_q;

  for (genvar b = 0; b < 8; b++) begin : g_score
    assign score[b] = head[b][15:8];
  end

  // Set a pair's bit when the lower band's score is at least the upper band's
  for (genvar lower = 0; lower < 8; lower++) begin : g_lower
    for (genvar upper = lower + 1; upper < 8; upper++) begin : g_upper
      localparam int BIT = lower * (15 - lower) / 2 + upper - lower - 1;

      nms_prefix_adder #(
        .WIDTH (8)
      ) u_compare (
        .a         (score[lower]),
        .b         (~score[upper]),
        .carry_in  (1'b1),
        .sum       (),
        .carry_out (ahead[BIT])
      );
    end
  end

  always_ff @(posedge clk) begin
    if (select_go) begin
      ahead_q <= ahead;
      valid_q <= head_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (reset || stop || start) begin
      selecting <= 1'b0;
    end else begin
      selecting <= select_go;
    end
  end

  // Pick the winner, the highest score and the lowest band on equal scores
  logic [7:0]  win;
  logic [2:0]  winner;
  logic [63:0] winner_head;

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      win[b] = valid_q[b];
      for (int other = 0; other < b; other++) begin
        win[b] = win[b] & (~valid_q[other] | ~ahead_q[pair_bit(other, b)]);
      end
      for (int other = b + 1; other < 8; other++) begin
        win[b] = win[b] & (~valid_q[other] | ahead_q[pair_bit(b, other)]);
      end
    end
  end

  always_comb begin
    winner = 3'd0;
    winner_head = 64'd0;
    for (int b = 0; b < 8; b++) begin
      winner = winner | (win[b] ? 3'(b) : 3'd0);
      winner_head = winner_head | (win[b] ? head[b] : 64'd0);
    end
  end

  // Pop the winner's band
  assign out_push = selecting & active;
  assign pop = out_push ? win : 8'd0;
  assign out_word = {winner, winner_head};

  // Hold candidates for the loop
  assign out_take = cand_valid & cand_ready;

  always_ff @(posedge clk) begin
    if (reset || stop || start) begin
      out_used <= 2'd0;
    end else begin
      out_used <= out_used + 2'(out_push) - 2'(out_take);
    end
  end

  always_ff @(posedge clk) begin
    if (out_push && (out_used - 2'(out_take)) == 2'd0) begin
      out_entry[0] <= out_word;
    end else if (out_take) begin
      out_entry[0] <= out_entry[1];
    end
  end

  always_ff @(posedge clk) begin
    if (out_push) begin
      out_entry[1] <= out_word;
    end
  end

  assign cand_valid = out_used != 2'd0;
  assign cand_data = out_entry[0][63:0];
  assign cand_band = out_entry[0][66:64];

endmodule

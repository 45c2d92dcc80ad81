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
    logic [1:0]  slot;
    logic [1:0]  landed_next;
    logic        has_head;

    assign count = band_count[9*b +: 9];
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
    assign slot = landed - 2'(pop[b]);
    assign landed_next = landed + 2'(push) - 2'(pop[b]);

    for (genvar i = 0; i < DEPTH; i++) begin : g_entry
      logic [63:0] behind;

      if (i == DEPTH - 1) begin : g_tail
        assign behind = '0;
      end else begin : g_body
        assign behind = entry[i+1];
      end

      always_ff @(posedge clk) begin
        if (push && slot == i) begin
          entry[i] <= rd_data[64*b +: 64];
        end else if (pop[b]) begin
          entry[i] <= behind;
        end
      end
    end

    assign head[b] = entry[0];
    assign head_valid[b] = has_head;
    assign band_finished[b] = (read_ptr == count) & (used == 2'd0);
  end

  // Start a selection once every band with words left shows its head
  assign select_go = active & ~selecting & (&(head_valid | band_finished)) & (|head_valid) & ((out_used != 2'd2) | out_take);

  // Reduce eight heads to two finalists
  logic [7:0] score [0:7];
  logic [3:0] semi_valid;
  logic [2:0] semi_index [0:3];
  logic [7:0] semi_score [0:3];
  logic [1:0] final_valid;
  logic [2:0] final_index [0:1];
  logic [7:0] final_score [0:1];
  logic       final_valid_q [0:1];
  logic [2:0] final_index_q [0:1];
  logic [7:0] final_score_q [0:1];

  for (genvar b = 0; b < 8; b++) begin : g_score
    assign score[b] = head[b][15:8];
  end

  // Prefer the lower band on equal scores
  for (genvar p = 0; p < 4; p++) begin : g_semi
    logic lower_wins;

    assign lower_wins = head_valid[2*p] & (~head_valid[2*p+1] | (score[2*p] >= score[2*p+1]));
    assign semi_valid[p] = head_valid[2*p] | head_valid[2*p+1];
    assign semi_index[p] = lower_wins ? 3'(2*p) : 3'(2*p+1);
    assign semi_score[p] = lower_wins ? score[2*p] : score[2*p+1];
  end

  for (genvar f = 0; f < 2; f++) begin : g_final
    logic lower_wins;

    assign lower_wins = semi_valid[2*f] & (~semi_valid[2*f+1] | (semi_score[2*f] >= semi_score[2*f+1]));
    assign final_valid[f] = semi_valid[2*f] | semi_valid[2*f+1];
    assign final_index[f] = lower_wins ? semi_index[2*f] : semi_index[2*f+1];
    assign final_score[f] = lower_wins ? semi_score[2*f] : semi_score[2*f+1];

    always_ff @(posedge clk) begin
      if (select_go) begin
        final_valid_q[f] <= final_valid[f];
        final_index_q[f] <= final_index[f];
        final_score_q[f] <= final_score[f];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset || stop || start) begin
      selecting <= 1'b0;
    end else begin
      selecting <= select_go;
    end
  end

  // Pick the winner and pop its band
  logic       low_half_wins;
  logic [2:0] winner;

  assign low_half_wins = final_valid_q[0] & (~final_valid_q[1] | (final_score_q[0] >= final_score_q[1]));
  assign winner = low_half_wins ? final_index_q[0] : final_index_q[1];
  assign out_push = selecting & active;
  assign pop = out_push ? (8'd1 << winner) : 8'd0;
  assign out_word = {winner, head[winner]};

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

// Survivor to track assignment

module nms_assign (
  input  logic         clk,
  input  logic         reset,
  input  logic         start,
  input  logic [5:0]   survivor_count,
  output logic         done,
  input  logic         cost_we,
  input  logic [5:0]   cost_waddr,
  input  logic [255:0] cost_wdata,
  output logic [159:0] assigned_track,
  output logic [31:0]  assigned_hit
);

  // Every search step adds a delta of at least 0 to the row potentials u of
  // the visited rows and to the negated column potentials nv of the used
  // columns, and the deltas of a whole run add up to the least total, at
  // most 32 x 255 = 8160. So 0 <= u, nv <= 8160 fit 13 bits, and a slack
  // c - u + nv lies in 0 to 8415, which 14 bits hold with 16383 left free
  // as the infinite slack.
  localparam int TRACKS = 32;
  localparam int POTENTIAL_BITS = 13;
  localparam int SLACK_BITS = 14;
  localparam logic [SLACK_BITS-1:0] INFINITE = '1;
  localparam int DELTA_COPIES = 4;
  localparam int COPY_SPAN = TRACKS / DELTA_COPIES;

  typedef logic [POTENTIAL_BITS-1:0] potential_t;
  typedef logic [SLACK_BITS-1:0] slack_t;

  typedef struct packed {
    slack_t     slack;
    logic [4:0] column;
    logic       owned;
    logic [4:0] owner;
  } candidate_t;

  typedef enum logic [3:0] {
    IDLE       = 4'd0,
    ROW_INIT   = 4'd1,
    STEP       = 4'd2,
    AUGMENT    = 4'd3,
    BUILD      = 4'd4,
    TIE_START  = 4'd5,
    TIE_GROW   = 4'd6,
    TIE_SELECT = 4'd7,
    TIE_MOVE   = 4'd8,
    TIE_WALK   = 4'd9,
    TIE_HIT    = 4'd10
  } state_t;

  // Test a + b = 0 without a carry chain. The sum is zero exactly when the
  // carry that each bit needs, a ^ b, is the carry that the bit below gives
  // when its own sum bit is zero, a | b.
  function automatic logic sums_to_zero(slack_t a, slack_t b);
    slack_t need;
    slack_t give;
    need = a ^ b;
    give = {a[SLACK_BITS-2:0] | b[SLACK_BITS-2:0], 1'b0};
    return need == give;
  endfunction

  // Find the carry out of a + b in a tree of spans. Synthesis builds a
  // magnitude compare as a ripple chain, so the compares below are written
  // as this carry instead.
  function automatic logic carry_out(slack_t a, slack_t b);
    slack_t carry;
    slack_t pass;
    carry = a & b;
    pass = a | b;
    for (int span = 1; span < SLACK_BITS; span = 2 * span)
      for (int k = 0; k + span < SLACK_BITS; k = k + 2 * span) begin
        carry[k] = carry[k+span] | (pass[k+span] & carry[k]);
        pass[k] = pass[k+span] & pass[k];
      end
    return carry[0];
  endfunction

  // Test a <= b
  function automatic logic no_greater(slack_t a, slack_t b);
    return ~carry_out(a, ~b);
  endfunction

  // Test c + d < m for a cost c, a difference d = nv - u and a slack m
  // without waiting on the sum. The test holds exactly when m + ~c + ~d + 1
  // = m - (c + d) - 1 is not negative in 15 bits, which hold it because
  // c + d lies in 0 to 8415, and that sign takes one carry-save row and one
  // carry.
  function automatic logic below(logic [7:0] cost, slack_t difference, slack_t slack);
    logic [SLACK_BITS:0] first;
    logic [SLACK_BITS:0] second;
    logic [SLACK_BITS:0] third;
    logic [SLACK_BITS:0] half_sum;
    logic [SLACK_BITS:0] carry_row;
    first = {1'b0, slack};
    second = ~(SLACK_BITS+1)'(cost);
    third = ~{difference[SLACK_BITS-1], difference};
    half_sum = first ^ second ^ third;
    carry_row = {(first[SLACK_BITS-1:0] & second[SLACK_BITS-1:0])
               | (first[SLACK_BITS-1:0] & third[SLACK_BITS-1:0])
               | (second[SLACK_BITS-1:0] & third[SLACK_BITS-1:0]), 1'b1};
    return ~(half_sum[SLACK_BITS] ^ carry_row[SLACK_BITS]
             ^ carry_out(half_sum[SLACK_BITS-1:0], carry_row[SLACK_BITS-1:0]));
  endfunction

  // Keep the lowest set bit
  function automatic logic [TRACKS-1:0] lowest_one(logic [TRACKS-1:0] bits);
    return bits & (~bits + 1'b1);
  endfunction

  // Least of four, lower index on equal slack
  function automatic candidate_t least_of_four(candidate_t a0, candidate_t a1, candidate_t a2, candidate_t a3);
    logic le01;
    logic le02;
    logic le03;
    logic le12;
    logic le13;
    logic le23;
    logic win0;
    logic win1;
    logic win2;
    logic win3;
    le01 = no_greater(a0.slack, a1.slack);
    le02 = no_greater(a0.slack, a2.slack);
    le03 = no_greater(a0.slack, a3.slack);
    le12 = no_greater(a1.slack, a2.slack);
    le13 = no_greater(a1.slack, a3.slack);
    le23 = no_greater(a2.slack, a3.slack);
    win0 = le01 & le02 & le03;
    win1 = ~le01 & le12 & le13;
    win2 = ~le02 & ~le12 & le23;
    win3 = ~le03 & ~le13 & ~le23;
    return ({$bits(candidate_t){win0}} & a0)
         | ({$bits(candidate_t){win1}} & a1)
         | ({$bits(candidate_t){win2}} & a2)
         | ({$bits(candidate_t){win3}} & a3);
  endfunction

  // Index of the lowest set bit
  function automatic logic [4:0] lowest_index(logic [TRACKS-1:0] bits);
    logic [TRACKS-1:0] lowest;
    logic [4:0]        index;
    lowest = lowest_one(bits);
    index = '0;
    for (int k = 0; k < TRACKS; k++)
      index = index | ({5{lowest[k]}} & 5'(k));
    return index;
  endfunction

  state_t       state;
  logic [2:0]   phase;
  logic [5:0]   count;
  logic [5:0]   row;
  logic [5:0]   build_row;
  logic         first_step;

  // Search state
  potential_t   u [TRACKS];
  potential_t   nv [TRACKS];
  slack_t       minv [TRACKS];
  logic         way_start [TRACKS];
  logic [4:0]   way_column [TRACKS];
  logic [TRACKS-1:0] used;
  logic [TRACKS-1:0] visited;
  logic [TRACKS-1:0] owned;
  logic [4:0]   owner [TRACKS];
  logic         expand_start;
  logic [4:0]   expand_column;
  logic [4:0]   next_column;
  logic [4:0]   next_row;
  logic         path_end;
  potential_t   row_delta [DELTA_COPIES];
  potential_t   column_delta [DELTA_COPIES];
  potential_t   slack_delta [DELTA_COPIES];
  logic [4:0]   augment_column;
  logic [4:0]   augment_source;

  // Slack pipeline
  potential_t   row_potential;
  slack_t       difference [TRACKS];
  slack_t       reduced [TRACKS];
  slack_t       next_difference [TRACKS];
  potential_t   raised_u [TRACKS];
  potential_t   raised_nv [TRACKS];
  slack_t       lowered_minv [TRACKS];
  logic [TRACKS-1:0] lower;
  candidate_t   leaf [TRACKS];
  candidate_t   tree_first [8];
  candidate_t   tree_second [2];
  candidate_t   tree_last;

  // Tie pass state
  logic [TRACKS-1:0] tight [TRACKS];
  logic [TRACKS-1:0] build_select;
  logic [TRACKS-1:0] build_hold;
  logic [TRACKS-1:0] build_write;
  logic [TRACKS-1:0] zero_columns;
  logic [TRACKS-1:0] fixed;
  logic [TRACKS-1:0] good;
  logic [TRACKS-1:0] root;
  logic [TRACKS-1:0] tight_own;
  logic [4:0]   level [TRACKS];
  logic [4:0]   round;
  logic [4:0]   target;
  logic [TRACKS-1:0] target_onehot;
  logic [4:0]   walk_level;
  logic         carry_owned;
  logic [4:0]   carry_owner;
  logic [TRACKS-1:0] carry_tight;
  potential_t   own_potential;
  potential_t   target_potential;

  // Cost matrix port
  logic         read_enable;
  logic [5:0]   read_addr;
  logic         mem_ce;
  logic [5:0]   mem_addr;
  logic [255:0] cost_row;

  logic         apply_delta;
  logic         extend_path;
  logic         building;
  logic         last_row;
  logic [4:0]   match_row;
  logic [TRACKS-1:0] row_columns;
  logic [TRACKS-1:0] lowest_tight;
  logic [TRACKS-1:0] reach_good;
  logic [TRACKS-1:0] held_columns;
  logic [TRACKS-1:0] own_tight;
  logic [TRACKS-1:0] zero_row;
  logic         build_first;
  logic [TRACKS-1:0] grow;
  logic [TRACKS-1:0] earlier;
  logic [TRACKS-1:0] walk_choice;
  logic [TRACKS-1:0] walk_onehot;
  logic [TRACKS-1:0] move_select;
  logic [4:0]   picked_level;
  logic         picked_owned;
  logic [4:0]   picked_owner;
  logic [TRACKS-1:0] picked_tight;
  potential_t   picked_potential;
  logic [4:0]   potential_index;
  potential_t   indexed_potential;
  logic [TRACKS-1:0] augment_onehot;
  logic [TRACKS-1:0] owner_load;
  logic [TRACKS-1:0] survivor_onehot;
  slack_t       assigned_cost;
  logic         owner_owned;
  logic [4:0]   owner_data;
  logic [TRACKS-1:0] tight_data;
  logic [TRACKS-1:0] tight_load;

  // Cost matrix
  assign read_enable = (state == STEP && phase == 3'd0 && (first_step || !path_end)) || building;
  assign read_addr = building ? build_row : {1'b0, next_row};
  assign mem_ce = cost_we | read_enable;
  assign mem_addr = cost_we ? cost_waddr : read_addr;

  nms_sram_64x256 u_costs (
    .clk   (clk),
    .ce    (mem_ce),
    .we    (cost_we),
    .addr  (mem_addr),
    .wdata (cost_wdata),
    .rdata (cost_row)
  );

  // Step control
  assign apply_delta = state == STEP && phase == 3'd0 && !first_step;
  assign extend_path = apply_delta && !path_end;
  assign building = state == BUILD && build_row < count;
  assign last_row = row + 6'd1 == count;

  // Main sequence
  always_ff @(posedge clk) begin
    if (reset) begin
      state <= IDLE;
      phase <= '0;
      count <= '0;
      row <= '0;
      build_row <= '0;
      first_step <= 1'b0;
      done <= 1'b0;
    end else begin
      done <= 1'b0;
      case (state)
        IDLE: begin
          if (start) begin
            count <= survivor_count;
            row <= '0;
            if (survivor_count == '0)
              done <= 1'b1;
            else
              state <= ROW_INIT;
          end
        end
        ROW_INIT: begin
          phase <= '0;
          first_step <= 1'b1;
          state <= STEP;
        end
        STEP: begin
          if (phase == 3'd5) begin
            phase <= '0;
            first_step <= 1'b0;
          end else if (apply_delta && path_end) begin
            state <= AUGMENT;
          end else begin
            phase <= phase + 3'd1;
          end
        end
        AUGMENT: begin
          if (way_start[augment_column]) begin
            row <= row + 6'd1;
            build_row <= '0;
            state <= last_row ? BUILD : ROW_INIT;
          end
        end
        BUILD: begin
          build_row <= build_row + 6'd1;
          if (build_row == count + 6'd2) begin
            row <= '0;
            state <= TIE_START;
          end
        end
        TIE_START: begin
          state <= TIE_GROW;
        end
        TIE_GROW: begin
          if ((lowest_tight & good) != '0 || grow == '0)
            state <= TIE_SELECT;
        end
        TIE_SELECT: begin
          state <= TIE_MOVE;
        end
        TIE_MOVE: begin
          state <= target_onehot == root ? TIE_HIT : TIE_WALK;
        end
        TIE_WALK: begin
          if ((walk_onehot & root) != '0)
            state <= TIE_HIT;
        end
        TIE_HIT: begin
          row <= row + 6'd1;
          if (last_row) begin
            done <= 1'b1;
            state <= IDLE;
          end else begin
            state <= TIE_START;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Shortest augmenting path search

  // Add the delta, the potentials and the costs in prefix adders
  for (genvar j = 0; j < TRACKS; j++) begin : g_column
    nms_prefix_adder #(
      .WIDTH(POTENTIAL_BITS)
    ) u_row_raise (
      .a         (u[j]),
      .b         (row_delta[j / COPY_SPAN]),
      .carry_in  (1'b0),
      .sum       (raised_u[j]),
      .carry_out ()
    );

    nms_prefix_adder #(
      .WIDTH(POTENTIAL_BITS)
    ) u_column_raise (
      .a         (nv[j]),
      .b         (column_delta[j / COPY_SPAN]),
      .carry_in  (1'b0),
      .sum       (raised_nv[j]),
      .carry_out ()
    );

    nms_prefix_adder #(
      .WIDTH(SLACK_BITS)
    ) u_slack_lower (
      .a         (minv[j]),
      .b         (~slack_t'(slack_delta[j / COPY_SPAN])),
      .carry_in  (1'b1),
      .sum       (lowered_minv[j]),
      .carry_out ()
    );

    nms_prefix_adder #(
      .WIDTH(SLACK_BITS)
    ) u_difference (
      .a         (slack_t'(nv[j])),
      .b         (~slack_t'(row_potential)),
      .carry_in  (1'b1),
      .sum       (next_difference[j]),
      .carry_out ()
    );

    // Add the cost to the low byte alone, and let its carry select the
    // high bits of the difference or their increment, which is ready early.
    logic       low_carry;
    logic [7:0] low_sum;

    nms_prefix_adder #(
      .WIDTH(8)
    ) u_reduced (
      .a         (cost_row[8*j +: 8]),
      .b         (difference[j][7:0]),
      .carry_in  (1'b0),
      .sum       (low_sum),
      .carry_out (low_carry)
    );

    assign reduced[j][7:0] = low_sum;
    assign reduced[j][SLACK_BITS-1:8] = low_carry ? difference[j][SLACK_BITS-1:8] + 1'b1 : difference[j][SLACK_BITS-1:8];
  end

  // Apply the step's delta to the potentials
  always_ff @(posedge clk)
    for (int r = 0; r < TRACKS; r++)
      if (state == IDLE && start)
        u[r] <= '0;
      else if (apply_delta && visited[r])
        u[r] <= raised_u[r];

  always_ff @(posedge clk)
    for (int j = 0; j < TRACKS; j++)
      if (state == IDLE && start)
        nv[j] <= '0;
      else if (apply_delta && used[j])
        nv[j] <= raised_nv[j];

  // Mark the column and row that join the tree
  always_ff @(posedge clk)
    if (state == ROW_INIT) begin
      used <= '0;
      visited <= TRACKS'(1) << row[4:0];
    end else if (extend_path) begin
      used[next_column] <= 1'b1;
      visited[next_row] <= 1'b1;
    end

  // Remember the column whose row is being read
  always_ff @(posedge clk)
    if (state == STEP && phase == 3'd0) begin
      expand_start <= first_step;
      expand_column <= next_column;
    end

  // Select the row potential of the row being read
  always_comb
    if (building)
      potential_index = build_row[4:0];
    else if (state == STEP)
      potential_index = next_row;
    else
      potential_index = row[4:0];

  assign indexed_potential = u[potential_index];

  always_ff @(posedge clk)
    if ((state == STEP && phase == 3'd0) || building)
      row_potential <= indexed_potential;

  // Form nv - u one cycle ahead of the cost row
  always_ff @(posedge clk)
    if ((state == STEP && phase == 3'd1) || state == BUILD)
      for (int j = 0; j < TRACKS; j++)
        difference[j] <= next_difference[j];

  always_comb
    for (int j = 0; j < TRACKS; j++)
      lower[j] = !used[j] && below(cost_row[8*j +: 8], difference[j], minv[j]);

  // Update the least slack of every free column
  always_ff @(posedge clk)
    for (int j = 0; j < TRACKS; j++)
      if (state == ROW_INIT)
        minv[j] <= INFINITE;
      else if (extend_path && next_column == 5'(j))
        minv[j] <= INFINITE;
      else if (apply_delta && !used[j])
        minv[j] <= lowered_minv[j];
      else if (state == STEP && phase == 3'd2 && lower[j])
        minv[j] <= reduced[j];

  always_ff @(posedge clk)
    for (int j = 0; j < TRACKS; j++)
      if (state == STEP && phase == 3'd2 && lower[j]) begin
        way_start[j] <= expand_start;
        way_column[j] <= expand_column;
      end

  // Find the least slack over three cycles
  always_comb
    for (int j = 0; j < TRACKS; j++) begin
      leaf[j].slack = minv[j];
      leaf[j].column = 5'(j);
      leaf[j].owned = owned[j];
      leaf[j].owner = owner[j];
    end

  always_ff @(posedge clk)
    if (state == STEP && phase == 3'd3)
      for (int g = 0; g < 8; g++)
        tree_first[g] <= least_of_four(leaf[4*g], leaf[4*g+1], leaf[4*g+2], leaf[4*g+3]);

  always_ff @(posedge clk)
    if (state == STEP && phase == 3'd4)
      for (int g = 0; g < 2; g++)
        tree_second[g] <= least_of_four(tree_first[4*g], tree_first[4*g+1], tree_first[4*g+2], tree_first[4*g+3]);

  assign tree_last = no_greater(tree_second[0].slack, tree_second[1].slack) ? tree_second[0] : tree_second[1];

  // Hold the delta in twelve copies, one for each of u, nv and minv in every
  // group of eight rows or columns, to split the fanout of 96 adders. The
  // least slack never exceeds the least total, so it fits a potential.
  always_ff @(posedge clk)
    if (state == STEP && phase == 3'd5) begin
      for (int g = 0; g < DELTA_COPIES; g++) begin
        row_delta[g] <= potential_t'(tree_last.slack);
        column_delta[g] <= potential_t'(tree_last.slack);
        slack_delta[g] <= potential_t'(tree_last.slack);
      end
      next_column <= tree_last.column;
      next_row <= tree_last.owner;
      path_end <= ~tree_last.owned;
    end else if (state == ROW_INIT) begin
      next_row <= row[4:0];
    end

  // Shift the matches back along the path. The column that each owner comes
  // from is read one cycle ahead, so that the owner write reads only one
  // column by a register.
  always_ff @(posedge clk)
    if (apply_delta && path_end) begin
      augment_column <= next_column;
      augment_source <= way_column[next_column];
    end else if (state == AUGMENT) begin
      augment_column <= augment_source;
      augment_source <= way_column[augment_source];
    end

  // Tie pass
  //
  // The potentials left by the search are optimal, so an assignment has
  // the least total exactly when every edge is tight (c = u - nv) and it
  // covers every column with nv above zero. The pass turns this into a
  // perfect matching of 32 by 32 by giving each free column an idle row
  // that may sit on any column with nv = 0. The tight row of the owner of
  // each column is kept with the column (tight), and the idle row's
  // entry is the set of nv = 0 columns. Survivors are then fixed in
  // order. For survivor s the set good starts at the column that s
  // holds and grows, one cycle a round, by every column that is not
  // fixed and whose owner has a tight edge into good, and each new column
  // records the round in which it joined (level). A column is good exactly
  // when an alternating cycle through s can hand it to s, so s takes the
  // lowest good column in its own tight row. The owner it displaces then
  // moves to its lowest tight good column of a lower level, and so on down
  // to level 0, the column that s held, one move a cycle, each owner
  // carrying its tight row. Growth stops early once the lowest tight
  // column of s is good.

  // Find the columns held by a row: the row being read in the build, else
  // the survivor that the tie pass takes next
  always_comb
    if (building)
      match_row = build_row[4:0];
    else if (state == BUILD)
      match_row = '0;
    else
      match_row = row[4:0] + 5'd1;

  always_comb
    for (int j = 0; j < TRACKS; j++)
      row_columns[j] = owned[j] && owner[j] == match_row;

  // Carry the column select along with the read
  always_ff @(posedge clk)
    if (reset) begin
      build_select <= '0;
      build_hold <= '0;
      build_write <= '0;
    end else begin
      build_select <= building ? row_columns : '0;
      build_hold <= build_select;
      build_write <= build_hold;
    end

  // Find the column of the survivor being fixed and its tight row. The
  // column is found in the cycle before the survivor's start, the build's
  // last or the previous survivor's result, when no owner changes, because
  // its select fans out to the 32 x 32 tight bits of the start.
  always_ff @(posedge clk)
    if (state == BUILD || state == TIE_HIT)
      held_columns <= row_columns;

  always_comb begin
    own_tight = '0;
    for (int j = 0; j < TRACKS; j++)
      own_tight = own_tight | ({TRACKS{held_columns[j]}} & tight[j]);
  end

  // Grow the good set
  assign lowest_tight = lowest_one(tight_own);

  always_comb
    for (int j = 0; j < TRACKS; j++)
      grow[j] = !fixed[j] && !good[j] && reach_good[j];

  always_ff @(posedge clk)
    if (state == TIE_START)
      good <= held_columns;
    else if (state == TIE_GROW)
      good <= good | grow;

  // Track which owners have a tight edge into the good set one round ahead,
  // so that the end of growth does not wait on the 32 x 32 reach.
  always_ff @(posedge clk)
    for (int j = 0; j < TRACKS; j++)
      if (state == TIE_START)
        reach_good[j] <= (tight[j] & held_columns) != '0;
      else if (state == TIE_GROW)
        reach_good[j] <= reach_good[j] || (tight[j] & grow) != '0;

  always_ff @(posedge clk)
    if (state == TIE_START)
      round <= 5'd1;
    else if (state == TIE_GROW)
      round <= round + 5'd1;

  always_ff @(posedge clk)
    for (int j = 0; j < TRACKS; j++)
      if (state == TIE_START)
        level[j] <= '0;
      else if (state == TIE_GROW && grow[j])
        level[j] <= round;

  always_ff @(posedge clk)
    if (state == TIE_START) begin
      root <= held_columns;
      tight_own <= own_tight;
      own_potential <= u[row[4:0]];
    end

  // Take the lowest good tight column
  always_ff @(posedge clk)
    if (state == TIE_SELECT) begin
      target <= lowest_index(tight_own & good);
      target_onehot <= lowest_one(tight_own & good);
    end

  // Pick the next column down the levels
  always_comb
    for (int j = 0; j < TRACKS; j++)
      earlier[j] = good[j] && level[j] < walk_level;

  assign walk_choice = carry_tight & earlier;
  assign walk_onehot = lowest_one(walk_choice);

  // Read one column by a one-hot select
  assign move_select = state == TIE_MOVE ? target_onehot : walk_onehot;

  always_comb begin
    picked_level = '0;
    picked_owned = 1'b0;
    picked_owner = '0;
    picked_tight = '0;
    picked_potential = '0;
    for (int j = 0; j < TRACKS; j++) begin
      picked_level = picked_level | ({5{move_select[j]}} & level[j]);
      picked_owned = picked_owned | (move_select[j] & owned[j]);
      picked_owner = picked_owner | ({5{move_select[j]}} & owner[j]);
      picked_tight = picked_tight | ({TRACKS{move_select[j]}} & tight[j]);
      picked_potential = picked_potential | ({POTENTIAL_BITS{target_onehot[j]}} & nv[j]);
    end
  end

  // Move the owners down the levels
  always_ff @(posedge clk)
    if (state == TIE_MOVE || state == TIE_WALK) begin
      carry_owned <= picked_owned;
      carry_owner <= picked_owner;
      carry_tight <= picked_tight;
      walk_level <= picked_level;
    end

  always_ff @(posedge clk)
    if (state == TIE_MOVE)
      target_potential <= picked_potential;

  // Flag the first cycle of the tight build
  always_ff @(posedge clk)
    if (reset)
      build_first <= 1'b0;
    else
      build_first <= state == AUGMENT && way_start[augment_column] && last_row;

  always_ff @(posedge clk)
    if (build_first)
      fixed <= '0;
    else if (state == TIE_MOVE)
      fixed[target] <= 1'b1;

  // Write owners from the search and the tie pass
  assign augment_onehot = TRACKS'(1) << augment_column;

  always_comb begin
    owner_load = '0;
    owner_owned = 1'b1;
    owner_data = row[4:0];
    if (state == AUGMENT) begin
      owner_load = augment_onehot;
      if (!way_start[augment_column])
        owner_data = owner[augment_source];
    end else if (state == TIE_MOVE) begin
      owner_load = target_onehot;
    end else if (state == TIE_WALK) begin
      owner_load = walk_onehot;
      owner_owned = carry_owned;
      owner_data = carry_owner;
    end
  end

  always_ff @(posedge clk)
    for (int j = 0; j < TRACKS; j++)
      if (state == IDLE && start)
        owned[j] <= 1'b0;
      else if (owner_load[j])
        owned[j] <= owner_owned;

  always_ff @(posedge clk)
    for (int j = 0; j < TRACKS; j++)
      if (owner_load[j])
        owner[j] <= owner_data;

  // Write the tight rows. A build row is written only in the build, after
  // its first cycle, so its select needs no state decode. Its zero test is
  // registered before it fans out to the 32 columns, so the last row is
  // written in the build's final cycle, which was idle.
  always_comb
    for (int k = 0; k < TRACKS; k++) begin
      zero_row[k] = sums_to_zero(slack_t'(cost_row[8*k +: 8]), difference[k]);
      tight_data[k] = nv[k] == '0;
    end

  always_ff @(posedge clk)
    if (state == BUILD)
      zero_columns <= zero_row;

  assign tight_load = state == TIE_MOVE ? target_onehot : walk_onehot & {TRACKS{state == TIE_WALK}};

  always_ff @(posedge clk)
    for (int j = 0; j < TRACKS; j++)
      if (build_first)
        tight[j] <= tight_data;
      else if (build_write[j])
        tight[j] <= zero_columns;
      else if (tight_load[j])
        tight[j] <= state == TIE_MOVE ? tight_own : carry_tight;

  // Results
  nms_prefix_adder #(
    .WIDTH(SLACK_BITS)
  ) u_assigned_cost (
    .a         (slack_t'(own_potential)),
    .b         (~slack_t'(target_potential)),
    .carry_in  (1'b1),
    .sum       (assigned_cost),
    .carry_out ()
  );

  // Write the survivor's fields through a decoded select, not a part select
  // at a variable offset, which other readers turn into an out-of-range read.
  assign survivor_onehot = TRACKS'(1) << row[4:0];

  always_ff @(posedge clk)
    for (int s = 0; s < TRACKS; s++)
      if (state == IDLE && start) begin
        assigned_track[5*s +: 5] <= '0;
        assigned_hit[s] <= 1'b0;
      end else if (state == TIE_MOVE && survivor_onehot[s]) begin
        assigned_track[5*s +: 5] <= target;
      end else if (state == TIE_HIT && survivor_onehot[s]) begin
        assigned_hit[s] <= assigned_cost < slack_t'(255);
      end

endmodule

// Assignment unit testbench

`timescale 1ns / 1ps

module nms_assign_tb;

  localparam int TRACKS = 32;
  localparam int WATCHDOG = 10000;

  logic         clk;
  logic         reset = 1'b1;
  logic         start = 1'b0;
  logic [5:0]   survivor_count = '0;
  logic         done;
  logic         cost_we = 1'b0;
  logic [5:0]   cost_waddr = '0;
  logic [255:0] cost_wdata = '0;
  logic [159:0] assigned_track;
  logic [31:0]  assigned_hit;

  nms_assign dut (
    .clk            (clk),
    .reset          (reset),
    .start          (start),
    .survivor_count (survivor_count),
    .done           (done),
    .cost_we        (cost_we),
    .cost_waddr     (cost_waddr),
    .cost_wdata     (cost_wdata),
    .assigned_track (assigned_track),
    .assigned_hit   (assigned_hit)
  );

  initial begin
    clk = 1'b0;
    forever #0.3635 clk = ~clk;
  end

  string        path;
  string        name;
  int           file;
  int           total;
  int           count;
  int           failures;
  int           checked;
  int           cycles;
  int           search_cycles;
  int           done_pulses;
  int           worst_total;
  int           worst_search;
  int           worst_tie;
  logic [255:0] rows [TRACKS];
  logic [159:0] want_track;
  logic [31:0]  want_hit;

  // Count done pulses
  always @(posedge clk)
    if (done)
      done_pulses <= done_pulses + 1;

  task automatic load_rows();
    for (int s = 0; s < TRACKS; s++) begin
      @(negedge clk);
      cost_we = 1'b1;
      cost_waddr = 6'(s);
      cost_wdata = rows[s];
    end
    @(negedge clk);
    cost_we = 1'b0;
  endtask

  task automatic run_one();
    bit mismatch;
    done_pulses = 0;
    cycles = 0;
    search_cycles = 0;
    @(negedge clk);
    start = 1'b1;
    survivor_count = 6'(count);
    @(negedge clk);
    start = 1'b0;
    cycles = 1;
    while (!done && cycles < WATCHDOG) begin
      if (dut.state < 4'd4 && dut.state != 4'd0)
        search_cycles++;
      @(negedge clk);
      cycles++;
    end

    // Check the result and the single done pulse
    mismatch = 0;
    if (cycles >= WATCHDOG) begin
      $display("FAIL %s: no done within %0d cycles", name, WATCHDOG);
      mismatch = 1;
    end
    repeat (3) @(posedge clk);
    if (done_pulses != 1) begin
      $display("FAIL %s: %0d done pulses", name, done_pulses);
      mismatch = 1;
    end
    for (int s = 0; s < count; s++) begin
      if (assigned_track[5*s +: 5] != want_track[5*s +: 5] || assigned_hit[s] != want_hit[s]) begin
        $display("FAIL %s: survivor %0d got track %0d hit %0d, expected track %0d hit %0d",
                 name, s, assigned_track[5*s +: 5], assigned_hit[s], want_track[5*s +: 5], want_hit[s]);
        mismatch = 1;
      end
    end
    if (mismatch)
      failures++;
    if (count == TRACKS) begin
      if (cycles > worst_total)
        worst_total = cycles;
      if (search_cycles > worst_search)
        worst_search = search_cycles;
      if (cycles - search_cycles > worst_tie)
        worst_tie = cycles - search_cycles;
    end
  endtask

  initial begin
    if (!$value$plusargs("vectors=%s", path))
      path = "/var/cache/carpinus/assign/vectors.txt";
    failures = 0;
    checked = 0;
    worst_total = 0;
    worst_search = 0;
    worst_tie = 0;

    // Open the vectors
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("FAIL");
      $fatal(1, "cannot open %s", path);
    end
    if ($fscanf(file, "%d", total) != 1 || total <= 0) begin
      $display("FAIL");
      $fatal(1, "no vectors in %s", path);
    end

    // Release reset
    repeat (4) @(negedge clk);
    reset = 1'b0;
    repeat (2) @(negedge clk);

    // Run every vector
    for (int v = 0; v < total; v++) begin
      if ($fscanf(file, "%s %d", name, count) != 2) begin
        $display("FAIL: vector %0d unreadable", v);
        failures++;
        break;
      end
      for (int s = 0; s < TRACKS; s++)
        void'($fscanf(file, "%h", rows[s]));
      if ($fscanf(file, "%h %h", want_track, want_hit) != 2) begin
        $display("FAIL: vector %0d (%s) unreadable", v, name);
        failures++;
        break;
      end
      load_rows();
      run_one();
      checked++;
      if (v % 25 == 0 || v == total - 1)
        $display("vector %0d of %0d: %s, n %0d, %0d cycles (search %0d)",
                 v + 1, total, name, count, cycles, search_cycles);
    end
    $fclose(file);

    $display("worst at n 32: %0d cycles, search %0d, tie pass %0d", worst_total, worst_search, worst_tie);
    $display("%0d passed, %0d failed", checked - failures, failures);
    if (failures != 0 || checked != total) begin
      $display("FAIL");
      $fatal(1, "%0d of %0d vectors failed", total - checked + failures, total);
    end
    $display("PASS");
    $finish;
  end

endmodule

// Carpinus-NMS four-state reset testbench
`timescale 1ns/1ps

module carpinus_nms_xcheck_tb;

  parameter int LANES = 6;

  localparam real PERIOD_NS = 0.727;
  localparam int RESET_EDGES = 4;
  localparam int FRAMES_NEEDED = 2;
  localparam int CYCLE_LIMIT = 20000;

  // device ports
  logic         core_clk;
  logic         core_rst_n;
  logic         box_in_valid;
  logic         box_in_ready;
  logic [63:0]  box_in_data;
  logic         box_in_cmd;
  logic         obj_out_valid;
  logic         obj_out_ready;
  logic [63:0]  obj_out_data;
  logic         obj_out_status;
  logic [511:0] fbus_in_data;
  logic [31:0]  fbus_in_side;
  logic [511:0] fbus_out_data;
  logic [31:0]  fbus_out_side;
  logic         scan_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  carpinus_nms #(.LANES(LANES)) dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .box_in_valid   (box_in_valid),
    .box_in_ready   (box_in_ready),
    .box_in_data    (box_in_data),
    .box_in_cmd     (box_in_cmd),
    .obj_out_valid  (obj_out_valid),
    .obj_out_ready  (obj_out_ready),
    .obj_out_data   (obj_out_data),
    .obj_out_status (obj_out_status),
    .fbus_in_data   (fbus_in_data),
    .fbus_in_side   (fbus_in_side),
    .fbus_out_data  (fbus_out_data),
    .fbus_out_side  (fbus_out_side),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // run state
  int reset_edges;
  int edges_in_reset;
  int cycle;
  bit released;
  bit bus_known;
  int words_in;
  int words_out;
  int frames_out;
  int edges_seen;
  logic [543:0] bus_history_1;
  logic [543:0] bus_history_2;

  // word queue of the box input
  logic [64:0] pending [$];

  task automatic fail(input string message);
    if (released)
      $display("cycle %0d after release: %s", cycle, message);
    else
      $display("edge %0d of the reset: %s", edges_in_reset, message);
    $display("XCHECK FAIL");
    $error("%s", message);
    $finish;
  endtask

  function automatic logic [64:0] command_word(input logic [3:0] opcode);
    logic [63:0] data;
    data = {$urandom, $urandom};
    data[63:60] = opcode;
    return {1'b1, data};
  endfunction

  function automatic logic [64:0] box_word();
    logic [11:0] x0;
    logic [11:0] y0;
    logic [11:0] x1;
    logic [11:0] y1;
    x0 = 12'($urandom_range(0, 600));
    y0 = 12'($urandom_range(0, 1200));
    x1 = x0 + 12'($urandom_range(0, 160));
    y1 = y0 + 12'($urandom_range(0, 160));
    return {1'b0, x0, y0, x1, y1, 8'($urandom), 4'($urandom_range(0, 3)), 4'($urandom)};
  endfunction

  // Queue one frame, with a configuration word or an unknown opcode ahead of it
  task automatic queue_frame(input int number);
    logic [64:0] start;
    case ($urandom_range(0, 6))
      0: pending.push_back(command_word(4'h3));
      1: pending.push_back(command_word(4'h5));
      2: pending.push_back(command_word(4'h6));
      3: pending.push_back(command_word(4'h7));
      4: pending.push_back(command_word(4'($urandom_range(8, 15))));
      default: ;
    endcase
    start = command_word(4'h1);
    start[27:16] = 12'(number);
    pending.push_back(start);
    repeat ($urandom_range(1, 40))
      pending.push_back(box_word());
    pending.push_back(command_word(4'h2));
  endtask

  // clock
  initial begin
    core_clk = 1'b0;
    forever #(PERIOD_NS / 2) core_clk = ~core_clk;
  end

  // Start from X: no register, memory or input is set before reset
  initial begin
    core_rst_n = 1'bx;
    box_in_valid = 1'bx;
    box_in_data = 'x;
    box_in_cmd = 1'bx;
    obj_out_ready = 1'bx;
    fbus_in_data = 'x;
    fbus_in_side = 'x;
    scan_en = 1'b0;

    // Leave scan_in unknown throughout, because functional mode ignores it
    scan_in = 'x;
    for (int frame = 0; frame < 64; frame++)
      queue_frame(frame);

    // hold reset for exactly RESET_EDGES rising edges
    #(PERIOD_NS * 0.3);
    $display("reset asserted for %0d rising edges, inputs unknown", RESET_EDGES);
    core_rst_n = 1'b0;
    reset_edges = 0;
    while (reset_edges < RESET_EDGES) begin
      @(posedge core_clk);
      reset_edges++;
      if (reset_edges == 2) begin
        #(PERIOD_NS * 0.2);
        fbus_in_data = {16{$urandom}};
        fbus_in_side = $urandom;
      end
    end
    #(PERIOD_NS * 0.2);
    core_rst_n = 1'b1;
    box_in_valid = 1'b0;
    obj_out_ready = 1'b1;
    released = 1'b1;
    $display("reset released, checking outputs at every rising edge until %0d frames close",
             FRAMES_NEEDED);
  end

  // Drive the ports after each rising edge: random bus and handshakes, X data while idle
  always @(posedge core_clk) begin
    bit taken;
    taken = box_in_valid === 1'b1 && box_in_ready === 1'b1;
    if (released) begin
      #(PERIOD_NS * 0.2);
      fbus_in_data = {16{$urandom}};
      fbus_in_side = $urandom;
      obj_out_ready = $urandom_range(0, 3) != 0;
      if (taken) begin
        pending.pop_front();
        words_in++;
      end
      if (box_in_valid !== 1'b1 || taken) begin
        if (pending.size() > 0 && $urandom_range(0, 3) != 0) begin
          box_in_valid = 1'b1;
          {box_in_cmd, box_in_data} = pending[0];
        end
        else begin
          box_in_valid = 1'b0;
          box_in_cmd = 1'bx;
          box_in_data = 'x;
        end
      end
    end
  end

  // Check every rising edge from edge 3 of the reset, since the synchronizer
  // holds the engine out of reset until then and its outputs are still unknown.
  always @(posedge core_clk) begin
    if (core_rst_n === 1'b0 || edges_in_reset > 0)
      edges_in_reset++;
    if (edges_in_reset == 3)
      $display("edge 3 of the reset: engine in reset, checking outputs from here on");
    if (edges_in_reset >= 3 && edges_in_reset <= RESET_EDGES + 2) begin
      if (box_in_ready !== 1'b0)
        fail($sformatf("box_in_ready is %b while the engine is in reset", box_in_ready));
      if (obj_out_valid !== 1'b0)
        fail($sformatf("obj_out_valid is %b while the engine is in reset", obj_out_valid));
    end
    if (edges_in_reset >= 3) begin
      if ($isunknown(box_in_ready))
        fail($sformatf("box_in_ready is %b", box_in_ready));
      if ($isunknown(obj_out_valid))
        fail($sformatf("obj_out_valid is %b", obj_out_valid));
      if ($isunknown(scan_out))
        fail($sformatf("scan_out is %h", scan_out));
      if (obj_out_valid === 1'b1 && $isunknown(obj_out_status))
        fail($sformatf("obj_out_status is %b with obj_out_valid high", obj_out_status));
      if (obj_out_valid === 1'b1 && $isunknown(obj_out_data))
        fail($sformatf("obj_out_data is %h with obj_out_valid high", obj_out_data));
    end

    // bus: two edges after a known input the output must equal it
    if (edges_seen >= 2 && !$isunknown(bus_history_2)) begin
      if ({fbus_out_side, fbus_out_data} !== bus_history_2)
        fail($sformatf("feature bus out differs from the input of two edges earlier%s",
                       $isunknown({fbus_out_side, fbus_out_data}) ? ", with unknown bits" : ""));
      bus_known = 1'b1;
    end
    bus_history_2 = bus_history_1;
    bus_history_1 = {fbus_in_side, fbus_in_data};
    edges_seen++;

    if (obj_out_valid === 1'b1 && obj_out_ready === 1'b1) begin
      words_out++;
      if (obj_out_status === 1'b1) begin
        frames_out++;
        $display("cycle %0d: status word %h taken, %0d words in, %0d out",
                 cycle, obj_out_data, words_in, words_out);
      end
    end

    if (released) begin
      cycle++;
      if (cycle % 1000 == 0)
        $display("cycle %0d: %0d words in, %0d out, %0d frames closed", cycle, words_in, words_out,
                 frames_out);
      if (cycle == CYCLE_LIMIT)
        fail($sformatf("only %0d status words taken in %0d cycles", frames_out, CYCLE_LIMIT));
      if (frames_out == FRAMES_NEEDED) begin
        if (!bus_known)
          fail("the feature bus was never checked");
        $display("%0d cycles checked: %0d words in, %0d out, %0d frames closed", cycle, words_in,
                 words_out, frames_out);
        $display("XCHECK PASS");
        $finish;
      end
    end
  end

endmodule

// Unit check of the counter clear in one ring node, in zero-delay simulation.
`timescale 1ps/1ps

module hsr_ring_node_clear_tb;

  parameter int COUNTERS   = 3;
  parameter bit HAS_ENABLE = 1;
  parameter int NODE       = 1;
  parameter int CLK_OFFSET = 755;    // puts a clk edge on ring edge 300

  localparam int CLK_PERIOD  = 909;
  localparam int RING_PERIOD = 10000;
  localparam int RING_FIRST  = 5000;
  localparam int EDGES       = 262144;
  localparam int PENDING     = 8;

  logic                     clk = 1'b0;
  logic                     rst = 1'b1;
  logic                     ring_clk = 1'b0;
  logic                     ring_rst = 1'b1;
  logic [COUNTERS-1:0][3:0] count_add = '0;
  logic                     enable;
  logic                     ring_in_valid = 1'b0;
  logic [7:0]               ring_in_data = '0;
  logic                     ring_out_valid;
  logic [7:0]               ring_out_data;

  hsr_ring_node #(
    .COUNTERS   (COUNTERS),
    .HAS_ENABLE (HAS_ENABLE)
  ) dut (
    .clk            (clk),
    .rst            (rst),
    .ring_clk       (ring_clk),
    .ring_rst       (ring_rst),
    .node_id        (3'(NODE)),
    .count_add      (count_add),
    .enable         (enable),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data)
  );

  // CLOCKS
  initial begin
    #(CLK_OFFSET);
    forever begin
      clk = 1'b1;
      #455;
      clk = 1'b0;
      #454;
    end
  end

  initial begin
    #(RING_FIRST);
    forever begin
      ring_clk = 1'b1;
      #(RING_PERIOD / 2);
      ring_clk = 1'b0;
      #(RING_PERIOD / 2);
    end
  end

  // RESULTS
  int passed = 0;
  int failed = 0;

  task automatic check(bit condition, string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 20) $display("%0t ps FAIL %s", $time, what);
    end
  endtask

  // REFERENCE COUNTERS
  // The model clears a counter at the third clk edge strictly after w, as
  // zero-delay simulation gives it, and otherwise adds count_add.
  int          clk_count = 0;                   // clk edges so far, edge n is the (n+1)th
  int unsigned model_count [COUNTERS];
  int unsigned history [COUNTERS][EDGES];       // model count after edge n
  int          last_clear_w [COUNTERS];         // ring edge of the last clear taken
  int          last_clear_c [COUNTERS];         // clk edge of its effect
  bit          pending_on [PENDING];
  int          pending_counter [PENDING];
  int          pending_time [PENDING];
  int          pending_edges [PENDING];
  int          pending_w [PENDING];
  int          clears_done = 0;
  int          clears_total = 0;
  int          coincident_clears = 0;

  initial begin
    for (int k = 0; k < COUNTERS; k++) begin
      model_count[k] = 0;
      last_clear_w[k] = -1000;
      last_clear_c[k] = -1;
    end
  end

  always @(posedge clk) begin
    bit cleared [COUNTERS];

    for (int k = 0; k < COUNTERS; k++) cleared[k] = 1'b0;
    for (int p = 0; p < PENDING; p++) begin
      if (pending_on[p] && $time > pending_time[p]) begin
        pending_edges[p]++;
        if (pending_edges[p] == 3) begin
          cleared[pending_counter[p]] = 1'b1;
          last_clear_c[pending_counter[p]] = clk_count;
          last_clear_w[pending_counter[p]] = pending_w[p];
          pending_on[p] = 1'b0;
          clears_done++;
          clears_total++;
          if (clears_total <= COUNTERS) begin
            $display("clear of counter %0d: w at ring edge %0d (%0t ps), c at clk edge %0d (%0t ps), the third after w",
                     pending_counter[p], pending_w[p], pending_time[p], clk_count, $time);
          end
        end
      end
    end

    for (int k = 0; k < COUNTERS; k++) begin
      if (rst || cleared[k]) begin
        model_count[k] = 0;
      end else begin
        model_count[k] = model_count[k] + 32'(count_add[k]);
      end
      if (clk_count < EDGES) history[k][clk_count] = model_count[k];
    end
    clk_count++;
  end

  // Every counter against the model after every clk edge
  function automatic logic [31:0] dut_count(int k);
    return {dut.count_high[k], dut.count_low[k]} + {15'd0, dut.carry_pending[k], 16'd0};
  endfunction

  always @(negedge clk) begin
    if (clk_count > 0 && !$isunknown(rst) && clk_count < EDGES) begin
      for (int k = 0; k < COUNTERS; k++) begin
        check(dut_count(k) === model_count[k],
              $sformatf("counter %0d is %0h after clk edge %0d, model %0h", k, dut_count(k), clk_count - 1, model_count[k]));
      end
    end
  end

  // EVENTS
  // Adds are random from 1 to 15, which keeps counts in a window distinct. A steered
  // counter instead runs its low half up to 65530, waits, and wraps it at a
  // chosen edge.
  bit steer_on [COUNTERS];
  int steer_edge [COUNTERS];

  always @(negedge clk) begin
    int low;

    for (int k = 0; k < COUNTERS; k++) begin
      if (steer_on[k]) begin
        low = int'(model_count[k][15:0]);
        if (clk_count == steer_edge[k]) begin
          count_add[k] = 4'd15;
        end else if (low + 15 <= 65530) begin
          count_add[k] = 4'd15;
        end else if (low < 65530) begin
          count_add[k] = 4'(65530 - low);
        end else begin
          count_add[k] = 4'd0;
        end
      end else begin
        count_add[k] = 4'($urandom_range(15, 1));
      end
    end
  end

  // RING MONITOR
  // Frames the bytes that the node takes and predicts every response byte.
  int          ring_count = 0;                  // ring edges so far
  int          frame_position = 0;
  logic [7:0]  frame_header;
  int          frame_header_edge;
  int          frame_header_time;
  bit          expect_valid;
  int          expect_kind;                     // 0 pass, 1 response header, 2 read byte
  logic [7:0]  expect_data;
  logic [31:0] read_bytes;
  int          read_bytes_taken;
  int          reads_checked = 0;
  int          read_classes [4];                // before, either, after, zero after a ring reset
  bit          ring_rst_before = 1'b1;          // ring_rst at the previous ring edge
  int          ring_reset_end = -1000;          // first ring edge with ring_rst low, q+4 in the top
  int          ring_reset_end_time = 0;

  function automatic bit own_counter(logic [7:0] header);
    return header[5:3] == 3'(NODE) && header[2:0] >= 3'd1 && 32'(header[2:0]) <= COUNTERS;
  endfunction

  always @(posedge ring_clk) begin
    if (!ring_rst && ring_rst_before) begin
      ring_reset_end = ring_count;
      ring_reset_end_time = $time;
    end
    ring_rst_before = ring_rst;

    expect_valid = !ring_rst && ring_in_valid;
    expect_kind = 0;
    expect_data = ring_in_data;
    if (ring_rst || !ring_in_valid) begin
      frame_position = 0;
    end else begin
      if (frame_position == 0) begin
        frame_header = ring_in_data;
        frame_header_edge = ring_count;
        frame_header_time = $time;
        if (ring_in_data[5:3] == 3'(NODE) && ring_in_data[7:6] <= 2'd1) begin
          expect_kind = 1;
          expect_data = {ring_in_data[7:6] == 2'd0 ? 2'd2 : 2'd3, ring_in_data[5:0]};
          read_bytes_taken = 0;
        end
      end else if (frame_header[5:3] == 3'(NODE) && frame_header[7:6] == 2'd0) begin
        expect_kind = 2;
      end
      if (frame_position == 4) begin
        if (frame_header[7:6] == 2'd1 && own_counter(frame_header)) begin
          schedule_clear(int'(frame_header[2:0]) - 1);
        end
        frame_position = 0;
      end else begin
        frame_position++;
      end
    end
    ring_count++;
  end

  task automatic schedule_clear(int k);
    bit placed = 1'b0;

    for (int p = 0; p < PENDING; p++) begin
      if (!pending_on[p] && !placed) begin
        pending_on[p] = 1'b1;
        pending_counter[p] = k;
        pending_time[p] = $time;
        pending_edges[p] = 0;
        pending_w[p] = ring_count;
        placed = 1'b1;
      end
    end
    check(placed, "room for a pending clear");
    if (($time - CLK_OFFSET) % CLK_PERIOD == 0) coincident_clears++;
  endtask

  always @(negedge ring_clk) begin
    if (ring_count > 0) begin
      check(ring_out_valid === expect_valid, $sformatf("ring_out_valid after ring edge %0d", ring_count - 1));
      if (expect_valid && expect_kind != 2) begin
        check(ring_out_data === expect_data,
              $sformatf("ring_out_data %02h after ring edge %0d, expected %02h", ring_out_data, ring_count - 1, expect_data));
      end
      if (expect_valid && expect_kind == 2) begin
        read_bytes[8*read_bytes_taken +: 8] = ring_out_data;
        read_bytes_taken++;
        if (read_bytes_taken == 4) check_read(int'(frame_header[2:0]), read_bytes, frame_header_edge, frame_header_time);
      end
    end
  end

  // READ CHECK
  // A read must return a count that the model held after some clk edge in
  // the 16 ring_clk cycles before its header, and one from the side of the
  // last clear that v - w gives. After a ring reset it returns 0 until the
  // first snapshot round has loaded, up to the third edge after ring_rst
  // falls (q+7 in the top), and from then on a count taken after the fall.
  task automatic check_read(int register, logic [31:0] value, int v, int v_time);
    int  k;
    int  first;
    int  reset_first;
    int  gap;
    bit  earlier;
    bit  later;

    if (register == 0) begin
      check(value === 32'(HAS_ENABLE ? dut.enable_ring : 1'b0), "read of register 0");
      return;
    end
    if (register > COUNTERS) begin
      check(value === 32'd0, $sformatf("read of unlisted register %0d", register));
      return;
    end

    k = register - 1;
    if (v <= ring_reset_end + 3) begin
      reads_checked++;
      check(value === 32'd0, $sformatf("read of counter %0d (%0h) at %0d edges after ring_rst fell returns 0", k, value,
                                       v - ring_reset_end));
      read_classes[3]++;
      return;
    end

    first = (v_time - 16 * RING_PERIOD - CLK_OFFSET) / CLK_PERIOD - 1;
    reset_first = (ring_reset_end_time - CLK_OFFSET) / CLK_PERIOD;
    if (first < reset_first) first = reset_first;
    if (first < 0) first = 0;
    earlier = 1'b0;
    later = 1'b0;
    for (int n = first; n < clk_count && CLK_OFFSET + n * CLK_PERIOD < v_time; n++) begin
      if (history[k][n] == value) begin
        if (n < last_clear_c[k]) earlier = 1'b1;
        else later = 1'b1;
      end
    end

    gap = v - last_clear_w[k];
    reads_checked++;
    if (gap <= 3) begin
      check(earlier, $sformatf("read of counter %0d (%0h) at v - w = %0d holds the count before the clear", k, value, gap));
      read_classes[0]++;
    end else if (gap >= 7) begin
      check(later, $sformatf("read of counter %0d (%0h) at v - w = %0d holds the count after the clear", k, value, gap));
      read_classes[2]++;
    end else begin
      check(earlier || later, $sformatf("read of counter %0d (%0h) at v - w = %0d holds a recent count", k, value, gap));
      read_classes[1]++;
    end
  endtask

  // RING DRIVER
  // One call drives the byte that the node takes at the next ring edge.
  task automatic slot(bit valid, logic [7:0] data, bit reset);
    @(negedge ring_clk);
    ring_in_valid = valid;
    ring_in_data = data;
    ring_rst = reset;
  endtask

  task automatic idle(int cycles);
    repeat (cycles) slot(1'b0, 8'($urandom), 1'b0);
  endtask

  // Idles until the next slot is taken at ring edge m
  task automatic idle_until(int m);
    check(ring_count < m, $sformatf("ring edge %0d still ahead", m));
    while (ring_count < m - 1) idle(1);
  endtask

  task automatic send(logic [1:0] op, int node, int register, logic [31:0] data, int bytes = 5);
    slot(1'b1, {op, 3'(node), 3'(register)}, 1'b0);
    for (int b = 0; b < bytes - 1; b++) slot(1'b1, data[8*b +: 8], 1'b0);
  endtask

  task automatic clear(int k);
    send(2'd1, NODE, k + 1, $urandom);
  endtask

  task automatic read(int k);
    send(2'd0, NODE, k + 1, $urandom);
  endtask

  task automatic ring_reset(int edges);
    repeat (edges) slot(1'b0, 8'($urandom), 1'b1);
    idle(5);
  endtask

  // Ring edge of the last data byte whose clear takes effect at clk edge c
  function automatic int clk_edge_time(int n);
    return CLK_OFFSET + n * CLK_PERIOD;
  endfunction

  function automatic int clear_edge(int w);
    int w_time = RING_FIRST + w * RING_PERIOD;
    return (w_time - CLK_OFFSET) / CLK_PERIOD + 3;
  endfunction

  // CORE RESET
  // Holds rst high for clk edges first to last
  bit reset_armed = 1'b0;
  int reset_first;
  int reset_last;

  always @(negedge clk) begin
    if (reset_armed) rst = clk_count >= reset_first && clk_count <= reset_last;
  end

  task automatic core_reset(int first, int last);
    reset_first = first;
    reset_last = last;
    reset_armed = 1'b1;
  endtask

  // SEQUENCE
  int w;
  int c;
  logic [15:0] high_before;

  initial begin
    for (int k = 0; k < COUNTERS; k++) steer_on[k] = 1'b0;
    for (int p = 0; p < PENDING; p++) pending_on[p] = 1'b0;

    // Power-up: the ring reset ends first, then the core reset
    repeat (6) slot(1'b0, 8'h00, 1'b1);
    idle(1);
    repeat (4) @(negedge clk);
    rst = 1'b0;
    idle(20);

    // A clear of each counter, read 11 ring cycles later
    $display("clears of each counter");
    for (int k = 0; k < COUNTERS; k++) begin
      clear(k);
      idle(10);
      read(k);
      idle(2);
    end

    // A clear whose last byte is taken at a clk edge
    $display("clear with a clk edge at w");
    w = ring_count + 5;
    while ((RING_FIRST + w * RING_PERIOD - CLK_OFFSET) % CLK_PERIOD != 0) w++;
    idle_until(w - 4);
    clear(1);
    idle(10);
    read(1);
    idle(10);
    check(coincident_clears == 1, "one clear had a clk edge at w");

    // Reads from 1 to 9 ring cycles after a clear, a read just before each
    $display("reads around a clear");
    repeat (6) begin
      for (int gap = 0; gap <= 8; gap++) begin
        for (int k = 0; k < COUNTERS; k++) begin
          idle(12);
          read(k);
          clear(k);
          idle(gap);
          read(k);
        end
      end
    end
    idle(20);

    // Writes and packets that clear nothing
    $display("writes that clear nothing");
    clears_done = 0;
    send(2'd1, NODE, 0, 32'h0000_0001);
    for (int register = COUNTERS + 1; register < 8; register++) send(2'd1, NODE, register, $urandom);
    for (int node = 0; node < 8; node++) begin
      if (node != NODE) send(2'd1, node, 1, $urandom);
    end
    send(2'd2, NODE, 1, $urandom);
    send(2'd3, NODE, 1, $urandom);
    for (int bytes = 1; bytes < 5; bytes++) begin
      send(2'd1, NODE, 1, $urandom, bytes);
      idle(1);
      send(2'd0, NODE ^ 1, 1, $urandom);
    end
    for (int register = 0; register < 8; register++) send(2'd0, NODE, register, $urandom);
    idle(20);
    check(clears_done == 0, "no clear from writes to other registers, other nodes or abandoned packets");

    // Clears in consecutive packets
    $display("clears in consecutive packets");
    clears_done = 0;
    clear(0);
    clear(0);
    idle(3);
    clear(0);
    clear(COUNTERS - 1);
    idle(10);
    for (int k = 0; k < COUNTERS; k++) read(k);
    idle(10);
    check(clears_done == 4, "four clears in consecutive packets take effect");

    // A clear at the edge at which the cleared counter and another counter
    // have their carry pending
    $display("clear at a pending carry");
    w = ring_count + 600;
    c = clear_edge(w);
    steer_edge[0] = c - 1;
    steer_edge[1] = c - 1;
    steer_on[0] = 1'b1;
    steer_on[1] = 1'b1;
    idle_until(w - 4);
    clear(0);
    while (clk_count < c) @(negedge clk);
    check(dut.carry_pending[0] === 1'b1 && dut.carry_pending[1] === 1'b1, "both carries pending at the clear edge");
    high_before = dut.count_high[1];
    @(negedge clk);
    check(last_clear_c[0] == c, "clear edge as predicted for the carry case");
    check(dut.count_low[0] === 16'd0 && dut.count_high[0] === 16'd0 && dut.carry_pending[0] === 1'b0,
          "cleared counter and its carry zero after c");
    check(dut.count_high[1] === high_before + 16'd1, "other counter adds its carry at c");
    steer_on[0] = 1'b0;
    steer_on[1] = 1'b0;
    idle(10);
    read(0);
    read(1);
    idle(10);

    // Ring resets
    $display("ring resets");
    if (dut.clear_toggle !== 1'b1) begin
      clear(0);
      idle(5);
    end
    check(dut.clear_toggle === 1'b1, "toggle set before the ring reset");
    clears_done = 0;
    ring_reset(4);
    check(dut.clear_toggle === 1'b0 && dut.clear_target === 2'd0, "ring reset zeroes toggle and target");
    if (HAS_ENABLE) check(dut.enable_ring === 1'b1, "ring reset sets the enable");
    idle(20);
    check(clears_done == 0, "ring reset with the toggle set clears nothing");

    // Reset at the last byte, with the toggle at each value
    for (int parity = 0; parity < 2; parity++) begin
      slot(1'b1, {2'd1, 3'(NODE), 3'd1}, 1'b0);
      repeat (3) slot(1'b1, 8'($urandom), 1'b0);
      slot(1'b1, 8'($urandom), 1'b1);
      ring_reset(3);
      idle(20);
      clear(1);
      idle(10);
    end
    check(clears_done == 2, "a ring reset at the last byte drops the clear");

    // Reset one edge after the last byte, and a packet cut by a reset
    clears_done = 0;
    clear(0);
    ring_reset(4);
    idle(10);
    check(clears_done == 1, "a clear taken one edge before a ring reset takes effect");
    clears_done = 0;
    send(2'd1, NODE, 1, $urandom, 3);
    ring_reset(4);
    idle(10);
    check(clears_done == 0, "a cut clear clears nothing");
    clear(0);
    idle(15);
    for (int k = 0; k < COUNTERS; k++) read(k);
    idle(10);
    check(clears_done == 1, "the clear sent again after the ring reset takes effect");

    // Reads from the first to the fifth edge with ring_rst low, each after a
    // clear that the node takes one edge before the reset
    $display("reads after a ring reset");
    clears_done = 0;
    for (int lead = 0; lead <= 4; lead++) begin
      for (int k = 0; k < COUNTERS; k++) begin
        idle(12);
        clear(k);
        repeat (4) slot(1'b0, 8'($urandom), 1'b1);
        idle(lead);
        read(k);
      end
    end
    idle(10);
    check(clears_done == 5 * COUNTERS, "clears taken one edge before a ring reset take effect");
    check(read_classes[3] == 4 * COUNTERS, "reads up to three edges after the ring reset return 0");

    // Core resets over the clear edge, with the toggle at each value, and
    // one ending just before it
    $display("core resets");
    repeat (2) begin
      w = ring_count + 10;
      c = clear_edge(w);
      core_reset(c - 3, c + 2);
      idle_until(w - 4);
      clear(0);
      idle(10);
    end
    w = ring_count + 10;
    c = clear_edge(w);
    core_reset(c - 5, c - 1);
    idle_until(w - 4);
    clear(1);
    idle(10);
    for (int k = 0; k < COUNTERS; k++) read(k);
    idle(20);

    $display("%0d clears, %0d reads checked (%0d before, %0d either, %0d after the clear, %0d zero after a ring reset)",
             clears_total, reads_checked, read_classes[0], read_classes[1], read_classes[2], read_classes[3]);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule

module adige_hsr_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import hsr_tb_pkg::*;

  // PORTS
  logic                   clk = 1'b0;           // set here, so a random start makes no edge at time 0
  logic                   ring_clk = 1'b0;
  logic                   rst_n;
  logic                   ring_rst_n;
  logic                   stamp_valid;
  logic [STAMP_BITS-1:0]  stamp_data;
  logic                   stamp_ready;
  logic [3:0]             disp_valid;
  logic [4*LANE_BITS-1:0] disp_quad;
  logic [3:0]             credit_return;
  logic                   tile_upd_valid;
  logic [TU_BITS-1:0]     tile_upd_data;
  logic                   ring_in_valid;
  logic [7:0]             ring_in_data;
  logic                   ring_out_valid;
  logic [7:0]             ring_out_data;
  logic                   scan_en;
  logic [11:0]            scan_in;
  logic [11:0]            scan_out;

  adige_hsr dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .stamp_valid    (stamp_valid),
    .stamp_data     (stamp_data),
    .stamp_ready    (stamp_ready),
    .disp_valid     (disp_valid),
    .disp_quad      (disp_quad),
    .credit_return  (credit_return),
    .tile_upd_valid (tile_upd_valid),
    .tile_upd_data  (tile_upd_data),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  Env    env;
  string test;
  int    seed;
  int    first_return;
  real   period_ns;
  int    cycle_limit;

  // DRIVERS
  // Inputs change on the falling edge, and outputs are read there too, so
  // every value seen belongs to the next rising edge.
  always @(negedge clk) begin
    if (env != null) begin
      env.clk_step(stamp_ready, disp_valid, disp_quad, rst_n, stamp_valid, stamp_data, credit_return,
                   tile_upd_valid, tile_upd_data);
      if (env.cycle > cycle_limit) fail($sformatf("watchdog: %0d cycles without finishing %s", env.cycle, test));
      if (errors > 0) stop_failed();
    end
  end

  always @(negedge ring_clk) begin
    if (env != null) begin
      env.ring.step(ring_out_valid, ring_out_data, ring_rst_n, ring_in_valid, ring_in_data);
      if (errors > 0) stop_failed();
    end
  end

  // CLOCK EDGES
  longint clk_rise_ps;
  longint clk_period_ps;
  longint ring_rise_ps;
  longint ring_period_ps;
  int     ring_rises;

  // Inside an expression, $realtime is rounded to whole nanoseconds by the
  // simulator, so it is read into a variable first.
  function automatic longint now_ps();
    realtime now;
    now = $realtime;
    return longint'(now * 1000.0);
  endfunction

  always @(posedge clk) begin
    clk_period_ps = now_ps() - clk_rise_ps;
    clk_rise_ps = now_ps();
  end

  always @(posedge ring_clk) begin
    ring_period_ps = now_ps() - ring_rise_ps;
    ring_rise_ps = now_ps();
    ring_rises++;
  end

  task automatic stop_failed();
    report();
    $display("BENCH FAIL %s at cycle %0d", test, env.cycle);
    $finish;
  endtask

  function automatic void report();
    $display("run %s seed %0d: %0d cycles, %0d advances, %0d quads received, %0d ring bytes checked",
             test, seed, env.cycle, env.model.advances, env.receiver.received, env.ring.bytes_checked);
    $display("depth buffers compared %0d times over %0d pixels", env.oracle.compared, env.oracle.pixels_compared);
    foreach (env.model.events[name]) $display("  %-28s %0d", name, env.model.events[name]);
  endfunction

  // HELPERS
  task automatic cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic settle();
    env.generator.random_on = 0;
    env.update_percent = 0;
    env.stale_percent = 0;
    while (!env.quiet() || env.update_at.size() > 0) begin
      if (env.update_at.size() > 0 && env.earliest_update() <= env.cycle) begin
        fail($sformatf("%s: tile update scheduled for past cycle %0d", test, env.earliest_update()));
      end
      @(posedge clk);
    end
    cycles(8);
  endtask

  task automatic phase(string name);
    $display("%s: %s at cycle %0d", test, name, env.cycle);
  endtask

  task automatic ring_wait();
    while (!env.ring.idle()) @(posedge clk);
    cycles(12);
  endtask

  // Counters are read at quiescence, once the ring snapshots have caught up.
  task automatic read_counters(bit top = 1, bit coarse = 1, bit slices = 1);
    settle();
    repeat (18) @(posedge ring_clk);
    if (top) begin
      env.ring.read(0, 1);
      env.ring.read(0, 2);
    end
    if (coarse) begin
      for (int index = 1; index < 4; index++) env.ring.read(1, index);
    end
    if (slices) begin
      for (int node = 2; node < 6; node++) begin
        for (int index = 1; index < 3; index++) env.ring.read(node, index);
      end
    end
    ring_wait();
  endtask

  task automatic set_enables(bit cull, logic [3:0] kill);
    settle();
    env.ring.write(1, 0, {env.rng.next() & 32'hffff_fffe} | 32'(cull));
    for (int s = 0; s < 4; s++) env.ring.write(2 + s, 0, {env.rng.next() & 32'hffff_fffe} | 32'(kill[s]));
    env.ring.gap(3);
    env.ring.read(1, 0);
    for (int s = 0; s < 4; s++) env.ring.read(2 + s, 0);
    ring_wait();
  endtask

  task automatic core_reset(int edges);
    env.reset_left = edges;
    cycles(edges + 2);
  endtask

  function automatic StampRecord stamp(int x, int y, stamp_kind_e kind, logic [23:0] depth,
                                       logic [3:0] coverage = 4'hf);
    return env.generator.stamp(x, y, kind, depth, coverage);
  endfunction

  function automatic tile_update_t tile_update(int tile_x, int tile_y, logic [23:0] zfar, logic [5:0] epoch);
    tile_update_t update;
    update.tile_x = 8'(tile_x);
    update.tile_y = 8'(tile_y);
    update.zfar = zfar;
    update.epoch = epoch;
    return update;
  endfunction

  function automatic tile_update_t truthful(int tile_x, int tile_y);
    return tile_update(tile_x, tile_y, env.oracle.dispatched.tile_zfar(tile_x, tile_y), env.oracle.epoch);
  endfunction

  function automatic void fill_tile(int tile_x, int tile_y, logic [23:0] depth, stamp_kind_e kind = KIND_KILLER);
    for (int row = 0; row < 4; row++) begin
      for (int column = 0; column < 4; column++) begin
        env.generator.push(stamp(tile_x * 4 + column, tile_y * 4 + row, kind, depth));
      end
    end
  endfunction

  // Quads 0 and 2 reach exactly zfar and must pass, quads 1 and 3 reach zfar + 1
  // and must be culled, so a wrong zfar bit in either direction flips one of
  // them. A killer with the same scoreboard index and another tag goes first,
  // because the fill's own entry would otherwise drop quads 1 and 3 anyway.
  function automatic void zfar_probe(int tile_x, int tile_y, logic [23:0] zfar);
    StampRecord record;
    env.generator.push(stamp((tile_x * 4 + 1) ^ 'h81, tile_y * 4 + 2, KIND_KILLER, 24'h60_0000));
    record = stamp(tile_x * 4 + 1, tile_y * 4 + 2, KIND_KILLER, zfar + 24'd1);
    record.stamp.quad[0].depth = {4{zfar}};
    record.stamp.quad[2].depth[1] = zfar;
    record.stamp.quad[3].depth[2] = zfar + 24'd9;
    env.generator.push(record);
  endfunction

  function automatic void mix(int killer, int blend, int discard, int nowrite, int untested, int zfail,
                              int poison, int clear);
    env.generator.weight[KIND_KILLER] = killer;
    env.generator.weight[KIND_BLEND] = blend;
    env.generator.weight[KIND_DISCARD] = discard;
    env.generator.weight[KIND_NOWRITE] = nowrite;
    env.generator.weight[KIND_UNTESTED] = untested;
    env.generator.weight[KIND_ZFAIL] = zfail;
    env.generator.weight[KIND_POISON] = poison;
    env.generator.weight[KIND_CLEAR] = clear;
  endfunction

  function automatic void region(int x, int y, int width, int height);
    env.generator.region_x = x;
    env.generator.region_y = y;
    env.generator.region_width = width;
    env.generator.region_height = height;
  endfunction

  task automatic wait_items();
    while (env.generator.items.size() > 0 || env.offer != null) @(posedge clk);
  endtask

  // Compares what the receiver took, without the model.
  function automatic void expect_received(StampRecord record, logic [3:0] coverage, string what);
    logic [31:0] handle;
    logic [3:0]  got;
    for (int q = 0; q < 4; q++) begin
      handle = record.stamp.quad[q].handle;
      got = env.receiver.coverage_of.exists(handle) ? env.receiver.coverage_of[handle] : 4'b0000;
      if (got != coverage) begin
        fail($sformatf("%s: quad %0d of the stamp at (%0d,%0d) arrived with coverage %b, expected %b", what, q,
                       record.stamp.x, record.stamp.y, got, coverage));
      end
    end
  endfunction

  function automatic void require(string name, int minimum);
    if (env.model.seen(name) < minimum) begin
      fail($sformatf("%s: %0d '%s' events, the run needs at least %0d", test, env.model.seen(name), name, minimum));
    end
  endfunction

  // MODEL TRACES
  // Depths 0, 1 and 2 of the protocol model traces
  localparam logic [23:0] DEPTH0 = 24'h10_0000;
  localparam logic [23:0] DEPTH1 = 24'h20_0000;
  localparam logic [23:0] DEPTH2 = 24'h30_0000;

  // Only quad 0 (slice 0, lane 0) has coverage, and late depth uses LESS.
  function automatic StampRecord trace_stamp(int x, int y, stamp_kind_e kind, logic [23:0] depth,
                                             logic [3:0] coverage);
    StampRecord record;
    record = stamp(x, y, kind, depth, coverage);
    record.less_equal = 0;
    for (int q = 1; q < 4; q++) record.stamp.quad[q].coverage = '0;
    return record;
  endfunction

  function automatic void expect_fresh_entry(StampRecord record, string what);
    logic [6:0] index;
    index = entry_index(record.stamp.x, record.stamp.y);
    if (env.model.sb_valid[0][index]) begin
      fail($sformatf("%s: entry %0d of slice 0 is in use before the trace", what, index));
    end
  endfunction

  // Stamp k goes in at advance at[k] of the trace, with bubbles between.
  task automatic drive_trace(string name, StampRecord rows [$], int at [$]);
    settle();
    expect_fresh_entry(rows[0], name);
    for (int k = 0; k < rows.size(); k++) begin
      if (k > 0) env.generator.bubbles(at[k] - at[k-1] - 1);
      env.generator.push(rows[k]);
    end
    wait_items();
    settle();
    for (int k = 1; k < rows.size(); k++) begin
      if (rows[k].accepted - rows[0].accepted != at[k]) begin
        fail($sformatf("%s: stamp %0d went in at advance %0d of the trace, not %0d", name, k,
                       rows[k].accepted - rows[0].accepted, at[k]));
      end
    end
  endtask

  function automatic void expect_quad0(StampRecord record, logic [3:0] coverage, string what);
    logic [31:0] handle;
    logic [3:0]  got;
    for (int q = 0; q < 4; q++) begin
      handle = record.stamp.quad[q].handle;
      got = env.receiver.coverage_of.exists(handle) ? env.receiver.coverage_of[handle] : 4'b0000;
      if (got != (q == 0 ? coverage : 4'b0000)) begin
        fail($sformatf("%s: quad %0d of the stamp at advance %0d arrived with coverage %b, expected %b", what, q,
                       record.accepted, got, q == 0 ? coverage : 4'b0000));
      end
    end
  endfunction

  function automatic void expect_events(string what, string name, int baseline, int count);
    if (env.model.seen(name) - baseline != count) begin
      fail($sformatf("%s: %0d '%s' events, expected %0d", what, env.model.seen(name) - baseline, name, count));
    end
  endfunction

  // Holds lane l until its counter runs out, so a credit that was lost or
  // given back twice shows up as a stamp_ready mismatch.
  task automatic audit_credit(int l, string what);
    StampRecord record;
    int         start;
    settle();
    env.receiver.lane[l].hold_until = 1 << 30;
    for (int k = 0; k < env.receiver.capacity + 2; k++) begin
      record = stamp(800 + k % 64, 900 + k / 64, KIND_UNTESTED, 24'h50_0000);
      for (int q = 0; q < 4; q++) begin
        if (q != l) record.stamp.quad[q].coverage = '0;
      end
      env.generator.push(record);
    end
    start = env.cycle;
    while (env.model.credit[l] != 0 || env.receiver.occupancy(l) != env.receiver.capacity) begin
      if (env.cycle > start + 800) begin
        fail($sformatf("%s: lane %0d never ran out of credit", what, l));
        break;
      end
      @(posedge clk);
    end
    cycles(20);
    env.receiver.lane[l].hold_until = env.cycle;
    settle();
  endtask

  // Holds every lane and offers more quads than the receiver can take. The
  // block must stop with every buffer of every lane in use, which counts its
  // credits from the ports alone.
  task automatic audit_all_credits(string what);
    int idle;
    int start;
    settle();
    for (int l = 0; l < 4; l++) env.receiver.lane[l].hold_until = 1 << 30;
    for (int k = 0; k < env.receiver.capacity + 2; k++) begin
      env.generator.push(stamp(800 + k % 64, 900 + k / 64, KIND_UNTESTED, 24'h50_0000));
    end
    idle = 0;
    start = env.cycle;
    while (idle < 40) begin
      if (env.cycle > start + 1200) begin
        fail($sformatf("%s: the block never stopped with every lane held", what));
        break;
      end
      @(posedge clk);
      idle = stamp_ready ? 0 : idle + 1;
    end
    for (int l = 0; l < 4; l++) begin
      if (env.receiver.occupancy(l) != env.receiver.capacity) begin
        fail($sformatf("%s: lane %0d stopped with %0d of %0d buffers in use", what, l, env.receiver.occupancy(l),
                       env.receiver.capacity));
      end
    end
    if (errors == 0) $display("%s: every lane stopped with all %0d buffers in use", test, env.receiver.capacity);
    for (int l = 0; l < 4; l++) env.receiver.lane[l].hold_until = env.cycle;
    settle();
  endtask

  // WORKLOAD
  // Scan-order layers over 8 x 4 tiles with sprites on top, one clear, and
  // late-depth tile updates, which pass once the reset guard has run out.
  task automatic test_workload();
    StampRecord clear_stamp;
    region(64, 32, 32, 16);
    mix(760, 60, 50, 40, 50, 20, 0, 0);
    env.generator.scan_percent = 60;
    env.generator.full_percent = 85;
    env.generator.depth_low = 24'h08_0000;
    env.generator.depth_high = 24'he0_0000;
    env.generator.depth_spread = 24'h00_8000;
    env.generator.quad_blend_percent = 3;
    env.generator.quad_discard_percent = 3;
    env.generator.offer_percent = 100;
    env.receiver.delay_high = 4;
    env.update_percent = 12;
    env.generator.random_on = 1;
    env.window_start = env.cycle + 150;
    cycles(1300);
    clear_stamp = stamp(64, 32, KIND_CLEAR, 24'h70_0000);
    env.generator.push(clear_stamp);
    cycles(2300);
    env.window_end = env.cycle;
    env.generator.random_on = 0;
    settle();
    $display("FIGURE stamp_rate_pct %0.1f", 100.0 * env.window_accepted / (env.window_end - env.window_start));
    $display("FIGURE latency_cycles %0d", env.latency_max);
    require("cull", 20);
    require("kill", 20);
    require("loss", 20);
    require("update_written", 20);
  endtask

  // BACKPRESSURE
  task automatic test_backpressure();
    region(20, 20, 16, 12);
    env.generator.hot_x = '{21, 22, 30, 30};
    env.generator.hot_y = '{21, 21, 25, 26};
    env.generator.hot_percent = 15;
    mix(550, 80, 60, 60, 80, 50, 2, 8);
    env.generator.offer_percent = 70;
    env.generator.quad_blend_percent = 5;
    env.generator.quad_discard_percent = 5;
    env.receiver.delay_high = 12;
    env.receiver.long_percent = 8;
    env.receiver.long_high = 60;
    env.update_percent = 10;
    env.stale_percent = 2;
    env.generator.random_on = 1;
    cycles(3000);
    settle();
    require("stall", 300);
    require("kill", 5);
  endtask

  // DEPTH STATE (DR-1)
  task automatic depth_cases(int x, int y, logic [3:0] coverage);
    // poisoning stamp between an older killer and a newer one
    env.generator.push(stamp(x, y, KIND_KILLER, 24'h40_0000, coverage));
    env.generator.filler(3);
    env.generator.push(stamp(x, y, KIND_POISON, 24'h80_0000, 4'hf));
    env.generator.filler(2);
    env.generator.push(stamp(x, y, KIND_KILLER, 24'h60_0000, coverage));
    env.generator.push(stamp(x, y, KIND_KILLER, 24'h50_0000, 4'hf));
    env.generator.filler(4);

    // a tested quad without depth writes records nothing
    env.generator.push(stamp(x + 1, y, KIND_KILLER, 24'h50_0000, 4'hf));
    env.generator.filler(1);
    env.generator.push(stamp(x + 1, y, KIND_NOWRITE, 24'h20_0000, coverage));
    env.generator.push(stamp(x + 1, y, KIND_KILLER, 24'h30_0000, coverage));
    env.generator.filler(4);

    // zfail effects are never culled or killed, and a killer after them
    // kills nothing older than the zfail quads
    env.generator.push(stamp(x + 2, y, KIND_ZFAIL, 24'h30_0000, 4'hf));
    env.generator.filler(2);
    env.generator.push(stamp(x + 2, y, KIND_KILLER, 24'h50_0000, coverage));
    env.generator.push(stamp(x + 2, y, KIND_KILLER, 24'h20_0000, 4'hf));
    env.generator.push(stamp(x + 3, y, KIND_KILLER, 24'h20_0000, 4'hf));
    env.generator.filler(2);
    env.generator.push(stamp(x + 3, y, KIND_ZFAIL, 24'h60_0000, coverage));
    env.generator.push(stamp(x + 3, y, KIND_ZFAIL, 24'h10_0000, coverage));

    // untested quads behind a recorded killer keep their pixels
    env.generator.push(stamp(x + 4, y, KIND_KILLER, 24'h20_0000, 4'hf));
    env.generator.push(stamp(x + 4, y, KIND_UNTESTED, 24'h70_0000, coverage));
    env.generator.push(stamp(x + 4, y, KIND_BLEND, 24'h10_0000, coverage));
    env.generator.push(stamp(x + 4, y, KIND_DISCARD, 24'h18_0000, coverage));
    env.generator.filler(6);
  endtask

  // RELEASES (DR-12)
  // An older killer O keeps the pixels that a blended quad with depth writes,
  // or a stencil quad failing against O, covers before a nearer killer N.
  task automatic release_cases(int x, int y, logic [3:0] coverage, int gap, ref StampRecord older [$],
                               ref logic [3:0] kept [$]);
    StampRecord owner;
    StampRecord middle;

    owner = stamp(x, y, KIND_KILLER, 24'h50_0000);
    env.generator.push(owner);
    env.generator.filler(gap);
    env.generator.push(stamp(x, y, KIND_BLEND, 24'h20_0000, coverage));
    env.generator.filler(gap / 2);
    env.generator.push(stamp(x, y, KIND_KILLER, 24'h30_0000));
    older.push_back(owner);
    kept.push_back(coverage);

    owner = stamp(x + 1, y, KIND_KILLER, 24'h40_0000);
    env.generator.push(owner);
    env.generator.filler(gap / 2);
    middle = stamp(x + 1, y, KIND_ZFAIL, 24'h60_0000, coverage);
    env.generator.push(middle);
    env.generator.filler(gap);
    env.generator.push(stamp(x + 1, y, KIND_KILLER, 24'h20_0000));
    older.push_back(owner);
    kept.push_back(coverage);
    older.push_back(middle);
    kept.push_back(coverage);
  endtask

  // Releases with the kill enable clear. The receiver returns credits late,
  // so advances are slow enough for a ring write to set the kill enable
  // between the middle quads and N, well inside the window.
  task automatic release_without_kill_enable(ref StampRecord older [$], ref logic [3:0] kept [$]);
    StampRecord owner [2];
    StampRecord middle [2];
    int         distance;

    set_enables(1, 4'b0000);
    env.receiver.delay_low = 90;
    env.receiver.delay_high = 90;
    for (int k = 0; k < 170; k++) begin
      env.generator.push(stamp(800 + k % 64, 900 + k / 64, KIND_UNTESTED, 24'h50_0000));
    end
    owner[0] = stamp(150, 50, KIND_KILLER, 24'h50_0000);
    middle[0] = stamp(150, 50, KIND_BLEND, 24'h20_0000, 4'b0111);
    owner[1] = stamp(151, 50, KIND_KILLER, 24'h40_0000);
    middle[1] = stamp(151, 50, KIND_ZFAIL, 24'h60_0000, 4'b1010);
    for (int k = 0; k < 2; k++) begin
      env.generator.push(owner[k]);
      env.generator.push(middle[k]);
      older.push_back(owner[k]);
      kept.push_back(middle[k].stamp.quad[0].coverage);
    end
    wait_items();
    while (env.model.advances < middle[1].accepted + 12) @(posedge clk);
    for (int s = 0; s < 4; s++) env.ring.write(2 + s, 0, 32'h0000_0001);
    ring_wait();
    cycles(8);
    distance = env.model.advances - owner[0].accepted;
    $display("%s: kill enable set %0d advances after the older killer", test, distance);
    if (distance > WINDOW - 20) fail($sformatf("%s: kill enable set too late (%0d advances)", test, distance));
    env.generator.push(stamp(150, 50, KIND_KILLER, 24'h30_0000));
    env.generator.push(stamp(151, 50, KIND_KILLER, 24'h20_0000));
    wait_items();
    env.receiver.delay_low = 0;
    env.receiver.delay_high = 0;
    settle();
  endtask

  // A kill through a nearer blended depth write, and a kill across a failing
  // zfail-effects quad, each with the killer 2 advances younger (a slot kill)
  // and 127 advances younger (the exit path, as in the three-slot model).
  task automatic release_traces();
    StampRecord rows [$];
    int         baseline;
    int         last [2] = '{2, 127};

    for (int v = 0; v < 2; v++) begin
      baseline = env.model.seen("kill_after_release");
      rows = '{trace_stamp(v, 0, KIND_KILLER, DEPTH1, 4'b0001), trace_stamp(v, 0, KIND_BLEND, DEPTH0, 4'b0001),
               trace_stamp(v, 0, KIND_KILLER, DEPTH0, 4'b0001)};
      drive_trace("blended depth write trace", rows, '{0, 1, last[v]});
      foreach (rows[k]) expect_quad0(rows[k], 4'b0001, "blended depth write trace");
      expect_events("blended depth write trace", "kill_after_release", baseline, 1);

      // The slot-kill variant uses the flags of the trace table, the exit
      // variant those of the model's ZFAIL class.
      baseline = env.model.seen("kill_after_release");
      rows = '{trace_stamp(2 + v, 0, KIND_KILLER, DEPTH1, 4'b0001), trace_stamp(2 + v, 0, KIND_ZFAIL, DEPTH2, 4'b0001),
               trace_stamp(2 + v, 0, KIND_KILLER, DEPTH0, 4'b0001)};
      rows[1].stamp.zwrite = v;
      rows[1].stamp.quad[0].blend = v;
      drive_trace("zfail-effects trace", rows, '{0, 1, last[v]});
      foreach (rows[k]) expect_quad0(rows[k], 4'b0001, "zfail-effects trace");
      expect_events("zfail-effects trace", "kill_after_release", baseline, 1);
    end
  endtask

  // RELEASE SPACING (DR-12)
  // One stamp position with background G (200), killer O (100), a releasing
  // stamp B and a nearer killer N (70), with one to four advances from O to B
  // and from B to N. B blends with depth writes (50), or has zfail effects
  // behind O (150), or blends in quads 0 and 3 and is opaque in quads 1 and 2
  // while N blends in quad 1.
  typedef enum int {MIDDLE_BLEND, MIDDLE_ZFAIL, MIDDLE_MIXED} middle_e;

  StampRecord spacing_rows [$];
  logic [3:0][3:0] spacing_kept [$];

  function automatic void release_spacing(int x, int y, middle_e middle, int to_middle, int to_killer);
    StampRecord background;
    StampRecord owner;
    StampRecord between;
    StampRecord killer;
    stencil_t   counting;
    logic [3:0] releasing;
    logic [3:0][3:0] kept;

    background = stamp(x, y, KIND_KILLER, 24'd200);
    owner = stamp(x, y, KIND_KILLER, 24'd100);
    killer = stamp(x, y, KIND_KILLER, 24'd70);
    case (middle)
      MIDDLE_BLEND: between = stamp(x, y, KIND_BLEND, 24'd50);
      MIDDLE_ZFAIL: begin
        between = stamp(x, y, KIND_ZFAIL, 24'd150);
        between.stamp.zwrite = 0;
        counting = '0;
        counting.zfail_op = INCREMENT;
        env.generator.set_stencil(between, counting);
      end
      default: begin
        between = stamp(x, y, KIND_KILLER, 24'd50);
        between.stamp.quad[0].blend = 1;
        between.stamp.quad[3].blend = 1;
        killer.stamp.quad[1].blend = 1;
      end
    endcase
    releasing = middle == MIDDLE_MIXED ? 4'b1001 : 4'b1111;
    for (int q = 0; q < 4; q++) kept[q] = releasing[q] ? 4'hf : 4'h0;

    env.generator.push(background);
    env.generator.bubbles(3);
    env.generator.push(owner);
    env.generator.bubbles(to_middle - 1);
    env.generator.push(between);
    env.generator.bubbles(to_killer - 1);
    env.generator.push(killer);
    env.generator.bubbles(2);

    spacing_rows.push_back(background);
    spacing_kept.push_back('0);
    spacing_rows.push_back(owner);
    spacing_kept.push_back(kept);
    spacing_rows.push_back(between);
    spacing_kept.push_back({4{4'hf}});
    spacing_rows.push_back(killer);
    spacing_kept.push_back(kept);
  endfunction

  function automatic void expect_quads(StampRecord record, logic [3:0][3:0] coverage, string what);
    logic [31:0] handle;
    logic [3:0]  got;
    for (int q = 0; q < 4; q++) begin
      handle = record.stamp.quad[q].handle;
      got = env.receiver.coverage_of.exists(handle) ? env.receiver.coverage_of[handle] : 4'b0000;
      if (got != coverage[q]) begin
        fail($sformatf("%s: quad %0d of the stamp at (%0d,%0d), advance %0d, arrived with coverage %b, expected %b", what,
                       q, record.stamp.x, record.stamp.y, record.accepted, got, coverage[q]));
      end
    end
  endfunction

  // Every spacing for the three kinds of B, once at full rate and once with
  // credit stalls between the stamps. Each blocked kill is one pixel of O
  // that N would have removed.
  task automatic release_spacing_grid(int y, string what);
    int baseline;
    int stalls;
    int stalled_rows;
    int x;

    settle();
    spacing_rows.delete();
    spacing_kept.delete();
    baseline = env.model.seen("kill_after_release");
    stalls = env.model.seen("stall");
    x = 160;
    for (int middle = 0; middle < 3; middle++) begin
      for (int to_middle = 1; to_middle <= 4; to_middle++) begin
        for (int to_killer = 1; to_killer <= 4; to_killer++) begin
          release_spacing(x, y, middle_e'(middle), to_middle, to_killer);
          x++;
        end
      end
    end
    wait_items();
    settle();

    for (int k = 0; k < spacing_rows.size(); k += 4) begin
      if (spacing_rows[k + 2].accepted - spacing_rows[k + 1].accepted != 1 + (k / 16) % 4
          || spacing_rows[k + 3].accepted - spacing_rows[k + 2].accepted != 1 + (k / 4) % 4) begin
        fail($sformatf("%s: O, B and N at (%0d,%0d) went in at advances %0d, %0d and %0d", what,
                       spacing_rows[k].stamp.x, y, spacing_rows[k + 1].accepted, spacing_rows[k + 2].accepted,
                       spacing_rows[k + 3].accepted));
      end
    end
    foreach (spacing_rows[k]) expect_quads(spacing_rows[k], spacing_kept[k], what);
    expect_events(what, "kill_after_release", baseline, 16 * (16 + 16 + 8));

    // positions with a stall between O and N
    stalled_rows = 0;
    for (int k = 0; k < spacing_rows.size(); k += 4) begin
      if (spacing_rows[k + 3].accept_cycle - spacing_rows[k + 1].accept_cycle
          != spacing_rows[k + 3].accepted - spacing_rows[k + 1].accepted) begin
        stalled_rows++;
      end
    end
    stalls = env.model.seen("stall") - stalls;
    $display("%s: %0d stall cycles, %0d of %0d positions stalled between O and N", what, stalls, stalled_rows,
             spacing_rows.size() / 4);
    if (env.receiver.delay_low > 0 && stalled_rows < 16) fail($sformatf("%s: too few stalls between O and N", what));
  endtask

  // STENCIL STATE (DR-14)
  // A stamp with a stencil write on depth pass, or with a stencil test, has
  // zfail_effects set. It is never killed, and never kills or records depth.
  task automatic stencil_cases(int x, int y, int gap);
    StampRecord rows [$];
    stencil_t   written;
    stencil_t   tested;
    StampRecord record;

    written = '0;
    written.reference_value = 8'd1;
    written.pass_op = REPLACE;
    tested = '0;
    tested.test = 1;
    tested.reference_value = 8'd0;

    // O writes stencil on pass, then a nearer killer N
    rows.push_back(stamp(x, y, KIND_KILLER, 24'd200));
    record = stamp(x, y, KIND_KILLER, 24'd100);
    env.generator.set_stencil(record, written);
    rows.push_back(record);
    rows.push_back(stamp(x, y, KIND_KILLER, 24'd50));

    // killer O, then S nearer with a failing stencil test, then K between them
    rows.push_back(stamp(x + 1, y, KIND_KILLER, 24'd100));
    record = stamp(x + 1, y, KIND_KILLER, 24'd50);
    env.generator.set_stencil(record, tested);
    rows.push_back(record);
    rows.push_back(stamp(x + 1, y, KIND_KILLER, 24'd70));

    settle();
    for (int k = 0; k < rows.size(); k++) begin
      if (k % 3 == 0) env.generator.bubbles(3);
      else env.generator.bubbles(gap - 1);
      env.generator.push(rows[k]);
    end
    wait_items();
    settle();
    for (int k = 0; k < rows.size(); k++) begin
      if (rows[k].stamp.zfail_effects != (k % 3 == 1)) fail("stencil cases: zfail_effects set wrongly");
    end
    expect_received(rows[0], 4'hf, "stencil write on pass, background");
    expect_received(rows[1], 4'hf, "stencil write on pass, O");
    expect_received(rows[2], 4'hf, "stencil write on pass, N");
    expect_received(rows[3], 4'hf, "failing stencil test, O");
    expect_received(rows[4], 4'hf, "failing stencil test, S");
    expect_received(rows[5], 4'hf, "failing stencil test, K");
  endtask

  task automatic test_depth_state();
    StampRecord older [$];
    logic [3:0] kept [$];

    release_traces();
    release_spacing_grid(70, "release spacing");
    env.receiver.delay_low = 60;
    env.receiver.delay_high = 160;
    release_spacing_grid(71, "release spacing with stalls");
    env.receiver.delay_low = 0;
    env.receiver.delay_high = 0;
    for (int gap = 1; gap <= 4; gap++) stencil_cases(220 + 2 * gap, 70, gap);

    depth_cases(100, 50, 4'hf);
    depth_cases(110, 50, 4'b0110);
    depth_cases(120, 50, 4'b1001);
    depth_cases(130, 50, 4'b0001);
    release_cases(105, 50, 4'hf, 0, older, kept);
    release_cases(115, 50, 4'b0110, 2, older, kept);
    release_cases(125, 50, 4'b1001, 5, older, kept);
    release_cases(135, 50, 4'b0001, 1, older, kept);
    settle();
    release_without_kill_enable(older, kept);
    for (int k = 0; k < older.size(); k++) expect_received(older[k], kept[k], "depth_state release");
    require("release", 30);
    require("kill_after_release", 20);

    // random stamps over the same positions
    region(100, 50, 3, 2);
    env.generator.hot_x = '{100, 101, 110, 111};
    env.generator.hot_y = '{50, 50, 50, 50};
    env.generator.hot_percent = 50;
    mix(40, 10, 10, 10, 10, 10, 5, 0);
    env.generator.depth_low = 24'h10_0000;
    env.generator.depth_high = 24'h90_0000;
    env.generator.full_percent = 50;
    env.generator.random_on = 1;
    cycles(700);
    settle();
    require("sb_invalidate", 20);
    require("loss", 10);
    require("kill", 10);
  endtask

  // CLEARS IN FLIGHT (DR-9)
  // The kill of advance 1 is applied after the clear at advance 3 has
  // invalidated the scoreboard and dropped the write of advance 1.
  task automatic clear_trace();
    StampRecord rows [$];
    int         baseline;
    baseline = env.model.seen("kill");
    rows = '{trace_stamp(0, 0, KIND_KILLER, DEPTH1, 4'b0001), trace_stamp(0, 0, KIND_KILLER, DEPTH0, 4'b0001),
             trace_stamp(0, 0, KIND_CLEAR, DEPTH0, 4'b0000)};
    drive_trace("kill behind a clear trace", rows, '{0, 1, 3});
    expect_quad0(rows[0], 4'b0000, "kill behind a clear trace");
    expect_quad0(rows[1], 4'b0001, "kill behind a clear trace");
    expect_events("kill behind a clear trace", "kill", baseline, 1);
  endtask

  task automatic test_clear_in_flight();
    int gaps [5] = '{0, 1, 2, 3, 5};
    int x;
    StampRecord middle;

    clear_trace();
    for (int kind = 0; kind < 2; kind++) begin
      for (int g = 0; g < 5; g++) begin
        for (int here = 0; here < 2; here++) begin
          x = 200 + kind * 40 + g * 4 + here * 2;
          env.generator.push(stamp(x, 60, KIND_KILLER, 24'h30_0000));
          env.generator.push(stamp(x, 60, KIND_KILLER, 24'h20_0000, 4'b1011));
          env.generator.bubbles(gaps[g]);
          middle = stamp(here != 0 ? x : x + 1, here != 0 ? 60 : 61, kind != 0 ? KIND_POISON : KIND_CLEAR,
                         24'h60_0000);
          if (kind == 0 && g % 2 == 1) begin
            middle.stamp.ztest = 0;
            middle.stamp.zwrite = 0;
          end
          env.generator.push(middle);
          env.generator.bubbles(gaps[(g + here) % 3]);
          env.generator.push(stamp(x, 60, KIND_KILLER, 24'h50_0000, 4'b0111));
          env.generator.push(stamp(x, 60, KIND_KILLER, 24'h10_0000));
          env.generator.filler(3);
        end
      end
    end
    // back to back at one position
    for (int k = 0; k < 4; k++) begin
      env.generator.push(stamp(260, 70, KIND_KILLER, 24'h30_0000 - 24'(k) * 24'h1000));
      env.generator.push(stamp(260, 70, k % 2 != 0 ? KIND_POISON : KIND_CLEAR, 24'h70_0000));
      env.generator.push(stamp(260, 70, KIND_KILLER, 24'h40_0000));
      env.generator.push(stamp(260, 70, k % 2 != 0 ? KIND_CLEAR : KIND_POISON, 24'h70_0000, 4'b0101));
      env.generator.push(stamp(260, 70, KIND_KILLER, 24'h38_0000));
    end
    wait_items();
    region(200, 60, 4, 2);
    env.generator.hot_x = '{200, 201};
    env.generator.hot_y = '{60, 60};
    env.generator.hot_percent = 40;
    mix(60, 5, 5, 5, 5, 5, 4, 3);
    env.generator.random_on = 1;
    cycles(600);
    settle();
    require("sb_invalidate", 100);
    require("kill", 20);
  endtask

  // POISONING STAMP ON A VALID TILE (DR-13)
  // Tile (24,2) holds zfar 100 and P writes 200 on its first stamp. A stamp at
  // 150 there is culled before P and visible after it, so an update that
  // misses P's depth and is written after P's read edge shows as a hole.
  localparam int TILE_X = 24;
  localparam int TILE_Y = 2;

  task automatic valid_tile_at_100();
    StampRecord probe;
    fill_tile(TILE_X, TILE_Y, 24'd100);
    wait_items();
    cycles(160);
    env.update_at[env.cycle + 2] = truthful(TILE_X, TILE_Y);
    cycles(6);
    probe = stamp(TILE_X * 4 + 1, TILE_Y * 4 + 1, KIND_KILLER, 24'd150);
    env.generator.push(probe);
    wait_items();
    settle();
    expect_received(probe, 4'h0, "tile at zfar 100");
  endtask

  // Lane 0 is held from a block of lane 0 quads onward. The block reaches the
  // lane register about 50 advances after P, so P waits in the window through
  // a stall of GUARD_LOAD + 100 cycles. Updates at zfar 100 arrive 2,060
  // cycles after P, R_MAX + 12 cycles into the stall, and GUARD_LOAD + 60
  // cycles into it, which is after a guard that counted cycles would end.
  task automatic held_poison_case();
    StampRecord poison;
    StampRecord probe;
    int         guarded;
    int         last;
    int         stall_start;
    int         stalled_at;

    valid_tile_at_100();
    guarded = env.model.seen("update_guarded");
    env.receiver.lane[0].hold_until = 1 << 30;
    for (int k = 0; k < 20; k++) env.generator.push(stamp(330 + k % 16, 310 + k / 16, KIND_UNTESTED, 24'h50_0000));
    env.generator.bubbles(84);
    poison = stamp(TILE_X * 4, TILE_Y * 4, KIND_POISON, 24'd200);
    env.generator.push(poison);
    wait_items();

    last = env.model.advances;
    @(posedge clk);
    while (env.model.advances != last) begin
      last = env.model.advances;
      @(posedge clk);
    end
    stall_start = env.cycle;
    stalled_at = env.model.advances - poison.accepted;
    phase($sformatf("stall from %0d advances after the poisoning stamp", stalled_at));
    if (stalled_at < 30 || stalled_at > 80) fail("tile_updates: the stall does not hold P in the window");
    env.update_at[poison.accept_cycle + 2060] = tile_update(TILE_X, TILE_Y, 24'd100, env.oracle.epoch);
    env.update_at[stall_start + R_MAX + 12] = tile_update(TILE_X, TILE_Y, 24'd100, env.oracle.epoch);
    env.update_at[stall_start + GUARD_LOAD + 60] = tile_update(TILE_X, TILE_Y, 24'd100, env.oracle.epoch);

    while (env.cycle < stall_start + GUARD_LOAD + 100) @(posedge clk);
    if (env.model.advances != last) fail("tile_updates: the pipeline moved during the stall");
    if (env.model.guard == 0) fail("tile_updates: the guard ran out during the stall");
    expect_events("held poisoning stamp", "update_guarded", guarded, 3);
    env.receiver.lane[0].hold_until = env.cycle;
    probe = stamp(TILE_X * 4, TILE_Y * 4, KIND_KILLER, 24'd150);
    env.generator.push(probe);
    wait_items();
    settle();
    expect_received(probe, 4'hf, "held poisoning stamp, stamp after the stall");
  endtask

  // GUARD BOUNDARY (DR-16)
  // Without stalls P's quads are dispatched 138 cycles after it is accepted,
  // and an update that misses their depth can arrive R_MAX cycles later.
  task automatic test_guard_boundary();
    StampRecord poison;
    StampRecord probe;
    int         late;

    while (env.model.guard > 0) @(posedge clk);
    valid_tile_at_100();
    poison = stamp(TILE_X * 4, TILE_Y * 4, KIND_POISON, 24'd200);
    env.generator.push(poison);
    wait_items();
    late = poison.accept_cycle + LATENCY - 1 + R_MAX;
    env.update_at[late] = tile_update(TILE_X, TILE_Y, 24'd100, env.oracle.epoch);
    while (env.cycle < late + 1) @(posedge clk);
    if (env.model.advances - poison.accepted != env.cycle - poison.accept_cycle) begin
      fail("guard_boundary: the pipeline stalled");
    end
    probe = stamp(TILE_X * 4, TILE_Y * 4, KIND_KILLER, 24'd150);
    env.generator.push(probe);
    wait_items();
    settle();
    expect_received(probe, 4'hf, "guard boundary, stamp after an update R_MAX cycles after dispatch");
  endtask

  // TILE UPDATES (DR-8, DR-13)
  task automatic test_tile_updates();
    StampRecord probe;
    StampRecord marker;
    int         guard_end;
    logic [5:0] epoch;

    // fills during the reset guard, updates dropped
    for (int t = 0; t < 8; t++) fill_tile(10 + t, 2, 24'h30_0000);
    fill_tile(10, 3, 24'h30_0000);
    fill_tile(14, 3, 24'h30_0000);
    wait_items();
    cycles(160);
    for (int t = 0; t < 8; t++) env.update_at[env.cycle + 4 + t] = truthful(10 + t, 2);
    cycles(20);
    for (int t = 0; t < 8; t++) env.generator.push(stamp((10 + t) * 4 + 1, 9, KIND_KILLER, 24'h80_0000));

    // light traffic elsewhere until the guard has run out
    phase("traffic until the reset guard ends");
    region(40, 24, 16, 16);
    mix(60, 8, 6, 6, 10, 4, 0, 0);
    env.generator.offer_percent = 60;
    env.generator.random_on = 1;
    while (env.model.guard > 120) @(posedge clk);
    env.generator.random_on = 0;
    wait_items();

    // the last dropped and the first written update, with an advance every cycle
    phase("guard boundary");
    guard_end = env.cycle + env.model.guard;
    env.update_at[guard_end - 2] = truthful(10, 2);
    env.update_at[guard_end - 1] = truthful(11, 2);
    while (env.cycle < guard_end + 4) @(posedge clk);
    env.generator.push(stamp(40, 8, KIND_KILLER, 24'h80_0000));
    env.generator.push(stamp(44, 8, KIND_KILLER, 24'h80_0000));
    env.generator.push(stamp(44, 9, KIND_KILLER, 24'h30_0000));
    env.generator.push(stamp(45, 9, KIND_KILLER, 24'h28_0000, 4'b0001));
    wait_items();
    cycles(4);

    // write one edge before, at and after the read edge of a stamp behind
    phase("read edge cases");
    epoch = env.oracle.epoch;
    env.generator.bubbles(1);
    env.generator.attach(env.generator.items[env.generator.items.size() - 1], 0, truthful(12, 2));
    env.generator.push(stamp(48, 8, KIND_KILLER, 24'h80_0000));
    probe = stamp(52, 8, KIND_KILLER, 24'h80_0000);
    env.generator.attach(probe, 0, truthful(13, 2));
    env.generator.push(probe);
    probe = stamp(56, 8, KIND_KILLER, 24'h80_0000);
    env.generator.attach(probe, 1, truthful(14, 2));
    env.generator.push(probe);
    env.generator.bubbles(3);
    env.generator.push(stamp(53, 8, KIND_KILLER, 24'h80_0000));
    env.generator.push(stamp(57, 8, KIND_KILLER, 24'h80_0000));
    wait_items();
    cycles(4);

    // bank conflicts in the other half and in another word
    env.update_at[env.cycle + 2] = truthful(15, 2);
    cycles(6);
    probe = stamp(60, 9, KIND_KILLER, 24'h80_0000);
    env.generator.attach(probe, 0, truthful(15, 18));
    env.generator.push(probe);
    env.generator.bubbles(2);
    probe = stamp(61, 9, KIND_KILLER, 24'h80_0000);
    env.generator.attach(probe, 0, truthful(11, 3));
    env.generator.push(probe);
    env.generator.bubbles(2);
    env.generator.push(stamp(60 + 128, 9, KIND_KILLER, 24'h80_0000));
    env.generator.push(stamp(60, 9 + 64, KIND_KILLER, 24'h80_0000));
    env.generator.push(stamp(62, 10, KIND_KILLER, 24'h30_0000, 4'b0011));
    env.generator.push(stamp(63, 10, KIND_KILLER, 24'h20_0000, 4'b1000));
    wait_items();
    cycles(4);

    // stale epochs
    env.update_at[env.cycle + 2] = tile_update(16, 2, 24'h30_0000, epoch + 1);
    env.update_at[env.cycle + 3] = tile_update(17, 2, 24'h30_0000, epoch + 63);
    cycles(8);
    env.generator.push(stamp(64, 8, KIND_KILLER, 24'h80_0000));
    env.generator.push(stamp(68, 8, KIND_KILLER, 24'h80_0000));
    probe = stamp(52, 9, KIND_KILLER, 24'h80_0000);
    env.generator.attach(probe, 0, tile_update(13, 2, 24'h30_0000, epoch + 2));
    env.generator.push(probe);
    wait_items();
    read_counters(0, 1, 0);

    // updates at and after a clear's read edge
    phase("clear read edge");
    env.update_at[env.cycle + 2] = truthful(16, 2);
    env.update_at[env.cycle + 3] = truthful(17, 2);
    cycles(6);
    marker = stamp(48, 8, KIND_CLEAR, 24'h80_0000);
    env.generator.attach(marker, 0, truthful(16, 2));
    env.generator.attach(marker, 1, tile_update(17, 2, 24'h30_0000, epoch));
    env.generator.attach(marker, 2, tile_update(10, 3, FAR, epoch + 1));
    env.generator.push(marker);
    env.generator.bubbles(3);
    env.generator.push(stamp(64, 8, KIND_KILLER, 24'h80_0000));
    env.generator.push(stamp(68, 8, KIND_KILLER, 24'h80_0000));
    env.generator.push(stamp(40, 12, KIND_KILLER, 24'h80_0000));
    wait_items();
    cycles(4);

    // an update to the clear's own bank and word at its read edge
    marker = stamp(52, 12, KIND_CLEAR, 24'h80_0000);
    env.generator.attach(marker, 0, tile_update(13, 19, 24'h10_0000, epoch + 1));
    env.generator.push(marker);
    env.generator.bubbles(3);
    env.generator.push(stamp(52, 76, KIND_KILLER, 24'h80_0000));
    read_counters(0, 1, 0);

    // a poisoning stamp's guard
    phase("poisoning guard");
    fill_tile(18, 2, 24'h30_0000);
    fill_tile(19, 2, 24'h30_0000);
    wait_items();
    cycles(160);
    env.generator.bubbles(1);
    env.generator.attach(env.generator.items[env.generator.items.size() - 1], 0, truthful(18, 2));
    marker = stamp(310, 300, KIND_POISON, 24'h90_0000);
    env.generator.attach(marker, 0, truthful(19, 2));
    env.generator.attach(marker, 1, truthful(18, 2));
    env.generator.attach(marker, 40, truthful(19, 2));
    env.generator.attach(marker, 300, truthful(18, 2));
    env.generator.push(marker);
    env.generator.bubbles(2);
    env.generator.push(stamp(72, 8, KIND_KILLER, 24'h80_0000));
    env.generator.push(stamp(76, 8, KIND_KILLER, 24'h80_0000));
    wait_items();
    cycles(320);
    env.generator.push(stamp(73, 9, KIND_KILLER, 24'h80_0000));
    env.generator.push(stamp(77, 9, KIND_KILLER, 24'h80_0000));
    read_counters(0, 1, 0);

    // DR-13: lane 0 is held after a poisoning stamp until more than the
    // guard's load in cycles has passed, and updates must still be dropped
    phase("poisoning guard across a stall");
    fill_tile(22, 2, 24'h30_0000);
    fill_tile(23, 2, 24'h30_0000);
    wait_items();
    cycles(160);
    marker = stamp(320, 300, KIND_POISON, 24'h90_0000);
    env.generator.push(marker);
    env.receiver.lane[0].hold_until = 1 << 30;
    for (int k = 0; k < CAPACITY + 4; k++) begin
      env.generator.push(stamp(330 + k % 16, 300 + k / 16, KIND_UNTESTED, 24'h50_0000));
    end
    wait_items();
    while (env.cycle < marker.accept_cycle + GUARD_LOAD + 60) @(posedge clk);
    phase($sformatf("%0d cycles and %0d advances after the poisoning stamp", env.cycle - marker.accept_cycle,
                    env.model.advances - marker.accepted));
    if (env.model.guard == 0) fail("tile_updates: the stall did not hold the guard");
    for (int k = 0; k < 6; k++) env.update_at[env.cycle + 2 + 3 * k] = truthful(22 + k % 2, 2);
    cycles(24);
    env.receiver.lane[0].hold_until = env.cycle;
    env.generator.push(stamp(88, 8, KIND_KILLER, 24'h80_0000));
    env.generator.push(stamp(92, 8, KIND_KILLER, 24'h80_0000));
    wait_items();

    // and written once the guard has counted its advances
    while (env.model.guard > 120) @(posedge clk);
    guard_end = env.cycle + env.model.guard;
    env.update_at[guard_end - 2] = truthful(22, 2);
    env.update_at[guard_end - 1] = truthful(23, 2);
    while (env.cycle < guard_end + 4) @(posedge clk);
    env.generator.push(stamp(89, 9, KIND_KILLER, 24'h80_0000));
    env.generator.push(stamp(93, 9, KIND_KILLER, 24'h80_0000));
    read_counters(0, 1, 0);

    // zfar at the probe depths, with low bits of both polarities
    phase("zfar edges");
    fill_tile(8, 1, 24'h3a_5a5a);
    fill_tile(9, 1, 24'h25_a5a5);
    wait_items();
    cycles(160);
    env.update_at[env.cycle + 2] = truthful(8, 1);
    env.update_at[env.cycle + 3] = truthful(9, 1);
    cycles(6);
    zfar_probe(8, 1, 24'h3a_5a5a);
    zfar_probe(9, 1, 24'h25_a5a5);
    wait_items();
    cycles(4);

    // After a clear, updates to other rows of the same valid-flag columns must
    // leave tiles (8,1) and (9,1) invalid, although their SRAM entries still
    // hold a matching tag and a near zfar.
    phase("valid flags after a clear");
    marker = stamp(320, 300, KIND_CLEAR, 24'h10_0000);
    marker.stamp.ztest = 0;
    marker.stamp.zwrite = 0;
    env.generator.push(marker);
    fill_tile(8, 5, 24'h40_0000);
    fill_tile(9, 30, 24'h40_0000);
    wait_items();
    cycles(160);
    env.update_at[env.cycle + 2] = truthful(8, 5);
    env.update_at[env.cycle + 3] = truthful(9, 30);
    cycles(6);
    probe = stamp(33, 5, KIND_KILLER, 24'h80_0000);
    env.generator.push(probe);
    marker = stamp(37, 6, KIND_KILLER, 24'h80_0000);
    env.generator.push(marker);
    env.generator.push(stamp(33, 21, KIND_KILLER, 24'h80_0000));
    env.generator.push(stamp(37, 122, KIND_KILLER, 24'h80_0000));
    read_counters(0, 1, 0);
    expect_received(probe, 4'hf, "tile_updates valid flag");
    expect_received(marker, 4'hf, "tile_updates valid flag");

    phase("poisoning stamp held in the window");
    held_poison_case();

    // DR-8: a reset, a clear and a stale update whose epoch matches
    phase("reset, clear and stale update");
    core_reset(8);
    cycles(40);
    env.update_at[env.cycle + 2] = tile_update(20, 2, 24'h10_0000, 0);
    fill_tile(20, 2, 24'h30_0000);
    marker = stamp(320, 300, KIND_CLEAR, 24'h10_0000);
    marker.stamp.ztest = 0;
    marker.stamp.zwrite = 0;
    env.generator.push(marker);
    fill_tile(21, 2, 24'h30_0000);
    wait_items();
    cycles(160);
    env.update_at[env.cycle + 2] = tile_update(21, 2, 24'h10_0000, 1);
    env.update_at[env.cycle + 3] = truthful(21, 2);
    cycles(6);
    env.generator.push(stamp(84, 8, KIND_KILLER, 24'h20_0000));
    env.generator.push(stamp(85, 9, KIND_KILLER, 24'h80_0000));
    wait_items();
    read_counters(1, 1, 0);
    require("update_written", 7);
    require("update_guarded", 10);
    require("update_guard_last", 2);
    require("update_guard_first", 2);
    require("update_guarded_past_cycles", 6);
    require("update_stale_epoch", 3);
    require("update_lost_to_invalidation", 3);
    require("invalidation_conflict", 4);
    require("conflict", 4);
    require("conflict_other_half", 1);
    require("cull", 8);
    require("miss", 20);
    require("invalidation_behind_tile", 1);
    require("dropped_update_at_read_edge", 1);
  endtask

  // REVISITS (DR-3, DR-4)
  // Four positions are visited at advances 0 to 3 and again at 126, 128,
  // 130 and 132, which gives distances 126, 127, 128 and 129.
  task automatic revisit_round(int x, logic [3:0] older, logic [3:0] newer, logic [23:0] older_depth,
                               logic [23:0] newer_depth);
    for (int k = 0; k < 4; k++) env.generator.push(stamp(x + k, 80, KIND_KILLER, older_depth, older));
    env.generator.filler(122);
    env.generator.push(stamp(x, 80, KIND_KILLER, newer_depth, newer));
    env.generator.filler(1);
    env.generator.push(stamp(x + 1, 80, KIND_KILLER, newer_depth, newer));
    env.generator.filler(1);
    env.generator.push(stamp(x + 2, 80, KIND_KILLER, newer_depth, newer));
    env.generator.push(stamp(x + 3, 80, KIND_UNTESTED, 24'h90_0000, 4'hf));
    env.generator.push(stamp(x + 3, 80, KIND_KILLER, newer_depth, newer));
    env.generator.filler(6);
  endtask

  // A kill on the exit path (distance 127) and one that hits the killer's
  // own slot (distance 128). The dropped quad's credit is audited on lane 0.
  task automatic window_edge_traces();
    StampRecord rows [$];
    int         baseline;
    longint     dropped;

    baseline = env.model.seen("kill_exit_127");
    dropped = env.model.quads_dropped[0];
    rows = '{trace_stamp(0, 0, KIND_KILLER, DEPTH1, 4'b0001), trace_stamp(0, 0, KIND_KILLER, DEPTH0, 4'b0001)};
    drive_trace("exit path trace", rows, '{0, 127});
    expect_quad0(rows[0], 4'b0000, "exit path trace");
    expect_quad0(rows[1], 4'b0001, "exit path trace");
    expect_events("exit path trace", "kill_exit_127", baseline, 1);
    if (env.model.quads_dropped[0] != dropped + 1) fail("exit path trace: advance 0 was not dropped");
    audit_credit(0, "exit path trace");

    baseline = env.model.seen("kill_own_slot_skipped");
    rows = '{trace_stamp(1, 0, KIND_KILLER, DEPTH1, 4'b0001), trace_stamp(1, 0, KIND_KILLER, DEPTH0, 4'b0001)};
    drive_trace("own slot trace", rows, '{0, 128});
    expect_quad0(rows[0], 4'b0001, "own slot trace");
    expect_quad0(rows[1], 4'b0001, "own slot trace");
    expect_events("own slot trace", "kill_own_slot_skipped", baseline, 1);
  endtask

  task automatic test_revisit();
    window_edge_traces();
    revisit_round(300, 4'hf, 4'hf, 24'h50_0000, 24'h30_0000);
    revisit_round(310, 4'b0110, 4'b0011, 24'h50_0000, 24'h30_0000);
    revisit_round(320, 4'hf, 4'hf, 24'h30_0000, 24'h50_0000);
    wait_items();
    env.receiver.delay_high = 14;
    env.receiver.long_percent = 10;
    env.receiver.long_high = 40;
    revisit_round(330, 4'hf, 4'b1101, 24'h50_0000, 24'h30_0000);
    revisit_round(340, 4'b1000, 4'hf, 24'h50_0000, 24'h30_0000);
    wait_items();
    settle();
    require("kill_exit_127", 12);
    require("kill_126", 12);
    require("kill_own_slot_skipped", 12);
    require("kill_left_skipped", 12);
  endtask

  // SAME POSITION
  // W4 after a stall. With 12 lane 1 quads held by the receiver, four credits
  // circulate on lane 1 and the counter sits at one at full rate. Another
  // lane 1 quad leaves at advance 4 of the trace, and one held buffer is
  // returned in the same cycle. This costs exactly one decision, so the cycle
  // after advance 7 (the edge that moves advance 2 into R2 and writes
  // advance 0) has no advance.
  function automatic StampRecord lane1_stamp(int k);
    StampRecord record;
    record = stamp(800 + k % 64, 900 + k / 64, KIND_UNTESTED, 24'h50_0000);
    for (int q = 0; q < 4; q++) begin
      if (q != 1) record.stamp.quad[q].coverage = '0;
    end
    return record;
  endfunction

  task automatic w4_trace();
    StampRecord older;
    StampRecord newer;
    int         first;

    older = trace_stamp(1, 0, KIND_KILLER, DEPTH0, 4'b0001);
    newer = trace_stamp(1, 0, KIND_KILLER, DEPTH1, 4'b0001);
    settle();
    expect_fresh_entry(older, "W4 trace");
    env.receiver.lane[1].hold_until = 1 << 30;
    for (int k = 0; k < env.receiver.capacity - 4; k++) env.generator.push(lane1_stamp(k));
    env.generator.bubbles(8);
    env.generator.push(lane1_stamp(env.receiver.capacity - 4));
    env.generator.bubbles(LATENCY - 1 - 4 - 1);
    env.generator.push(older);
    env.generator.bubbles(1);
    env.generator.push(newer);
    env.generator.bubbles(12);

    while (older.accepted < 0) @(posedge clk);
    first = older.accepted;
    while (env.model.advances < first + 3) @(posedge clk);
    if (env.model.advances != first + 3 || !env.model.ready_next) begin
      fail("W4 trace: advances 0 to 4 are not back to back");
    end
    env.receiver.lane[1].release_at = env.cycle + 1;
    wait_items();
    while (env.model.advances < first + 10) @(posedge clk);
    env.receiver.lane[1].hold_until = env.cycle;
    settle();

    for (int k = 1; k <= 8; k++) begin
      if (env.model.advance_cycle[first + k] - env.model.advance_cycle[first + k - 1] != (k == 8 ? 2 : 1)) begin
        fail($sformatf("W4 trace: advance %0d came %0d cycles after advance %0d", k,
                       env.model.advance_cycle[first + k] - env.model.advance_cycle[first + k - 1], k - 1));
      end
    end
    if (newer.accepted - first != 2) fail("W4 trace: the second killer missed advance 2");
    expect_quad0(older, 4'b0001, "W4 trace");
    expect_quad0(newer, 4'b0000, "W4 trace");
  endtask

  // Advance 3 takes pixel 0 from the R3 bypass and pixel 1 from W4.
  task automatic bypass_trace();
    StampRecord rows [$];
    int         baseline;
    baseline = env.model.seen("kill");
    rows = '{trace_stamp(0, 0, KIND_KILLER, DEPTH1, 4'b0001), trace_stamp(0, 0, KIND_KILLER, DEPTH1, 4'b0010),
             trace_stamp(0, 0, KIND_KILLER, DEPTH0, 4'b0001), trace_stamp(0, 0, KIND_KILLER, DEPTH0, 4'b0011)};
    drive_trace("bypass trace", rows, '{0, 1, 2, 3});
    expect_quad0(rows[0], 4'b0000, "bypass trace");
    expect_quad0(rows[1], 4'b0000, "bypass trace");
    expect_quad0(rows[2], 4'b0001, "bypass trace");
    expect_quad0(rows[3], 4'b0011, "bypass trace");
    expect_events("bypass trace", "kill", baseline, 2);
  endtask

  task automatic test_same_position();
    bypass_trace();
    w4_trace();
    region(400, 100, 2, 2);
    // index collisions: x ^ 0x81 keeps bits 0 and 7 paired, and y ^ 16 with x ^ 1
    env.generator.hot_x = '{400, 400, 400 ^ 'h81, 401 ^ 'h001, 401, 400 ^ 'h102};
    env.generator.hot_y = '{100, 100, 100, 100 ^ 'h010, 100, 100};
    env.generator.hot_percent = 85;
    mix(70, 6, 6, 6, 6, 4, 1, 1);
    env.generator.depth_low = 24'h10_0000;
    env.generator.depth_high = 24'h10_0040;
    env.generator.depth_spread = 24'h20;
    env.generator.full_percent = 40;
    env.generator.offer_percent = 95;
    env.receiver.delay_high = 3;
    env.generator.random_on = 1;
    cycles(1500);
    settle();
    require("replace", 50);
    require("kill", 50);
    require("loss", 50);
    require("equal_depth", 20);
  endtask

  // CORE RESET (DR-6, DR-7)
  function automatic bit quad_leaving(int edges);
    int key;
    key = env.model.advances + edges - (LATENCY - 1);
    return env.model.in_flight.exists(key) && env.model.in_flight[key].remaining != 0;
  endfunction

  task automatic test_core_reset();
    int start;
    int reset_edge;
    region(30, 30, 12, 12);
    mix(60, 8, 6, 6, 10, 4, 1, 2);
    env.generator.clear_ztest = 0;
    env.generator.offer_percent = 90;
    env.receiver.delay_high = 6;
    env.update_percent = 8;
    env.generator.random_on = 1;
    cycles(300);

    // lane 1 out of credit with the receiver full
    mix(0, 0, 0, 0, 1, 0, 0, 0);
    env.generator.lane_full = 4'b0010;
    env.generator.offer_percent = 100;
    env.receiver.lane[1].hold_until = 1 << 30;
    start = env.cycle;
    while (!(env.receiver.occupancy(1) == env.receiver.capacity && env.model.credit[1] == 0)
           && env.cycle < start + 400) begin
      @(posedge clk);
    end
    if (env.receiver.occupancy(1) != env.receiver.capacity) fail("core_reset: lane 1 never ran out of credit");
    cycles(60);

    // a reset longer than the receiver's drain, with returns, updates and a
    // stamp offered throughout, and all three in the first cycle after it
    env.receiver.noise = 1;
    env.ring.read(3, 0);
    reset_edge = env.cycle + 1;
    for (int k = 3; k < 44; k += 5) env.update_at[reset_edge + k] = tile_update(8, 8, 24'h00_1000, 0);
    env.update_at[reset_edge + 40 + 4] = tile_update(8, 8, 24'h00_1000, 0);
    phase("reset of 40 cycles");
    core_reset(40);
    cycles(10);
    phase($sformatf("reset from %0d to %0d", env.reset_start, env.reset_end));
    env.receiver.noise = 0;
    env.generator.lane_full = 4'b0000;
    mix(60, 8, 6, 6, 10, 4, 1, 2);
    env.generator.hot_x = '{32, 33};
    env.generator.hot_y = '{32, 32};
    env.generator.hot_percent = 20;
    cycles(500);

    // the shortest reset in mid-traffic, started so that a quad is sampled at r+4
    start = env.cycle;
    while (!quad_leaving(4) && env.cycle < start + 200) @(posedge clk);
    core_reset(8);
    cycles(400);
    env.ring.read(3, 0);
    read_counters();
    if (env.receiver.noise_pulses == 0) fail("core_reset: no credit returns during the reset");
    require("kill", 5);
    require("transfer_at_reset", 1);
    largest_capacity();
  endtask

  // DR-15: a receiver of the largest capacity returns every buffer, one a
  // cycle on each lane, from edge h + first_return. From h+4 the block must
  // reach full rate and hold every credit.
  task automatic largest_capacity();
    StampRecord rows [$];
    int         taken;

    phase($sformatf("capacity 63, returns from h+%0d", first_return));
    settle();
    env.receiver.capacity = 63;
    env.receiver.first_return = first_return;
    env.receiver.delay_low = 0;
    env.receiver.delay_high = 6;
    core_reset(8);
    for (int k = 0; k < 300; k++) begin
      rows.push_back(stamp(800 + k % 64, 900 + k / 64, KIND_UNTESTED, 24'h50_0000));
      env.generator.push(rows[k]);
    end
    wait_items();
    taken = rows[rows.size() - 1].accept_cycle - rows[0].accept_cycle + 1;
    if (taken != rows.size()) fail($sformatf("core_reset: %0d stamps took %0d cycles after the reset", rows.size(), taken));
    audit_all_credits("core_reset largest capacity");
  endtask

  // RING RESET
  task automatic test_ring_reset();
    region(30, 30, 10, 10);
    mix(60, 8, 6, 6, 10, 4, 0, 1);
    env.generator.clear_ztest = 0;
    env.generator.offer_percent = 90;
    env.receiver.delay_high = 3;
    env.generator.random_on = 1;
    cycles(300);
    set_enables(0, 4'b0000);
    env.generator.random_on = 1;
    cycles(300);

    // untested traffic while the enables return to their defaults
    mix(0, 0, 0, 0, 1, 0, 0, 0);
    cycles(40);
    env.ring.reset_left = 6;
    while (!env.ring.reset_history[0]) @(posedge clk);
    env.ring.read(2, 0);
    env.ring.read(1, 0);
    env.ring.read(5, 0);
    ring_wait();
    cycles(30);
    mix(60, 8, 6, 6, 10, 4, 0, 1);
    cycles(400);
    read_counters();
    require("kill", 5);
  endtask

  // RING
  task automatic test_ring();
    region(32, 32, 16, 8);
    mix(70, 4, 4, 6, 10, 4, 0, 0);
    env.generator.scan_percent = 70;
    env.generator.full_percent = 90;
    env.generator.offer_percent = 90;
    env.update_percent = 10;
    env.generator.random_on = 1;
    cycles(500);
    set_enables(0, 4'b0000);

    // registers that are not listed, nodes that do not exist, responses
    env.update_percent = 10;
    env.generator.random_on = 1;
    env.ring.read(0, 0);
    env.ring.read(0, 3);
    env.ring.read(1, 7);
    env.ring.read(3, 5);
    env.ring.read(6, 1);
    env.ring.read(7, 0);
    env.ring.write(3, 3, 32'h0000_0001);
    env.ring.write(6, 0, 32'h0000_0000);
    env.ring.send({2'd2, 3'd2, 3'd0}, 32'h0000_0000);
    env.ring.send({2'd3, 3'd1, 3'd0}, 32'h0000_0000);
    env.ring.gap(2);
    env.ring.read(3, 3);

    // an abandoned write changes nothing
    env.ring.send({2'd1, 3'd2, 3'd0}, 32'h0000_0001, 3);
    env.ring.gap(1);
    env.ring.send({2'd0, 3'd4, 3'd0}, 32'h0000_0000, 4);
    env.ring.gap(2);
    env.ring.read(2, 0);
    env.ring.read(4, 0);
    ring_wait();

    // culling and killing off past the reset guard, then on again
    while (env.model.guard > 0) @(posedge clk);
    cycles(200);
    set_enables(1, 4'b1111);
    env.update_percent = 10;
    env.generator.random_on = 1;
    cycles(500);

    // writes to counters change nothing
    settle();
    env.ring.write(0, 1, 32'h1234_5678);
    env.ring.write(1, 2, 32'hffff_ffff);
    env.ring.write(5, 1, 32'h0000_0000);
    read_counters();

    // every counter again, after more than 8,192 stamps
    phase("long count");
    mix(70, 4, 4, 6, 10, 4, 0, 0);
    env.generator.offer_percent = 100;
    env.update_percent = 10;
    env.generator.random_on = 1;
    while (env.model.stamps_accepted < 8400) @(posedge clk);
    read_counters();
    require("cull", 5);
    require("kill", 5);
  endtask

  // STALLS FROM AN EMPTY LANE (DR-2, DR-13)
  task automatic test_stall_repeat();
    region(50, 40, 12, 12);
    mix(50, 8, 6, 6, 20, 4, 0, 1);
    env.generator.offer_percent = 100;
    env.receiver.delay_high = 2;
    env.update_percent = 10;
    for (int l = 0; l < 4; l++) begin
      env.generator.random_on = 0;
      wait_items();
      env.receiver.lane[l].hold_until = env.cycle + 400;
      for (int k = 0; k < CAPACITY; k++) env.generator.push(stamp(50 + k % 12, 40 + k / 12, KIND_UNTESTED, 24'h50_0000));
      env.generator.lane_mask = ~(4'b0001 << l);
      env.generator.random_on = 1;
      while (env.cycle < env.receiver.lane[l].hold_until + 60) @(posedge clk);
      env.generator.lane_mask = 4'hf;
      cycles(60);
    end

    // DR-13: more cycles than the guard's load since the reset, fewer advances
    mix(50, 8, 6, 6, 20, 4, 0, 0);
    env.update_percent = 20;
    while (env.cycle < env.reset_end + GUARD_LOAD + 300) @(posedge clk);
    phase($sformatf("%0d advances since the reset, guard at %0d", env.model.advances, env.model.guard));
    read_counters();
    require("stall", 1000);
    require("update_guarded_past_cycles", 10);
  endtask

  // RANDOM
  task automatic test_random();
    region(8, 8, 16, 8);
    env.generator.hot_x = '{12, 12, 12 ^ 'h81, 20};
    env.generator.hot_y = '{12, 12, 12, 14};
    env.generator.hot_percent = 15;
    env.generator.scan_percent = 40;
    mix(500, 80, 60, 60, 80, 50, 2, 3);
    env.generator.offer_percent = 80;
    env.generator.quad_blend_percent = 4;
    env.generator.quad_discard_percent = 4;
    env.receiver.delay_high = 10;
    env.receiver.long_percent = 4;
    env.receiver.long_high = 50;
    env.update_percent = 10;
    env.stale_percent = 2;
    env.generator.random_on = 1;
    cycles(800);
    core_reset(8);
    mix(500, 80, 60, 60, 80, 50, 0, 2);
    cycles(400);
    set_enables(0, 4'b0010);
    env.update_percent = 10;
    env.generator.random_on = 1;
    cycles(300);

    // layers over the region once the reset guard has run out
    set_enables(1, 4'b1111);
    mix(700, 40, 30, 40, 60, 30, 0, 0);
    env.generator.scan_percent = 60;
    env.generator.full_percent = 85;
    env.generator.layer_step = 24'h08_0000;
    env.generator.layer_depth = 24'h10_0000;
    env.update_percent = 12;
    env.stale_percent = 2;
    env.generator.offer_percent = 95;
    env.generator.random_on = 1;
    cycles(1000);
    read_counters();
    require("kill", 20);
    require("cull", 5);
  endtask

  // TILE SWEEP
  // Every tile of tag 0 is filled at its own depth, so the two half-words of
  // each bank word differ. Tiles of rows 0 and 1 hold a repeated nibble v
  // (zfar {6{v}}), which gives each bank one tile for every v up to 14.
  function automatic logic [23:0] sweep_zfar(int tile_x, int tile_y);
    logic [9:0] index;
    index = tile_index(8'(tile_x), 8'(tile_y));
    if (index[9:6] == 0 && index[5:2] != 4'hf) return {6{index[5:2]}};
    return 24'h40_0000 + 24'(index) * 24'h101;
  endfunction

  // Quads 0 and 2 reach exactly zfar and quads 1 and 3 reach zfar + 1.
  function automatic StampRecord sweep_probe(int tile_x, int tile_y, int column, int row);
    StampRecord  record;
    logic [23:0] zfar;
    zfar = sweep_zfar(tile_x, tile_y);
    record = stamp(tile_x * 4 + column, tile_y * 4 + row, KIND_KILLER, zfar + 24'd1);
    record.stamp.quad[0].depth = {4{zfar}};
    record.stamp.quad[2].depth = {4{zfar}};
    return record;
  endfunction

  task automatic sweep_updates(int first_row, int last_row);
    int at;
    at = env.cycle + 2;
    for (int tile_y = first_row; tile_y <= last_row; tile_y++) begin
      for (int tile_x = 0; tile_x < 32; tile_x++) begin
        env.update_at[at] = truthful(tile_x, tile_y);
        at++;
      end
    end
    while (env.cycle < at + 4) @(posedge clk);
  endtask

  // Each group of the 24-bit compare in turn takes all 16 values against the
  // nibble v of the tile, with the other groups equal to zfar.
  task automatic compare_groups(int bank, int value);
    StampRecord  record;
    logic [23:0] depth;
    logic [9:0]  index;
    index = {4'd0, 4'(value), 2'(bank)};
    for (int group = 0; group < 6; group++) begin
      for (int nibble = 0; nibble < 16; nibble++) begin
        depth = {6{4'(value)}};
        depth[4*group +: 4] = 4'(nibble);
        record = stamp(int'(index[4:0]) * 4 + nibble % 4, int'(index[9:5]) * 4 + group % 4, KIND_KILLER, depth);
        env.generator.push(record);
      end
    end
  endtask

  task automatic test_tile_sweep();
    StampRecord   clear_stamp;
    tile_update_t update;

    cycle_limit = 40000;

    phase("fill 1,024 tiles");
    for (int tile_y = 0; tile_y < 32; tile_y++) begin
      for (int tile_x = 0; tile_x < 32; tile_x++) fill_tile(tile_x, tile_y, sweep_zfar(tile_x, tile_y));
    end
    wait_items();
    settle();
    for (int tile_y = 0; tile_y < 32; tile_y++) begin
      for (int tile_x = 0; tile_x < 32; tile_x++) begin
        update = truthful(tile_x, tile_y);
        if (update.zfar != sweep_zfar(tile_x, tile_y)) begin
          fail($sformatf("tile_sweep: tile (%0d,%0d) filled to zfar %06h", tile_x, tile_y, update.zfar));
        end
      end
    end

    // lower half-words first, so a write that spills into the other half
    // leaves the wrong zfar behind
    phase("update every tile");
    sweep_updates(0, 31);
    for (int tile_y = 0; tile_y < 32; tile_y++) begin
      for (int tile_x = 0; tile_x < 32; tile_x++) begin
        env.generator.push(sweep_probe(tile_x, tile_y, (tile_x + tile_y) % 4, tile_y % 4));
      end
    end
    wait_items();

    phase("compare groups");
    for (int bank = 0; bank < 4; bank++) begin
      for (int value = 0; value < 15; value++) compare_groups(bank, value);
    end
    read_counters(0, 1, 0);

    // After the clear the SRAMs still hold tag 0 and the old zfar. Only row
    // 31 is written again, and every other tile must miss.
    phase("valid flags after a clear");
    clear_stamp = stamp(320, 300, KIND_CLEAR, 24'h10_0000);
    env.generator.push(clear_stamp);
    wait_items();
    settle();
    sweep_updates(31, 31);
    for (int tile_y = 0; tile_y < 32; tile_y++) begin
      for (int tile_x = 0; tile_x < 32; tile_x++) begin
        env.generator.push(sweep_probe(tile_x, tile_y, (tile_x + 2 * tile_y) % 4, (tile_y + 1) % 4));
      end
    end
    wait_items();

    read_counters(0, 1, 0);
    require("update_written", 1056);
    require("cull", 12000);
    require("hit", 12000);
    require("miss", 65536);
  endtask

  // LONG COUNT
  // Pixels 0 and 1 of one position at rising depth. From the second stamp on
  // every quad loses both pixels in its slice and is dropped there, and once
  // the reset guard has run out each stamp meets a tile update to its own
  // word at its read edge. Slice 0 then drops more than 65,536 quads, and the
  // killed and conflict counters pass bit 17 without reaching bit 18.
  task automatic test_long_count();
    StampRecord   record;
    tile_update_t update;
    int           stamps;

    cycle_limit = 70000;
    stamps = 65536 + 512;
    update = truthful(150, 175);
    for (int k = 0; k < stamps; k++) begin
      record = stamp(600, 700, KIND_KILLER, 24'h10_0000 + 24'(k), 4'b0011);
      env.generator.attach(record, 0, update);
      env.generator.push(record);
    end
    wait_items();
    read_counters();
    if (env.model.quads_dropped[0] < 65536) fail("long_count: slice 0 dropped fewer than 65,536 quads");
    if (env.model.pixels_killed[0] < 131072) fail("long_count: slice 0 killed fewer than 131,072 pixels");
    if (env.model.quads_conflicted < 131072) fail("long_count: fewer than 131,072 conflicts");
  endtask

  // OWNER PAIRS
  // With kills off in slice 0, a nearer killer takes pixel 0 from the quad one
  // slot older, and both slots keep their own bit. Lane 1 is held until the
  // pipeline stops, kills are turned on, and a third killer then kills the
  // younger quad only. Each round places 16 pairs on consecutive slots, and
  // eight rounds give every slot both as the older and as the younger quad.
  localparam int PAIRS = 16;

  function automatic int window_slot(int accepted);
    return ((accepted + 6 - env.model.reset_advances) % WINDOW + WINDOW) % WINDOW;
  endfunction

  task automatic owner_round(int first_slot, int column);
    StampRecord older [$];
    StampRecord younger [$];
    StampRecord killer [$];
    StampRecord blocker;
    int         lead;
    int         last;
    int         idle;
    int         start;

    set_enables(1, 4'b1110);
    lead = first_slot - window_slot(env.model.advances + 1 + CAPACITY + 2 + 60);
    lead = (lead % WINDOW + WINDOW) % WINDOW;
    env.generator.bubbles(lead);
    for (int k = 0; k < CAPACITY + 2; k++) begin
      blocker = stamp(800 + k, 940, KIND_UNTESTED, 24'h50_0000);
      for (int q = 0; q < 4; q++) begin
        if (q != 1) blocker.stamp.quad[q].coverage = '0;
      end
      env.generator.push(blocker);
    end
    env.generator.bubbles(60);
    for (int k = 0; k < PAIRS; k++) begin
      older.push_back(trace_stamp(column + k, 720, KIND_KILLER, DEPTH2, 4'hf));
      younger.push_back(trace_stamp(column + k, 720, KIND_KILLER, DEPTH1, 4'hf));
      expect_fresh_entry(older[k], "owner pairs");
      env.generator.push(older[k]);
      env.generator.push(younger[k]);
    end
    env.receiver.lane[1].hold_until = 1 << 30;
    wait_items();

    // pipeline stopped by the held lane
    last = env.model.advances;
    idle = 0;
    start = env.cycle;
    while (idle < 30) begin
      @(posedge clk);
      if (env.model.advances != last) begin
        last = env.model.advances;
        idle = 0;
      end else begin
        idle++;
      end
      if (env.cycle > start + 600) begin
        fail("owner pairs: the pipeline never stopped");
        break;
      end
    end
    for (int k = 0; k < PAIRS; k++) begin
      if (window_slot(older[k].accepted) != (first_slot + 2 * k) % WINDOW
          || younger[k].accepted != older[k].accepted + 1) begin
        fail($sformatf("owner pairs: pair %0d went to slots %0d and %0d, not %0d", k, window_slot(older[k].accepted),
                       window_slot(younger[k].accepted), (first_slot + 2 * k) % WINDOW));
      end
    end
    if (last - younger[PAIRS - 1].accepted < 12) fail("owner pairs: the pipeline stopped with a pair in flight");

    env.ring.write(2, 0, 32'h0000_0001);
    ring_wait();
    if (env.model.advances != last) fail("owner pairs: the pipeline moved while kills were turned on");
    for (int k = 0; k < PAIRS; k++) begin
      killer.push_back(trace_stamp(column + k, 720, KIND_KILLER, DEPTH0, 4'hf));
      env.generator.push(killer[k]);
    end
    env.receiver.lane[1].hold_until = env.cycle;
    wait_items();
    settle();
    for (int k = 0; k < PAIRS; k++) begin
      if (killer[k].accepted - older[k].accepted > WINDOW - 2) fail("owner pairs: the killer came too late");
      expect_quad0(older[k], 4'hf, $sformatf("owner pairs, older quad at slot %0d", window_slot(older[k].accepted)));
      expect_quad0(younger[k], 4'h0, "owner pairs, younger quad");
      expect_quad0(killer[k], 4'hf, "owner pairs, killer");
    end
  endtask

  task automatic test_owner_pairs();
    for (int round = 0; round < 8; round++) owner_round(round * 2 * PAIRS % WINDOW + round / 4, 512 + round * PAIRS);
    set_enables(1, 4'b1111);
    require("kill", 8 * PAIRS * 4);
  endtask

  // CARRY SNAPSHOT
  // A node that snapshots its counters in the cycle of a carry into the upper
  // half would return a value 65,536 low. Killers at one position and rising
  // depth make every covered quad a miss in hsr_coarse and a loss in its slice.
  // Quad s has no coverage in the first s * STAGGER stamps, so the coarse miss
  // counter and each slice's killed counter pass 65,536 at stamps of their own.
  // For each, a read during steady counting shows the stamp on which the
  // node's last snapshot closed, the carrying stamp is accepted a whole number
  // of snapshot rounds after it, and the read is repeated as many rounds later.
  localparam int STAGGER = 400;
  localparam int CARRY_LEAD = 150;               // steady stamps before each carry

  function automatic longint carry_count(int node, int k);
    longint total;
    total = 0;
    if (node == 1) begin
      for (int s = 0; s < 4; s++) total += k > s * STAGGER ? k - s * STAGGER : 0;
    end else if (k > (node - 2) * STAGGER + 1) begin
      total = 4 * (k - (node - 2) * STAGGER - 1);
    end
    return total;
  endfunction

  function automatic StampRecord carry_stamp(int k);
    StampRecord record;
    record = stamp(600, 700, KIND_KILLER, 24'h10_0000 + 24'(k));
    for (int s = 0; s < 4; s++) begin
      if (k <= s * STAGGER) record.stamp.quad[s].coverage = 4'h0;
    end
    return record;
  endfunction

  // A handshake round lasts three ring_clk cycles, and as the clocks slide
  // past each other some rounds are a clk cycle short. The rises of clk in the
  // round that starts at a coming ring_clk rise are counted from the periods.
  function automatic int round_cycles(int ring_rise);
    longint start;
    start = ring_rise_ps + longint'(ring_rise - ring_rises) * ring_period_ps;
    return int'((start + 3 * ring_period_ps - clk_rise_ps) / clk_period_ps - (start - clk_rise_ps) / clk_period_ps);
  endfunction

  function automatic bit rounds_steady(int count);
    for (int k = 2; k <= count; k++) begin
      if (round_cycles(ring_rises + k) != round_cycles(ring_rises + 1)) return 0;
    end
    return 1;
  endfunction

  // The header goes out at ring cycle at.
  task automatic counting_read(int node, int index, int at);
    while (env.ring.cycle < at - 1) @(posedge ring_clk);
    if (env.ring.cycle != at - 1 || env.ring.outbox.size() > 0) begin
      fail($sformatf("carry_snapshot: ring busy at cycle %0d", at));
    end
    env.ring.read_counting(node, index);
  endtask

  task automatic counting_result(int header, output logic [31:0] value);
    while (env.ring.cycle < header + 13) @(posedge ring_clk);
    value = '0;
    if (env.ring.counting_value.exists(header)) value = env.ring.counting_value[header];
    else fail($sformatf("carry_snapshot: no response to the read at ring cycle %0d", header));
  endtask

  task automatic test_carry_snapshot();
    StampRecord  rows [int];
    int          order [5];
    int          next;
    int          node;
    int          index;
    int          carry;
    int          first;
    int          header;
    int          closed;
    int          round;
    int          rounds;
    int          target;
    logic [31:0] value;

    cycle_limit = 30000;
    order = '{2, 3, 1, 4, 5};
    next = 1;
    foreach (order[n]) begin
      node = order[n];
      index = node == 1 ? 2 : 1;
      carry = 16384;
      while (carry_count(node, carry) < 65536) carry++;
      while (next < carry - CARRY_LEAD) begin
        rows[next] = carry_stamp(next);
        env.generator.push(rows[next]);
        next++;
      end
      wait_items();
      while (!rounds_steady(60)) @(posedge ring_clk);

      // calibration
      env.ring.logging = 1;
      first = next;
      while (next < carry) begin
        rows[next] = carry_stamp(next);
        env.generator.push(rows[next]);
        next++;
      end
      cycles(CARRY_LEAD / 2);
      header = env.ring.cycle + 2;
      counting_read(node, index, header);
      counting_result(header, value);
      closed = -1;
      for (int k = first; k < carry - 1; k++) begin
        if (carry_count(node, k) == value && rows[k + 1].accept_cycle == rows[k].accept_cycle + 1) closed = k;
      end
      if (closed < 0) begin
        fail($sformatf("carry_snapshot: node %0d read %0d, not within the steady stamps", node, value));
        return;
      end

      // carry and read, whole rounds later
      round = round_cycles(ring_rises + 1);
      rounds = 1;
      target = rows[closed].accept_cycle + round;
      while (target < env.cycle + 3 || header + 3 * rounds < env.ring.cycle + 2) begin
        rounds++;
        target += round;
      end
      phase($sformatf("node %0d carries at stamp %0d, cycle %0d", node, carry, target));
      fork
        begin
          while (env.cycle < target - 1) @(posedge clk);
          for (int k = carry; k < carry + 8; k++) begin
            rows[k] = carry_stamp(k);
            env.generator.push(rows[k]);
          end
        end
        counting_read(node, index, header + 3 * rounds);
      join
      header += 3 * rounds;
      next = carry + 8;
      counting_result(header, value);
      if (rows[carry].accept_cycle != target) begin
        fail($sformatf("carry_snapshot: stamp %0d accepted at cycle %0d, not %0d", carry, rows[carry].accept_cycle,
                       target));
      end
      if (value < carry_count(node, carry) || value > carry_count(node, carry + 1)) begin
        fail($sformatf("carry_snapshot: node %0d read %0d, so the carry missed the snapshot", node, value));
      end
    end

    wait_items();
    env.ring.logging = 0;
    read_counters();
    if (env.model.quads_missed != carry_count(1, next - 1)) begin
      fail("carry_snapshot: coarse misses differ from the stamps sent");
    end
    for (int s = 0; s < 4; s++) begin
      if (env.model.pixels_killed[s] != carry_count(2 + s, next - 1)) begin
        fail($sformatf("carry_snapshot: slice %0d kills differ from the stamps sent", s));
      end
    end
  endtask

  // MISS COUNT
  // Killers at one position and rising depth, all four quads covered, one
  // stamp a cycle. No tile update is sent, so every quad misses in hsr_coarse,
  // and from the second stamp on every pixel is lost in its slice and the quad
  // is dropped. The miss counter then gains four a cycle, the highest rate
  // that any counter can hold, and bit 20 needs 262,144 stamps. The counters
  // are read just below that carry and again past it.
  localparam int MISS_BEFORE = 261888;          // 1,047,552 misses, bits 10 to 19 set
  localparam int MISS_AFTER  = 512;             // 1,049,600 misses, bit 20 set

  task automatic miss_stamps(int first, int count);
    StampRecord record;
    StampRecord opening;
    int         sent;

    sent = 0;
    opening = null;
    while (sent < count) begin
      while (env.generator.items.size() < 1024 && sent < count) begin
        record = stamp(300, 500, KIND_KILLER, 24'h10_0000 + 24'(first + sent));
        if (opening == null) opening = record;
        env.generator.push(record);
        sent++;
      end
      @(posedge clk);
    end
    wait_items();
    settle();
    if (record.accept_cycle - opening.accept_cycle != count - 1) begin
      fail($sformatf("miss_count: %0d stamps took %0d cycles, not one a cycle", count,
                     record.accept_cycle - opening.accept_cycle + 1));
    end
  endtask

  // Every count follows from the stamps alone.
  function automatic void expect_miss_counts(int stamps, string when);
    if (env.model.stamps_accepted != stamps) fail($sformatf("miss_count: %0d stamps accepted %s", stamps, when));
    if (env.model.quads_missed != 4 * stamps) begin
      fail($sformatf("miss_count: %0d misses %s, expected %0d", env.model.quads_missed, when, 4 * stamps));
    end
    for (int s = 0; s < 4; s++) begin
      if (env.model.pixels_killed[s] != 4 * (stamps - 1) || env.model.quads_dropped[s] != stamps - 1) begin
        fail($sformatf("miss_count: slice %0d killed %0d and dropped %0d %s, expected %0d and %0d", s,
                       env.model.pixels_killed[s], env.model.quads_dropped[s], when, 4 * (stamps - 1), stamps - 1));
      end
    end
  endfunction

  task automatic test_miss_count();
    cycle_limit = 270000;

    phase("below the carry into bit 20");
    miss_stamps(0, MISS_BEFORE);
    read_counters();
    expect_miss_counts(MISS_BEFORE, "below the carry");
    if (env.model.quads_missed[20]) fail("miss_count: bit 20 of the miss counter set too early");

    phase("across the carry");
    miss_stamps(MISS_BEFORE, MISS_AFTER);
    read_counters();
    expect_miss_counts(MISS_BEFORE + MISS_AFTER, "past the carry");
    if (!env.model.quads_missed[20] || !env.model.pixels_killed[0][20]) fail("miss_count: bit 20 never set");
  endtask

  // STENCIL DRAWS WITHOUT ZTEST (DR-12, DR-14)
  // Killer K1 at 0x300000, a stencil draw U that tests GREATER, GEQUAL or
  // EQUAL and therefore comes with zfail_effects and no ztest, and a nearer
  // killer K2 at 0x200000, all at one position. U counts depth failures, so
  // its stencil result follows K1's depth, and K1 keeps every pixel that U
  // covers. A U with depth writes is also a poisoning stamp, and K1 keeps all.
  task automatic stencil_release_case(int x, int y, depth_function_e depth_function, logic [23:0] middle_depth,
                                      logic [3:0] middle_coverage, bit middle_zwrite, int to_middle, int to_killer);
    StampRecord older;
    StampRecord middle;
    StampRecord killer;
    stencil_t   counting;
    string      what;

    what = $sformatf("stencil_release at (%0d,%0d)", x, y);
    older = stamp(x, y, KIND_KILLER, 24'h30_0000);
    middle = stamp(x, y, KIND_UNTESTED, middle_depth, middle_coverage);
    middle.stamp.zwrite = middle_zwrite;
    middle.depth_function = depth_function;
    counting = '0;
    counting.zfail_op = INCREMENT;
    env.generator.set_stencil(middle, counting);
    killer = stamp(x, y, KIND_KILLER, 24'h20_0000);

    settle();
    env.generator.push(older);
    env.generator.bubbles(to_middle - 1);
    env.generator.push(middle);
    env.generator.bubbles(to_killer - 1);
    env.generator.push(killer);
    wait_items();
    settle();

    if (middle.stamp.ztest || !middle.stamp.zfail_effects || quad_class(middle.stamp, 0) != OBSERVER) begin
      fail($sformatf("%s: U is not an observer without ztest", what));
    end
    if (middle.accept_cycle - older.accept_cycle != to_middle || killer.accept_cycle - middle.accept_cycle != to_killer) begin
      fail($sformatf("%s: K1, U and K2 accepted at cycles %0d, %0d and %0d", what, older.accept_cycle,
                     middle.accept_cycle, killer.accept_cycle));
    end
    expect_received(older, middle_zwrite ? 4'hf : middle_coverage, what);
    expect_received(middle, middle_coverage, what);
    expect_received(killer, 4'hf, what);
  endtask

  task automatic test_stencil_release();
    int released;
    int blocked;

    released = env.model.seen("release");
    blocked = env.model.seen("kill_after_release");

    // U's depth test, depth, coverage and zwrite, then advances to U and to K2
    stencil_release_case(140, 90, GREATER, 24'h40_0000, 4'hf, 0, 1, 1);
    stencil_release_case(141, 90, GREATER, 24'h40_0000, 4'hf, 1, 1, 1);
    stencil_release_case(142, 90, GEQUAL, 24'h40_0000, 4'b0110, 0, 1, 1);
    stencil_release_case(143, 90, EQUAL, 24'h30_0000, 4'b1001, 0, 1, 1);
    stencil_release_case(144, 90, GREATER, 24'h40_0000, 4'b0001, 1, 2, 3);
    stencil_release_case(145, 90, GEQUAL, 24'h40_0000, 4'b0100, 0, 2, 3);
    stencil_release_case(146, 90, GREATER, 24'h40_0000, 4'hf, 0, 1, 125);
    expect_events("stencil_release", "release", released, 16 + 8 + 8 + 4 + 16);
    expect_events("stencil_release", "kill_after_release", blocked, 16 + 8 + 8 + 4 + 16);
  endtask

  // EPOCH WRAP (DR-8)
  // Tile T is filled at 0x100000 in frame e, and 64 clears bring the epoch
  // register round to e. An update of T made in frame e then arrives, and a
  // killer at 0x800000 follows it on T. The clear from 63 to 0 has loaded the
  // guard, so the update is dropped, the killer misses and is sent.
  localparam int WRAP_CLEARS = 64;

  function automatic StampRecord wrap_clear(logic [3:0] coverage);
    StampRecord record;
    record = stamp(320, 300, KIND_CLEAR, 24'h10_0000, coverage);
    record.stamp.ztest = 0;
    record.stamp.zwrite = 0;
    return record;
  endfunction

  task automatic wrap_frame(int tile_x, int tile_y, output tile_update_t update);
    while (env.model.guard > 0) @(posedge clk);
    fill_tile(tile_x, tile_y, 24'h10_0000);
    wait_items();
    settle();
    update = truthful(tile_x, tile_y);
    if (update.zfar != 24'h10_0000 || update.epoch != env.model.epoch) fail("epoch_wrap: tile fill not dispatched");
    phase($sformatf("tile (%0d,%0d) at epoch %0d", tile_x, tile_y, update.epoch));
  endtask

  function automatic int wrap_offset(int k);
    return 2060 * k / (WRAP_CLEARS - 1);
  endfunction

  // No stalls. The clears follow C1 at floor(2060 k / 63) cycles, the update
  // arrives R_MAX + 138 cycles after C1 and the killer six cycles later.
  task automatic epoch_wrap_full_rate(int tile_x, int tile_y);
    StampRecord   clears [$];
    StampRecord   probe;
    tile_update_t update;
    int           guarded;
    int           late;

    wrap_frame(tile_x, tile_y, update);
    guarded = env.model.seen("update_guarded");
    late = LATENCY + R_MAX - 1;
    for (int k = 0; k < WRAP_CLEARS; k++) begin
      clears.push_back(wrap_clear(k == 0 ? 4'hf : 4'h0));
      if (k > 0) env.generator.bubbles(wrap_offset(k) - wrap_offset(k - 1) - 1);
      env.generator.push(clears[k]);
    end
    env.generator.attach(clears[0], late, update);
    env.generator.bubbles(late + 6 - wrap_offset(WRAP_CLEARS - 1) - 1);
    probe = stamp(tile_x * 4 + 1, tile_y * 4 + 2, KIND_KILLER, 24'h80_0000);
    env.generator.push(probe);
    wait_items();
    settle();

    for (int k = 1; k < WRAP_CLEARS; k++) begin
      if (clears[k].accept_cycle - clears[0].accept_cycle != wrap_offset(k)) begin
        fail($sformatf("epoch_wrap: clear %0d accepted %0d cycles after the first, not %0d", k,
                       clears[k].accept_cycle - clears[0].accept_cycle, wrap_offset(k)));
      end
    end
    if (probe.accept_cycle - clears[0].accept_cycle != late + 6) fail("epoch_wrap: the killer came off its cycle");
    expect_events("epoch wrap at full rate", "update_guarded", guarded, 1);
    expect_received(probe, 4'hf, "epoch wrap at full rate, killer behind the old zfar");
  endtask

  // Lanes full of covered quads and one credit a lane back every 34 cycles,
  // so the 64 clears take one advance each and the guard barely counts.
  task automatic epoch_wrap_stalled(int tile_x, int tile_y);
    StampRecord   clears [$];
    StampRecord   probe;
    tile_update_t update;
    int           guarded;
    int           span;

    wrap_frame(tile_x, tile_y, update);
    guarded = env.model.seen("update_guarded");
    env.receiver.spacing = 34;
    for (int k = 0; k < LATENCY + 30; k++) begin
      env.generator.push(stamp(800 + k % 64, 900 + k / 64, KIND_UNTESTED, 24'h50_0000));
    end
    for (int k = 0; k < WRAP_CLEARS; k++) begin
      clears.push_back(wrap_clear(k == 0 ? 4'hf : 4'h0));
      env.generator.push(clears[k]);
    end
    wait_items();
    while (env.model.advances < clears[WRAP_CLEARS - 1].accepted + 2) @(posedge clk);
    env.update_at[env.cycle + 2] = update;
    cycles(8);
    probe = stamp(tile_x * 4 + 2, tile_y * 4 + 1, KIND_KILLER, 24'h80_0000);
    env.generator.push(probe);
    wait_items();
    while (env.model.advances < probe.accepted + 2) @(posedge clk);
    env.receiver.spacing = 0;
    settle();

    span = clears[WRAP_CLEARS - 1].accept_cycle - clears[0].accept_cycle;
    phase($sformatf("64 clears accepted over %0d cycles", span));
    if (span < 60 * 34 || span > 2300) fail("epoch_wrap: the clears were not held at one credit in 34 cycles");
    expect_events("epoch wrap with stalls", "update_guarded", guarded, 1);
    expect_received(probe, 4'hf, "epoch wrap with stalls, killer behind the old zfar");
  endtask

  task automatic test_epoch_wrap();
    int wraps;
    cycle_limit = 24000;
    wraps = env.model.seen("epoch_wrap");
    epoch_wrap_full_rate(26, 6);
    epoch_wrap_stalled(27, 6);
    expect_events("epoch_wrap", "epoch_wrap", wraps, 2);
  endtask

  // POWER-UP
  // Meant to run with +verilator+rand+reset+2, so that every register starts
  // from a random value, the clk side of each snapshot handshake included.
  // ring_rst_n rises after the sixth rising edge of ring_clk and rst_n eight
  // clk edges later. A read of node 0 register 1 goes out at the sixth edge
  // after the rise (its header reaches node 0 at q+6), and every other
  // counter register right behind it.
  task automatic power_up_start();
    env.reset_left = 1 << 20;
    env.ring.gap(1);
    env.ring.send({2'd0, 3'd0, 3'd1}, 32'h0000_0000);
    env.ring.read(0, 2);
    for (int index = 1; index < 4; index++) env.ring.read(1, index);
    for (int node = 2; node < 6; node++) begin
      for (int index = 1; index < 3; index++) env.ring.read(node, index);
    end
    fork
      begin
        @(posedge ring_rst_n);
        repeat (8) @(posedge clk);
        env.reset_left = 0;
      end
    join_none
  endtask

  // Ring reset of 20 edges with two killers at a new position sent during
  // it, so every count but culls and conflicts moves past the snapshot taken
  // before it. The header is sampled at ring_in at q+4+lead. These reads give
  // the window a nonzero count to hide, which power-up cannot: the core reset
  // has zeroed every counter before the last handshake toggle ahead of q.
  task automatic ring_reset_read(int node, int index, int lead, int round);
    ring_wait();
    env.ring.reset_left = 20;
    env.generator.push(stamp(600 + round, 700, KIND_KILLER, 24'h30_0000));
    env.generator.push(stamp(600 + round, 700, KIND_KILLER, 24'h20_0000));
    env.ring.gap(lead);
    env.ring.read(node, index);
    ring_wait();
  endtask

  task automatic test_power_up();
    int baseline;
    int round;

    cycle_limit = 40000;
    ring_wait();
    expect_events("power_up, first read", "read_before_snapshot", 0, 1);
    if (env.model.stamps_accepted != 0) fail("power_up: stamps accepted before the first read");

    // traffic past the reset guard, so that culls and conflicts count too
    phase("traffic");
    region(32, 32, 16, 8);
    mix(70, 4, 4, 6, 0, 4, 0, 0);
    env.generator.scan_percent = 70;
    env.generator.full_percent = 90;
    env.generator.offer_percent = 90;
    env.receiver.delay_high = 3;
    env.update_percent = 10;
    env.generator.random_on = 1;
    while (env.model.guard > 0) @(posedge clk);
    cycles(800);
    read_counters();
    require("cull", 1);
    require("conflict", 1);
    require("kill", 1);

    // each read at q+5 to q+7 at its node, and the first position after
    phase("ring resets");
    baseline = env.model.seen("read_before_snapshot");
    round = 0;
    for (int node = 0; node < 6; node++) begin
      for (int index = 1; index <= (node == 1 ? 3 : 2); index++) begin
        for (int lead = 0; lead < 4; lead++) begin
          if (lead == 0 || node + lead <= 3) begin
            ring_reset_read(node, index, lead, round);
            round++;
          end
        end
      end
    end
    expect_events("power_up, ring resets", "read_before_snapshot", baseline, 14);
    read_counters();
  endtask

  // RUN
  initial begin
    clk = 0;
    ring_clk = 0;
    rst_n = 0;
    ring_rst_n = 0;
    stamp_valid = 0;
    stamp_data = '0;
    credit_return = '0;
    tile_upd_valid = 0;
    tile_upd_data = '0;
    ring_in_valid = 0;
    ring_in_data = '0;
    scan_en = 0;
    scan_in = '0;
    period_ns = 0.909;
    void'($value$plusargs("period_ns=%f", period_ns));
    test = "random";
    void'($value$plusargs("test=%s", test));
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    first_return = 4;
    void'($value$plusargs("first_return=%d", first_return));
    cycle_limit = 16000;
    env = new(seed);
    env.reset_left = 80;
    env.ring.reset_left = 5;
    if (test == "power_up") power_up_start();

    fork
      forever #(period_ns / 2.0) clk = ~clk;
      begin
        #3.3;
        forever #5.0 ring_clk = ~ring_clk;
      end
    join_none

    while (env.reset_end < 0 || env.ring.reset_end < 0) @(posedge clk);
    cycles(24);

    case (test)
      "workload":        test_workload();
      "backpressure":    test_backpressure();
      "depth_state":     test_depth_state();
      "clear_in_flight": test_clear_in_flight();
      "tile_updates":    test_tile_updates();
      "revisit":         test_revisit();
      "same_position":   test_same_position();
      "core_reset":      test_core_reset();
      "ring_reset":      test_ring_reset();
      "ring":            test_ring();
      "stall_repeat":    test_stall_repeat();
      "random":          test_random();
      "guard_boundary":  test_guard_boundary();
      "tile_sweep":      test_tile_sweep();
      "long_count":      test_long_count();
      "owner_pairs":     test_owner_pairs();
      "carry_snapshot":  test_carry_snapshot();
      "miss_count":      test_miss_count();
      "stencil_release": test_stencil_release();
      "epoch_wrap":      test_epoch_wrap();
      "power_up":        test_power_up();
      default:           fail($sformatf("unknown test '%s'", test));
    endcase

    settle();
    ring_wait();
    env.oracle.finish();
    for (int l = 0; l < 4; l++) begin
      if (env.receiver.lane[l].hold_until > env.cycle) fail($sformatf("lane %0d still held at the end", l));
    end
    if (env.oracle.compared == 0) fail("the depth buffers were never compared");
    report();
    $display("FIGURE cycles %0d", env.cycle);
    if (errors == 0) $display("BENCH PASS");
    else stop_failed();
    $finish;
  end

endmodule

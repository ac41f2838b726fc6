// Four-state reset check of the synthesized top with its partitions.
`timescale 1ns/1ps

module four_state_tb;

  parameter RESET_CYCLES = 64;
  parameter RUN_CYCLES   = 400;
  parameter CREDITS      = 8;
  parameter SEED         = 7;

  // PORTS
  reg          clk;
  reg          ring_clk;
  reg          rst_n;
  reg          ring_rst_n;
  reg          stamp_valid;
  reg  [559:0] stamp_data;
  wire         stamp_ready;
  wire [3:0]   disp_valid;
  wire [639:0] disp_quad;
  reg  [3:0]   credit_return;
  reg          tile_upd_valid;
  reg  [45:0]  tile_upd_data;
  reg          ring_in_valid;
  reg  [7:0]   ring_in_data;
  wire         ring_out_valid;
  wire [7:0]   ring_out_data;
  reg          scan_en;
  reg  [11:0]  scan_in;
  wire [11:0]  scan_out;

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

  // CLOCKS
  // ring_clk runs 11 times slower than clk, close to 10 ns against 909 ps,
  // and starts out of phase so that the two domains never share an edge.
  initial clk = 1'b0;
  always #0.5 clk = ~clk;

  initial begin
    ring_clk = 1'b0;
    #0.25;
    forever #5.5 ring_clk = ~ring_clk;
  end

  // X MONITOR
  wire [17:0] control = {stamp_ready, disp_valid, ring_out_valid, scan_out};
  reg         checking;
  integer     quads [0:3];
  integer     ring_bytes;
  integer     counted;
  integer     cycle;
  integer     since_release;
  integer     samples;
  integer     failures;

  task report_unknown;
    begin
      failures = failures + 1;
      if (failures <= 20)
        $display("FAIL unknown_control: clk cycle %0d after release, stamp_ready=%b disp_valid=%b ring_out_valid=%b scan_out=%b",
                 since_release, stamp_ready, disp_valid, ring_out_valid, scan_out);
    end
  endtask

  always @(negedge clk)
    if (checking) begin
      samples = samples + 1;
      if (^control === 1'bx) report_unknown;
      for (counted = 0; counted < 4; counted = counted + 1)
        if (disp_valid[counted] === 1'b1) quads[counted] = quads[counted] + 1;
    end

  always @(control)
    if (checking && ^control === 1'bx) report_unknown;

  always @(posedge clk)
    if (checking) since_release = since_release + 1;

  always @(negedge ring_clk)
    if (checking && ring_out_valid === 1'b1) ring_bytes = ring_bytes + 1;

  // TRAFFIC
  integer stamps;
  integer lane;
  integer word;
  integer seed;
  reg     taken;
  reg [3:0] returns [0:3];

  task new_stamp;
    begin
      for (word = 0; word < 18; word = word + 1)
        stamp_data[word * 32 +: 32] = $random(seed);
      stamp_data[559:544] = $random(seed);
    end
  endtask

  // A read of node 0, register 1 (stamps accepted), as five bytes on
  // consecutive ring_clk cycles. It waits for the ring reset to end.
  task ring_read;
    integer index;
    begin
      repeat (6) @(negedge ring_clk);
      for (index = 0; index < 5; index = index + 1) begin
        @(negedge ring_clk);
        ring_in_valid = 1'b1;
        ring_in_data  = index == 0 ? 8'b00_000_001 : 8'h00;
      end
      @(negedge ring_clk);
      ring_in_valid = 1'b0;
      ring_in_data  = 8'h00;
    end
  endtask

  // RUN
  integer credit;
  initial begin
    seed           = SEED;
    checking       = 1'b0;
    cycle          = 0;
    since_release  = 0;
    samples        = 0;
    failures       = 0;
    stamps         = 0;
    ring_bytes     = 0;
    for (lane = 0; lane < 4; lane = lane + 1) begin
      quads[lane]   = 0;
      returns[lane] = 0;
    end
    rst_n          = 1'b0;
    ring_rst_n     = 1'b0;
    stamp_valid    = 1'b0;
    stamp_data     = 560'b0;
    credit_return  = 4'b0;
    tile_upd_valid = 1'b0;
    tile_upd_data  = 46'b0;
    ring_in_valid  = 1'b0;
    ring_in_data   = 8'b0;
    scan_en        = 1'b0;
    scan_in        = 12'b0;

    @(negedge clk);
    $display("four_state: unknown_at_start %0d", ^control === 1'bx);
    repeat (RESET_CYCLES - 1) @(negedge clk);
    rst_n      = 1'b1;
    ring_rst_n = 1'b1;
    checking   = 1'b1;
    $display("four_state: resets released at %0t after %0d clk cycles", $time, RESET_CYCLES);

    // The receiver returns its capacity once the core reset has ended (h+4).
    repeat (6) @(negedge clk);
    for (credit = 0; credit < CREDITS; credit = credit + 1) begin
      credit_return = 4'b1111;
      @(negedge clk);
    end
    credit_return = 4'b0;

    // The handshake is judged before the rising edge, and new stamps and
    // credits change a quarter cycle after it.
    fork
      ring_read;
      begin
        new_stamp;
        stamp_valid = 1'b1;
        while (cycle < RUN_CYCLES) begin
          @(negedge clk);
          taken = stamp_valid && stamp_ready === 1'b1;
          @(posedge clk);
          #0.25;
          if (taken) begin
            stamps = stamps + 1;
            new_stamp;
          end
          stamp_valid = cycle < RUN_CYCLES / 4;

          // Each quad's buffer is freed four cycles after it arrives.
          credit_return = returns[3];
          returns[3] = returns[2];
          returns[2] = returns[1];
          returns[1] = returns[0];
          for (lane = 0; lane < 4; lane = lane + 1)
            returns[0][lane] = disp_valid[lane] === 1'b1;
          cycle = cycle + 1;
        end
      end
    join

    stamp_valid   = 1'b0;
    credit_return = 4'b0;
    repeat (4) @(negedge clk);
    $display("four_state: cycles_after_reset %0d", since_release);
    $display("four_state: samples %0d", samples);
    $display("four_state: stamps_accepted %0d", stamps);
    $display("four_state: quads_dispatched %0d %0d %0d %0d", quads[0], quads[1], quads[2], quads[3]);
    $display("four_state: ring_bytes_out %0d", ring_bytes);
    $display("four_state: unknown_samples %0d", failures);
    $finish;
  end

endmodule

// Register ring node with event counters and an optional enable register.
module hsr_ring_node #(
  parameter int COUNTERS   = 2,
  parameter bit HAS_ENABLE = 1
) (
  input  logic                       clk,
  input  logic                       rst,             // local core reset
  input  logic                       ring_clk,
  input  logic                       ring_rst,        // local ring reset
  input  logic [2:0]                 node_id,
  input  logic [COUNTERS-1:0][3:0]   count_add,       // added to counter k (register k+1) every cycle
  output logic                       enable,          // register 0 bit 0 in clk, 1 without an enable
  input  logic                       ring_in_valid,
  input  logic [7:0]                 ring_in_data,
  output logic                       ring_out_valid,
  output logic [7:0]                 ring_out_data
);

  // COUNTERS
  // Each counter is kept as two 16-bit halves with the carry between them
  // registered, which keeps the adder short. The carry is pending for one cycle
  // only, because at most 15 is added each cycle.
  logic [COUNTERS-1:0][15:0] count_low;
  logic [COUNTERS-1:0][15:0] count_high;
  logic [COUNTERS-1:0]       carry_pending;
  logic                      carry_idle;

  always_ff @(posedge clk) begin
    for (int k = 0; k < COUNTERS; k++) begin
      if (rst) begin
        count_low[k] <= '0;
        count_high[k] <= '0;
        carry_pending[k] <= 1'b0;
      end else begin
        {carry_pending[k], count_low[k]} <= 17'(count_low[k]) + 17'(count_add[k]);
        count_high[k] <= count_high[k] + 16'(carry_pending[k]);
      end
    end
  end

  assign carry_idle = ~|carry_pending;

  // SNAPSHOT HANDSHAKE, CLK SIDE
  logic                                         request;
  logic                                         request_sync;
  logic                                         acknowledge;
  logic                                         acknowledge_sync;
  logic [COUNTERS-1:0][hsr_pkg::COUNT_BITS-1:0] snapshot;          // held while the ring side samples it
  logic [COUNTERS-1:0][hsr_pkg::COUNT_BITS-1:0] ring_snapshot;

  hsr_sync u_request_sync (
    .clk      (clk),
    .async_in (request),
    .sync_out (request_sync)
  );

  // The acknowledge follows the request without a reset, so a core reset
  // never disturbs a transfer in flight, and counters read as zero while it
  // lasts. The snapshot waits for a cycle without a pending carry, when both
  // halves agree.
  always_ff @(posedge clk) begin
    if (carry_idle) begin
      acknowledge <= request_sync;
    end
  end

  always_ff @(posedge clk) begin
    if (carry_idle && request_sync != acknowledge) begin
      for (int k = 0; k < COUNTERS; k++) begin
        snapshot[k] <= {count_high[k], count_low[k]};
      end
    end
  end

  // SNAPSHOT HANDSHAKE, RING SIDE
  hsr_sync u_acknowledge_sync (
    .clk      (ring_clk),
    .async_in (acknowledge),
    .sync_out (acknowledge_sync)
  );

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      request <= 1'b0;
    end else if (acknowledge_sync == request) begin
      request <= ~request;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst && acknowledge_sync == request) begin
      ring_snapshot <= snapshot;
    end
  end

  // Counters read as 0 until the first round that starts after a ring reset
  // has loaded its snapshot. The snapshot loaded before that can hold the
  // counters' power-up values, because the acknowledge and the snapshot have
  // no reset, and the first round after the reset always raises the request.
  logic snapshot_valid;

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      snapshot_valid <= 1'b0;
    end else if (acknowledge_sync == request && request) begin
      snapshot_valid <= 1'b1;
    end
  end

  // REGISTER MAP
  logic        enable_ring;
  logic [2:0]  header_register;
  logic [31:0] register_value;

  assign header_register = ring_in_data[2:0];

  always_comb begin
    register_value = '0;
    if (header_register == 3'd0) begin
      register_value = {31'd0, enable_ring};
    end
    for (int k = 0; k < COUNTERS; k++) begin
      if (snapshot_valid && 32'(header_register) == k + 1) begin
        register_value = ring_snapshot[k];
      end
    end
  end

  // PACKET DECODE
  logic [2:0]  position;
  logic        is_header;
  logic        own_read;
  logic        own_write;
  logic        serve_read;
  logic [31:0] read_value;

  assign is_header = ring_in_valid && position == 3'd0;
  assign own_read = is_header && ring_in_data[5:3] == node_id && ring_in_data[7:6] == 2'(hsr_pkg::OP_READ);
  assign own_write = is_header && ring_in_data[5:3] == node_id && ring_in_data[7:6] == 2'(hsr_pkg::OP_WRITE);

  always_ff @(posedge ring_clk) begin
    if (ring_rst || !ring_in_valid || position == 3'd4) begin
      position <= 3'd0;
    end else begin
      position <= position + 3'd1;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      serve_read <= 1'b0;
    end else if (is_header) begin
      serve_read <= own_read;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (own_read) begin
      read_value <= register_value;
    end else if (ring_in_valid) begin
      read_value <= read_value >> 8;
    end
  end

  // ENABLE REGISTER
  generate
    if (HAS_ENABLE) begin : g_enable
      logic serve_write;
      logic write_bit;

      always_ff @(posedge ring_clk) begin
        if (ring_rst) begin
          serve_write <= 1'b0;
        end else if (is_header) begin
          serve_write <= own_write && header_register == 3'd0;
        end
      end

      always_ff @(posedge ring_clk) begin
        if (ring_in_valid && position == 3'd1) begin
          write_bit <= ring_in_data[0];
        end
      end

      always_ff @(posedge ring_clk) begin
        if (ring_rst) begin
          enable_ring <= 1'b1;
        end else if (serve_write && ring_in_valid && position == 3'd4) begin
          enable_ring <= write_bit;
        end
      end

      hsr_sync u_enable_sync (
        .clk      (clk),
        .async_in (enable_ring),
        .sync_out (enable)
      );
    end else begin : g_no_enable
      assign enable_ring = 1'b0;
      assign enable = 1'b1;
    end
  endgenerate

  // RING REGISTER
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      ring_out_valid <= 1'b0;
    end else begin
      ring_out_valid <= ring_in_valid;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (own_read) begin
      ring_out_data <= {2'(hsr_pkg::OP_READ_RSP), ring_in_data[5:0]};
    end else if (own_write) begin
      ring_out_data <= {2'(hsr_pkg::OP_WRITE_RSP), ring_in_data[5:0]};
    end else if (serve_read && position != 3'd0) begin
      ring_out_data <= read_value[7:0];
    end else begin
      ring_out_data <= ring_in_data;
    end
  end

endmodule

// Window slots of a slice: coverage and ownership, kills, delay FIFO and exit register.
module hsr_slice_window
  import hsr_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_l,
  input  logic                      advance,
  input  logic                      scan_en,

  input  logic [LANE_BITS-1:0]      r3_quad,
  input  logic                      r3_entered,
  input  logic [3:0]                r3_take,
  input  logic                      r3_replace,
  input  logic                      r3_inval,
  input  logic [SB_BITS-1:0]        r3_index,
  input  logic [3:0]                r3_kill_valid,
  input  logic [3:0]                r3_release_valid,
  input  logic [3:0][SLOT_BITS-1:0] r3_kill_owner,

  output logic [SLOT_BITS-1:0]      wr_ptr,
  output logic [LANE_BITS-1:0]      quad_out,        // exit register
  output logic [3:0]                kill_applied,    // kills applied at the last advance edge
  output logic                      exit_entered     // the exit quad entered with coverage, after the first wrap
);

  localparam int FIFO_BITS = LANE_BITS - Q_DEPTH + 1;   // lane payload and the entered flag

  // PIPELINE CLOCK GATE
  logic pipe_clk;

  hsr_clock_gate u_pipe_gate (
    .clk         (clk),
    .enable      (advance | rst_l),
    .test_enable (scan_en),
    .gated_clk   (pipe_clk)
  );

  // WRITE POINTER
  // The FIFO holds unknown data until every slot has been written once after
  // reset, so dropped quads are counted only after the first wrap.
  logic wrapped;

  always_ff @(posedge pipe_clk) begin
    if (rst_l) begin
      wr_ptr <= '0;
      wrapped <= 1'b0;
    end else begin
      wr_ptr <= wr_ptr + 1'b1;
      wrapped <= wrapped | (wr_ptr == SLOT_BITS'(WINDOW - 1));
    end
  end

  // KILL REGISTER
  logic [3:0]                 kill_valid;
  logic [3:0]                 release_valid;
  logic [3:0][SLOT_BITS-1:0]  kill_owner;
  logic [WINDOW-1:0]          kill_match;      // slot index equals the K index, issuing slot excluded
  logic [WINDOW-1:0]          index_match;     // slot index equals the R3 index

  always_ff @(posedge pipe_clk) begin
    if (rst_l) begin
      kill_valid <= '0;
      release_valid <= '0;
    end else begin
      kill_valid <= r3_kill_valid;
      release_valid <= r3_release_valid;
    end
  end

  always_ff @(posedge pipe_clk) begin
    kill_owner <= r3_kill_owner;
    for (int slot = 0; slot < WINDOW; slot++) begin
      kill_match[slot] <= index_match[slot] & (wr_ptr != SLOT_BITS'(slot));
    end
  end

  // SLOTS
  logic [WINDOW-1:0][3:0]         slot_cov;
  logic [WINDOW-1:0][3:0]         slot_own;
  logic [WINDOW-1:0][SB_BITS-1:0] slot_index;
  logic [WINDOW-1:0][3:0]         slot_kill;
  logic [WINDOW-1:0][3:0]         slot_release;
  logic [WINDOW-1:0]              slot_selected;

  for (genvar slot = 0; slot < WINDOW; slot++) begin : g_slot
    logic               index_clk;
    logic               clear_own;
    logic [SB_BITS-1:0] index;

    assign slot_selected[slot] = wr_ptr == SLOT_BITS'(slot);
    assign index_match[slot] = slot_index[slot] == r3_index;
    assign clear_own = r3_inval | (r3_replace & index_match[slot]);

    for (genvar pixel = 0; pixel < 4; pixel++) begin : g_pixel
      logic owner_hit;

      assign owner_hit = (kill_owner[pixel] == SLOT_BITS'(slot)) & kill_match[slot];
      assign slot_kill[slot][pixel] = kill_valid[pixel] & owner_hit & slot_own[slot][pixel];
      assign slot_release[slot][pixel] = release_valid[pixel] & owner_hit;
    end

    // The write of the quad in R3 wins over a kill, release or clear of its
    // slot, so a release of the leaving quad is dropped.
    always_ff @(posedge pipe_clk) begin
      if (rst_l) begin
        slot_cov[slot] <= '0;
        slot_own[slot] <= '0;
      end else if (slot_selected[slot]) begin
        slot_cov[slot] <= r3_quad[Q_COV +: 4];
        slot_own[slot] <= r3_take;
      end else begin
        slot_cov[slot] <= slot_cov[slot] & ~slot_kill[slot];
        slot_own[slot] <= slot_own[slot] & ~slot_kill[slot] & ~slot_release[slot] & ~{4{clear_own}};
      end
    end

    hsr_clock_gate u_index_gate (
      .clk         (clk),
      .enable      ((advance & slot_selected[slot]) | rst_l),
      .test_enable (scan_en),
      .gated_clk   (index_clk)
    );

    always_ff @(posedge index_clk) begin
      index <= r3_index;
    end

    assign slot_index[slot] = index;
  end

  // KILL COUNT
  // The OR over all slots is split into registered groups to keep it out of
  // the kill decode cycle. The count only feeds the event counter.
  localparam int GROUPS = 8;
  localparam int GROUP_SLOTS = WINDOW / GROUPS;

  logic [GROUPS-1:0][3:0] group_killed;

  always_ff @(posedge pipe_clk) begin
    if (rst_l) begin
      group_killed <= '0;
    end else begin
      for (int group = 0; group < GROUPS; group++) begin
        logic [3:0] killed;
        killed = '0;
        for (int slot = group * GROUP_SLOTS; slot < (group + 1) * GROUP_SLOTS; slot++) begin
          killed = killed | slot_kill[slot];
        end
        group_killed[group] <= killed;
      end
    end
  end

  always_comb begin
    kill_applied = '0;
    for (int group = 0; group < GROUPS; group++) begin
      kill_applied = kill_applied | group_killed[group];
    end
  end

  // DELAY FIFO
  // The slot read at an advance edge is the one overwritten at the next.
  logic [2:0][63:0]       fifo_read_data;
  logic [2:0][63:0]       fifo_write_data;
  logic [191:0]           fifo_read_flat;
  logic [SLOT_BITS-1:0]   read_slot;

  assign fifo_write_data = 192'({r3_entered, r3_quad[LANE_BITS-1:Q_DEPTH]});
  assign read_slot = wr_ptr + 1'b1;

  for (genvar part = 0; part < 3; part++) begin : g_fifo
    hsr_sram_2p u_sram (
      .clk           (clk),
      .read_enable   (advance),
      .read_address  (read_slot),
      .read_data     (fifo_read_data[part]),
      .write_enable  (advance & ~rst_l),
      .write_address (wr_ptr),
      .write_data    (fifo_write_data[part]),
      .write_mask    ({64{1'b1}})
    );
  end

  // EXIT REGISTER
  logic [3:0]                 exit_cov;
  logic [3:0]                 exit_cov_q;
  logic [LANE_BITS-1:Q_DEPTH] exit_payload;
  logic [FIFO_BITS-1:0]       fifo_payload;
  logic                       unused_fifo_bits;

  assign exit_cov = slot_cov[wr_ptr] & ~slot_kill[wr_ptr];
  assign fifo_read_flat = fifo_read_data;
  assign fifo_payload = fifo_read_flat[FIFO_BITS-1:0];
  assign unused_fifo_bits = ^fifo_read_flat[191:FIFO_BITS];

  always_ff @(posedge pipe_clk) begin
    if (rst_l) begin
      exit_cov_q <= '0;
      exit_entered <= 1'b0;
    end else begin
      exit_cov_q <= exit_cov;
      exit_entered <= wrapped & fifo_payload[FIFO_BITS-1];
    end
  end

  always_ff @(posedge pipe_clk) begin
    exit_payload <= fifo_payload[FIFO_BITS-2:0];
  end

  assign quad_out = {exit_payload, exit_cov_q};

endmodule

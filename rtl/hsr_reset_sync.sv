// Reset synchronizer with the distribution and local reset registers of one clock domain.
module hsr_reset_sync (
  input  logic clk,
  input  logic reset_n,        // asynchronous, active low
  output logic rst_q,          // distribution register, to every partition
  output logic rst_l           // the top's own local reset
);

  logic reset_n_synced;

  hsr_sync u_sync (
    .clk      (clk),
    .async_in (reset_n),
    .sync_out (reset_n_synced)
  );

  always_ff @(posedge clk) begin
    rst_q <= !reset_n_synced;
    rst_l <= rst_q;
  end

endmodule

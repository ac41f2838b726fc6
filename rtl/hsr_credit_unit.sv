// Lane credit counters and the advance decision.
module hsr_credit_unit
  import hsr_pkg::*;
(
  input  logic       clk,
  input  logic       rst_l,
  input  logic [3:0] credit_return,
  input  logic [3:0] give_back,
  output logic       adv_next,      // A1, to every partition
  output logic       advance        // A2, the top's own advance
);

  logic [3:0]                  credit_q;
  logic [3:0][CREDIT_BITS-1:0] credits;
  logic                        decision;
  logic                        decided;    // A0

  // RETURN PORT
  always_ff @(posedge clk) begin
    if (rst_l) begin
      credit_q <= '0;
    end else begin
      credit_q <= credit_return;
    end
  end

  // DECISION
  // The reset term is left out because A0 and the counters are both held
  // in reset by rst_l.
  assign decision = (credits[0] != '0) & (credits[1] != '0) & (credits[2] != '0) & (credits[3] != '0);

  // COUNTERS
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      if (rst_l) begin
        credits[lane] <= '0;
      end else begin
        credits[lane] <= credits[lane] - CREDIT_BITS'(decision) + CREDIT_BITS'(give_back[lane]) + CREDIT_BITS'(credit_q[lane]);
      end
    end
  end

  // DISTRIBUTION
  always_ff @(posedge clk) begin
    if (rst_l) begin
      decided <= 1'b0;
      adv_next <= 1'b0;
      advance <= 1'b0;
    end else begin
      decided <= decision;
      adv_next <= decided;
      advance <= adv_next;
    end
  end

endmodule

// Beam adder at stop 16, which sums the 16 partials of a period and rounds the beam
module cluster_beam_adder
  import rxbf_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              stall,
  input  logic              start,
  input  logic [WORD_W-1:0] ring_word,
  input  logic              slot_first,
  input  logic              beam_last,
  output logic              beam_done,
  output logic [63:0]       beam_word
);

  logic                     frozen;
  logic                     starting;
  logic signed [ACC_W-1:0]  sum_i;
  logic signed [ACC_W-1:0]  sum_q;
  logic [ACC_W-1:0]         addend_i;
  logic [ACC_W-1:0]         addend_q;
  logic [ACC_W-1:0]         next_i;
  logic [ACC_W-1:0]         next_q;
  logic signed [BEAM_W-1:0] beam_i;
  logic signed [BEAM_W-1:0] beam_q;
  logic [15:0]              beam_number;

  // Stage-2 copies
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frozen <= 1'b1;
      starting <= 1'b0;
    end else begin
      frozen <= stall;
      starting <= start;
    end
  end

  // Complex accumulation, modulo 2^40. A ripple carry over 40 bits does not
  // fit the cycle at the slow corner, so we use the parallel-prefix adder.
  assign addend_i = slot_first ? '0 : sum_i;
  assign addend_q = slot_first ? '0 : sum_q;

  rxbf_prefix_adder #(
    .WIDTH(ACC_W)
  ) u_add_i (
    .a       (addend_i),
    .b       (ring_word[ACC_W-1:0]),
    .carry_in(1'b0),
    .sum     (next_i)
  );

  rxbf_prefix_adder #(
    .WIDTH(ACC_W)
  ) u_add_q (
    .a       (addend_q),
    .b       (ring_word[2*ACC_W-1:ACC_W]),
    .carry_in(1'b0),
    .sum     (next_q)
  );

  always_ff @(posedge clk) begin
    if (!frozen) begin
      sum_i <= next_i;
      sum_q <= next_q;
    end
  end

  // Beam complete, valid beams only
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beam_done <= 1'b0;
    end else begin
      beam_done <= !frozen & beam_last;
    end
  end

  // Frame and beam number since the start
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beam_number <= '0;
    end else if (starting) begin
      beam_number <= '0;
    end else if (beam_done) begin
      beam_number <= beam_number + 16'd1;
    end
  end

  // Rounding
  rxbf_round_sat #(
    .IN_W (ACC_W),
    .SHIFT(16),
    .OUT_W(BEAM_W)
  ) u_round_i (
    .value (sum_i),
    .result(beam_i)
  );

  rxbf_round_sat #(
    .IN_W (ACC_W),
    .SHIFT(16),
    .OUT_W(BEAM_W)
  ) u_round_q (
    .value (sum_q),
    .result(beam_q)
  );

  assign beam_word = {beam_number, beam_q, beam_i};

endmodule

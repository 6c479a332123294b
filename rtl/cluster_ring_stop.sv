// One ring stop with its hold and inject multiplexers and stage-2 stall register
module cluster_ring_stop
  import rxbf_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              stall,
  input  logic [WORD_W-1:0] ring_prev,
  input  logic [WORD_W-1:0] inject_word,
  input  logic              inject,
  output logic [WORD_W-1:0] word,
  output logic              frozen
);

  // Stage-2 stall
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frozen <= 1'b1;
    end else begin
      frozen <= stall;
    end
  end

  // Hold, then inject, then pass
  always_ff @(posedge clk) begin
    if (!frozen) begin
      if (inject) begin
        word <= inject_word;
      end else begin
        word <= ring_prev;
      end
    end
  end

endmodule

// Ring capture, output and inject registers, kept beside the east edge
module tile_ring_port
  import rxbf_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              advance,
  input  logic              restart,

  // Inject, registered on edge n+2
  input  logic              decode_inject,
  input  logic [WORD_W-1:0] inject_word,
  output logic [WORD_W-1:0] ring_out,
  output logic              ring_inject,

  // Capture, registered on edge n+3
  input  logic              capture_load,
  input  logic [WORD_W-1:0] ring_in,
  output logic [WORD_W-1:0] captured
);

  logic out_clk;
  logic capture_clk;

  // Outgoing word
  rxbf_clock_gate u_out_gate (
    .clk        (clk),
    .enable     (advance & !restart & decode_inject),
    .test_enable(scan_en),
    .gated_clk  (out_clk)
  );

  always_ff @(posedge out_clk) begin
    ring_out <= inject_word;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ring_inject <= 1'b0;
    end else if (advance) begin
      ring_inject <= decode_inject & !restart;
    end
  end

  // Captured word
  rxbf_clock_gate u_capture_gate (
    .clk        (clk),
    .enable     (capture_load),
    .test_enable(scan_en),
    .gated_clk  (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    captured <= ring_in;
  end

endmodule

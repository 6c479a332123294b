// Beam output with two spine registers, a 4-entry FIFO and the output register.
// The spine registers and the FIFO are never frozen, and the sequencer stalls
// the ring early enough that the FIFO cannot overflow. beam_ready drives the
// output register's load enable and the FIFO read without a register, so a
// beam taken on one edge is replaced by the next on that same edge.
module cluster_beam_output
  import rxbf_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        port_open,
  input  logic        scan_en,

  // Beam adder
  input  logic        beam_done,
  input  logic [63:0] beam_word,

  // Beam port
  output logic        beam_valid,
  input  logic        beam_ready,
  output logic [63:0] beam_data,

  // Sequencer
  output logic [2:0]  backlog,
  output logic        spine_busy,
  output logic        written
);

  logic        spine1_valid;
  logic        spine2_valid;
  logic [63:0] spine1_word;
  logic [63:0] spine2_word;
  logic [1:0]  write_pointer;
  logic [1:0]  read_pointer;
  logic [2:0]  count;
  logic [2:0]  count_kept;
  logic [2:0]  count_taken;
  logic        load;
  logic        read;
  logic [63:0] entries [OUTPUT_DEPTH];

  // Spine registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spine1_valid <= 1'b0;
      spine2_valid <= 1'b0;
    end else begin
      spine1_valid <= beam_done;
      spine2_valid <= spine1_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (beam_done) begin
      spine1_word <= beam_word;
    end
  end

  always_ff @(posedge clk) begin
    if (spine1_valid) begin
      spine2_word <= spine1_word;
    end
  end

  // FIFO storage
  for (genvar entry = 0; entry < OUTPUT_DEPTH; entry++) begin : g_entry
    logic        entry_clk;
    logic [63:0] stored;

    rxbf_clock_gate u_gate (
      .clk        (clk),
      .enable     (spine2_valid & (write_pointer == 2'(entry))),
      .test_enable(scan_en),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= spine2_word;
    end

    assign entries[entry] = stored;
  end

  // Output register load and FIFO read
  assign load = beam_ready | !beam_valid;
  assign read = load & (count != 3'd0);

  // Pointers and count, with both counts ready before beam_ready arrives
  assign count_kept = count + 3'(spine2_valid);
  assign count_taken = count_kept - 3'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      write_pointer <= write_pointer + 2'(spine2_valid);
      if (read) begin
        read_pointer <= read_pointer + 2'd1;
        count <= count_taken;
      end else begin
        count <= count_kept;
      end
    end
  end

  // Output register
  always_ff @(posedge clk) begin
    beam_valid <= port_open & (read | (beam_valid & !beam_ready));
  end

  always_ff @(posedge clk) begin
    if (read) begin
      beam_data <= entries[read_pointer];
    end
  end

  // Beams in the spine and the FIFO
  assign backlog = count + 3'(spine1_valid) + 3'(spine2_valid);
  assign spine_busy = spine1_valid | spine2_valid;
  assign written = spine2_valid;

endmodule

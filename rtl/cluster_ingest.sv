// Sample ingest with an 8-entry FIFO behind a registered smp_ready and the frame check.
// Samples are written straight from the pins into the entry at the write
// pointer. Until a sample carries smp_first, accepted samples are dropped, and
// from then on every pushed sample is counted as the next channel and its
// marker is checked against that count. Stop 16 takes the head on every
// active edge on which the sequencer injects a sample.
module cluster_ingest
  import rxbf_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                port_open,
  input  logic                scan_en,

  // Sample port
  input  logic                smp_valid,
  output logic                smp_ready,
  input  logic                smp_first,
  input  logic [LANE_W-1:0]   smp_data,

  // Sequencer
  input  logic                stall,
  input  logic                open_next,
  input  logic                flush,
  input  logic                inject_sample,
  output logic [3:0]          count,

  // Stop 16
  output logic [WORD_W-1:0]   inject_word,

  // Status
  input  logic                framing_clear,
  output logic                framing_error
);

  logic                     frozen;
  logic                     accept;
  logic                     push;
  logic                     pop;
  logic                     synced;
  logic [5:0]               channel;
  logic [2:0]               write_pointer;
  logic [2:0]               read_pointer;
  logic [3:0]               count_next;
  logic [LANE_W-1:0]        entries [INGEST_DEPTH];

  // Stage-2 stall copy
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frozen <= 1'b1;
    end else begin
      frozen <= stall;
    end
  end

  // Push and pop
  assign accept = smp_valid & smp_ready;
  assign push = accept & (synced | smp_first);
  assign pop = inject_sample & !frozen;

  // Storage
  for (genvar entry = 0; entry < INGEST_DEPTH; entry++) begin : g_entry
    logic              entry_clk;
    logic [LANE_W-1:0] stored;

    rxbf_clock_gate u_gate (
      .clk        (clk),
      .enable     (push & (write_pointer == 3'(entry))),
      .test_enable(scan_en),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= smp_data;
    end

    assign entries[entry] = stored;
  end

  // Pointers and count
  assign count_next = count + 4'(push) - 4'(pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else if (flush) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      write_pointer <= write_pointer + 3'(push);
      read_pointer <= read_pointer + 3'(pop);
      count <= count_next;
    end
  end

  // Ready for the next edge
  always_ff @(posedge clk) begin
    smp_ready <= port_open & open_next & (count_next != 4'(INGEST_DEPTH));
  end

  // Channel count from the first marker
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      synced <= 1'b0;
      channel <= '0;
    end else if (flush) begin
      synced <= 1'b0;
      channel <= '0;
    end else if (push) begin
      synced <= 1'b1;
      channel <= channel + 6'd1;
    end
  end

  // Sticky framing error, a new error wins over a clear
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      framing_error <= 1'b0;
    end else if (push & synced & (smp_first != (channel == 6'd0))) begin
      framing_error <= 1'b1;
    end else if (framing_clear) begin
      framing_error <= 1'b0;
    end
  end

  // Word for stop 16, zero when no sample is injected
  assign inject_word = {{(WORD_W - LANE_W){1'b0}}, inject_sample ? entries[read_pointer] : {LANE_W{1'b0}}};

endmodule

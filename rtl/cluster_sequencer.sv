// Sequencer with the run state, the stall and start decisions and the counters of a run.
// The counters advance on active edges through their own stage-2 copy, while
// the decision logic is never frozen. We add the active edges already committed
// in the control pipeline to the channel counter to find the channel of the
// edge being decided, and check RUN when that edge would start a new frame.
// With RUN low we drain the beams of the accepted frames, then freeze.
module cluster_sequencer (
  input  logic        clk,
  input  logic        rst_n,

  // Control pipeline
  input  logic        stall_stage1,
  input  logic        start_stage1,
  output logic        stall_decision,
  output logic        start_decision,

  // Register core
  input  logic        run,
  output logic        stopped,
  output logic        waiting,
  output logic        draining,
  output logic [31:0] frames,
  output logic [31:0] beams,

  // Ingest
  input  logic [3:0]  fifo_count,
  output logic        ingest_open,
  output logic        ingest_flush,
  output logic        inject_sample,

  // Beam adder and output
  output logic        slot_first,
  output logic        beam_last,
  input  logic        beam_done,
  input  logic [2:0]  output_backlog,
  input  logic        spine_busy,
  input  logic        beam_written
);

  // Samples that a start needs, one for each of the three edges that may
  // pass after a stall is decided and one for the start edge
  localparam logic [3:0] START_SAMPLES = 4'd4;

  // Beams that the output FIFO must still be able to take
  localparam logic [2:0] BACKLOG_LIMIT = 3'd3;

  // Sample 0 reaches the adder 19 active edges after the start edge, so the
  // adder periods run from -2 and periods -2 to 4 carry no beam.
  localparam logic [3:0] SLOT_AFTER_START = 4'd14;
  localparam logic [2:0] LEAD_PERIODS = 3'd7;

  typedef enum logic [1:0] {
    STOPPED = 2'd0,
    WAIT    = 2'd1,
    RUN     = 2'd2,
    DRAIN   = 2'd3
  } state_t;

  state_t      state;
  state_t      next_state;
  logic        stall_next;
  logic        start_next;
  logic        frozen;
  logic        starting;
  logic        active;
  logic        leading;
  logic        injecting;
  logic        sampled;
  logic [5:0]  channel;
  logic [3:0]  slot;
  logic [2:0]  lead;
  logic [3:0]  outstanding;
  logic [1:0]  committed;
  logic [5:0]  decided_channel;
  logic        boundary;
  logic        frame_end;
  logic        frame_last;
  logic        fifo_short;
  logic        fifo_behind;
  logic [2:0]  backlog;
  logic        output_busy;
  logic        drain_done;

  // Stage-2 copies
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frozen <= 1'b1;
      starting <= 1'b0;
    end else begin
      frozen <= stall_stage1;
      starting <= start_stage1;
    end
  end

  assign active = !frozen;

  // The three edges before the one being decided are already committed in the
  // pipeline, so its channel is the counter plus the active edges among them.
  assign committed = 2'(!frozen) + 2'(!stall_stage1) + 2'(!stall_decision);
  assign decided_channel = channel + 6'(committed);
  assign boundary = sampled & (decided_channel == 6'd0);

  // Conditions
  assign frame_end = sampled & (channel == 6'd0);
  assign fifo_short = fifo_count < START_SAMPLES;
  // While running we stall only when the committed edges will take every
  // sample held. A fixed margin would strand the last samples of a frame
  // whose tail arrives slowly, and its boundary, where RUN is checked, would
  // never come.
  assign fifo_behind = fifo_count <= 4'(committed);
  assign backlog = output_backlog + 3'(beam_done);
  assign output_busy = backlog >= BACKLOG_LIMIT;
  assign drain_done = frame_end & (outstanding == 4'd0) & !beam_done & !spine_busy;

  // Decisions
  always_comb begin
    next_state = state;
    stall_next = 1'b1;
    start_next = 1'b0;
    case (state)
      STOPPED: begin
        if (run) begin
          next_state = WAIT;
        end
      end
      WAIT: begin
        if (!run) begin
          next_state = STOPPED;
        end else if (!fifo_short && !output_busy) begin
          next_state = RUN;
          stall_next = 1'b0;
          start_next = 1'b1;
        end
      end
      RUN: begin
        if (boundary && !run) begin
          next_state = DRAIN;
          stall_next = output_busy;
        end else begin
          stall_next = fifo_behind | output_busy;
        end
      end
      DRAIN: begin
        if (drain_done) begin
          next_state = STOPPED;
        end else begin
          stall_next = output_busy;
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= STOPPED;
      stall_decision <= 1'b1;
      start_decision <= 1'b0;
    end else begin
      state <= next_state;
      stall_decision <= stall_next;
      start_decision <= start_next;
    end
  end

  // Lead-in, injection and drain of stop 16
  assign inject_sample = injecting & !((state == DRAIN) & frame_end);
  assign frame_last = channel == 6'd63;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      leading <= 1'b0;
      injecting <= 1'b0;
    end else if (starting) begin
      leading <= 1'b1;
      injecting <= 1'b0;
    end else if (active & leading) begin
      leading <= 1'b0;
      injecting <= 1'b1;
    end else if ((state == DRAIN) & frame_end) begin
      injecting <= 1'b0;
    end
  end

  // Channel and frame counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sampled <= 1'b0;
      channel <= '0;
      frames <= '0;
    end else if (starting) begin
      sampled <= 1'b0;
      channel <= '0;
      frames <= '0;
    end else if (active & inject_sample) begin
      sampled <= 1'b1;
      channel <= channel + 6'd1;
      if (frame_last) begin
        frames <= frames + 32'd1;
      end
    end
  end

  // Adder slot and period counters
  assign slot_first = slot == 4'd0;
  assign beam_last = (slot == 4'd15) & (lead == 3'd0) & (outstanding != 4'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot <= '0;
      lead <= '0;
    end else if (starting) begin
      slot <= SLOT_AFTER_START;
      lead <= LEAD_PERIODS;
    end else if (active) begin
      slot <= slot + 4'd1;
      if ((slot == 4'd15) & (lead != 3'd0)) begin
        lead <= lead - 3'd1;
      end
    end
  end

  // Beams owed by accepted frames, four for each
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outstanding <= '0;
    end else if (starting) begin
      outstanding <= '0;
    end else if (active) begin
      outstanding <= outstanding + {1'b0, inject_sample & frame_last, 2'b00} - 4'(beam_last);
    end
  end

  // Beams written to the output FIFO
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beams <= '0;
    end else if (starting) begin
      beams <= '0;
    end else if (beam_written) begin
      beams <= beams + 32'd1;
    end
  end

  // Status and ingest control
  assign stopped = (state == STOPPED) & frozen;
  assign waiting = state == WAIT;
  assign draining = state == DRAIN;
  assign ingest_open = (next_state == WAIT) | (next_state == RUN);
  assign ingest_flush = state == STOPPED;

endmodule

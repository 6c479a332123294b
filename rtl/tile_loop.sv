// Loop store, loop counter, period counters and instruction decode.
// One instruction a cycle is fetched into the instruction register and
// decoded on the next edge. A pick advances the period counters first, so
// the register-file addresses of that instruction already use the new period
// and parity. After the start edge the fetch holds NOPs for the start offset
// and then begins at slot 0.
module tile_loop
  import rxbf_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              advance,
  input  logic              restart,

  // Configuration writes
  input  logic              config_enable,
  input  logic              config_target,
  input  logic [3:0]        config_addr,
  input  logic [1:0]        config_lane,
  input  logic [INSTR_W-1:0] config_data,

  // Decode stage, edge n+1
  output logic              decode_mac,
  output logic              decode_zero,
  output logic              decode_rotate,
  output logic              decode_store,
  output logic              decode_pick,
  output logic              decode_inject,
  output logic              decode_use_base,
  output logic              decode_base_lane,
  output logic [3:0]        decode_addr_a,
  output logic [3:0]        decode_addr_b,
  output logic [3:0]        decode_addr_c,
  output logic [3:0]        decode_addr_d
);

  logic                    loop_write;
  logic                    offset_write;
  logic [INSTR_W-1:I_D_LO] loop_store [LOOP_LEN];
  logic [4:0]              start_offset;
  logic [4:0]              start_wait;
  logic                    holding;
  logic [3:0]              loop_counter;
  logic [3:0]              fetch_index;
  logic [INSTR_W-1:I_D_LO] fetched;
  logic [INSTR_W-1:I_D_LO] instruction;
  logic [1:0]              period;
  logic                    parity;
  logic [1:0]              next_period;
  logic                    next_parity;
  logic [2:0]              opcode;

  function automatic logic [3:0] modify(input logic [3:0] field, input logic [1:0] modifier,
                                        input logic [1:0] period_value, input logic parity_value);
    case (modifier)
      MOD_FP:  return field ^ {1'b0, parity_value, period_value};
      MOD_F:   return field ^ {1'b0, parity_value, 2'b00};
      MOD_P0:  return field ^ {3'b000, period_value[0]};
      default: return field;
    endcase
  endfunction

  // Configuration writes
  assign loop_write = config_enable & (config_target == WR_TARGET_LOOP) & (config_lane == 2'd0);
  assign offset_write = config_enable & (config_target == WR_TARGET_LOOP) & (config_lane == 2'd1);

  // Loop store
  for (genvar entry = 0; entry < LOOP_LEN; entry++) begin : g_entry
    logic entry_clk;
    logic [INSTR_W-1:I_D_LO] stored;

    rxbf_clock_gate u_gate (
      .clk        (clk),
      .enable     (loop_write & (config_addr == 4'(entry))),
      .test_enable(scan_en),
      .gated_clk  (entry_clk)
    );

    // Reserved bits 2:0 are not stored
    always_ff @(posedge entry_clk) begin
      stored <= config_data[INSTR_W-1:I_D_LO];
    end

    assign loop_store[entry] = stored;
  end

  always_ff @(posedge clk) begin
    if (offset_write) begin
      start_offset <= config_data[4:0];
    end
  end

  // Start delay
  // Slot 0 enters the instruction register on the start edge plus the
  // offset. We delay the loop instead of rotating it, because a rotated loop
  // would reach its swap before the tile's first sample has arrived.
  assign holding = restart ? (start_offset != 5'd0) : (start_wait != 5'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_wait <= '0;
    end else if (advance) begin
      if (restart) begin
        start_wait <= holding ? start_offset - 5'd1 : 5'd0;
      end else if (holding) begin
        start_wait <= start_wait - 5'd1;
      end
    end
  end

  // Loop counter and fetch
  assign fetch_index = restart ? 4'd0 : loop_counter;
  assign fetched = loop_store[fetch_index];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      loop_counter <= '0;
    end else if (advance) begin
      loop_counter <= holding ? fetch_index : fetch_index + 4'd1;
    end
  end

  // Instruction register, whose operation, pick and inject bits are control state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      instruction[INSTR_W-1:I_INJECT] <= '0;
    end else if (advance) begin
      instruction[INSTR_W-1:I_INJECT] <= holding ? '0 : fetched[INSTR_W-1:I_INJECT];
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      instruction[I_INJECT-1:I_D_LO] <= fetched[I_INJECT-1:I_D_LO];
    end
  end

  assign opcode = instruction[I_OP_HI:I_OP_LO];

  // Period counters, advanced by a pick before its own decode
  assign next_period = period + 2'(instruction[I_PICK]);
  assign next_parity = parity ^ (instruction[I_PICK] & (period == 2'd3));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      period <= 2'd3;
      parity <= 1'b1;
    end else if (advance) begin
      if (restart) begin
        period <= 2'd3;
        parity <= 1'b1;
      end else begin
        period <= next_period;
        parity <= next_parity;
      end
    end
  end

  // Decode valid bits, cleared on the start edge
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decode_mac <= 1'b0;
      decode_rotate <= 1'b0;
      decode_store <= 1'b0;
      decode_pick <= 1'b0;
      decode_inject <= 1'b0;
    end else if (advance) begin
      decode_mac <= !restart & ((opcode == OP_MACZ) | (opcode == OP_MAC));
      decode_rotate <= !restart & (opcode == OP_ROT);
      decode_store <= !restart & (opcode == OP_STORE);
      decode_pick <= !restart & instruction[I_PICK];
      decode_inject <= !restart & instruction[I_INJECT];
    end
  end

  // Decoded fields
  always_ff @(posedge clk) begin
    if (advance) begin
      decode_zero <= (opcode == OP_MACZ);
      decode_use_base <= instruction[I_BASE] & (next_period == 2'd0);
      decode_base_lane <= instruction[I_CLANE];
      decode_addr_a <= modify(instruction[I_A_HI:I_A_LO], instruction[I_AMOD_HI:I_AMOD_LO], next_period, next_parity);
      decode_addr_b <= instruction[I_B_HI:I_B_LO];
      decode_addr_c <= modify(instruction[I_C_HI:I_C_LO], instruction[I_CMOD_HI:I_CMOD_LO], next_period, next_parity);
      decode_addr_d <= modify(instruction[I_D_HI:I_D_LO], instruction[I_DMOD_HI:I_DMOD_LO], next_period, next_parity);
    end
  end

endmodule

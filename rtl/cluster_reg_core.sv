// Core side of the register port with the handshake, register map and tile write bus.
// The handshake registers belong to the cfg_rst_n domain through a reset
// synchronizer, so a core reset cannot make a request run twice. The request
// fields are captured while the synchronized request is high, and we perform
// the access one edge later, once and only while the core logic is out of
// reset.
module cluster_reg_core
  import rxbf_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               cfg_rst_n,

  // cfg_clk side
  input  logic               request,
  input  logic               write,
  input  logic [15:0]        addr,
  input  logic [31:0]        wdata,
  output logic               ack,
  output logic [31:0]        rdata,
  output logic               error,

  // Control and status
  output logic               run,
  output logic               framing_clear,
  input  logic               stopped,
  input  logic               waiting,
  input  logic               draining,
  input  logic               framing_error,
  input  logic [31:0]        frames,
  input  logic [31:0]        beams,

  // Tile write bus
  output logic [TILES-1:0]   wr_en,
  output logic               wr_target,
  output logic [3:0]         wr_addr,
  output logic [1:0]         wr_lane,
  output logic [INSTR_W-1:0] wr_data
);

  logic        port_rst_n;
  logic        request_synced;
  logic        request_seen;
  logic        perform;
  logic        held_write;
  logic [15:0] held_addr;
  logic [31:0] held_wdata;
  logic [3:0]  region;
  logic [3:0]  tile;
  logic [1:0]  lane;
  logic [2:0]  word_index;
  logic        control_space;
  logic        tile_space;
  logic        lane_missing;
  logic        refused;
  logic        tile_write;
  logic [31:0] read_value;

  // Handshake reset and request synchronizer
  rxbf_reset_sync u_port_reset (
    .clk      (clk),
    .rst_in_n (cfg_rst_n),
    .rst_out_n(port_rst_n)
  );

  rxbf_sync u_request_sync (
    .clk  (clk),
    .rst_n(port_rst_n),
    .d    (request),
    .q    (request_synced)
  );

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      request_seen <= 1'b0;
    end else begin
      request_seen <= request_synced;
    end
  end

  // Request fields, held on the cfg_clk side while the request is high
  always_ff @(posedge clk) begin
    if (request_synced) begin
      held_write <= write;
      held_addr <= addr;
      held_wdata <= wdata;
    end
  end

  // Perform once, never in core reset
  assign perform = request_seen & !ack & rst_n;

  // Address decode
  assign region = held_addr[15:12];
  assign tile = held_addr[11:8];
  assign lane = held_addr[3:2];
  assign word_index = held_addr[4:2];
  assign control_space = (region == REGION_CONTROL) & (held_addr[11:5] == 7'd0);
  assign tile_space = (region == REGION_LOOP) | (region == REGION_RF) | (region == REGION_LOOP_ALL);
  assign lane_missing = (region == REGION_RF) ? (lane == 2'd3) : lane[1];

  // Refused accesses
  always_comb begin
    if (held_addr[1:0] != 2'd0) begin
      refused = 1'b1;
    end else if (control_space) begin
      case (word_index)
        REG_CTRL: refused = 1'b0;
        REG_STATUS: refused = 1'b0;
        REG_FRAMES: refused = held_write;
        REG_BEAMS: refused = held_write;
        REG_ID: refused = held_write;
        default: refused = 1'b1;
      endcase
    end else if (tile_space) begin
      refused = !held_write | lane_missing | !stopped;
    end else begin
      refused = 1'b1;
    end
  end

  // Read data
  always_comb begin
    case (word_index)
      REG_CTRL: read_value = {31'd0, run};
      REG_STATUS: read_value = {28'd0, draining, waiting, framing_error, stopped};
      REG_FRAMES: read_value = frames;
      REG_BEAMS: read_value = beams;
      default: read_value = CLUSTER_ID;
    endcase
  end

  // Acknowledge, error and read data
  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      ack <= 1'b0;
      error <= 1'b0;
      rdata <= '0;
    end else if (perform) begin
      ack <= 1'b1;
      error <= refused;
      rdata <= (refused | held_write) ? 32'd0 : read_value;
    end else if (!request_seen) begin
      ack <= 1'b0;
    end
  end

  // Control register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run <= 1'b0;
    end else if (perform & !refused & held_write & control_space & (word_index == REG_CTRL)) begin
      run <= held_wdata[0];
    end
  end

  assign framing_clear = perform & !refused & held_write & control_space & (word_index == REG_STATUS) & held_wdata[1];

  // Tile write bus, registered again in each row
  assign tile_write = perform & !refused & tile_space;

  always_comb begin
    wr_en = '0;
    if (tile_write) begin
      if (region == REGION_LOOP_ALL) begin
        wr_en = '1;
      end else begin
        wr_en[tile] = 1'b1;
      end
    end
  end

  assign wr_target = (region == REGION_RF) ? WR_TARGET_RF : WR_TARGET_LOOP;
  assign wr_addr = held_addr[7:4];
  assign wr_lane = lane;
  assign wr_data = held_wdata;

endmodule

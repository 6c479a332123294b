// Register port, cfg_clk side of the four-phase handshake.
// A request from the host is taken once, its fields are held for the core
// side, and the request is passed on as a level through a synchronizer. The
// core side's acknowledge comes back the same way and qualifies the read
// data and error, which are held on cfg_clk until the host drops its request.
module cluster_reg_port (
  input  logic        cfg_clk,
  input  logic        cfg_rst_n,

  // Host
  input  logic        cfg_req,
  input  logic        cfg_write,
  input  logic [15:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,
  output logic        cfg_error,

  // Core side
  output logic        request,
  output logic        write,
  output logic [15:0] addr,
  output logic [31:0] wdata,
  input  logic        core_ack,
  input  logic [31:0] core_rdata,
  input  logic        core_error
);

  logic armed;
  logic ack_synced;
  logic accept;
  logic complete;

  // Acknowledge from the core side
  rxbf_sync u_ack_sync (
    .clk  (cfg_clk),
    .rst_n(cfg_rst_n),
    .d    (core_ack),
    .q    (ack_synced)
  );

  // A new request waits until the core side has dropped its acknowledge
  assign accept = cfg_req & armed & !ack_synced;
  assign complete = request & ack_synced;

  // Armed by a low cfg_req and not reset, so a request held high through
  // cfg_rst_n is not taken a second time once the reset ends.
  always_ff @(posedge cfg_clk) begin
    if (!cfg_req) begin
      armed <= 1'b1;
    end else if (accept) begin
      armed <= 1'b0;
    end
  end

  // Handshake
  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      request <= 1'b0;
      cfg_ack <= 1'b0;
      cfg_error <= 1'b0;
    end else begin
      if (accept) begin
        request <= 1'b1;
      end else if (complete) begin
        request <= 1'b0;
      end

      if (complete) begin
        cfg_ack <= 1'b1;
        cfg_error <= core_error;
      end else if (!cfg_req) begin
        cfg_ack <= 1'b0;
      end
    end
  end

  // Held request fields
  always_ff @(posedge cfg_clk) begin
    if (accept) begin
      write <= cfg_write;
      addr <= cfg_addr;
      wdata <= cfg_wdata;
    end
  end

  // Read data qualified by the synchronized acknowledge
  // The core side clears its read data a few clk edges after cfg_rst_n
  // falls, so the load must not complete under the reset. The data register
  // keeps its word through it.
  always_ff @(posedge cfg_clk) begin
    if (cfg_rst_n && complete) begin
      cfg_rdata <= core_rdata;
    end
  end

endmodule

// Core half of the AHB bridge: request synchronizer, command capture, acknowledge and idle flag.
module bmod_bridge_core (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        request,             // from the hclk half
  input  logic [15:2] payload_addr,        // hclk half, stable while request is high
  input  logic        payload_write,
  input  logic [31:0] payload_wdata,
  output logic        acknowledge,
  output logic        idle,
  output logic        cmd_valid,
  output logic [15:2] cmd_addr,
  output logic        cmd_write,
  output logic [31:0] cmd_wdata,
  input  logic        cmd_done
);

  logic request_sync;
  logic ready;
  logic busy;
  logic accept;

  bmod_sync u_request_sync (
    .clk      (clk),
    .async_in (request),
    .sync_out (request_sync)
  );

  assign accept = ready & request_sync & ~busy & ~acknowledge;

  // HANDSHAKE
  // After reset a request is taken only once it has been seen low, because a request already
  // high belongs to a transfer that the hclk half has failed. idle rises a cycle after
  // acknowledge falls, so no late acknowledge is left in the hclk synchronizer.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready <= 1'b0;
      busy <= 1'b0;
      acknowledge <= 1'b0;
      idle <= 1'b0;
      cmd_valid <= 1'b0;
    end else begin
      ready <= ready | ~request_sync;
      cmd_valid <= accept;
      if (accept) begin
        busy <= 1'b1;
      end else if (busy && cmd_done) begin
        busy <= 1'b0;
        acknowledge <= 1'b1;
      end else if (acknowledge && !request_sync) begin
        acknowledge <= 1'b0;
      end
      idle <= ready & ~busy & ~acknowledge & ~request_sync;
    end
  end

  // COMMAND CAPTURE
  always_ff @(posedge clk) begin
    if (accept) begin
      cmd_addr <= payload_addr;
      cmd_write <= payload_write;
      cmd_wdata <= payload_wdata;
    end
  end

endmodule

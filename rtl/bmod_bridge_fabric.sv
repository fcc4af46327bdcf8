// Fabric half of the AHB bridge: held payload, four-phase request and the core-side status synchronizers.
module bmod_bridge_fabric (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        start,               // the slave has a core-side transfer in its data phase
  input  logic [15:2] start_addr,
  input  logic        start_write,
  input  logic [31:0] start_wdata,
  output logic        done,
  output logic        core_down,           // rst_n as seen on hclk
  output logic        request,
  output logic [15:2] payload_addr,
  output logic        payload_write,
  output logic [31:0] payload_wdata,
  input  logic        acknowledge,         // from the core half
  input  logic        core_idle,
  input  logic        core_rst_n           // rst_n pin
);

  // SYNCHRONIZERS
  logic acknowledge_sync;
  logic idle_sync;
  logic core_up_sync;

  bmod_sync #(
    .WIDTH (2)
  ) u_status_sync (
    .clk      (hclk),
    .async_in ({acknowledge, core_idle}),
    .sync_out ({acknowledge_sync, idle_sync})
  );

  // CORE RESET
  // rst_n clears a reset synchronizer on hclk asynchronously, so that a pulse between two hclk
  // edges is seen too. core_down then holds until the second hclk edge after rst_n rises. Every
  // register that samples it at the assertion takes either its old or its reset behaviour, and
  // the next edge sees it settled.
  bmod_reset_sync u_core_reset_sync (
    .clk         (hclk),
    .async_rst_n (core_rst_n),
    .sync_rst_n  (core_up_sync)
  );

  assign core_down = ~core_up_sync;

  // SETTLE TIME
  // After a fabric reset or a falling request, idle_sync can still show the core half as it was
  // before it saw the request, so it is trusted only three cycles later.
  logic [1:0] settle_count;
  logic       settled;
  logic       release_request;

  assign settled = settle_count == 2'd3;

  always_ff @(posedge hclk) begin
    if (!hresetn || release_request) begin
      settle_count <= 2'd0;
    end else if (!settled) begin
      settle_count <= settle_count + 2'd1;
    end
  end

  // HANDSHAKE
  // The payload is loaded one cycle before request rises and only while the core half is idle,
  // so it never changes under an access that the core half is still serving.
  logic loaded;
  logic load;
  logic abort;

  assign abort = ~start | core_down;
  assign load = start & ~core_down & settled & idle_sync & ~loaded & ~request;
  assign done = request & acknowledge_sync;
  assign release_request = request & (acknowledge_sync | abort);

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      loaded <= 1'b0;
      request <= 1'b0;
    end else begin
      loaded <= load;
      if (loaded && !abort) begin
        request <= 1'b1;
      end else if (release_request) begin
        request <= 1'b0;
      end
    end
  end

  // PAYLOAD
  always_ff @(posedge hclk) begin
    if (load) begin
      payload_addr <= start_addr;
      payload_write <= start_write;
      payload_wdata <= start_wdata;
    end
  end

endmodule

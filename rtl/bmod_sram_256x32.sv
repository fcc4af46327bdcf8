// Cosine and sine table: one fakeram7_256x32 with a registered read port.
module bmod_sram_256x32 (
  input  logic        clk,
  input  logic        ce,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [31:0] wdata,
  output logic [31:0] rdata     // the word read by the access two cycles earlier
);

  logic [31:0] macro_rdata;
  logic        read_done;

  fakeram7_256x32 u_macro (
    .clk     (clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (macro_rdata)
  );

  // OUTPUT REGISTER
  // Loaded only after a read, so the macro's undefined output between accesses never propagates.
  always_ff @(posedge clk) begin
    read_done <= ce & ~we;
  end

  always_ff @(posedge clk) begin
    if (read_done) begin
      rdata <= macro_rdata;
    end
  end

endmodule

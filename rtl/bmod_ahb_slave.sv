// AHB-Lite slave on hclk: transfer decode, wait states, ERROR responses and the hclk-side registers.
module bmod_ahb_slave (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        hsel,
  input  logic [15:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic        hready,
  output logic        hreadyout,
  output logic        hresp,
  output logic [31:0] hrdata,
  output logic        bridge_start,
  output logic [15:2] bridge_addr,
  output logic        bridge_write,
  input  logic        bridge_done,
  input  logic [31:0] bridge_rdata,
  input  logic        core_down           // rst_n as seen on hclk
);

  localparam logic [31:0] ID_VALUE = 32'h626D_6F64;
  localparam logic [2:0]  SIZE_WORD = 3'd2;

  // ADDRESS DECODE
  logic accept;
  logic id_hit;
  logic fstatus_hit;
  logic register_hit;
  logic plan_hit;
  logic partition_hit;
  logic core_hit;

  assign accept = hsel & hready & htrans[1];
  assign id_hit = haddr[15:2] == 14'h0008;
  assign fstatus_hit = haddr[15:2] == 14'h0009;
  assign register_hit = (haddr[15:5] == 11'd0) & (haddr[4:2] <= 3'd4);
  assign plan_hit = haddr[15:12] == 4'h1;
  assign partition_hit = (haddr[15:13] == 3'b010) & (~haddr[10] | (haddr[9:2] == 8'h00) | (haddr[9:4] == 6'h01));
  assign core_hit = register_hit | plan_hit | partition_hit;

  // RESPONSE STATE
  // {hreadyout, hresp} is the state (10 ready, 00 bridge wait, 01 and 11 the ERROR cycles).
  logic error;

  assign error = (hsize != SIZE_WORD) | (core_hit & core_down);
  assign bridge_start = ~hreadyout & ~hresp;

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      hreadyout <= 1'b1;
      hresp <= 1'b0;
    end else if (hreadyout) begin
      hreadyout <= ~(accept & (error | core_hit));
      hresp <= accept & error;
    end else if (hresp) begin
      hreadyout <= 1'b1;
    end else if (bridge_done) begin
      hreadyout <= 1'b1;
    end else if (core_down) begin
      hresp <= 1'b1;
    end
  end

  // TRANSFER CAPTURE
  always_ff @(posedge hclk) begin
    if (hreadyout && accept) begin
      bridge_addr <= haddr[15:2];
      bridge_write <= hwrite;
    end
  end

  always_ff @(posedge hclk) begin
    if (hreadyout && accept) begin
      hrdata <= id_hit ? ID_VALUE : {31'd0, fstatus_hit & core_down};
    end else if (bridge_start && bridge_done) begin
      hrdata <= bridge_rdata;
    end
  end

endmodule

// Configuration port: table words, underflow flags and queue levels.
module bmod_cfg (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            cfg_valid,
  input  logic            cfg_write,
  input  logic [8:0]      cfg_addr,
  input  logic [31:0]     cfg_wdata,
  output logic            cfg_ack,
  output logic [31:0]     cfg_rdata,
  input  logic            table_busy,
  output logic            host_access,
  output logic            host_write,
  output logic [7:0]      host_addr,
  output logic [31:0]     host_wdata,
  input  logic [31:0]     table_rdata,
  input  logic [3:0]      underflow,
  output logic [3:0]      flag_clear,
  input  logic [3:0][8:0] queue_level
);

  // PIN REGISTERS
  // Address, direction and data load with the request and hold it until the access is done.
  // Like the partition's other pin registers, they have no reset.
  logic        request;
  logic        write_q;
  logic [8:0]  addr_q;
  logic [31:0] wdata_q;

  always_ff @(posedge clk) begin
    request <= cfg_valid;
  end

  always_ff @(posedge clk) begin
    if (cfg_valid) begin
      write_q <= cfg_write;
      addr_q <= cfg_addr;
      wdata_q <= cfg_wdata;
    end
  end

  // ACCESS
  // A table access waits while the NCO reads, at most one cycle.
  logic waiting;
  logic pending;
  logic register_access;
  logic table_issued;
  logic table_returning;

  assign pending = rst_n && (request || waiting);
  assign host_access = pending && !addr_q[8] && !table_busy;
  assign register_access = pending && addr_q[8];
  assign host_write = write_q;
  assign host_addr = addr_q[7:0];
  assign host_wdata = wdata_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waiting <= 1'b0;
      table_issued <= 1'b0;
      table_returning <= 1'b0;
    end else begin
      waiting <= pending && !host_access && !register_access;
      table_issued <= host_access && !write_q;
      table_returning <= table_issued;
    end
  end

  // REGISTERS
  logic [31:0] register_rdata;

  always_comb begin
    register_rdata = 32'd0;
    if (addr_q == 9'd256) begin
      register_rdata = {28'd0, underflow};
    end else if (addr_q[8:2] == 7'b1_0000_01) begin
      register_rdata = {23'd0, queue_level[addr_q[1:0]]};
    end
  end

  assign flag_clear = (register_access && write_q && addr_q == 9'd256) ? wdata_q[3:0] : 4'd0;

  // ACKNOWLEDGE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_ack <= 1'b0;
    end else begin
      cfg_ack <= register_access || (host_access && write_q) || table_returning;
    end
  end

  always_ff @(posedge clk) begin
    if (table_returning) begin
      cfg_rdata <= table_rdata;
    end else if (register_access) begin
      cfg_rdata <= register_rdata;
    end
  end

endmodule

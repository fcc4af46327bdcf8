// Phase accumulators of the four carriers and the shared quarter-wave cosine and sine table.
module bmod_nco (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               prep,
  input  logic [1:0]         next_carrier,
  input  logic               phase_load,
  input  logic [15:0]        phase,
  input  logic [31:0]        frequency,
  input  logic               table_read,
  input  logic               host_access,
  input  logic               host_write,
  input  logic [7:0]         host_addr,
  input  logic [31:0]        host_wdata,
  output logic [31:0]        table_rdata,
  output logic signed [15:0] cosine,
  output logic signed [15:0] sine
);

  // ROUND PHASE
  logic [3:0][31:0] phi;
  logic [31:0]      phase_used;
  logic [31:0]      step_frequency;
  logic [1:0]       step_carrier;
  logic             step;
  logic [31:0]      phi_next;

  // The phase in use is reset because the table address comes from it, and a read from an unknown
  // address leaves the whole table unknown in simulation.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase_used <= '0;
    end else if (prep) begin
      phase_used <= phase_load ? {phase, 16'd0} : phi[next_carrier];
    end
  end

  always_ff @(posedge clk) begin
    if (prep) begin
      step_frequency <= frequency;
      step_carrier <= next_carrier;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step <= 1'b0;
    end else begin
      step <= prep;
    end
  end

  assign phi_next = phase_used + step_frequency;

  // PHASE ACCUMULATORS
  for (genvar j = 0; j < 4; j++) begin : g_carrier
    logic        phi_clk;
    logic [31:0] phi_entry;

    bmod_clock_gate u_phi_gate (
      .clk         (clk),
      .enable      ((step && step_carrier == 2'(j)) || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (phi_clk)
    );

    always_ff @(posedge phi_clk) begin
      if (!rst_n) begin
        phi_entry <= 32'd0;
      end else begin
        phi_entry <= phi_next;
      end
    end

    assign phi[j] = phi_entry;
  end

  // TABLE ANGLE
  // Held for two more rounds, so the read lands two cycles before the mixer needs the values.
  logic [9:0] angle_held;
  logic [9:0] angle;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      angle_held <= '0;
      angle <= '0;
    end else if (prep) begin
      angle_held <= phase_used[31:22];
      angle <= angle_held;
    end
  end

  // TABLE
  // The NCO reads in one cycle of every four. Host accesses take the other three.
  bmod_sram_256x32 u_table (
    .clk   (clk),
    .ce    (table_read | host_access),
    .we    (host_access & host_write),
    .addr  (table_read ? angle[7:0] : host_addr),
    .wdata (host_wdata),
    .rdata (table_rdata)
  );

  // QUADRANT FOLD
  logic signed [15:0] table_cos;
  logic signed [15:0] table_sin;
  logic signed [15:0] cos_folded;
  logic signed [15:0] sin_folded;

  assign table_cos = table_rdata[31:16];
  assign table_sin = table_rdata[15:0];

  always_comb begin
    case (angle[9:8])
      2'd0: begin
        cos_folded = table_cos;
        sin_folded = table_sin;
      end
      2'd1: begin
        cos_folded = -table_sin;
        sin_folded = table_cos;
      end
      2'd2: begin
        cos_folded = -table_cos;
        sin_folded = -table_sin;
      end
      default: begin
        cos_folded = table_sin;
        sin_folded = -table_cos;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (prep) begin
      cosine <= cos_folded;
      sine <= sin_folded;
    end
  end

endmodule

// DAC output registers and the valid flag.
module bmod_dac #(
  parameter int VALID_DELAY = 126          // cycles from the release of rst_n to dac_valid
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [15:0] sample_i,
  input  logic [15:0] sample_q,
  output logic [15:0] dac_i,
  output logic [15:0] dac_q,
  output logic        dac_valid
);

  logic [6:0] count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= 7'd0;
      dac_valid <= 1'b0;
    end else if (!dac_valid) begin
      count <= count + 7'd1;
      dac_valid <= count == 7'(VALID_DELAY - 1);
    end
  end

  always_ff @(posedge clk) begin
    dac_i <= sample_i;
    dac_q <= sample_q;
  end

endmodule

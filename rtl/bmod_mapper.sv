// Registered constellation lookup for QPSK, 8PSK and 16APSK symbols.
module bmod_mapper (
  input  logic               clk,
  input  logic [1:0]         sym_mod,       // 0 gives a zero symbol
  input  logic [3:0]         sym_index,
  output logic signed [11:0] symbol_i,
  output logic signed [11:0] symbol_q
);

  import bmod_const_pkg::*;

  always_ff @(posedge clk) begin
    case (sym_mod)
      2'd1: begin
        symbol_i <= MAP_QPSK_I[{2'b00, sym_index[1:0]}];
        symbol_q <= MAP_QPSK_Q[{2'b00, sym_index[1:0]}];
      end
      2'd2: begin
        symbol_i <= MAP_PSK8_I[{1'b0, sym_index[2:0]}];
        symbol_q <= MAP_PSK8_Q[{1'b0, sym_index[2:0]}];
      end
      2'd3: begin
        symbol_i <= MAP_APSK16_I[sym_index];
        symbol_q <= MAP_APSK16_Q[sym_index];
      end
      default: begin
        symbol_i <= '0;
        symbol_q <= '0;
      end
    endcase
  end

endmodule

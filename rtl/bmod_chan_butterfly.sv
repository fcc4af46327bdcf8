// Radix-2 butterfly with a single-path delay feedback line.
module bmod_chan_butterfly #(
  parameter int WIDTH = 16,                    // input width, the output is one bit wider
  parameter int DEPTH = 1                      // feedback delay
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    combine,     // second half of the span: input meets the delayed sample
  input  logic                    negate,      // real rail of the input enters negated
  input  logic                    swap,        // rails of a delayed difference leave exchanged
  input  logic signed [WIDTH-1:0] in_re,
  input  logic signed [WIDTH-1:0] in_im,
  output logic signed [WIDTH:0]   out_re,
  output logic signed [WIDTH:0]   out_im
);

  // A rotation by j between two stages costs no logic: the upstream stage sends the difference with
  // its rails swapped and this stage negates the real rail, which only exchanges the roles of its
  // adder and subtractor on that rail.

  logic signed [WIDTH:0] feedback_re [DEPTH];
  logic signed [WIDTH:0] feedback_im [DEPTH];
  logic signed [WIDTH:0] head_re;
  logic signed [WIDTH:0] head_im;
  logic signed [WIDTH:0] input_re;
  logic signed [WIDTH:0] input_im;
  logic signed [WIDTH:0] plus_re;
  logic signed [WIDTH:0] minus_re;
  logic signed [WIDTH:0] sum_re;
  logic signed [WIDTH:0] sum_im;
  logic signed [WIDTH:0] difference_re;
  logic signed [WIDTH:0] difference_im;

  assign head_re = feedback_re[DEPTH-1];
  assign head_im = feedback_im[DEPTH-1];
  assign input_re = (WIDTH+1)'(in_re);
  assign input_im = (WIDTH+1)'(in_im);

  // ADD AND SUBTRACT
  assign plus_re = head_re + input_re;
  assign minus_re = head_re - input_re;
  assign sum_re = negate ? minus_re : plus_re;
  assign difference_re = negate ? plus_re : minus_re;
  assign sum_im = head_im + input_im;
  assign difference_im = head_im - input_im;

  // FEEDBACK LINE
  // The line is cleared by reset because a difference feeds back into it, so an unknown left in it
  // after power-up would stay in gate-level simulation.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int k = 0; k < DEPTH; k++) begin
        feedback_re[k] <= '0;
        feedback_im[k] <= '0;
      end
    end else begin
      feedback_re[0] <= combine ? difference_re : input_re;
      feedback_im[0] <= combine ? difference_im : input_im;
      for (int k = 1; k < DEPTH; k++) begin
        feedback_re[k] <= feedback_re[k-1];
        feedback_im[k] <= feedback_im[k-1];
      end
    end
  end

  // OUTPUT
  always_ff @(posedge clk) begin
    if (combine) begin
      out_re <= sum_re;
      out_im <= sum_im;
    end else if (swap) begin
      out_re <= head_im;
      out_im <= head_re;
    end else begin
      out_re <= head_re;
      out_im <= head_im;
    end
  end

endmodule

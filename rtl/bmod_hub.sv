// Sample hub: retimes the four partition sample buses and interleaves them in bit-reversed carrier order.
module bmod_hub (
  input  logic               clk,
  input  logic [4:0]         grid,            // g, equal to every partition's ph
  input  logic [63:0]        partition_i,     // partition p in bits 16p+15:16p
  input  logic [63:0]        partition_q,
  output logic               in_first,
  output logic               in_parity,
  output logic signed [15:0] in_i,
  output logic signed [15:0] in_q
);

  // Round start to the channelizer input: PART_LATENCY, the capture register and the input register.
  localparam int INPUT_DELAY = bmod_pkg::PART_LATENCY + 2;
  localparam logic [1:0] CAPTURE_PHASE = 2'(bmod_pkg::PART_LATENCY);
  localparam logic [4:0] FRAME_OFFSET = 5'(1 - INPUT_DELAY);

  // CAPTURE
  // Every partition forms a sample in the round starting at g = 0 mod 4, so the four samples
  // reach the pins together and each capture register holds its sample for a whole round.
  logic               capture;
  logic signed [15:0] held_i [4];
  logic signed [15:0] held_q [4];

  assign capture = grid[1:0] == CAPTURE_PHASE;

  always_ff @(posedge clk) begin
    if (capture) begin
      for (int p = 0; p < 4; p++) begin
        held_i[p] <= partition_i[16 * p +: 16];
        held_q[p] <= partition_q[16 * p +: 16];
      end
    end
  end

  // INTERLEAVE
  // Frame cycle i carries carrier bitrev4(i), which is served by partition bitrev2(i mod 4).
  logic [4:0] frame_cycle_next;
  logic [1:0] source;

  assign frame_cycle_next = grid + FRAME_OFFSET;
  assign source = {frame_cycle_next[0], frame_cycle_next[1]};

  always_ff @(posedge clk) begin
    in_i <= held_i[source];
    in_q <= held_q[source];
    in_first <= frame_cycle_next[3:0] == 4'd0;
    in_parity <= frame_cycle_next[4];
  end

endmodule

// Polyphase synthesis channelizer: inverse FFT, polyphase filter and half-channel rotation.
module bmod_channelizer (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               in_first,
  input  logic               in_parity,
  input  logic signed [15:0] in_i,
  input  logic signed [15:0] in_q,
  output logic signed [15:0] out_i,
  output logic signed [15:0] out_q,
  output logic               out_first
);

  import bmod_pkg::CHAN_LATENCY;

  // LATENCY BUDGET
  localparam int INPUT_LATENCY = 1;
  localparam int IFFT_LATENCY = 22;
  localparam int POLYPHASE_LATENCY = 5;
  localparam int ROTATOR_LATENCY = 4;
  localparam int CORE_LATENCY = INPUT_LATENCY + IFFT_LATENCY + POLYPHASE_LATENCY + ROTATOR_LATENCY;
  localparam int ALIGN_STAGES = CHAN_LATENCY - CORE_LATENCY;

  // INPUT REGISTERS
  logic signed [15:0] sample_re;
  logic signed [15:0] sample_im;
  logic [4:0]         phase;          // F mod 2 and frame cycle of the sample registers
  logic [4:0]         phase_next;

  always_ff @(posedge clk) begin
    sample_re <= in_i;
    sample_im <= in_q;
  end

  always_comb begin
    if (!rst_n) begin
      phase_next = '0;
    end else if (in_first) begin
      phase_next = {in_parity, 4'd0};
    end else begin
      phase_next = phase + 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    phase <= phase_next;
  end

  // STAGE ALIGNMENT
  // Branch and rotation index are registered so that they arrive with their samples.
  logic [3:0] branch;
  logic [4:0] rotation_index;

  always_ff @(posedge clk) begin
    branch <= phase[3:0] - 4'(IFFT_LATENCY - 1);
    rotation_index <= phase - 5'(IFFT_LATENCY + POLYPHASE_LATENCY - 1);
  end

  // TRANSFORM
  logic signed [17:0] bin_re;
  logic signed [17:0] bin_im;

  bmod_ifft16 u_ifft (
    .clk           (clk),
    .rst_n         (rst_n),
    .position_next (phase_next[3:0]),
    .in_re         (sample_re),
    .in_im         (sample_im),
    .out_re        (bin_re),
    .out_im        (bin_im)
  );

  // POLYPHASE FILTER
  logic signed [15:0] filtered_re;
  logic signed [15:0] filtered_im;

  bmod_polyphase u_polyphase (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .branch  (branch),
    .in_re   (bin_re),
    .in_im   (bin_im),
    .out_re  (filtered_re),
    .out_im  (filtered_im)
  );

  // ROTATION
  logic signed [15:0] rotated_re;
  logic signed [15:0] rotated_im;

  bmod_rotator u_rotator (
    .clk    (clk),
    .index  (rotation_index),
    .in_re  (filtered_re),
    .in_im  (filtered_im),
    .out_re (rotated_re),
    .out_im (rotated_im)
  );

  // OUTPUT ALIGNMENT
  // The datapath takes CORE_LATENCY cycles and a plain delay line makes up the rest of
  // CHAN_LATENCY. A CHAN_LATENCY below CORE_LATENCY leaves the line without a legal size.
  logic signed [15:0] aligned_re [ALIGN_STAGES+1];
  logic signed [15:0] aligned_im [ALIGN_STAGES+1];

  assign aligned_re[0] = rotated_re;
  assign aligned_im[0] = rotated_im;

  for (genvar k = 1; k <= ALIGN_STAGES; k++) begin : g_align
    always_ff @(posedge clk) begin
      aligned_re[k] <= aligned_re[k-1];
      aligned_im[k] <= aligned_im[k-1];
    end
  end

  assign out_i = aligned_re[ALIGN_STAGES];
  assign out_q = aligned_im[ALIGN_STAGES];

  // The frame phase runs from reset and is realigned by every in_first, and out_first follows it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_first <= 1'b0;
    end else begin
      out_first <= phase[3:0] == 4'(CHAN_LATENCY - 2);
    end
  end

endmodule

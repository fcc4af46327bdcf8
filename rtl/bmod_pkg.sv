// Sizes and fixed latencies of the modulator bank.
package bmod_pkg;

  localparam int SPAN = 12;                  // RRC span in symbols
  localparam int QUEUE_AFULL_WORDS = 240;    // almost full from this fill level

  // PIPELINE LATENCIES
  localparam int RRC_LATENCY = 12;           // round start to the filter's output register
  localparam int CHAN_LATENCY = 32;          // transform input of frame cycle 0 to the channelizer's branch 0 output
  localparam int PART_LATENCY = 17;          // round start to smp_* registers, set by the partition
  localparam int DAC_LATENCY = PART_LATENCY + CHAN_LATENCY + 3;   // frame start (g = 0 or 16) to branch 0 at dac_*

endpackage

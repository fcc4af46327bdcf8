// Symbol queue of one carrier: a 256-word circular buffer in which a write has priority over a read.
module bmod_queue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        run,
  input  logic        write,
  input  logic [63:0] write_data,
  input  logic        prefetch_free,
  output logic        word_valid,
  output logic [63:0] word,
  output logic [8:0]  level,
  output logic        almost_full
);

  logic [7:0]  write_pointer;
  logic [7:0]  read_pointer;
  logic        read_issued;       // read in the previous cycle
  logic        read_returning;    // read data at the wrapper output
  logic        accept;
  logic        bypass;
  logic        memory_write;
  logic        memory_read;
  logic [63:0] memory_rdata;

  // ACCESS SELECTION
  // A word that finds the queue empty and the prefetch register free goes straight to the prefetch
  // register, so a gapless burst into an empty queue does not hold back its first word.
  assign accept = write && run && rst_n;
  assign bypass = accept && (level == 9'd0) && prefetch_free && !read_issued && !read_returning;
  assign memory_write = accept && !bypass;
  assign memory_read = run && (level != 9'd0) && prefetch_free && !read_issued && !read_returning && !accept;

  bmod_sram_256x64 u_sram (
    .clk   (clk),
    .ce    (memory_write | memory_read),
    .we    (memory_write),
    .addr  (memory_write ? write_pointer : read_pointer),
    .wdata (write_data),
    .rdata (memory_rdata)
  );

  // POINTERS AND LEVEL
  always_ff @(posedge clk) begin
    if (!rst_n || !run) begin
      write_pointer <= 8'd0;
      read_pointer <= 8'd0;
      level <= 9'd0;
      read_issued <= 1'b0;
      read_returning <= 1'b0;
    end else begin
      if (memory_write) begin
        write_pointer <= write_pointer + 8'd1;
      end
      if (memory_read) begin
        read_pointer <= read_pointer + 8'd1;
      end
      if (memory_write) begin
        level <= level + 9'd1;
      end else if (memory_read) begin
        level <= level - 9'd1;
      end
      read_issued <= memory_read;
      read_returning <= read_issued;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      almost_full <= 1'b0;
    end else begin
      almost_full <= (level >= 9'(bmod_pkg::QUEUE_AFULL_WORDS));
    end
  end

  // PREFETCH WORD
  assign word_valid = bypass | read_returning;
  assign word = read_returning ? memory_rdata : write_data;

endmodule

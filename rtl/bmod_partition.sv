// Modulator partition: four carriers from their symbol queues to carrier samples.
module bmod_partition (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        sym_valid,
  input  logic [1:0]  sym_carrier,
  input  logic [63:0] sym_data,
  output logic [3:0]  sym_afull,
  input  logic        ctx_valid,
  input  logic [1:0]  ctx_carrier,
  input  logic [61:0] ctx_data,
  input  logic        ctx_load,
  input  logic        ctx_run,
  input  logic        cfg_valid,
  input  logic        cfg_write,
  input  logic [8:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,
  output logic [15:0] smp_i,
  output logic [15:0] smp_q,
  output logic        smp_valid,
  input  logic        seq_sync,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out
);

  // PIN REGISTERS
  logic        reset_n;
  logic        sym_valid_q;
  logic [1:0]  sym_carrier_q;
  logic [63:0] sym_data_q;
  logic        ctx_valid_q;
  logic [1:0]  ctx_carrier_q;
  logic [61:0] ctx_data_q;
  logic        ctx_load_q;
  logic        ctx_run_q;
  logic        seq_sync_q;

  // The pin registers have no reset of their own, so a request in the first cycle after rst_n
  // rises reaches logic that is already out of reset. The top holds every request low in reset.
  always_ff @(posedge clk) begin
    reset_n <= rst_n;
    sym_valid_q <= sym_valid;
    ctx_valid_q <= ctx_valid;
    ctx_load_q <= ctx_load;
    ctx_run_q <= ctx_run;
    seq_sync_q <= seq_sync;
    sym_carrier_q <= sym_carrier;
    sym_data_q <= sym_data;
    ctx_carrier_q <= ctx_carrier;
    ctx_data_q <= ctx_data;
  end

  assign scan_out = 4'b0000;

  // SYMBOL PHASE
  // The seq_sync pin register overrides the counter, so ph is 0 in the very cycle that holds it.
  logic [4:0] phase_count;
  logic [4:0] ph;
  logic [2:0] next_round;
  logic       prep;
  logic       period_end;
  logic       table_read;
  logic [1:0] next_carrier;
  logic       next_frame;

  assign ph = seq_sync_q ? 5'd0 : phase_count;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      phase_count <= 5'd0;
    end else begin
      phase_count <= ph + 5'd1;
    end
  end

  // Each round is prepared in the cycle before it starts.
  assign prep = (ph[1:0] == 2'd3);
  assign period_end = (ph == 5'd31);
  assign table_read = (ph[1:0] == 2'd1);
  assign next_round = ph[4:2] + 3'd1;
  assign next_frame = next_round[2];
  assign next_carrier = {next_round[0], next_round[1]};

  // CONTEXTS
  logic        symbol_due;
  logic        phase_load;
  logic [1:0]  modulation;
  logic [31:0] frequency;
  logic [15:0] phase;
  logic [11:0] gain;

  bmod_context u_context (
    .clk            (clk),
    .rst_n          (reset_n),
    .scan_en        (scan_en),
    .run            (ctx_run_q),
    .shadow_write   (ctx_valid_q),
    .shadow_carrier (ctx_carrier_q),
    .shadow_data    (ctx_data_q),
    .load           (ctx_load_q),
    .period_end     (period_end),
    .prep           (prep),
    .next_carrier   (next_carrier),
    .next_frame     (next_frame),
    .symbol_due     (symbol_due),
    .phase_load     (phase_load),
    .modulation     (modulation),
    .frequency      (frequency),
    .phase          (phase),
    .gain           (gain)
  );

  // SYMBOL QUEUES
  logic [3:0]       word_valid;
  logic [3:0][63:0] word;
  logic [3:0]       prefetch_free;
  logic [3:0][8:0]  queue_level;

  for (genvar j = 0; j < 4; j++) begin : g_queue
    bmod_queue u_queue (
      .clk           (clk),
      .rst_n         (reset_n),
      .run           (ctx_run_q),
      .write         (sym_valid_q && (sym_carrier_q == 2'(j))),
      .write_data    (sym_data_q),
      .prefetch_free (prefetch_free[j]),
      .word_valid    (word_valid[j]),
      .word          (word[j]),
      .level         (queue_level[j]),
      .almost_full   (sym_afull[j])
    );
  end

  // SYMBOL FETCH
  logic       symbol_send;
  logic [3:0] symbol;
  logic [3:0] flag_clear;
  logic [3:0] underflow;

  bmod_symbol_fetch u_fetch (
    .clk           (clk),
    .rst_n         (reset_n),
    .run           (ctx_run_q),
    .word_valid    (word_valid),
    .word          (word),
    .prefetch_free (prefetch_free),
    .prep          (prep),
    .next_carrier  (next_carrier),
    .symbol_due    (symbol_due),
    .symbol_send   (symbol_send),
    .symbol        (symbol),
    .flag_clear    (flag_clear),
    .underflow     (underflow)
  );

  // ROUND REGISTERS
  logic       round_start;
  logic [1:0] round_carrier;
  logic       round_frame;
  logic [1:0] round_modulation;
  logic [3:0] round_symbol;
  logic [3:0] stopped;     // stop flag of the last four rounds
  logic       filter_clear;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      round_start <= 1'b0;
    end else begin
      round_start <= prep;
    end
  end

  always_ff @(posedge clk) begin
    if (prep) begin
      round_carrier <= next_carrier;
      round_frame <= next_frame;
      round_modulation <= symbol_send ? modulation : 2'd0;
      round_symbol <= symbol_send ? symbol : 4'd0;
    end
  end

  // The delay lines are cleared only once the last round prepared with ctx_run high has read its taps.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stopped <= 4'b1111;
    end else if (prep) begin
      stopped <= {stopped[2:0], ~ctx_run_q};
    end
  end

  assign filter_clear = stopped[3];

  // RRC INTERPOLATOR
  logic signed [15:0] rrc_i;
  logic signed [15:0] rrc_q;
  logic               rrc_valid;

  bmod_rrc #(.SPAN(bmod_pkg::SPAN)) u_rrc (
    .clk         (clk),
    .rst_n       (reset_n),
    .scan_en     (scan_en),
    .clear       (filter_clear),
    .round_start (round_start),
    .carrier     (round_carrier),
    .frame       (round_frame),
    .sym_mod     (round_modulation),
    .sym_index   (round_symbol),
    .y_i         (rrc_i),
    .y_q         (rrc_q),
    .y_valid     (rrc_valid)
  );

  // NCO
  logic               host_access;
  logic               host_write;
  logic [7:0]         host_addr;
  logic [31:0]        host_wdata;
  logic [31:0]        table_rdata;
  logic signed [15:0] cosine;
  logic signed [15:0] sine;

  bmod_nco u_nco (
    .clk          (clk),
    .rst_n        (reset_n),
    .scan_en      (scan_en),
    .prep         (prep),
    .next_carrier (next_carrier),
    .phase_load   (phase_load),
    .phase        (phase),
    .frequency    (frequency),
    .table_read   (table_read),
    .host_access  (host_access),
    .host_write   (host_write),
    .host_addr    (host_addr),
    .host_wdata   (host_wdata),
    .table_rdata  (table_rdata),
    .cosine       (cosine),
    .sine         (sine)
  );

  // MIXER AND GAIN
  bmod_mixer u_mixer (
    .clk       (clk),
    .rst_n     (reset_n),
    .rrc_i     (rrc_i),
    .rrc_q     (rrc_q),
    .rrc_valid (rrc_valid),
    .cosine    (cosine),
    .sine      (sine),
    .prep      (prep),
    .gain      (gain),
    .smp_i     (smp_i),
    .smp_q     (smp_q),
    .smp_valid (smp_valid)
  );

  // CONFIGURATION PORT
  bmod_cfg u_cfg (
    .clk         (clk),
    .rst_n       (reset_n),
    .cfg_valid   (cfg_valid),
    .cfg_write   (cfg_write),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .cfg_ack     (cfg_ack),
    .cfg_rdata   (cfg_rdata),
    .table_busy  (table_read),
    .host_access (host_access),
    .host_write  (host_write),
    .host_addr   (host_addr),
    .host_wdata  (host_wdata),
    .table_rdata (table_rdata),
    .underflow   (underflow),
    .flag_clear  (flag_clear),
    .queue_level (queue_level)
  );

endmodule

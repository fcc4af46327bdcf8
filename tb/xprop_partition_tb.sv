`timescale 1ns/1ps

module xprop_partition_tb;

  localparam real CLK_PERIOD = 0.9412;
  localparam int RESET_CYCLES = 16;
  localparam int RUN_CYCLES = 640;      // cycles checked after the release of rst_n
  localparam int CHECK_FROM = 0;        // first checked cycle of the control outputs
  localparam int TABLE_CYCLE = 20;      // table load
  localparam int SAMPLE_FROM = 64;      // first checked cycle of smp_i and smp_q
  localparam int RUN_CYCLE = 64;        // ctx_run rises
  localparam int LOAD_CYCLE = 96;       // ctx_load, one cycle
  localparam int EARLY_READS = 20;      // first set of configuration reads
  localparam int LATE_READS = 560;      // second set, after the active contexts have switched
  localparam int CFG_READS = 5;
  localparam int CFG_TIMEOUT = 16;

  // PARTITION PINS
  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        sym_valid = 1'b0;
  logic [1:0]  sym_carrier = '0;
  logic [63:0] sym_data = '0;
  logic [3:0]  sym_afull;
  logic        ctx_valid = 1'b0;
  logic [1:0]  ctx_carrier = '0;
  logic [61:0] ctx_data = '0;
  logic        ctx_load = 1'b0;
  logic        ctx_run = 1'b0;
  logic        cfg_valid = 1'b0;
  logic        cfg_write = 1'b0;
  logic [8:0]  cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  logic        cfg_ack;
  logic [31:0] cfg_rdata;
  logic [15:0] smp_i;
  logic [15:0] smp_q;
  logic        smp_valid;
  logic        seq_sync = 1'b0;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [3:0]  scan_in = '0;
  logic [3:0]  scan_out;

  bmod_partition dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .sym_valid   (sym_valid),
    .sym_carrier (sym_carrier),
    .sym_data    (sym_data),
    .sym_afull   (sym_afull),
    .ctx_valid   (ctx_valid),
    .ctx_carrier (ctx_carrier),
    .ctx_data    (ctx_data),
    .ctx_load    (ctx_load),
    .ctx_run     (ctx_run),
    .cfg_valid   (cfg_valid),
    .cfg_write   (cfg_write),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .cfg_ack     (cfg_ack),
    .cfg_rdata   (cfg_rdata),
    .smp_i       (smp_i),
    .smp_q       (smp_q),
    .smp_valid   (smp_valid),
    .seq_sync    (seq_sync),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  always #(CLK_PERIOD / 2.0) clk = ~clk;

  // MONITOR
  // Cycle 0 is the first cycle in which the rst_n pin is high. Outputs are sampled at the falling
  // edge, so each sample is the value of the output register in that cycle.
  // Icarus 13 returns 1 from $isunknown for any concatenation, so unknown bits are found by an
  // XOR reduction, which is x when any bit is x or z.
  int cycle = -RESET_CYCLES;
  int control_bad = 0;
  int control_last_x = -RESET_CYCLES - 1;
  int sample_bad = 0;
  int sample_count = 0;
  int sample_last_x = -RESET_CYCLES - 1;
  int ack_data_bad = 0;
  int ack_count = 0;
  string control_first = "";
  string sample_first = "";
  string ack_first = "";

  always @(negedge clk) begin
    if (^{sym_afull, cfg_ack, smp_valid, scan_out} === 1'bx) begin
      control_last_x = cycle;
      if (cycle >= CHECK_FROM) begin
        control_bad++;
        if (control_first == "") begin
          $sformat(control_first, "cycle %0d: sym_afull=%b cfg_ack=%b smp_valid=%b scan_out=%b",
                   cycle, sym_afull, cfg_ack, smp_valid, scan_out);
        end
      end
    end

    if (smp_valid === 1'b1 && ^{smp_i, smp_q} === 1'bx) begin
      sample_last_x = cycle;
    end

    if (cycle >= SAMPLE_FROM && smp_valid === 1'b1) begin
      sample_count++;
      if (^{smp_i, smp_q} === 1'bx) begin
        sample_bad++;
        if (sample_first == "") begin
          $sformat(sample_first, "cycle %0d: smp_i=%b smp_q=%b", cycle, smp_i, smp_q);
        end
      end
    end

    if (cycle >= CHECK_FROM && cfg_ack === 1'b1) begin
      ack_count++;
      if (^cfg_rdata === 1'bx) begin
        ack_data_bad++;
        if (ack_first == "") begin
          $sformat(ack_first, "cycle %0d: cfg_rdata=%b", cycle, cfg_rdata);
        end
      end
    end

    cycle++;
  end

  // LAST UNKNOWN CYCLE
  function automatic string cycle_text(input int value, input int first);
    string text;
    text = "none";
    if (value >= first) begin
      text = $sformatf("%0d", value);
    end
    return text;
  endfunction

  // CONFIGURATION READS
  // Underflow flags and the four queue levels are state that the core reset must clear.
  logic [8:0]  read_addr [CFG_READS] = '{9'd256, 9'd260, 9'd261, 9'd262, 9'd263};
  int          reads_bad = 0;
  string       reads_text = "";

  task automatic cfg_read(input int index);
    int waited;
    @(negedge clk);
    cfg_valid = 1'b1;
    cfg_addr = read_addr[index];
    @(negedge clk);
    cfg_valid = 1'b0;
    cfg_addr = '0;
    waited = 1;
    while (cfg_ack !== 1'b1 && waited < CFG_TIMEOUT) begin
      @(negedge clk);
      waited++;
    end
    if (cfg_ack !== 1'b1 || ^cfg_rdata === 1'bx) begin
      reads_bad++;
    end
    reads_text = {reads_text, $sformatf(" %0d:%h", read_addr[index], cfg_rdata)};
  endtask

  // TABLE LOAD
  // The table holds no defined value until the host writes it, and an unknown table word makes
  // the mixer's product unknown even for a zero sample. The bench stands in for the host and
  // writes the macro's array once the first table reads after reset, whose addresses are not
  // yet known, have passed, because the kit model clears the whole array on such a read.
  task automatic load_table();
    for (int k = 0; k < 256; k++) begin
      dut.\u_nco.u_table.u_macro .mem[k] = {16'(32767 - 64 * k), 16'(64 * k)};
    end
  endtask

  initial begin
    wait (cycle >= TABLE_CYCLE);
    load_table();
  end

  // SEQUENCE
  // With ctx_run low every context output is forced to 0, which would hide a context register
  // left out of reset. The run is therefore raised, and one changeover with the shadows as reset
  // passes the shadow and pending contexts on to the active ones after the guard (SPAN symbol
  // periods). No symbol or shadow context is written, so every carrier stays off.
  initial begin
    $display("INFO partition reset %0d cycles, table load in cycle %0d, ctx_run from cycle %0d, ctx_load in cycle %0d",
             RESET_CYCLES, TABLE_CYCLE, RUN_CYCLE, LOAD_CYCLE);
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;

    wait (cycle >= EARLY_READS);
    for (int i = 0; i < CFG_READS; i++) begin
      cfg_read(i);
    end

    wait (cycle >= RUN_CYCLE);
    ctx_run = 1'b1;
    wait (cycle >= LOAD_CYCLE);
    ctx_load = 1'b1;
    @(negedge clk);
    ctx_load = 1'b0;

    wait (cycle >= LATE_READS);
    for (int i = 0; i < CFG_READS; i++) begin
      cfg_read(i);
    end

    wait (cycle >= RUN_CYCLES);

    $display("INFO partition last unknown control output in cycle %s (negative: in reset), last unknown sample with smp_valid high in cycle %s",
             cycle_text(control_last_x, -RESET_CYCLES),
             cycle_text(sample_last_x, -RESET_CYCLES));
    if (control_bad == 0) begin
      $display("CHECK control PASS sym_afull, cfg_ack, smp_valid, scan_out known in cycles %0d to %0d",
               CHECK_FROM, RUN_CYCLES - 1);
    end else begin
      $display("CHECK control FAIL %0d cycles with an unknown control output, first at %s",
               control_bad, control_first);
    end

    if (sample_bad == 0 && sample_count > 0) begin
      $display("CHECK samples PASS smp_i, smp_q known in all %0d cycles with smp_valid high in cycles %0d to %0d",
               sample_count, SAMPLE_FROM, RUN_CYCLES - 1);
    end else if (sample_count == 0) begin
      $display("CHECK samples FAIL smp_valid never high in cycles %0d to %0d", SAMPLE_FROM, RUN_CYCLES - 1);
    end else begin
      $display("CHECK samples FAIL %0d of %0d samples unknown, first at %s", sample_bad, sample_count, sample_first);
    end

    if (reads_bad == 0 && ack_data_bad == 0 && ack_count == 2 * CFG_READS) begin
      $display("CHECK cfg_reads PASS %0d reads acknowledged with known data (addr:data)%s", 2 * CFG_READS, reads_text);
    end else begin
      if (ack_first != "") begin
        ack_first = {", first unknown at ", ack_first};
      end
      $display("CHECK cfg_reads FAIL %0d failed reads, %0d acknowledges for %0d reads, %0d with unknown data (addr:data)%s%s",
               reads_bad, ack_count, 2 * CFG_READS, ack_data_bad, reads_text, ack_first);
    end

    $display("END partition");
    $finish;
  end

endmodule

`timescale 1ns/1ps

module xprop_top_tb;

  localparam real CLK_PERIOD = 0.9412;
  localparam real HCLK_PERIOD = 4.0;
  localparam int RESET_CYCLES = 16;     // clk cycles with rst_n low
  localparam int HRESET_CYCLES = 3;     // hclk cycles with ahb_hresetn low
  localparam int RUN_CYCLES = 192;      // clk cycles checked after the release of rst_n
  localparam int CHECK_FROM = 0;        // first checked clk cycle of the control outputs
  localparam int HCHECK_FROM = 0;       // first checked hclk cycle, counted from the release of ahb_hresetn
  localparam int TABLE_CYCLE = 20;      // table load
  localparam int DAC_FROM = 160;        // first checked clk cycle of dac_i and dac_q
  localparam int HREADY_TIMEOUT = 64;   // hclk cycles in one data phase
  localparam int FSTATUS_TRIES = 8;

  localparam logic [15:0] CTRL = 16'h0000;
  localparam logic [15:0] STATUS = 16'h0004;
  localparam logic [15:0] FSTATUS = 16'h0024;

  // TOP PINS
  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic [63:0] s_axis_tdata = '0;
  logic [3:0]  s_axis_tdest = '0;
  logic        s_axis_tvalid = 1'b0;
  logic        s_axis_tready;
  logic        frame_strobe = 1'b0;
  logic        frame_start = 1'b0;
  logic [15:0] dac_i;
  logic [15:0] dac_q;
  logic        dac_valid;
  logic        hclk = 1'b0;
  logic        ahb_hresetn = 1'b0;
  logic        ahb_hsel = 1'b0;
  logic [15:0] ahb_haddr = '0;
  logic [1:0]  ahb_htrans = '0;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize = '0;
  logic [31:0] ahb_hwdata = '0;
  logic        ahb_hready;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic [31:0] ahb_hrdata;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [4:0]  scan_in = '0;
  logic [4:0]  scan_out;

  // A single slave on the bus, so its own ready is the bus ready.
  assign ahb_hready = ahb_hreadyout;

  tandil_bmod dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tdest  (s_axis_tdest),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .frame_strobe  (frame_strobe),
    .frame_start   (frame_start),
    .dac_i         (dac_i),
    .dac_q         (dac_q),
    .dac_valid     (dac_valid),
    .hclk          (hclk),
    .ahb_hresetn   (ahb_hresetn),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  always #(CLK_PERIOD / 2.0) clk = ~clk;
  always #(HCLK_PERIOD / 2.0) hclk = ~hclk;

  // CLK MONITOR
  // Cycle 0 is the first clk cycle in which the rst_n pin is high. Outputs are sampled at the
  // falling edge, so each sample is the value of the output register in that cycle.
  // Icarus 13 returns 1 from $isunknown for any concatenation, so unknown bits are found by an
  // XOR reduction, which is x when any bit is x or z.
  int cycle = -RESET_CYCLES;
  int control_bad = 0;
  int control_last_x = -RESET_CYCLES - 1;
  int dac_bad = 0;
  int dac_count = 0;
  int dac_first_valid = -1;
  int dac_last_x = -RESET_CYCLES - 1;
  string control_first = "";
  string dac_first = "";

  always @(negedge clk) begin
    if (^{s_axis_tready, dac_valid, scan_out} === 1'bx) begin
      control_last_x = cycle;
      if (cycle >= CHECK_FROM) begin
        control_bad++;
        if (control_first == "") begin
          $sformat(control_first, "clk cycle %0d: s_axis_tready=%b dac_valid=%b scan_out=%b",
                   cycle, s_axis_tready, dac_valid, scan_out);
        end
      end
    end

    if (dac_valid === 1'b1 && dac_first_valid < 0) begin
      dac_first_valid = cycle;
    end

    if (dac_valid === 1'b1 && ^{dac_i, dac_q} === 1'bx) begin
      dac_last_x = cycle;
    end

    if (cycle >= DAC_FROM && dac_valid === 1'b1) begin
      dac_count++;
      if (^{dac_i, dac_q} === 1'bx) begin
        dac_bad++;
        if (dac_first == "") begin
          $sformat(dac_first, "clk cycle %0d: dac_i=%b dac_q=%b", cycle, dac_i, dac_q);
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

  // HCLK MONITOR
  // Cycle 0 is the first hclk cycle in which the ahb_hresetn pin is high.
  int hcycle = -HRESET_CYCLES;
  int hcontrol_bad = 0;
  int hcontrol_last_x = -HRESET_CYCLES - 1;
  string hcontrol_first = "";

  always @(negedge hclk) begin
    if (^{ahb_hreadyout, ahb_hresp} === 1'bx) begin
      hcontrol_last_x = hcycle;
      if (hcycle >= HCHECK_FROM) begin
        hcontrol_bad++;
        if (hcontrol_first == "") begin
          $sformat(hcontrol_first, "hclk cycle %0d: ahb_hreadyout=%b ahb_hresp=%b",
                   hcycle, ahb_hreadyout, ahb_hresp);
        end
      end
    end
    hcycle++;
  end

  // AHB READS
  int    reads_bad = 0;
  string reads_text = "";
  bit    reads_done = 1'b0;

  task automatic ahb_read(input logic [15:0] addr, output logic [31:0] data, output logic resp,
                          output bit ok);
    int waited;
    @(negedge hclk);
    ahb_hsel = 1'b1;
    ahb_haddr = addr;
    ahb_htrans = 2'b10;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
    @(posedge hclk);
    while (ahb_hready !== 1'b1) begin
      @(posedge hclk);
    end
    @(negedge hclk);
    ahb_hsel = 1'b0;
    ahb_haddr = '0;
    ahb_htrans = 2'b00;
    ahb_hsize = 3'd0;
    waited = 0;
    @(posedge hclk);
    while (ahb_hreadyout === 1'b0 && waited < HREADY_TIMEOUT) begin
      @(posedge hclk);
      waited++;
    end
    data = ahb_hrdata;
    resp = ahb_hresp;
    ok = ahb_hreadyout === 1'b1 && ahb_hresp === 1'b0 && ^ahb_hrdata !== 1'bx;
    reads_text = {reads_text, $sformatf(" %h:%h/%b/%0d", addr, data, resp, waited)};
  endtask

  // TABLE LOAD
  // The tables hold no defined value until the host writes them, and an unknown table word makes
  // the mixer's product unknown even for a zero sample. The bench stands in for the host, whose
  // 1,024 writes would take about 40,000 clk cycles here, and writes the macros' arrays once the
  // first table reads after reset, whose addresses are not yet known, have passed, because the
  // kit model clears the whole array on such a read.
  task automatic load_tables();
    logic [31:0] word;
    for (int k = 0; k < 256; k++) begin
      word = {16'(32767 - 64 * k), 16'(64 * k)};
      dut.u_part0.\u_nco.u_table.u_macro .mem[k] = word;
      dut.u_part1.\u_nco.u_table.u_macro .mem[k] = word;
      dut.u_part2.\u_nco.u_table.u_macro .mem[k] = word;
      dut.u_part3.\u_nco.u_table.u_macro .mem[k] = word;
    end
  endtask

  initial begin
    wait (cycle >= TABLE_CYCLE);
    load_tables();
  end

  // SEQUENCE
  // ahb_hresetn rises after an hclk edge, as AHB requires, about one hclk cycle before rst_n.
  initial begin
    logic [31:0] data;
    logic        resp;
    bit          ok;
    int          tries;

    $display("INFO top reset %0d clk cycles, table load in clk cycle %0d, control outputs checked in clk cycles %0d to %0d, dac_i and dac_q from clk cycle %0d",
             RESET_CYCLES, TABLE_CYCLE, CHECK_FROM, RUN_CYCLES - 1, DAC_FROM);
    fork
      begin
        repeat (RESET_CYCLES) @(negedge clk);
        rst_n = 1'b1;
      end
      begin
        repeat (HRESET_CYCLES) @(posedge hclk);
        #(HCLK_PERIOD / 4.0);
        ahb_hresetn = 1'b1;
        hcycle = 0;
      end
    join

    // Core-side accesses end in ERROR until FSTATUS.CORE_RESET has fallen.
    tries = 0;
    do begin
      ahb_read(FSTATUS, data, resp, ok);
      tries++;
    end while (ok && data[0] !== 1'b0 && tries < FSTATUS_TRIES);
    if (!ok || data[0] !== 1'b0) begin
      reads_bad++;
    end

    ahb_read(STATUS, data, resp, ok);
    if (!ok) begin
      reads_bad++;
    end
    ahb_read(CTRL, data, resp, ok);
    if (!ok) begin
      reads_bad++;
    end
    reads_done = 1'b1;
  end

  initial begin
    wait (cycle >= RUN_CYCLES);

    $display("INFO top last unknown control output in clk cycle %s and in hclk cycle %s (negative: in reset)",
             cycle_text(control_last_x, -RESET_CYCLES),
             cycle_text(hcontrol_last_x, -HRESET_CYCLES));
    $display("INFO top dac_valid first high in clk cycle %0d, last unknown sample with dac_valid high in clk cycle %s",
             dac_first_valid, cycle_text(dac_last_x, -RESET_CYCLES));
    if (control_bad == 0 && hcontrol_bad == 0) begin
      $display("CHECK control PASS s_axis_tready, dac_valid, scan_out known in clk cycles %0d to %0d, ahb_hreadyout, ahb_hresp known in hclk cycles %0d to %0d",
               CHECK_FROM, RUN_CYCLES - 1, HCHECK_FROM, hcycle - 1);
    end else begin
      $display("CHECK control FAIL %0d clk cycles and %0d hclk cycles with an unknown control output, first at %s %s",
               control_bad, hcontrol_bad, control_first, hcontrol_first);
    end

    if (dac_bad == 0 && dac_count > 0) begin
      $display("CHECK dac PASS dac_i, dac_q known in all %0d cycles with dac_valid high in clk cycles %0d to %0d",
               dac_count, DAC_FROM, RUN_CYCLES - 1);
    end else if (dac_count == 0) begin
      $display("CHECK dac FAIL dac_valid never high in clk cycles %0d to %0d", DAC_FROM, RUN_CYCLES - 1);
    end else begin
      $display("CHECK dac FAIL %0d of %0d samples unknown, first at %s", dac_bad, dac_count, dac_first);
    end

    if (reads_done && reads_bad == 0) begin
      $display("CHECK ahb_reads PASS FSTATUS, STATUS, CTRL read OKAY with known data (addr:data/hresp/waits)%s",
               reads_text);
    end else if (!reads_done) begin
      $display("CHECK ahb_reads FAIL reads not finished by clk cycle %0d (addr:data/hresp/waits)%s",
               RUN_CYCLES, reads_text);
    end else begin
      $display("CHECK ahb_reads FAIL %0d reads not OKAY with known data (addr:data/hresp/waits)%s",
               reads_bad, reads_text);
    end

    $display("END top");
    $finish;
  end

endmodule

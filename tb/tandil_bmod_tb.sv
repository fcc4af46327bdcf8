`timescale 1ns / 1ps

module tandil_bmod_tb;

  // CASE FILE FORMAT
  localparam int MAX_RECORDS = 8192;
  localparam int MAX_SAMPLES = 32768;

  localparam logic [7:0] KIND_HEADER = 8'h01;
  localparam logic [7:0] KIND_OP = 8'h10;
  localparam logic [7:0] KIND_BEAT = 8'h20;
  localparam logic [7:0] KIND_STROBE = 8'h30;
  localparam logic [7:0] KIND_WINDOW = 8'h40;
  localparam logic [7:0] KIND_FIGURE = 8'h50;
  localparam logic [7:0] KIND_CARRIER = 8'h60;
  localparam logic [7:0] KIND_PIN = 8'h70;
  localparam logic [7:0] KIND_CUTOFF = 8'h80;

  localparam logic [7:0] OP_WRITE = 8'd1;
  localparam logic [7:0] OP_READ = 8'd2;
  localparam logic [7:0] OP_READ_RANGE = 8'd3;
  localparam logic [7:0] OP_SYNC = 8'd4;
  localparam logic [7:0] OP_CORE_RESET = 8'd6;
  localparam logic [7:0] OP_FABRIC_RESET = 8'd7;
  localparam logic [7:0] OP_CHECK_ACCEPTED = 8'd8;
  localparam logic [7:0] OP_CHECK_ACCOUNT = 8'd9;
  localparam logic [7:0] OP_CHECK_FILL = 8'd10;
  localparam logic [7:0] OP_END = 8'd11;
  localparam logic [7:0] OP_READ_BYTE = 8'd12;
  localparam logic [7:0] OP_POLL = 8'd13;
  localparam logic [7:0] OP_CHECK_RELEASE = 8'd14;
  localparam logic [7:0] OP_RESET_PULSE = 8'd15;

  localparam int FLAG_ERROR = 0;
  localparam int FLAG_PIPE = 1;
  localparam int FLAG_LONG = 2;
  localparam int FLAG_PULSE = 3;
  localparam int FLAG_AFTER_CORE_RESET = 4;
  localparam int FLAG_AFTER_FABRIC_RESET = 5;
  localparam int FLAG_SAVE = 6;
  localparam int FLAG_SLOT1 = 7;

  localparam int BEAT_FILL = 0;
  localparam int BEAT_AFTER_CORE_RESET = 1;
  localparam int BEAT_NOT_BEFORE = 2;
  localparam int BEAT_NO_DEADLINE = 3;
  localparam int BEAT_MAY_WAIT = 64;          // record bit: the beat may still wait at the pins when the run ends

  localparam int ASAP = 24'hFFFFFF;

  // TIMING LIMITS
  localparam int LATE_CYCLES = 40;            // a timed access may start this many clk cycles late
  localparam int ACCESS_HCLK = 64;            // hclk cycles a core-side access may take
  localparam int LONG_ACCESS_HCLK = 400;      // for an access held while the core leaves reset
  localparam int RESET_CYCLES = 16;           // clk cycles of the power-on core reset
  localparam int VALID_DELAY = 128;           // dac_valid rises this long after the core leaves reset
  localparam int VALID_SLACK = 8;             // reset synchronizer and counting
  localparam int PULSE_LIMIT = 400;           // clk cycles of strobe pulses before s_axis_tready must rise
  localparam int POLL_LIMIT = 64;             // reads of a polled register
  localparam real HCLK_HALF_NS = 2.0;        // 250 MHz

  // PORTS
  logic        clk = 1'b0;
  logic        hclk = 1'b0;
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
  logic        ahb_hresetn = 1'b0;
  logic        ahb_hsel = 1'b0;
  logic [15:0] ahb_haddr = '0;
  logic [1:0]  ahb_htrans = 2'b00;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = '0;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic [31:0] ahb_hrdata;
  logic [4:0]  scan_out;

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
    .ahb_hready    (ahb_hreadyout),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (5'b0),
    .scan_out      (scan_out)
  );

  // RUN STATE
  string       test_name;
  real         period_ns;
  bit          loaded = 1'b0;
  int          errors = 0;
  int          cycle = 0;
  int          hcycle = 0;

  logic [127:0] records [MAX_RECORDS];
  logic [31:0]  samples [MAX_SAMPLES];
  int           record_count;
  int           sample_count;
  int           watchdog_cycles;

  int ops [$];
  int beats [$];
  int strobes [$];
  int windows [$];
  int figures [$];
  int carrier_windows [$];
  int pins [$];
  int cutoffs [$];

  int  segment = -1;                 // timing segment of the script, advanced by each SYNC
  int  base [16];
  bit  base_known [16];
  int  segment_end [16];             // cycle of the core reset that ends a segment's sample checks

  function automatic void fail(string text);
    errors++;
    if (errors <= 40) begin
      $display("ERROR cycle %0d: %s", cycle, text);
    end
  endfunction

  // CLOCKS
  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "";
    end
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.0;
    end
    if (period_ns <= 0.1) begin
      fail("+period_ns=X is required");
      finish_run();
    end
    // Edges are placed from absolute time, so the 1 ps precision does not accumulate.
    for (longint edge_count = 1; ; edge_count++) begin
      #(real'(edge_count) * period_ns / 2.0 - $realtime) clk = ~clk;
    end
  end

  initial begin
    #1.3;
    forever begin
      #(HCLK_HALF_NS) hclk = ~hclk;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  always @(posedge hclk) begin
    hcycle <= hcycle + 1;
  end

  // CASE FILES
  initial begin
    string name;
    logic [127:0] header;
    #0.01;
    for (int i = 0; i < 16; i++) begin
      base[i] = 0;
      base_known[i] = 1'b0;
      segment_end[i] = 32'h7FFFFFFF;
      accepted[i] = 0;
    end
    for (int i = 0; i < 4; i++) begin
      figure_cycles[i] = 0;
      figure_valid[i] = 0;
    end
    saved[0] = '0;
    saved[1] = '0;
    for (int i = 0; i < MAX_RECORDS; i++) begin
      records[i] = '0;
    end
    name = {"tests/cases/", test_name, ".hex"};
    $readmemh(name, records);
    name = {"tests/cases/", test_name, "_dac.hex"};
    $readmemh(name, samples);
    header = records[0];
    if (test_name == "" || header[127:120] != KIND_HEADER) begin
      fail($sformatf("no case file for +test=%s", test_name));
      finish_run();
    end
    if (int'(header[111:96]) != bmod_pkg::SPAN) begin
      fail($sformatf("case file made for SPAN %0d, the design has SPAN %0d, so run python3 model/gen_cases.py",
                     int'(header[111:96]), bmod_pkg::SPAN));
      finish_run();
    end
    record_count = int'(header[95:64]);
    sample_count = int'(header[63:32]);
    watchdog_cycles = int'(header[31:0]);
    if (record_count > MAX_RECORDS || sample_count > MAX_SAMPLES) begin
      fail("case file larger than the testbench arrays");
      finish_run();
    end
    for (int i = 1; i < record_count; i++) begin
      case (records[i][127:120])
        KIND_OP:     ops.push_back(i);
        KIND_BEAT:   beats.push_back(i);
        KIND_STROBE: strobes.push_back(i);
        KIND_WINDOW: windows.push_back(i);
        KIND_FIGURE: figures.push_back(i);
        KIND_CARRIER: carrier_windows.push_back(i);
        KIND_PIN:     pins.push_back(i);
        KIND_CUTOFF:  cutoffs.push_back(i);
        default: begin
          fail($sformatf("record %0d has unknown kind %h", i, records[i][127:120]));
          finish_run();
        end
      endcase
    end
    $display("run %s: %0d host operations, %0d beats, %0d strobes, %0d sample windows, period %0.4f ns",
             test_name, ops.size(), beats.size(), strobes.size(), windows.size(), period_ns);
    $display("SPAN %0d, DAC_LATENCY %0d, PART_LATENCY %0d", bmod_pkg::SPAN, bmod_pkg::DAC_LATENCY,
             bmod_pkg::PART_LATENCY);
    loaded = 1'b1;
  end

  // WATCHDOG
  initial begin
    wait (loaded);
    #(real'(watchdog_cycles) * period_ns);
    fail($sformatf("watchdog after %0d cycles", watchdog_cycles));
    finish_run();
  end

  // CORE RESET
  event core_reset_go;
  int   core_reset_hold;
  bit   in_core_reset = 1'b1;
  int   reset_assert_cycle = 0;
  int   release_cycle = 0;
  int   release_hcycle = 0;
  bit   release_known = 1'b0;
  bit   release_for_ahb = 1'b0;
  bit   release_for_stream = 1'b0;

  initial begin
    repeat (RESET_CYCLES) @(posedge clk);
    #0.29;
    rst_n = 1'b1;
    in_core_reset = 1'b0;
    release_cycle = cycle;
    release_known = 1'b1;
    forever begin
      @(core_reset_go);
      @(negedge clk);
      #0.13;
      rst_n = 1'b0;
      in_core_reset = 1'b1;
      reset_assert_cycle = cycle;
      segment_end[segment] = cycle;
      $display("core reset asserted in cycle %0d for %0d cycles", cycle, core_reset_hold);
      repeat (core_reset_hold) @(posedge clk);
      #0.29;
      rst_n = 1'b1;
      in_core_reset = 1'b0;
      release_cycle = cycle;
      release_hcycle = hcycle;
      release_for_ahb = 1'b1;
      release_for_stream = 1'b1;
      $display("core reset released in cycle %0d", cycle);
    end
  end

  // Outputs during and after a core reset
  always @(negedge clk) begin
    if (in_core_reset && cycle >= reset_assert_cycle + 3 && reset_assert_cycle > 0) begin
      if (dac_valid !== 1'b0) fail("dac_valid high during a core reset");
      if (s_axis_tready !== 1'b0) fail("s_axis_tready high during a core reset");
    end
    if (!in_core_reset && release_known) begin
      if (cycle < release_cycle + VALID_DELAY && cycle >= reset_assert_cycle + 3 && dac_valid === 1'b1) begin
        fail($sformatf("dac_valid high %0d cycles after the core reset", cycle - release_cycle));
      end
      if (cycle >= release_cycle + VALID_DELAY + VALID_SLACK && dac_valid !== 1'b1) begin
        fail($sformatf("dac_valid low %0d cycles after the core reset", cycle - release_cycle));
      end
      if (cycle >= release_cycle + 4 && $isunknown({dac_i, dac_q, dac_valid, s_axis_tready, scan_out})) begin
        fail("unknown on a core-side output after reset");
      end
      if (scan_out !== 5'b0) fail("scan_out not 0 in functional mode");
    end
  end

  // AHB MASTER AND SCRIPT
  int          op_next = 0;
  bit          ap_valid = 1'b0;
  int          ap_op;
  bit          dp_valid = 1'b0;
  int          dp_op;
  int          dp_cycles;
  bit          ready_seen = 1'b1;
  logic [31:0] rdata_seen;
  logic        resp_seen;
  logic [31:0] saved [2];
  bit          pulse_strobes = 1'b0;
  int          pulse_cycles = 0;
  int          pulse_ready = 0;
  bit          error_first_cycle = 1'b0;
  bit          busy_reported = 1'b0;
  int          polls = 0;
  int          poll_hcycle = 0;
  bit          fabric_armed = 1'b0;
  bit          fabric_asserting = 1'b0;
  bit          fabric_active = 1'b0;
  int          fabric_delay;
  int          fabric_hold;
  int          fabric_count;
  bit          after_fabric = 1'b0;
  bit          end_requested = 1'b0;
  int          hclk_started = 0;
  int          accepted [16];
  int          fill_accepted = 0;
  bit          fill_blocked = 1'b0;

  function automatic logic [127:0] op_record(int index);
    return records[ops[index]];
  endfunction

  function automatic string op_text(int index);
    logic [127:0] r;
    r = op_record(index);
    return $sformatf("operation %0d (code %0d, address %h)", index, r[119:112], r[79:64]);
  endfunction

  function automatic void complete(int index, logic [31:0] rdata, logic resp);
    logic [127:0] r;
    logic [7:0] code;
    logic [7:0] flags;
    logic [31:0] data;
    logic [31:0] mask;
    r = op_record(index);
    code = r[119:112];
    flags = r[111:104];
    data = r[63:32];
    mask = r[31:0];
    if (flags[FLAG_AFTER_CORE_RESET] || flags[FLAG_AFTER_FABRIC_RESET] || flags[FLAG_PIPE]) begin
      $display("%s ends in hclk cycle %0d with %0s after %0d wait cycles", op_text(index), hcycle,
               resp ? "ERROR" : "OKAY", dp_cycles);
    end
    if (flags[FLAG_ERROR]) begin
      if (resp !== 1'b1) begin
        fail($sformatf("%s: OKAY where ERROR is expected", op_text(index)));
      end else if (!error_first_cycle) begin
        fail($sformatf("%s: ERROR response without its first cycle", op_text(index)));
      end
      return;
    end
    if (resp !== 1'b0) begin
      fail($sformatf("%s: ERROR response", op_text(index)));
      return;
    end
    if (code == OP_POLL) begin
      polls++;
      if (((rdata ^ data) & mask) == 0) begin
        $display("%s reads %h after %0d reads, address phase in hclk cycle %0d, %0d after the core reset",
                 op_text(index), rdata, polls, poll_hcycle, poll_hcycle - release_hcycle);
        polls = 0;
      end else if (polls == POLL_LIMIT) begin
        fail($sformatf("%s: still %h after %0d reads", op_text(index), rdata, polls));
        polls = 0;
      end else begin
        op_next = index;
      end
    end
    if (code == OP_READ) begin
      if (((rdata ^ data) & mask) != 0 || $isunknown(rdata & mask)) begin
        fail($sformatf("%s: read %h, expected %h under mask %h", op_text(index), rdata, data, mask));
      end
    end
    if (code == OP_READ_RANGE) begin
      if (rdata < data || rdata > mask) begin
        fail($sformatf("%s: read %0d, expected %0d to %0d", op_text(index), rdata, data, mask));
      end
    end
    if (flags[FLAG_SAVE]) begin
      saved[flags[FLAG_SLOT1]] = rdata;
    end
  endfunction

  function automatic int access_limit(int index);
    logic [127:0] r;
    r = op_record(index);
    return r[104 + FLAG_LONG] ? LONG_ACCESS_HCLK : ACCESS_HCLK;
  endfunction

  function automatic bit is_transfer(logic [7:0] code);
    return code == OP_WRITE || code == OP_READ || code == OP_READ_RANGE || code == OP_READ_BYTE || code == OP_POLL;
  endfunction

  task automatic drive_address();
    logic [127:0] r;
    if (ap_valid) begin
      r = op_record(ap_op);
      ahb_hsel = 1'b1;
      ahb_haddr = r[79:64];
      ahb_htrans = 2'b10;
      ahb_hwrite = (r[119:112] == OP_WRITE);
      ahb_hsize = (r[119:112] == OP_READ_BYTE) ? 3'd0 : 3'd2;
    end else begin
      ahb_hsel = 1'b0;
      ahb_htrans = 2'b00;
      ahb_hwrite = 1'b0;
    end
  endtask

  // CORE RESET PULSE
  // rst_n low for less than one hclk period, placed from the hclk edge that samples the address
  // phase of the transfer just issued. Given a bound, an access then waiting on the core must end
  // within that many hclk cycles.
  bit   cut_watch = 1'b0;
  int   cut_op;
  int   cut_hcycle;
  int   cut_bound;
  bit   cut_reported = 1'b0;
  bit   pulse_armed = 1'b0;
  real  pulse_from_edge_ns;
  real  pulse_width_ns;
  int   pulse_bound;

  task automatic pulse_core_reset(real from_edge_ns, real width_ns, int bound);
    #(HCLK_HALF_NS + from_edge_ns);
    rst_n = 1'b0;
    in_core_reset = 1'b1;
    reset_assert_cycle = cycle;
    segment_end[segment] = cycle;
    if (dp_valid && bound > 0) begin
      cut_watch = 1'b1;
      cut_op = dp_op;
      cut_hcycle = hcycle;
      cut_bound = bound;
      cut_reported = 1'b0;
    end
    $display("rst_n low for %0.3f ns at %0.3f ns, clk cycle %0d, hclk cycle %0d%s", width_ns, $realtime, cycle,
             hcycle, dp_valid ? $sformatf(", during %s", op_text(dp_op)) : "");
    #(width_ns);
    rst_n = 1'b1;
    in_core_reset = 1'b0;
    release_cycle = cycle;
    release_hcycle = hcycle;
  endtask

  // One step of the script for the hclk cycle that starts at this falling edge: retire the data phase
  // that the last rising edge ended, then drive the address phase of this cycle.
  task automatic master_step();
    logic [127:0] r;
    logic [7:0] code;
    logic [7:0] flags;
    int at;
    bit eligible;

    if (hclk_started < 4) begin
      hclk_started++;
      if (hclk_started == 4) begin
        ahb_hresetn = 1'b1;
      end
      return;
    end

    // FABRIC RESET
    if (fabric_asserting) begin
      fabric_asserting = 1'b0;
      fabric_active = 1'b1;
      fabric_count = 0;
      if (dp_valid) $display("access %0d abandoned by the fabric reset", dp_op);
      ap_valid = 1'b0;
      dp_valid = 1'b0;
      drive_address();
    end
    if (fabric_active) begin
      if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0) begin
        fail("hreadyout not 1 or hresp not 0 while ahb_hresetn is low");
      end
      fabric_count++;
      if (fabric_count < fabric_hold) return;
      ahb_hresetn = 1'b1;
      fabric_active = 1'b0;
      after_fabric = 1'b1;
      ready_seen = 1'b1;
      $display("fabric reset released in hclk cycle %0d (clk cycle %0d)", hcycle, cycle);
    end

    // RETIRE
    if (ready_seen) begin
      if (dp_valid && cut_watch && dp_op == cut_op) begin
        $display("%s ends %0d hclk cycles after rst_n fell", op_text(dp_op), hcycle - cut_hcycle);
        cut_watch = 1'b0;
      end
      if (dp_valid) complete(dp_op, rdata_seen, resp_seen);
      dp_valid = ap_valid;
      dp_op = ap_op;
      ap_valid = 1'b0;
      dp_cycles = 0;
      error_first_cycle = 1'b0;
      if (dp_valid) begin
        r = op_record(dp_op);
        ahb_hwdata = r[63:32];
      end
    end else if (dp_valid) begin
      dp_cycles++;
      if (resp_seen === 1'b1) error_first_cycle = 1'b1;
      if (dp_cycles == access_limit(dp_op)) begin
        fail($sformatf("%s: no response in %0d hclk cycles", op_text(dp_op), dp_cycles));
      end
      if (cut_watch && dp_op == cut_op && !cut_reported && hcycle - cut_hcycle > cut_bound) begin
        fail($sformatf("%s: still waiting %0d hclk cycles after rst_n fell", op_text(dp_op), hcycle - cut_hcycle));
        cut_reported = 1'b1;
      end
    end

    if (fabric_armed && dp_valid) begin
      fabric_count++;
      if (fabric_count == fabric_delay) begin
        fabric_armed = 1'b0;
        fabric_asserting = 1'b1;
        $display("fabric reset asserted in hclk cycle %0d, during %s", hcycle, op_text(dp_op));
        fork
          begin
            #0.7;
            ahb_hresetn = 1'b0;
          end
        join_none
      end
    end

    // ISSUE
    if (!ap_valid && op_next < ops.size() && !end_requested) begin
      r = op_record(op_next);
      code = r[119:112];
      flags = r[111:104];
      at = int'(r[103:80]);
      eligible = 1'b1;
      if (at != ASAP) begin
        if (segment < 0 || !base_known[segment]) begin
          eligible = 1'b0;
        end else if (cycle < base[segment] + at) begin
          eligible = 1'b0;
        end
      end
      if (flags[FLAG_AFTER_CORE_RESET] && !release_for_ahb) eligible = 1'b0;
      if (flags[FLAG_AFTER_FABRIC_RESET] && !after_fabric) eligible = 1'b0;
      if (is_transfer(code)) begin
        if (dp_valid && !flags[FLAG_PIPE]) eligible = 1'b0;
      end else if (dp_valid && code != OP_CORE_RESET) begin
        eligible = 1'b0;
      end
      if (flags[FLAG_AFTER_CORE_RESET] && release_for_ahb && dp_valid && !busy_reported) begin
        fail("bus busy in the first hclk cycle after the core reset");
        busy_reported = 1'b1;
      end
      if (eligible) begin
        if (at != ASAP && cycle > base[segment] + at + LATE_CYCLES) begin
          fail($sformatf("%s starts %0d cycles late", op_text(op_next), cycle - base[segment] - at));
        end
        if (flags[FLAG_AFTER_CORE_RESET]) begin
          release_for_ahb = 1'b0;
          $display("access in the first hclk cycle after the core reset (clk cycle %0d)", cycle);
        end
        if (flags[FLAG_AFTER_FABRIC_RESET]) begin
          after_fabric = 1'b0;
        end
        case (code)
          OP_WRITE, OP_READ, OP_READ_RANGE, OP_READ_BYTE, OP_POLL: begin
            ap_valid = 1'b1;
            ap_op = op_next;
            if (code == OP_POLL) poll_hcycle = hcycle;
            if (pulse_armed) begin
              pulse_armed = 1'b0;
              fork
                pulse_core_reset(pulse_from_edge_ns, pulse_width_ns, pulse_bound);
              join_none
            end
            if (flags[FLAG_PULSE]) begin
              pulse_strobes = 1'b1;
              pulse_cycles = 0;
              pulse_ready = 0;
            end
          end
          OP_SYNC: begin
            segment++;
            base[segment] = cycle + int'(r[63:32]);
            base_known[segment] = 1'b1;
            $display("segment %0d starts in cycle %0d", segment, base[segment]);
          end
          OP_CORE_RESET: begin
            core_reset_hold = int'(r[63:32]);
            -> core_reset_go;
          end
          OP_RESET_PULSE: begin
            pulse_armed = 1'b1;
            pulse_from_edge_ns = real'($signed(r[63:32])) / 1000.0;
            pulse_width_ns = real'(r[15:0]) / 1000.0;
            pulse_bound = int'(r[31:16]);
          end
          OP_FABRIC_RESET: begin
            fabric_armed = 1'b1;
            fabric_delay = int'(r[63:32]);
            fabric_hold = int'(r[31:0]);
            fabric_count = 0;
          end
          OP_CHECK_ACCEPTED: begin
            if (accepted[r[67:64]] - int'(saved[flags[FLAG_SLOT1]]) < int'(r[63:32]) ||
                accepted[r[67:64]] - int'(saved[flags[FLAG_SLOT1]]) > int'(r[31:0])) begin
              fail($sformatf("carrier %0d: %0d beats accepted, %0d words in its queue", r[67:64],
                             accepted[r[67:64]], saved[flags[FLAG_SLOT1]]));
            end else begin
              $display("carrier %0d: %0d beats accepted, %0d words in its queue", r[67:64],
                       accepted[r[67:64]], saved[flags[FLAG_SLOT1]]);
            end
          end
          OP_CHECK_ACCOUNT: begin
            if (accepted[r[67:64]] - int'(saved[0]) != accepted[r[35:32]] - int'(saved[1])) begin
              fail($sformatf("carrier %0d: %0d accepted, %0d left; carrier %0d: %0d accepted, %0d left",
                             r[67:64], accepted[r[67:64]], saved[0], r[35:32], accepted[r[35:32]], saved[1]));
            end else begin
              $display("carrier %0d: %0d accepted, %0d left; carrier %0d: %0d accepted, %0d left",
                       r[67:64], accepted[r[67:64]], saved[0], r[35:32], accepted[r[35:32]], saved[1]);
            end
          end
          OP_CHECK_FILL: begin
            if (!fill_blocked || fill_accepted < int'(r[63:32]) || fill_accepted > int'(r[31:0])) begin
              fail($sformatf("fill of carrier %0d: %0d beats accepted, blocked %0d", r[67:64], fill_accepted,
                             fill_blocked));
            end else begin
              $display("fill of carrier %0d blocked after %0d beats", r[67:64], fill_accepted);
            end
          end
          OP_CHECK_RELEASE: begin
            if (poll_hcycle - release_hcycle > int'(r[63:32])) begin
              fail($sformatf("the polled register changed %0d hclk cycles after the core reset, at most %0d expected",
                             poll_hcycle - release_hcycle, int'(r[63:32])));
            end
          end
          OP_END: begin
            end_requested = 1'b1;
          end
          default: begin
            fail($sformatf("unknown operation code %0d", code));
          end
        endcase
        op_next++;
      end
    end
    drive_address();

    // SAMPLE
    ready_seen = ahb_hreadyout;
    rdata_seen = ahb_hrdata;
    resp_seen = ahb_hresp;
    if (ahb_hresetn && $isunknown({ahb_hreadyout, ahb_hresp})) begin
      fail("unknown on hreadyout or hresp");
    end
  endtask

  always @(negedge hclk) begin
    if (loaded) master_step();
  end

  // SYMBOL STREAM
  int  beat_next = 0;
  bit  late_reported = 1'b0;

  task automatic stream_step();
    logic [127:0] r;
    logic [3:0] flags;
    int seg;
    int earliest;
    int limit;
    bit eligible;

    while (beat_next < beats.size() && fill_blocked && records[beats[beat_next]][116 + BEAT_FILL]) begin
      beat_next++;
    end
    if (beat_next >= beats.size()) begin
      s_axis_tvalid = 1'b0;
      return;
    end
    r = records[beats[beat_next]];
    flags = r[119:116];
    seg = int'(r[111:108]);
    earliest = int'(r[107:88]);
    limit = int'(r[87:68]);

    if (flags[BEAT_AFTER_CORE_RESET]) begin
      eligible = release_for_stream;
    end else begin
      eligible = base_known[seg] && cycle >= base[seg] + earliest;
      if (base_known[seg] && !flags[BEAT_NO_DEADLINE] && !flags[BEAT_NOT_BEFORE] && !late_reported &&
          cycle > base[seg] + limit) begin
        fail($sformatf("beat %0d for carrier %0d not accepted by cycle %0d", beat_next, r[115:112],
                       base[seg] + limit));
        late_reported = 1'b1;
      end
    end
    if (!eligible) begin
      s_axis_tvalid = 1'b0;
      return;
    end

    s_axis_tvalid = 1'b1;
    s_axis_tdest = r[115:112];
    s_axis_tdata = r[63:0];
    if (s_axis_tready === 1'b1) begin
      if (flags[BEAT_NOT_BEFORE] && cycle < base[seg] + limit) begin
        fail($sformatf("beat %0d for carrier %0d accepted in cycle %0d, before cycle %0d", beat_next, r[115:112],
                       cycle, base[seg] + limit));
      end
      if (flags[BEAT_AFTER_CORE_RESET]) begin
        $display("beat driven from the first clk cycle after the core reset accepted in cycle %0d", cycle);
        release_for_stream = 1'b0;
      end
      accepted[r[115:112]]++;
      if (flags[BEAT_FILL]) fill_accepted++;
      late_reported = 1'b0;
      beat_next++;
    end else if (flags[BEAT_FILL] && fill_accepted > 0) begin
      fill_blocked = 1'b1;
      s_axis_tvalid = 1'b0;
      $display("s_axis_tready fell in cycle %0d after %0d fill beats", cycle, fill_accepted);
    end
  endtask

  always @(negedge clk) begin
    if (loaded) stream_step();
  end

  // FRAME STROBE
  int strobe_next = 0;
  bit flush_watch = 1'b0;
  int flush_cycles;
  int flush_low;
  bit flush_seen;

  task automatic strobe_step();
    logic [127:0] r;
    int seg;
    int at;
    frame_strobe = 1'b0;
    frame_start = 1'b0;
    if (strobe_next < strobes.size()) begin
      r = records[strobes[strobe_next]];
      seg = int'(r[111:108]);
      at = int'(r[107:84]);
      if (base_known[seg] && cycle >= base[seg] + at) begin
        if (cycle > base[seg] + at) begin
          fail($sformatf("strobe %0d missed its cycle", strobe_next));
        end else begin
          frame_strobe = 1'b1;
          frame_start = r[112];
          if (r[113]) begin
            flush_watch = 1'b1;
            flush_cycles = 0;
            flush_low = 0;
            flush_seen = 1'b0;
          end
        end
        strobe_next++;
      end
    end
    // Marked strobes every other cycle while RUN is being set. They stop once s_axis_tready has been
    // high for 3 cycles, so at least one arrives after RUN and long before the slot 0 fetch can end.
    if (pulse_strobes) begin
      pulse_ready = (s_axis_tready === 1'b1) ? pulse_ready + 1 : 0;
      pulse_cycles++;
      if (pulse_ready >= 3) begin
        pulse_strobes = 1'b0;
        $display("strobe pulses stop in cycle %0d", cycle);
      end else if (pulse_cycles > PULSE_LIMIT) begin
        pulse_strobes = 1'b0;
        fail("s_axis_tready does not rise after RUN is set");
      end else if (!frame_strobe) begin
        frame_strobe = cycle[0];
        frame_start = 1'b1;
      end
    end
    if (flush_watch) begin
      flush_low = s_axis_tready ? 0 : flush_low + 1;
      if (flush_low >= 4) flush_seen = 1'b1;
      flush_cycles++;
      if (flush_cycles == 200) begin
        flush_watch = 1'b0;
        if (!flush_seen) fail("s_axis_tready not low for 4 cycles after a rejected strobe");
      end
    end
  endtask

  always @(negedge clk) begin
    if (loaded) strobe_step();
  end

  // DAC SAMPLES
  int window_next = 0;
  int compared = 0;
  int mismatches = 0;
  int past_cutoff = 0;
  bit cutoff_reported = 1'b0;

  // Cutoff records give, for each number of beats accepted so far for one carrier, the frame time
  // from which the segment's samples depend on beats not yet accepted. A count that no record names
  // is an error.
  function automatic int cutoff_of(int seg);
    logic [127:0] r;
    bit listed;
    listed = 1'b0;
    foreach (cutoffs[i]) begin
      r = records[cutoffs[i]];
      if (int'(r[111:108]) != seg) continue;
      listed = 1'b1;
      if (int'(r[107:96]) == accepted[r[115:112]]) return int'(r[95:72]);
    end
    if (!listed) return 32'h7FFFFFFF;
    if (!cutoff_reported) begin
      r = records[cutoffs[0]];
      fail($sformatf("carrier %0d: %0d beats accepted, a count for which the model gives no samples", r[115:112],
                     accepted[r[115:112]]));
      cutoff_reported = 1'b1;
    end
    return 0;
  endfunction

  task automatic dac_step();
    logic [127:0] r;
    int seg;
    int start;
    int length;
    int index;
    logic [31:0] expected;
    while (window_next < windows.size()) begin
      r = records[windows[window_next]];
      seg = int'(r[111:108]);
      if (!base_known[seg]) return;
      start = base[seg] + int'(r[107:84]) + bmod_pkg::DAC_LATENCY;
      length = int'(r[83:60]);
      if (cycle >= start + length || cycle >= segment_end[seg]) begin
        window_next++;
        continue;
      end
      if (cycle < start) return;
      index = cycle - start;
      if (int'(r[107:84]) + index >= cutoff_of(seg)) begin
        past_cutoff++;
        return;
      end
      expected = r[112] ? 32'h0 : samples[int'(r[59:32]) + index];
      compared++;
      if (dac_valid !== 1'b1 || {dac_i, dac_q} !== expected) begin
        mismatches++;
        if (mismatches <= 20) begin
          $display("MISMATCH cycle %0d (segment %0d, frame time %0d, frame %0d branch %0d): expected %0d %0d, seen %0d %0d valid %b",
                   cycle, seg, int'(r[107:84]) + index, (int'(r[107:84]) + index) / 16, (int'(r[107:84]) + index) % 16,
                   $signed(expected[31:16]), $signed(expected[15:0]), $signed(dac_i), $signed(dac_q), dac_valid);
        end
      end
      return;
    end
  endtask

  always @(negedge clk) begin
    if (loaded) dac_step();
  end

`ifdef PARTITION_PINS
  // PARTITION AT ITS PINS
  // A fifth partition, driven by the case file at its own pins. The top leaves smp_valid open and
  // holds ctx_run low whenever it resets the partitions, so neither is seen through the top.
  localparam logic [7:0] PIN_RESET = 8'd1;
  localparam logic [7:0] PIN_RUN = 8'd2;
  localparam logic [7:0] PIN_SYNC = 8'd3;
  localparam logic [7:0] PIN_LOAD = 8'd4;
  localparam logic [7:0] PIN_CONTEXT = 8'd5;
  localparam logic [7:0] PIN_WORD = 8'd6;
  localparam logic [7:0] PIN_TABLE = 8'd7;

  logic        alone_rst_n = 1'b0;
  logic        alone_sym_valid = 1'b0;
  logic [1:0]  alone_sym_carrier = '0;
  logic [63:0] alone_sym_data = '0;
  logic [3:0]  alone_sym_afull;
  logic        alone_ctx_valid = 1'b0;
  logic [1:0]  alone_ctx_carrier = '0;
  logic [61:0] alone_ctx_data = '0;
  logic        alone_ctx_load = 1'b0;
  logic        alone_ctx_run = 1'b0;
  logic        alone_cfg_valid = 1'b0;
  logic [8:0]  alone_cfg_addr = '0;
  logic [31:0] alone_cfg_wdata = '0;
  logic        alone_cfg_ack;
  logic [31:0] alone_cfg_rdata;
  logic [15:0] alone_smp_i;
  logic [15:0] alone_smp_q;
  logic        alone_smp_valid;
  logic        alone_seq_sync = 1'b0;
  logic [3:0]  alone_scan_out;

  bmod_partition u_alone (
    .clk         (clk),
    .rst_n       (alone_rst_n),
    .sym_valid   (alone_sym_valid),
    .sym_carrier (alone_sym_carrier),
    .sym_data    (alone_sym_data),
    .sym_afull   (alone_sym_afull),
    .ctx_valid   (alone_ctx_valid),
    .ctx_carrier (alone_ctx_carrier),
    .ctx_data    (alone_ctx_data),
    .ctx_load    (alone_ctx_load),
    .ctx_run     (alone_ctx_run),
    .cfg_valid   (alone_cfg_valid),
    .cfg_write   (1'b1),
    .cfg_addr    (alone_cfg_addr),
    .cfg_wdata   (alone_cfg_wdata),
    .cfg_ack     (alone_cfg_ack),
    .cfg_rdata   (alone_cfg_rdata),
    .smp_i       (alone_smp_i),
    .smp_q       (alone_smp_q),
    .smp_valid   (alone_smp_valid),
    .seq_sync    (alone_seq_sync),
    .scan_en     (1'b0),
    .test_mode   (1'b0),
    .scan_in     (4'd0),
    .scan_out    (alone_scan_out)
  );

  // DRIVE
  // Without pin records the partition leaves reset with the core and idles.
  int  pin_next = 0;
  bit  sync_on = 1'b0;
  int  sync_first;
  int  sync_last;
  int  cfg_sent = 0;
  int  cfg_acked = 0;

  task automatic pin_step();
    logic [127:0] r;
    int at;
    alone_sym_valid = 1'b0;
    alone_ctx_valid = 1'b0;
    alone_ctx_load = 1'b0;
    alone_cfg_valid = 1'b0;
    alone_seq_sync = sync_on && cycle >= sync_first && cycle <= sync_last && (cycle - sync_first) % 32 == 0;
    if (pins.size() == 0 && cycle == RESET_CYCLES) alone_rst_n = 1'b1;
    while (pin_next < pins.size()) begin
      r = records[pins[pin_next]];
      at = int'(r[107:84]);
      if (at > cycle) break;
      if (at < cycle) fail($sformatf("pin record %0d missed its cycle %0d", pin_next, at));
      case (r[119:112])
        PIN_RESET: alone_rst_n = r[0];
        PIN_RUN: alone_ctx_run = r[0];
        PIN_SYNC: begin
          sync_on = 1'b1;
          sync_first = cycle;
          sync_last = int'(r[31:0]);
          alone_seq_sync = 1'b1;
        end
        PIN_LOAD: alone_ctx_load = 1'b1;
        PIN_CONTEXT: begin
          alone_ctx_valid = 1'b1;
          alone_ctx_carrier = r[65:64];
          alone_ctx_data = r[61:0];
        end
        PIN_WORD: begin
          alone_sym_valid = 1'b1;
          alone_sym_carrier = r[65:64];
          alone_sym_data = r[63:0];
        end
        PIN_TABLE: begin
          alone_cfg_valid = 1'b1;
          alone_cfg_addr = r[72:64];
          alone_cfg_wdata = r[31:0];
          cfg_sent++;
        end
        default: fail($sformatf("pin record %0d has unknown code %0d", pin_next, r[119:112]));
      endcase
      pin_next++;
    end
  endtask

  // The acknowledge is judged only once the reset has reached the configuration port.
  int  alone_released = 0;

  always @(posedge clk) begin
    alone_released <= alone_rst_n ? alone_released + 1 : 0;
    if (alone_released >= 4 && alone_cfg_ack === 1'b1) cfg_acked++;
  end

  // CARRIER SAMPLES
  // A sample is held for its 4-cycle round, with smp_valid high in the first cycle only.
  int carrier_next = 0;
  int carrier_compared = 0;
  int carrier_mismatches = 0;

  task automatic carrier_step();
    logic [127:0] r;
    int start;
    int length;
    int index;
    logic [31:0] expected;
    bit valid_expected;
    while (carrier_next < carrier_windows.size()) begin
      r = records[carrier_windows[carrier_next]];
      start = int'(r[107:84]) + bmod_pkg::PART_LATENCY;
      length = 4 * int'(r[83:60]);
      if (cycle >= start + length) begin
        carrier_next++;
        continue;
      end
      if (cycle < start) return;
      index = (cycle - start) / 4;
      valid_expected = ((cycle - start) % 4) == 0;
      expected = samples[int'(r[59:32]) + index];
      carrier_compared++;
      if (alone_smp_valid !== valid_expected || {alone_smp_i, alone_smp_q} !== expected) begin
        carrier_mismatches++;
        if (carrier_mismatches <= 20) begin
          $display("MISMATCH cycle %0d at the partition pins (round at %0d): expected %0d %0d valid %b, seen %0d %0d valid %b",
                   cycle, int'(r[107:84]) + 4 * index, $signed(expected[31:16]), $signed(expected[15:0]),
                   valid_expected, $signed(alone_smp_i), $signed(alone_smp_q), alone_smp_valid);
        end
      end
      return;
    end
  endtask

  always @(negedge clk) begin
    if (loaded) begin
      pin_step();
      carrier_step();
    end
  end
`endif

  // FIGURES
  int figure_cycles [4];
  int figure_valid [4];

  always @(negedge clk) begin
    if (loaded) begin
      for (int i = 0; i < figures.size() && i < 4; i++) begin
        logic [127:0] r;
        int seg;
        int first;
        int last;
        r = records[figures[i]];
        seg = int'(r[111:108]);
        if (base_known[seg]) begin
          first = base[seg] + int'(r[107:84]);
          last = base[seg] + int'(r[83:60]);
          if (cycle >= first && cycle < last) figure_cycles[i]++;
          if (cycle >= first + bmod_pkg::DAC_LATENCY && cycle < last + bmod_pkg::DAC_LATENCY && dac_valid === 1'b1) begin
            figure_valid[i]++;
          end
        end
      end
    end
  end

  // END OF RUN
  initial begin
    logic [127:0] r;
    int waiting;
    wait (loaded);
    wait (end_requested);
    wait (window_next >= windows.size() && strobe_next >= strobes.size());
    @(negedge clk);
    waiting = 0;
    for (int i = beat_next; i < beats.size(); i++) begin
      if (!records[beats[i]][BEAT_MAY_WAIT]) waiting++;
    end
    if (waiting > 0) fail($sformatf("%0d beats never accepted", waiting));
    if (beat_next < beats.size()) begin
      $display("%0d beats still wait at the pins", beats.size() - beat_next);
    end
    if (compared == 0) fail("no sample compared");
    if (mismatches > 0) fail($sformatf("%0d of %0d samples differ from the model", mismatches, compared));
    $display("%0d samples compared, %0d mismatches, run ends in cycle %0d", compared, mismatches, cycle);
    if (past_cutoff > 0) begin
      $display("%0d samples past the model's cutoff for the beats accepted", past_cutoff);
    end
`ifdef PARTITION_PINS
    if (carrier_next < carrier_windows.size()) fail("partition pin windows not reached by the end of the run");
    if (carrier_windows.size() > 0 && carrier_compared == 0) fail("no cycle compared at the partition pins");
    if (carrier_mismatches > 0) begin
      fail($sformatf("%0d of %0d cycles at the partition pins differ from the model", carrier_mismatches,
                     carrier_compared));
    end
    if (cfg_acked != cfg_sent) fail($sformatf("%0d configuration writes at the partition pins, %0d acknowledged",
                                              cfg_sent, cfg_acked));
    $display("%0d cycles compared at the partition pins, %0d mismatches", carrier_compared, carrier_mismatches);
`endif
    for (int i = 0; i < figures.size() && i < 4; i++) begin
      r = records[figures[i]];
      if (figure_cycles[i] == 0) begin
        fail("figure window never reached");
      end else begin
        $display("figure window: %0d cycles, %0d symbols of the slowest carrier, %0d valid samples", figure_cycles[i],
                 int'(r[59:40]), figure_valid[i]);
        $display("FIGURE symbol_msps %0.2f", real'(r[59:40]) * 1000.0 / (real'(figure_cycles[i]) * period_ns));
        $display("FIGURE dac_msps %0.1f", real'(figure_valid[i]) * 1000.0 / (real'(figure_cycles[i]) * period_ns));
      end
    end
    finish_run();
  end

  task automatic finish_run();
    if (errors > 0) begin
      $display("BENCH FAIL");
      $error("%0d errors in run %s", errors, test_name);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  endtask

endmodule

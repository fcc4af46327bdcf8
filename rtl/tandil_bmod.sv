// Modulator bank top level: four partitions, the control units and the synthesis channelizer.
module tandil_bmod (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [63:0] s_axis_tdata,
  input  logic [3:0]  s_axis_tdest,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,

  input  logic        frame_strobe,
  input  logic        frame_start,

  output logic [15:0] dac_i,
  output logic [15:0] dac_q,
  output logic        dac_valid,

  input  logic        hclk,
  input  logic        ahb_hresetn,
  input  logic        ahb_hsel,
  input  logic [15:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [4:0]  scan_in,
  output logic [4:0]  scan_out
);

  // Edges from the first clk edge that samples rst_n high to the release of the top's own flops.
  localparam int RESET_LATENCY = 2;
  localparam int DAC_VALID_DELAY = 128 - RESET_LATENCY;

  // Copies of the core reset, one per unit of the hub
  localparam int RESET_ROUTER = 0;
  localparam int RESET_REGS = 1;
  localparam int RESET_PLAN = 2;
  localparam int RESET_BROADCASTER = 3;
  localparam int RESET_SEQUENCER = 4;
  localparam int RESET_CHANNELIZER = 5;
  localparam int RESET_DAC = 6;
  localparam int RESET_PARTITIONS = 7;
  localparam int RESET_COPIES = 8;

  // CORE RESET
  logic                      reset_synced;
  logic [RESET_COPIES-1:0]   core_rst_n;
  logic [3:0]                partition_rst_n;
  logic                      bridge_rst_n;

  bmod_reset_sync u_reset_sync (
    .clk         (clk),
    .async_rst_n (rst_n),
    .sync_rst_n  (reset_synced)
  );

  // Each unit of the hub takes its own copy of the released reset, and each partition its own pin
  // register, so that no one register drives every reset across the hub. Synthesis would merge equal
  // registers, so each copy is kept.
  for (genvar k = 0; k < RESET_COPIES; k++) begin : g_core_reset
    (* keep *) always_ff @(posedge clk) core_rst_n[k] <= reset_synced;
  end

  for (genvar k = 0; k < 4; k++) begin : g_partition_reset
    (* keep *) always_ff @(posedge clk) partition_rst_n[k] <= core_rst_n[RESET_PARTITIONS];
  end

  // The bridge's core half leaves reset last, with the partitions' own pin registers, so no
  // host access reaches logic that is still in reset.
  always_ff @(posedge clk) begin
    bridge_rst_n <= partition_rst_n[0];
  end

  // SCAN
  // Each core chain runs from its scan input through the partitions in the order P0, P3, P1, P2,
  // which follows their scan pins along the spine, with a lockup latch after each. The layout
  // stitches the top's own flops between the last latch and the scan output, and the whole hclk
  // chain. The latches are open while clk is low, so that every crossing between the levels holds
  // for half a cycle in shift.
  logic [3:0] part0_scan_out;
  logic [3:0] part1_scan_out;
  logic [3:0] part2_scan_out;
  logic [3:0] part3_scan_out;
  logic [3:0] scan_lockup_part0;
  logic [3:0] scan_lockup_part1;
  logic [3:0] scan_lockup_part2;
  logic [3:0] scan_lockup_part3;

  always_latch begin
    if (!clk) begin
      scan_lockup_part0 <= part0_scan_out;
      scan_lockup_part1 <= part1_scan_out;
      scan_lockup_part2 <= part2_scan_out;
      scan_lockup_part3 <= part3_scan_out;
    end
  end

  assign scan_out = {1'b0, scan_lockup_part2 & {4{test_mode}}};

  // STREAM ROUTER
  logic        stream_enable;
  logic [15:0] queue_almost_full;
  logic [3:0]  sym_valid;
  logic [1:0]  sym_carrier;
  logic [63:0] sym_data;

  bmod_router u_router (
    .clk               (clk),
    .rst_n             (core_rst_n[RESET_ROUTER]),
    .stream_enable     (stream_enable),
    .s_axis_tdata      (s_axis_tdata),
    .s_axis_tdest      (s_axis_tdest),
    .s_axis_tvalid     (s_axis_tvalid),
    .s_axis_tready     (s_axis_tready),
    .queue_almost_full (queue_almost_full),
    .sym_valid         (sym_valid),
    .sym_carrier       (sym_carrier),
    .sym_data          (sym_data)
  );

  // AHB SLAVE AND BRIDGE
  logic        bridge_start;
  logic [15:2] bridge_addr;
  logic        bridge_write;
  logic        bridge_done;
  logic        core_down;
  logic        request;
  logic [15:2] payload_addr;
  logic        payload_write;
  logic [31:0] payload_wdata;
  logic        acknowledge;
  logic        core_idle;
  logic        cmd_valid;
  logic [15:2] cmd_addr;
  logic        cmd_write;
  logic [31:0] cmd_wdata;
  logic        cmd_done;
  logic [31:0] cmd_rdata;

  bmod_ahb_slave u_ahb_slave (
    .hclk         (hclk),
    .hresetn      (ahb_hresetn),
    .hsel         (ahb_hsel),
    .haddr        (ahb_haddr),
    .htrans       (ahb_htrans),
    .hwrite       (ahb_hwrite),
    .hsize        (ahb_hsize),
    .hready       (ahb_hready),
    .hreadyout    (ahb_hreadyout),
    .hresp        (ahb_hresp),
    .hrdata       (ahb_hrdata),
    .bridge_start (bridge_start),
    .bridge_addr  (bridge_addr),
    .bridge_write (bridge_write),
    .bridge_done  (bridge_done),
    .bridge_rdata (cmd_rdata),
    .core_down    (core_down)
  );

  bmod_bridge_fabric u_bridge_fabric (
    .hclk          (hclk),
    .hresetn       (ahb_hresetn),
    .start         (bridge_start),
    .start_addr    (bridge_addr),
    .start_write   (bridge_write),
    .start_wdata   (ahb_hwdata),
    .done          (bridge_done),
    .core_down     (core_down),
    .request       (request),
    .payload_addr  (payload_addr),
    .payload_write (payload_write),
    .payload_wdata (payload_wdata),
    .acknowledge   (acknowledge),
    .core_idle     (core_idle),
    .core_rst_n    (rst_n)
  );

  bmod_bridge_core u_bridge_core (
    .clk           (clk),
    .rst_n         (bridge_rst_n),
    .request       (request),
    .payload_addr  (payload_addr),
    .payload_write (payload_write),
    .payload_wdata (payload_wdata),
    .acknowledge   (acknowledge),
    .idle          (core_idle),
    .cmd_valid     (cmd_valid),
    .cmd_addr      (cmd_addr),
    .cmd_write     (cmd_write),
    .cmd_wdata     (cmd_wdata),
    .cmd_done      (cmd_done)
  );

  // REGISTERS
  logic         run;
  logic [7:0]   slot_counts;
  logic         swap_request;
  logic         strobe_error_clear;
  logic         active_bank;
  logic         swap_pending;
  logic         armed;
  logic         running;
  logic         strobe_error;
  logic         plan_valid;
  logic         plan_write;
  logic         plan_bank;
  logic [7:0]   plan_entry;
  logic         plan_word;
  logic [63:0]  plan_wdata;
  logic         plan_done;
  logic [31:0]  plan_rdata;
  logic [3:0]   cfg_valid;
  logic         cfg_write;
  logic [8:0]   cfg_addr;
  logic [31:0]  cfg_wdata;
  logic [3:0]   cfg_ack;
  logic [127:0] cfg_rdata;

  bmod_regs u_regs (
    .clk                (clk),
    .rst_n              (core_rst_n[RESET_REGS]),
    .cmd_valid          (cmd_valid),
    .cmd_addr           (cmd_addr),
    .cmd_write          (cmd_write),
    .cmd_wdata          (cmd_wdata),
    .cmd_done           (cmd_done),
    .cmd_rdata          (cmd_rdata),
    .run                (run),
    .slot_counts        (slot_counts),
    .swap_request       (swap_request),
    .strobe_error_clear (strobe_error_clear),
    .active_bank        (active_bank),
    .swap_pending       (swap_pending),
    .armed              (armed),
    .running            (running),
    .strobe_error       (strobe_error),
    .plan_valid         (plan_valid),
    .plan_write         (plan_write),
    .plan_bank          (plan_bank),
    .plan_entry         (plan_entry),
    .plan_word          (plan_word),
    .plan_wdata         (plan_wdata),
    .plan_done          (plan_done),
    .plan_rdata         (plan_rdata),
    .cfg_valid          (cfg_valid),
    .cfg_write          (cfg_write),
    .cfg_addr           (cfg_addr),
    .cfg_wdata          (cfg_wdata),
    .cfg_ack            (cfg_ack),
    .cfg_rdata          (cfg_rdata)
  );

  // FRAME PLAN AND BROADCASTER
  logic        slot_zero_start;
  logic [3:0]  last_slot;
  logic        fetch_valid;
  logic [7:0]  fetch_entry;
  logic [63:0] fetch_data;
  logic        fetch_first;
  logic        fetch_next;
  logic        shadows_complete;
  logic        shadow_slot_zero;
  logic [3:0]  ctx_valid;
  logic [1:0]  ctx_carrier;
  logic [61:0] ctx_data;
  logic        ctx_load;
  logic        ctx_run;

  bmod_plan u_plan (
    .clk               (clk),
    .rst_n             (core_rst_n[RESET_PLAN]),
    .slot_counts       (slot_counts),
    .swap_request      (swap_request),
    .sequencer_stopped (~armed & ~running),
    .slot_zero_start   (slot_zero_start),
    .active_bank       (active_bank),
    .swap_pending      (swap_pending),
    .last_slot         (last_slot),
    .fetch_valid       (fetch_valid),
    .fetch_entry       (fetch_entry),
    .fetch_data        (fetch_data),
    .host_valid        (plan_valid),
    .host_write        (plan_write),
    .host_bank         (plan_bank),
    .host_entry        (plan_entry),
    .host_word         (plan_word),
    .host_wdata        (plan_wdata),
    .host_done         (plan_done),
    .host_rdata        (plan_rdata)
  );

  bmod_broadcaster u_broadcaster (
    .clk              (clk),
    .rst_n            (core_rst_n[RESET_BROADCASTER]),
    .enable           (ctx_run),
    .fetch_first      (fetch_first),
    .fetch_next       (fetch_next),
    .last_slot        (last_slot),
    .slot_zero_start  (slot_zero_start),
    .read_valid       (fetch_valid),
    .read_entry       (fetch_entry),
    .read_data        (fetch_data),
    .ctx_valid        (ctx_valid),
    .ctx_carrier      (ctx_carrier),
    .ctx_data         (ctx_data),
    .shadows_complete (shadows_complete),
    .shadow_slot_zero (shadow_slot_zero)
  );

  // SEQUENCER
  logic [4:0] grid;
  logic       seq_sync;

  bmod_sequencer u_sequencer (
    .clk                (clk),
    .rst_n              (core_rst_n[RESET_SEQUENCER]),
    .frame_strobe       (frame_strobe),
    .frame_start        (frame_start),
    .run                (run),
    .shadows_complete   (shadows_complete),
    .shadow_slot_zero   (shadow_slot_zero),
    .strobe_error_clear (strobe_error_clear),
    .grid               (grid),
    .seq_sync           (seq_sync),
    .ctx_load           (ctx_load),
    .ctx_run            (ctx_run),
    .stream_enable      (stream_enable),
    .fetch_first        (fetch_first),
    .fetch_next         (fetch_next),
    .armed              (armed),
    .running            (running),
    .strobe_error       (strobe_error)
  );

  // PARTITIONS
  logic [63:0] smp_i;
  logic [63:0] smp_q;

  bmod_partition u_part0 (
    .clk         (clk),
    .rst_n       (partition_rst_n[0]),
    .sym_valid   (sym_valid[0]),
    .sym_carrier (sym_carrier),
    .sym_data    (sym_data),
    .sym_afull   (queue_almost_full[3:0]),
    .ctx_valid   (ctx_valid[0]),
    .ctx_carrier (ctx_carrier),
    .ctx_data    (ctx_data),
    .ctx_load    (ctx_load),
    .ctx_run     (ctx_run),
    .cfg_valid   (cfg_valid[0]),
    .cfg_write   (cfg_write),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .cfg_ack     (cfg_ack[0]),
    .cfg_rdata   (cfg_rdata[31:0]),
    .smp_i       (smp_i[15:0]),
    .smp_q       (smp_q[15:0]),
    .smp_valid   (),
    .seq_sync    (seq_sync),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[3:0]),
    .scan_out    (part0_scan_out)
  );

  bmod_partition u_part1 (
    .clk         (clk),
    .rst_n       (partition_rst_n[1]),
    .sym_valid   (sym_valid[1]),
    .sym_carrier (sym_carrier),
    .sym_data    (sym_data),
    .sym_afull   (queue_almost_full[7:4]),
    .ctx_valid   (ctx_valid[1]),
    .ctx_carrier (ctx_carrier),
    .ctx_data    (ctx_data),
    .ctx_load    (ctx_load),
    .ctx_run     (ctx_run),
    .cfg_valid   (cfg_valid[1]),
    .cfg_write   (cfg_write),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .cfg_ack     (cfg_ack[1]),
    .cfg_rdata   (cfg_rdata[63:32]),
    .smp_i       (smp_i[31:16]),
    .smp_q       (smp_q[31:16]),
    .smp_valid   (),
    .seq_sync    (seq_sync),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_lockup_part3),
    .scan_out    (part1_scan_out)
  );

  bmod_partition u_part2 (
    .clk         (clk),
    .rst_n       (partition_rst_n[2]),
    .sym_valid   (sym_valid[2]),
    .sym_carrier (sym_carrier),
    .sym_data    (sym_data),
    .sym_afull   (queue_almost_full[11:8]),
    .ctx_valid   (ctx_valid[2]),
    .ctx_carrier (ctx_carrier),
    .ctx_data    (ctx_data),
    .ctx_load    (ctx_load),
    .ctx_run     (ctx_run),
    .cfg_valid   (cfg_valid[2]),
    .cfg_write   (cfg_write),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .cfg_ack     (cfg_ack[2]),
    .cfg_rdata   (cfg_rdata[95:64]),
    .smp_i       (smp_i[47:32]),
    .smp_q       (smp_q[47:32]),
    .smp_valid   (),
    .seq_sync    (seq_sync),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_lockup_part1),
    .scan_out    (part2_scan_out)
  );

  bmod_partition u_part3 (
    .clk         (clk),
    .rst_n       (partition_rst_n[3]),
    .sym_valid   (sym_valid[3]),
    .sym_carrier (sym_carrier),
    .sym_data    (sym_data),
    .sym_afull   (queue_almost_full[15:12]),
    .ctx_valid   (ctx_valid[3]),
    .ctx_carrier (ctx_carrier),
    .ctx_data    (ctx_data),
    .ctx_load    (ctx_load),
    .ctx_run     (ctx_run),
    .cfg_valid   (cfg_valid[3]),
    .cfg_write   (cfg_write),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .cfg_ack     (cfg_ack[3]),
    .cfg_rdata   (cfg_rdata[127:96]),
    .smp_i       (smp_i[63:48]),
    .smp_q       (smp_q[63:48]),
    .smp_valid   (),
    .seq_sync    (seq_sync),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_lockup_part0),
    .scan_out    (part3_scan_out)
  );

  // HUB AND CHANNELIZER
  logic               in_first;
  logic               in_parity;
  logic signed [15:0] in_i;
  logic signed [15:0] in_q;
  logic signed [15:0] out_i;
  logic signed [15:0] out_q;

  bmod_hub u_hub (
    .clk         (clk),
    .grid        (grid),
    .partition_i (smp_i),
    .partition_q (smp_q),
    .in_first    (in_first),
    .in_parity   (in_parity),
    .in_i        (in_i),
    .in_q        (in_q)
  );

  bmod_channelizer u_channelizer (
    .clk       (clk),
    .rst_n     (core_rst_n[RESET_CHANNELIZER]),
    .scan_en   (scan_en),
    .in_first  (in_first),
    .in_parity (in_parity),
    .in_i      (in_i),
    .in_q      (in_q),
    .out_i     (out_i),
    .out_q     (out_q),
    .out_first ()
  );

  // DAC
  bmod_dac #(
    .VALID_DELAY (DAC_VALID_DELAY)
  ) u_dac (
    .clk       (clk),
    .rst_n     (core_rst_n[RESET_DAC]),
    .sample_i  (out_i),
    .sample_q  (out_q),
    .dac_i     (dac_i),
    .dac_q     (dac_q),
    .dac_valid (dac_valid)
  );

endmodule

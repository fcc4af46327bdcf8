// Core-side register file and access decode to the plan banks and the partition configuration ports.
module bmod_regs (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         cmd_valid,            // one access from the bridge, fields held until cmd_done
  input  logic [15:2]  cmd_addr,
  input  logic         cmd_write,
  input  logic [31:0]  cmd_wdata,
  output logic         cmd_done,
  output logic [31:0]  cmd_rdata,            // held until the next access completes
  output logic         run,
  output logic [7:0]   slot_counts,
  output logic         swap_request,
  output logic         strobe_error_clear,
  input  logic         active_bank,
  input  logic         swap_pending,
  input  logic         armed,
  input  logic         running,
  input  logic         strobe_error,
  output logic         plan_valid,
  output logic         plan_write,
  output logic         plan_bank,
  output logic [7:0]   plan_entry,
  output logic         plan_word,
  output logic [63:0]  plan_wdata,
  input  logic         plan_done,
  input  logic [31:0]  plan_rdata,
  output logic [3:0]   cfg_valid,            // one per partition
  output logic         cfg_write,
  output logic [8:0]   cfg_addr,
  output logic [31:0]  cfg_wdata,
  input  logic [3:0]   cfg_ack,
  input  logic [127:0] cfg_rdata             // partition p in bits 32p+31:32p
);

  localparam logic [2:0] REG_CTRL = 3'd0;
  localparam logic [2:0] REG_STATUS = 3'd1;
  localparam logic [2:0] REG_SWAP = 3'd2;
  localparam logic [2:0] REG_SLOTS = 3'd3;
  localparam logic [2:0] REG_UNDERFLOW = 3'd4;
  localparam logic [8:0] CFG_UNDERFLOW = 9'd256;

  typedef enum logic [1:0] {
    IDLE,
    PLAN,
    CONFIG,
    UNDERFLOW
  } state_t;

  state_t state;

  // DECODE
  logic       target_partition;
  logic       target_plan;
  logic [2:0] register_index;
  logic       underflow_access;

  assign target_partition = cmd_addr[14];
  assign target_plan = ~cmd_addr[14] & cmd_addr[12];
  assign register_index = cmd_addr[4:2];
  assign underflow_access = ~target_partition & ~target_plan & (register_index == REG_UNDERFLOW);

  // PLAN ACCESS
  // A low-word write is only staged, and the high-word write commits both words in one SRAM write.
  logic [31:0] staged_low;

  assign plan_write = cmd_write;
  assign plan_bank = cmd_addr[11];
  assign plan_entry = cmd_addr[10:3];
  assign plan_word = cmd_addr[2];
  assign plan_wdata = {cmd_wdata, staged_low};

  always_ff @(posedge clk) begin
    if (state == IDLE && cmd_valid && target_plan && cmd_write && !cmd_addr[2]) begin
      staged_low <= cmd_wdata;
    end
  end

  // CONFIGURATION RETURN
  logic        config_ack;
  logic [31:0] config_rdata;
  logic [31:0] config_rdata_any;

  always_comb begin
    config_rdata_any = 32'd0;
    for (int p = 0; p < 4; p++) begin
      config_rdata_any = config_rdata_any | (cfg_rdata[32 * p +: 32] & {32{cfg_ack[p]}});
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      config_ack <= 1'b0;
    end else begin
      config_ack <= |cfg_ack;
    end
  end

  always_ff @(posedge clk) begin
    config_rdata <= config_rdata_any;
  end

  // CONFIGURATION ISSUE
  // UNDERFLOW is served by one access to each partition's flags in turn.
  logic [1:0]  underflow_index;
  logic [1:0]  issue_partition;
  logic [3:0]  underflow_nibble;
  logic        config_issue;
  logic        underflow_step;

  assign underflow_step = (state == UNDERFLOW) & config_ack & (underflow_index != 2'd3);
  assign config_issue = (state == IDLE & cmd_valid & (target_partition | underflow_access)) | underflow_step;
  assign issue_partition = (state == IDLE) ? (underflow_access ? 2'd0 : cmd_addr[12:11]) : underflow_index + 2'd1;
  assign underflow_nibble = cmd_wdata[4 * issue_partition +: 4];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_valid <= 4'd0;
    end else begin
      for (int p = 0; p < 4; p++) begin
        cfg_valid[p] <= config_issue & (issue_partition == 2'(p));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (config_issue) begin
      cfg_write <= cmd_write;
      cfg_addr <= target_partition ? cmd_addr[10:2] : CFG_UNDERFLOW;
      cfg_wdata <= target_partition ? cmd_wdata : {28'd0, underflow_nibble};
    end
  end

  always_ff @(posedge clk) begin
    if (state == IDLE) begin
      underflow_index <= 2'd0;
    end else if (underflow_step) begin
      underflow_index <= underflow_index + 2'd1;
    end
  end

  // REGISTER READ
  logic [31:0] register_rdata;

  always_comb begin
    case (register_index)
      REG_CTRL:   register_rdata = {31'd0, run};
      REG_STATUS: register_rdata = {23'd0, strobe_error, 4'd0, running, armed, swap_pending, active_bank};
      REG_SLOTS:  register_rdata = {24'd0, slot_counts};
      default:    register_rdata = 32'd0;
    endcase
  end

  // ACCESS SEQUENCE
  logic register_access;

  assign register_access = cmd_valid & ~target_partition & ~target_plan & ~underflow_access;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      plan_valid <= 1'b0;
      cmd_done <= 1'b0;
    end else begin
      cmd_done <= 1'b0;
      case (state)
        IDLE: begin
          if (cmd_valid) begin
            if (target_partition) begin
              state <= CONFIG;
            end else if (underflow_access) begin
              state <= UNDERFLOW;
            end else if (target_plan && !(cmd_write && !cmd_addr[2])) begin
              state <= PLAN;
              plan_valid <= 1'b1;
            end else begin
              cmd_done <= 1'b1;
            end
          end
        end
        PLAN: begin
          if (plan_done) begin
            state <= IDLE;
            plan_valid <= 1'b0;
            cmd_done <= 1'b1;
          end
        end
        CONFIG: begin
          if (config_ack) begin
            state <= IDLE;
            cmd_done <= 1'b1;
          end
        end
        default: begin
          if (config_ack && underflow_index == 2'd3) begin
            state <= IDLE;
            cmd_done <= 1'b1;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    case (state)
      IDLE: begin
        if (cmd_valid) begin
          cmd_rdata <= register_rdata;
        end
      end
      PLAN: begin
        if (plan_done) begin
          cmd_rdata <= plan_rdata;
        end
      end
      CONFIG: begin
        if (config_ack) begin
          cmd_rdata <= config_rdata;
        end
      end
      default: begin
        if (config_ack) begin
          for (int n = 0; n < 4; n++) begin
            if (underflow_index == 2'(n)) begin
              cmd_rdata[4 * n +: 4] <= config_rdata[3:0];
            end
          end
        end
      end
    endcase
  end

  // CONTROL REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run <= 1'b0;
      slot_counts <= 8'd0;
      swap_request <= 1'b0;
      strobe_error_clear <= 1'b0;
    end else begin
      swap_request <= 1'b0;
      strobe_error_clear <= 1'b0;
      if (state == IDLE && register_access && cmd_write) begin
        case (register_index)
          REG_CTRL:   run <= cmd_wdata[0];
          REG_STATUS: strobe_error_clear <= cmd_wdata[8];
          REG_SWAP:   swap_request <= cmd_wdata[0];
          REG_SLOTS:  slot_counts <= cmd_wdata[7:0];
          default:    ;
        endcase
      end
    end
  end

endmodule

// Configuration and status registers in the core clock domain
module src_top_registers
  import src_pkg::*;
(
  input  logic                  clk,
  input  logic                  core_rst_n,

  // access from the register port
  input  logic                  access_valid,
  input  logic                  access_we,
  input  logic [9:0]            access_addr,
  input  logic [31:0]           access_wdata,
  output logic                  access_done,
  output logic [31:0]           access_rdata,

  // weight and count reads through the weight unit
  output logic                  read_valid,
  output logic                  read_weight,
  output logic [4:0]            read_track,
  output logic [2:0]            read_pass,
  input  logic                  read_done,
  input  logic [COUNT_BITS-1:0] read_data,

  // commands
  output logic                  cmd_valid,
  output logic [6:0]            cmd_data,

  // settings
  output logic                  auto_replay,
  output logic [PASSES-1:0]     pass_mask,
  output logic [11:0]           skew_limit,
  output logic [15:0]           idle_limit,
  output logic [4:0]            disagree_threshold,
  output logic [4:0]            collapse_threshold,
  output logic [63:0]           weight_table,

  // status
  input  logic [PASSES-1:0]     pass_valid,
  input  logic                  capturing,
  input  logic [2:0]            capture_pass,
  input  logic                  replaying,
  input  logic                  fb_wait,
  input  logic                  weights_busy,
  input  logic                  replay_pending,
  input  logic [PASSES-1:0]     replay_mask,
  input  logic [31:0]           short_tracks,
  input  logic [15:0]           replay_count,

  // error events
  input  logic                  capture_refused,
  input  logic                  replay_refused,
  input  logic                  command_invalid,
  input  logic                  fb_dropped
);

  localparam logic [9:0] ADDR_ID = 10'h000;
  localparam logic [9:0] ADDR_CONTROL = 10'h001;
  localparam logic [9:0] ADDR_COMMAND = 10'h002;
  localparam logic [9:0] ADDR_PASS_MASK = 10'h003;
  localparam logic [9:0] ADDR_STATUS = 10'h004;
  localparam logic [9:0] ADDR_ERROR = 10'h005;
  localparam logic [9:0] ADDR_FB_DROP_COUNT = 10'h006;
  localparam logic [9:0] ADDR_SHORT_TRACKS = 10'h007;
  localparam logic [9:0] ADDR_SKEW_LIMIT = 10'h008;
  localparam logic [9:0] ADDR_IDLE_LIMIT = 10'h009;
  localparam logic [9:0] ADDR_THRESHOLD = 10'h00A;
  localparam logic [9:0] ADDR_WEIGHT_TABLE0 = 10'h00B;
  localparam logic [9:0] ADDR_WEIGHT_TABLE1 = 10'h00C;
  localparam logic [9:0] ADDR_REPLAY_COUNT = 10'h00D;

  localparam logic [31:0] ID_VALUE = {16'h5352, 8'h01, 8'(PASSES)};
  localparam logic [31:0] TABLE0_RESET = 32'h46788888;
  localparam logic [31:0] TABLE1_RESET = 32'h02582468;

  logic        table_read;
  logic        write;
  logic [3:0]  error_flags;
  logic [15:0] drop_count;
  logic [31:0] status_word;
  logic [31:0] register_word;

  // weight and count reads
  assign table_read = (access_addr[9:8] == 2'd1) || (access_addr[9:8] == 2'd2);
  assign read_valid = access_valid & ~access_we & table_read & (access_addr[2:0] < 3'(PASSES));
  assign read_weight = ~access_addr[9];
  assign read_track = access_addr[7:3];
  assign read_pass = access_addr[2:0];
  assign access_done = ~read_valid | read_done;

  assign write = access_valid & access_we;
  assign cmd_valid = write & (access_addr == ADDR_COMMAND);
  assign cmd_data = access_wdata[6:0];

  // settings
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      auto_replay <= 1'b0;
      pass_mask <= '1;
      skew_limit <= 12'd64;
      idle_limit <= 16'd1024;
      disagree_threshold <= 5'd6;
      collapse_threshold <= 5'd8;
      weight_table <= {TABLE1_RESET, TABLE0_RESET};
    end else if (write) begin
      case (access_addr)
        ADDR_CONTROL: begin
          auto_replay <= access_wdata[0];
        end
        ADDR_PASS_MASK: begin
          pass_mask <= access_wdata[PASSES-1:0];
        end
        ADDR_SKEW_LIMIT: begin
          skew_limit <= (access_wdata[11:0] < 12'd8) ? 12'd8 : access_wdata[11:0];
        end
        ADDR_IDLE_LIMIT: begin
          idle_limit <= (access_wdata[15:0] < 16'd8) ? 16'd8 : access_wdata[15:0];
        end
        ADDR_THRESHOLD: begin
          disagree_threshold <= access_wdata[4:0];
          collapse_threshold <= access_wdata[12:8];
        end
        ADDR_WEIGHT_TABLE0: begin
          weight_table[31:0] <= access_wdata;
        end
        ADDR_WEIGHT_TABLE1: begin
          weight_table[63:32] <= access_wdata;
        end
        default: begin
        end
      endcase
    end
  end

  // Errors are set by their events and cleared by writing 1. An event in the
  // cycle of the clearing write wins, so no error is lost.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      error_flags <= '0;
    end else begin
      for (int i = 0; i < 4; i++) begin
        if (write && access_addr == ADDR_ERROR && access_wdata[i]) begin
          error_flags[i] <= 1'b0;
        end
      end
      if (capture_refused) begin
        error_flags[0] <= 1'b1;
      end
      if (replay_refused) begin
        error_flags[1] <= 1'b1;
      end
      if (command_invalid) begin
        error_flags[2] <= 1'b1;
      end
      if (fb_dropped) begin
        error_flags[3] <= 1'b1;
      end
    end
  end

  // Dropped feedback beats. Any access clears the count, and a drop in the
  // same cycle counts after the clear.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      drop_count <= '0;
    end else if (access_valid && access_addr == ADDR_FB_DROP_COUNT) begin
      drop_count <= {15'd0, fb_dropped};
    end else if (fb_dropped && drop_count != 16'hFFFF) begin
      drop_count <= drop_count + 16'd1;
    end
  end

  // status word
  always_comb begin
    status_word = '0;
    status_word[PASSES-1:0] = pass_valid;
    status_word[8] = capturing;
    status_word[11:9] = capture_pass;
    status_word[12] = replaying;
    status_word[13] = fb_wait;
    status_word[14] = weights_busy;
    status_word[15] = replay_pending;
    status_word[16 +: PASSES] = replay_mask;
  end

  // read mux
  always_comb begin
    case (access_addr)
      ADDR_ID: register_word = ID_VALUE;
      ADDR_CONTROL: register_word = {31'd0, auto_replay};
      ADDR_PASS_MASK: register_word = 32'(pass_mask);
      ADDR_STATUS: register_word = status_word;
      ADDR_ERROR: register_word = {28'd0, error_flags};
      ADDR_FB_DROP_COUNT: register_word = {16'd0, drop_count};
      ADDR_SHORT_TRACKS: register_word = short_tracks;
      ADDR_SKEW_LIMIT: register_word = {20'd0, skew_limit};
      ADDR_IDLE_LIMIT: register_word = {16'd0, idle_limit};
      ADDR_THRESHOLD: register_word = {19'd0, collapse_threshold, 3'd0, disagree_threshold};
      ADDR_WEIGHT_TABLE0: register_word = weight_table[31:0];
      ADDR_WEIGHT_TABLE1: register_word = weight_table[63:32];
      ADDR_REPLAY_COUNT: register_word = {16'd0, replay_count};
      default: register_word = '0;
    endcase
  end

  assign access_rdata = read_valid ? 32'(read_data) : register_word;

endmodule

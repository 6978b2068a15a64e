// ----------------------------------------------------------------------------
// trk_regs.sv : core-domain registers behind the AHB crossing
// ----------------------------------------------------------------------------

module trk_regs
  import trk_pkg::*;
#(
  parameter int CHANNELS = 12
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          xrst_in_n,
  input  logic          xrst_out_n,

  // crossing from the AHB slave
  input  logic          xreq_toggle,
  input  logic          xreq_write,
  input  logic [7:0]    xreq_addr,
  input  logic [31:0]   xreq_wdata,
  output logic          xack_toggle,
  output logic          xack_err,
  output logic [31:0]   xack_rdata,

  // configuration
  output logic          cfg_enable,
  output logic [15:0]   cfg_window,
  output logic [15:0]   cfg_bin_step,
  output logic [3:0]    cfg_kp,
  output logic [3:0]    cfg_ki,
  output logic [3:0]    cfg_kd,
  output logic          cfg_every_dump,

  // burst queue
  output logic          push_valid,
  output logic [3:0]    push_chan,
  output logic [5:0]    push_sat,
  output logic [7:0]    push_dumps,
  input  logic          push_done,
  input  logic          push_err,
  input  logic [63:0]   sat_busy,
  input  logic [3:0]    queue_level,
  input  logic          missed_pulse,

  // prediction commit and restart
  output logic          commit_valid,
  output logic [5:0]    commit_sat,
  output logic [127:0]  commit_data,
  input  logic          commit_done,
  output logic          restart_valid,
  output logic [5:0]    restart_sat,
  input  logic [63:0]   sat_valid,

  // status
  input  logic          drop_pulse,
  input  logic [TW-1:0] epoch_time,
  input  logic [15:0]   epoch_count
);

  // ==========================================================================
  // Offsets within the core page
  // ==========================================================================
  localparam logic [7:0] CTRL          = 8'h00;
  localparam logic [7:0] LOOP_CFG      = 8'h04;
  localparam logic [7:0] SEARCH_CFG    = 8'h08;
  localparam logic [7:0] PRED_SAT      = 8'h0C;
  localparam logic [7:0] PRED_W0       = 8'h10;
  localparam logic [7:0] PRED_W1       = 8'h14;
  localparam logic [7:0] PRED_W2       = 8'h18;
  localparam logic [7:0] PRED_W3       = 8'h1C;
  localparam logic [7:0] BURST_PUSH    = 8'h20;
  localparam logic [7:0] SAT_RESTART   = 8'h24;
  localparam logic [7:0] STATUS        = 8'h28;
  localparam logic [7:0] MISSED_COUNT  = 8'h2C;
  localparam logic [7:0] DROP_COUNT    = 8'h30;
  localparam logic [7:0] EPOCH_TIME_LO = 8'h34;
  localparam logic [7:0] EPOCH_TIME_HI = 8'h38;
  localparam logic [7:0] EPOCH_COUNT   = 8'h3C;
  localparam logic [7:0] SAT_VALID_LO  = 8'h40;
  localparam logic [7:0] SAT_VALID_HI  = 8'h44;

  // ==========================================================================
  // Request crossing
  // ==========================================================================
  typedef enum logic [1:0] {
    IDLE,
    ACCESS,
    PUSH_WAIT,
    COMMIT_WAIT
  } state_t;

  state_t      state;
  logic        crossing_open;
  logic        request_toggle;
  logic        request_seen;
  logic        request_live;
  logic        request_new;
  logic        request_write;
  logic [7:0]  request_addr;
  logic [31:0] request_data;
  logic        answer;
  logic        answer_err;
  logic [31:0] answer_data;

  trk_sync u_request_sync (
    .clk   (clk),
    .rst_n (xrst_in_n),
    .d     (xreq_toggle),
    .q     (request_toggle)
  );

  assign request_new = crossing_open && (state == IDLE) && (request_toggle != request_seen);

  // Address and data are copied once the toggle has passed the synchronizer,
  // so no hclk-launched bit reaches decode logic directly.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_write <= 1'b0;
      request_addr  <= '0;
      request_data  <= '0;
    end else if (request_new) begin
      request_write <= xreq_write;
      request_addr  <= xreq_addr;
      request_data  <= xreq_wdata;
    end
  end

  // Receiving side. A crossing reset in mid-access clears request_live, so a
  // late commit or push answer is not taken for the answer to the next
  // request. Requests wait until the sending side has left reset too.
  always_ff @(posedge clk or negedge xrst_in_n) begin
    if (!xrst_in_n) begin
      crossing_open <= 1'b0;
      request_seen  <= 1'b0;
      request_live  <= 1'b0;
    end else begin
      crossing_open <= 1'b1;
      if (request_new) begin
        request_seen <= request_toggle;
        request_live <= 1'b1;
      end
      if (answer && request_live) begin
        request_live <= 1'b0;
      end
    end
  end

  // sending side
  always_ff @(posedge clk or negedge xrst_out_n) begin
    if (!xrst_out_n) begin
      xack_toggle <= 1'b0;
      xack_err    <= 1'b0;
      xack_rdata  <= '0;
    end else if (answer && request_live) begin
      xack_toggle <= !xack_toggle;
      xack_err    <= answer_err;
      xack_rdata  <= answer_data;
    end
  end

  // ==========================================================================
  // Decode
  // ==========================================================================
  logic        hit_ctrl;
  logic        hit_loop_cfg;
  logic        hit_search_cfg;
  logic        hit_pred_sat;
  logic [3:0]  hit_pred_word;
  logic        hit_push;
  logic        hit_restart;
  logic        hit_status;
  logic        read_mapped;
  logic [31:0] read_data;

  logic [3:0]   status_flags;
  logic [15:0]  missed_count;
  logic [15:0]  drop_count;
  logic [5:0]   pred_sat;
  logic [127:0] staging;

  assign hit_ctrl       = request_addr == CTRL;
  assign hit_loop_cfg   = request_addr == LOOP_CFG;
  assign hit_search_cfg = request_addr == SEARCH_CFG;
  assign hit_pred_sat   = request_addr == PRED_SAT;
  assign hit_push       = request_addr == BURST_PUSH;
  assign hit_restart    = request_addr == SAT_RESTART;
  assign hit_status     = request_addr == STATUS;

  assign hit_pred_word[0] = request_addr == PRED_W0;
  assign hit_pred_word[1] = request_addr == PRED_W1;
  assign hit_pred_word[2] = request_addr == PRED_W2;
  assign hit_pred_word[3] = request_addr == PRED_W3;

  // read data, write-only registers read zero
  always_comb begin
    read_mapped = 1'b1;
    read_data   = '0;
    case (request_addr)
      CTRL:          read_data = {30'd0, cfg_every_dump, cfg_enable};
      LOOP_CFG:      read_data = {20'd0, cfg_kd, cfg_ki, cfg_kp};
      SEARCH_CFG:    read_data = {cfg_window, cfg_bin_step};
      PRED_SAT:      read_data = {26'd0, pred_sat};
      PRED_W0:       read_data = '0;
      PRED_W1:       read_data = '0;
      PRED_W2:       read_data = '0;
      PRED_W3:       read_data = '0;
      BURST_PUSH:    read_data = '0;
      SAT_RESTART:   read_data = '0;
      STATUS:        read_data = {20'd0, queue_level, 4'd0, status_flags};
      MISSED_COUNT:  read_data = {16'd0, missed_count};
      DROP_COUNT:    read_data = {16'd0, drop_count};
      EPOCH_TIME_LO: read_data = epoch_time[31:0];
      EPOCH_TIME_HI: read_data = {16'd0, epoch_time[47:32]};
      EPOCH_COUNT:   read_data = {16'd0, epoch_count};
      SAT_VALID_LO:  read_data = sat_valid[31:0];
      SAT_VALID_HI:  read_data = sat_valid[63:32];
      default:       read_mapped = 1'b0;
    endcase
  end

  // ==========================================================================
  // Access sequencer
  // ==========================================================================
  logic access;
  logic write_ok;
  logic commit_refused;
  logic push_refused;
  logic status_clear_ok;

  assign access          = state == ACCESS;
  assign write_ok        = access && request_write;
  assign commit_refused  = sat_busy[pred_sat];
  assign push_refused    = (request_data[23:16] == 8'd0) || (int'(request_data[3:0]) >= CHANNELS);
  assign status_clear_ok = request_data[11:8] == 4'd0;

  always_comb begin
    answer      = 1'b0;
    answer_err  = 1'b0;
    answer_data = '0;
    case (state)
      ACCESS: begin
        if (!request_write) begin
          answer      = 1'b1;
          answer_err  = !read_mapped;
          answer_data = read_data;
        end else if (hit_ctrl || hit_loop_cfg || hit_search_cfg || hit_pred_sat || hit_restart) begin
          answer = 1'b1;
        end else if (hit_pred_word[0] || hit_pred_word[1] || hit_pred_word[2]) begin
          answer = 1'b1;
        end else if (hit_pred_word[3]) begin
          answer     = commit_refused;
          answer_err = commit_refused;
        end else if (hit_push) begin
          answer     = push_refused;
          answer_err = push_refused;
        end else if (hit_status) begin
          answer     = 1'b1;
          answer_err = !status_clear_ok;
        end else begin
          answer     = 1'b1;
          answer_err = 1'b1;
        end
      end
      PUSH_WAIT: begin
        answer     = push_done;
        answer_err = push_err;
      end
      COMMIT_WAIT: begin
        answer = commit_done;
      end
      default: begin
        answer = 1'b0;
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state         <= IDLE;
      push_valid    <= 1'b0;
      push_chan     <= '0;
      push_sat      <= '0;
      push_dumps    <= '0;
      commit_valid  <= 1'b0;
      restart_valid <= 1'b0;
      restart_sat   <= '0;
    end else begin
      push_valid    <= 1'b0;
      restart_valid <= 1'b0;

      case (state)
        IDLE: begin
          if (request_new) begin
            state <= ACCESS;
          end
        end

        ACCESS: begin
          state <= IDLE;
          if (write_ok && hit_pred_word[3] && !commit_refused) begin
            commit_valid <= 1'b1;
            state        <= COMMIT_WAIT;
          end
          if (write_ok && hit_push && !push_refused) begin
            push_valid <= 1'b1;
            push_chan  <= request_data[3:0];
            push_sat   <= request_data[13:8];
            push_dumps <= request_data[23:16];
            state      <= PUSH_WAIT;
          end
          if (write_ok && hit_restart) begin
            restart_valid <= 1'b1;
            restart_sat   <= request_data[5:0];
          end
        end

        PUSH_WAIT: begin
          if (push_done) begin
            state <= IDLE;
          end
        end

        COMMIT_WAIT: begin
          if (commit_done) begin
            commit_valid <= 1'b0;
            state        <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // ==========================================================================
  // Configuration
  // ==========================================================================
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_enable     <= 1'b0;
      cfg_every_dump <= 1'b0;
      cfg_kp         <= 4'd2;
      cfg_ki         <= 4'd4;
      cfg_kd         <= 4'd6;
      cfg_bin_step   <= 16'h0800;
      cfg_window     <= 16'h0400;
      pred_sat       <= '0;
    end else if (write_ok) begin
      if (hit_ctrl) begin
        cfg_enable     <= request_data[0];
        cfg_every_dump <= request_data[1];
      end
      if (hit_loop_cfg) begin
        cfg_kp <= request_data[3:0];
        cfg_ki <= request_data[7:4];
        cfg_kd <= request_data[11:8];
      end
      if (hit_search_cfg) begin
        cfg_bin_step <= request_data[15:0];
        cfg_window   <= request_data[31:16];
      end
      if (hit_pred_sat) begin
        pred_sat <= request_data[5:0];
      end
    end
  end

  // prediction staging, taken even when the commit is refused
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      staging <= '0;
    end else if (write_ok) begin
      for (int word = 0; word < 4; word++) begin
        if (hit_pred_word[word]) begin
          staging[32*word +: 32] <= request_data;
        end
      end
    end
  end

  assign commit_sat  = pred_sat;
  assign commit_data = staging;

  // ==========================================================================
  // Status flags and counters
  // ==========================================================================
  logic [3:0] status_set;
  logic [3:0] status_clear;

  assign status_set[0] = write_ok && hit_pred_word[3] && commit_refused;
  assign status_set[1] = (write_ok && hit_push && push_refused) || (state == PUSH_WAIT && push_done && push_err);
  assign status_set[2] = missed_pulse;
  assign status_set[3] = drop_pulse;

  assign status_clear = (write_ok && hit_status && status_clear_ok) ? request_data[3:0] : 4'd0;

  // a flag raised in the cycle of its clear stays set
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_flags <= '0;
    end else begin
      status_flags <= (status_flags & ~status_clear) | status_set;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      missed_count <= '0;
      drop_count   <= '0;
    end else begin
      if (missed_pulse && (missed_count != 16'hFFFF)) begin
        missed_count <= missed_count + 16'd1;
      end
      if (drop_pulse && (drop_count != 16'hFFFF)) begin
        drop_count <= drop_count + 16'd1;
      end
    end
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (state == PUSH_WAIT && !push_valid) begin
      assert (push_done)
        else $error("push_done missing one cycle after push_valid");
    end
    if (push_done) begin
      assert (state == PUSH_WAIT && !push_valid)
        else $error("push_done without a push one cycle earlier");
    end
    if (commit_done) begin
      assert (commit_valid)
        else $error("commit_done without a pending commit");
    end
  end

endmodule

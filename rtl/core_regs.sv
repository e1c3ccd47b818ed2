module core_regs
  import tqm_pkg::*;
#(
  parameter int LANES = 32
) (
  input  logic             clk_qtr,
  input  logic             rst_qtr,
  input  logic             scan_en,
  input  logic             fab_in_reset,
  input  logic             hs_req,
  input  logic [9:0]       hs_addr,
  input  logic             hs_write,
  input  logic [31:0]      hs_wdata,
  output logic             hs_ack,
  output logic [31:0]      hs_rdata,
  output logic             hs_error,
  output logic             cfg_run,
  output logic             cfg_solve,
  output logic [14:0]      cfg_window_m1,
  output logic [6:0]       cfg_delay_cycles,
  output logic [9:0]       cfg_delay_eighths,
  output logic [9:0]       cfg_stamp_change,
  output logic [16:0]      cfg_min_count,
  output logic [15:0]      cfg_settle,
  output logic [19:0]      cfg_window_timeout,
  output logic             cmd_start_toggle,
  output logic             cmd_clear_toggle,
  output logic             cmd_apply,
  input  logic             win_open,
  input  logic             sweeping,
  input  logic             bank_idle,
  input  logic             solver_busy,
  input  logic             last_flagged,
  input  logic             last_updated,
  input  logic             timeout_seen,
  input  logic [15:0]      windows_done,
  input  logic [31:0]      stat_accepted,
  input  logic [31:0]      stat_set_aside,
  input  logic [31:0]      stat_stale,
  input  logic [31:0]      stat_lost,
  input  logic [31:0]      stat_kept,
  input  logic [31:0]      stat_open_cycles,
  input  logic [31:0]      stat_turnaround,
  input  logic [31:0]      stat_timeouts,
  input  logic [7:0][31:0] stat_octant,
  input  logic [63:0]      trim_data,
  input  logic [119:0]     tap_data,
  output logic             store_req,
  output logic             store_write,
  output logic [8:0]       store_addr,
  output logic [31:0]      store_wdata,
  input  logic             store_done,
  input  logic             store_error,
  input  logic [31:0]      store_rdata,
  output logic             acc_req,
  output logic [12:0]      acc_addr,
  input  logic             acc_done,
  input  logic             acc_error,
  input  logic [31:0]      acc_rdata
);

  localparam logic [9:0] EIGHTH_LIMIT = 10'(EIGHTHS_PER_CYCLE - 1);

  typedef enum logic [1:0] {
    ACCESS_IDLE,
    ACCESS_DECODE,
    ACCESS_STORE,
    ACCESS_ACC
  } access_t;

  access_t access;
  logic req_sync;
  logic fab_reset_sync;
  logic handshake_reset;
  logic armed;
  logic owed;
  logic start;
  logic [9:0] access_addr;
  logic access_write;
  logic [31:0] access_wdata;
  logic to_store;
  logic to_acc;
  logic perform;
  logic register_done;
  logic port_done;
  logic [31:0] read_data;
  logic read_hit;
  logic write_enable;

  initial begin
    assert (LANES == 8 || LANES == 16 || LANES == 32);
  end

  // crossings from the host
  tqm_sync u_req_sync (
    .clk (clk_qtr),
    .d   (hs_req),
    .q   (req_sync)
  );

  tqm_sync u_fab_reset_sync (
    .clk (clk_qtr),
    .d   (fab_in_reset),
    .q   (fab_reset_sync)
  );

  assign handshake_reset = rst_qtr || fab_reset_sync;

  // request tracking
  // After a reset the request must be seen low before it is acted on, so a
  // request left high by the other side can never start a second access.
  assign start = armed && req_sync && access == ACCESS_IDLE;

  always_ff @(posedge clk_qtr) begin
    if (handshake_reset) begin
      armed <= 1'b0;
    end else if (start) begin
      armed <= 1'b0;
    end else if (!req_sync) begin
      armed <= 1'b1;
    end
  end

  always_ff @(posedge clk_qtr) begin
    if (handshake_reset || !req_sync) begin
      owed <= 1'b0;
    end else if (start) begin
      owed <= 1'b1;
    end
  end

  logic clk_access;

  tqm_clock_gate u_gate_access (
    .clk         (clk_qtr),
    .enable      (start),
    .test_enable (scan_en),
    .gated_clk   (clk_access)
  );

  always_ff @(posedge clk_access) begin
    access_addr <= hs_addr;
    access_write <= hs_write;
    access_wdata <= hs_wdata;
  end

  // access sequence
  // A store or accumulator access that has started is always completed,
  // because the solver side of that port is not reset by fab_in_reset.
  assign to_store = access_addr[9];
  assign to_acc = access_addr == ADDR_ACC_DATA[11:2] && !access_write;
  assign perform = access == ACCESS_DECODE && !handshake_reset;
  assign register_done = perform && !to_store && !to_acc;
  assign port_done = (access == ACCESS_STORE && (store_done || store_error))
                  || (access == ACCESS_ACC && (acc_done || acc_error));

  always_ff @(posedge clk_qtr) begin
    if (rst_qtr) begin
      access <= ACCESS_IDLE;
      store_req <= 1'b0;
      acc_req <= 1'b0;
    end else begin
      case (access)
        ACCESS_IDLE: begin
          if (start) begin
            access <= ACCESS_DECODE;
          end
        end

        ACCESS_DECODE: begin
          if (!perform || register_done) begin
            access <= ACCESS_IDLE;
          end else if (to_store) begin
            access <= ACCESS_STORE;
            store_req <= 1'b1;
          end else begin
            access <= ACCESS_ACC;
            acc_req <= 1'b1;
          end
        end

        default: begin
          if (port_done) begin
            access <= ACCESS_IDLE;
            store_req <= 1'b0;
            acc_req <= 1'b0;
          end
        end
      endcase
    end
  end

  assign store_write = access_write;
  assign store_addr = access_addr[8:0];
  assign store_wdata = access_wdata;

  // acknowledge
  always_ff @(posedge clk_qtr) begin
    if (handshake_reset || !req_sync) begin
      hs_ack <= 1'b0;
    end else if (owed && (register_done || port_done)) begin
      hs_ack <= 1'b1;
    end
  end

  logic clk_read_data;

  tqm_clock_gate u_gate_read_data (
    .clk         (clk_qtr),
    .enable      (register_done || port_done),
    .test_enable (scan_en),
    .gated_clk   (clk_read_data)
  );

  always_ff @(posedge clk_read_data) begin
    if (register_done) begin
      hs_rdata <= read_data;
      hs_error <= !read_hit;
    end else if (access == ACCESS_STORE) begin
      hs_rdata <= store_rdata;
      hs_error <= store_error;
    end else begin
      hs_rdata <= acc_rdata;
      hs_error <= acc_error;
    end
  end

  // read data
  always_comb begin
    read_data = '0;
    read_hit = 1'b1;
    if (access_addr[9:3] == ADDR_OCTANT0[11:5]) begin
      read_data = stat_octant[access_addr[2:0]];
    end else begin
      case (access_addr)
        ADDR_CTRL[11:2]: read_data = {30'd0, cfg_solve, cfg_run};
        ADDR_CMD[11:2]: read_data = '0;
        ADDR_STATUS[11:2]: read_data = {windows_done, 9'd0, timeout_seen, last_updated, last_flagged,
                                        bank_idle, solver_busy, sweeping, win_open};
        ADDR_WINDOW[11:2]: read_data = {17'd0, cfg_window_m1};
        ADDR_LINE_DELAY[11:2]: read_data = {6'd0, cfg_delay_eighths, 9'd0, cfg_delay_cycles};
        ADDR_STAMP[11:2]: read_data = {22'd0, cfg_stamp_change};
        ADDR_MIN_COUNT[11:2]: read_data = {15'd0, cfg_min_count};
        ADDR_SETTLE[11:2]: read_data = {16'd0, cfg_settle};
        ADDR_WINDOW_TIMEOUT[11:2]: read_data = {12'd0, cfg_window_timeout};
        ADDR_ACCEPTED[11:2]: read_data = stat_accepted;
        ADDR_SET_ASIDE[11:2]: read_data = stat_set_aside;
        ADDR_STALE[11:2]: read_data = stat_stale;
        ADDR_LOST[11:2]: read_data = stat_lost;
        ADDR_OPEN_CYCLES[11:2]: read_data = stat_open_cycles;
        ADDR_TURNAROUND[11:2]: read_data = stat_turnaround;
        ADDR_KEPT[11:2]: read_data = stat_kept;
        ADDR_TIMEOUTS[11:2]: read_data = stat_timeouts;
        ADDR_TRIM_LO[11:2]: read_data = trim_data[31:0];
        ADDR_TRIM_HI[11:2]: read_data = trim_data[63:32];
        ADDR_TAP0[11:2]: read_data = tap_data[31:0];
        ADDR_TAP0[11:2] + 10'd1: read_data = tap_data[63:32];
        ADDR_TAP0[11:2] + 10'd2: read_data = tap_data[95:64];
        ADDR_TAP0[11:2] + 10'd3: read_data = {8'd0, tap_data[119:96]};
        ADDR_ACC_ADDR[11:2]: read_data = {19'd0, acc_addr[11], acc_addr[12], acc_addr[10:0]};
        ADDR_ACC_DATA[11:2]: read_data = '0;
        default: read_hit = 1'b0;
      endcase
    end
  end

  // registers, one gate for all, each still decoding its own address
  logic clk_registers;

  assign write_enable = register_done && access_write;

  tqm_clock_gate u_gate_registers (
    .clk         (clk_qtr),
    .enable      (rst_qtr || write_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_registers)
  );

  always_ff @(posedge clk_registers) begin
    if (rst_qtr) begin
      cfg_run <= 1'b0;
      cfg_solve <= 1'b0;
      cfg_window_m1 <= 15'd1023;
      cfg_delay_cycles <= '0;
      cfg_delay_eighths <= '0;
      cfg_stamp_change <= '0;
      cfg_min_count <= 17'd1;
      cfg_settle <= 16'd64;
      cfg_window_timeout <= '0;
      acc_addr <= '0;
    end else begin
      case (access_addr)
        ADDR_CTRL[11:2]: begin
          cfg_run <= access_wdata[0];
          cfg_solve <= access_wdata[1];
        end

        ADDR_WINDOW[11:2]: begin
          cfg_window_m1 <= access_wdata[14:0];
        end

        ADDR_LINE_DELAY[11:2]: begin
          cfg_delay_cycles <= access_wdata[6:0];
          if (access_wdata[25:16] > EIGHTH_LIMIT) begin
            cfg_delay_eighths <= EIGHTH_LIMIT;
          end else begin
            cfg_delay_eighths <= access_wdata[25:16];
          end
        end

        ADDR_STAMP[11:2]: begin
          cfg_stamp_change <= access_wdata[9:0];
        end

        ADDR_MIN_COUNT[11:2]: begin
          cfg_min_count <= access_wdata[16:0];
        end

        ADDR_SETTLE[11:2]: begin
          cfg_settle <= access_wdata[15:0];
        end

        ADDR_WINDOW_TIMEOUT[11:2]: begin
          cfg_window_timeout <= access_wdata[19:0];
        end

        // the register holds kind in [12] and half in [11], the port the other way round
        ADDR_ACC_ADDR[11:2]: begin
          acc_addr <= {access_wdata[11], access_wdata[12], access_wdata[10:0]};
        end

        default: begin
        end
      endcase
    end
  end

  // commands
  always_ff @(posedge clk_qtr) begin
    if (rst_qtr) begin
      cmd_start_toggle <= 1'b0;
      cmd_clear_toggle <= 1'b0;
      cmd_apply <= 1'b0;
    end else begin
      cmd_apply <= 1'b0;
      if (write_enable && access_addr == ADDR_CMD[11:2]) begin
        cmd_start_toggle <= cmd_start_toggle ^ access_wdata[0];
        cmd_apply <= access_wdata[1];
        cmd_clear_toggle <= cmd_clear_toggle ^ access_wdata[2];
      end
    end
  end

  // Assertions wait until the domain's own reset has been asserted on four
  // edges in a row. A start from random state can show the reset for a single
  // edge before the reset pins have reached this domain.
  logic [2:0] qtr_reset_edges = '0;
  logic qtr_reset_seen;

  always_ff @(posedge clk_qtr) begin
    if (!qtr_reset_seen) begin
      qtr_reset_edges <= rst_qtr ? qtr_reset_edges + 3'd1 : 3'd0;
    end
  end

  assign qtr_reset_seen = qtr_reset_edges == 3'd4;

  // port assumptions
  assert property (@(posedge clk_qtr) disable iff (rst_qtr || !qtr_reset_seen) store_done || store_error |-> store_req);
  assert property (@(posedge clk_qtr) disable iff (rst_qtr || !qtr_reset_seen) acc_done || acc_error |-> acc_req);

endmodule

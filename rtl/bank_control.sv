module bank_control
  import tqm_pkg::*;
(
  input  logic        clk_half,
  input  logic        rst_half,
  input  logic        scan_en,

  input  logic        cfg_run,
  input  logic        cmd_start_toggle,

  output logic        window_go,
  input  logic        window_filled,
  input  logic        window_timed_out,
  output logic        banks_full,
  input  logic        solver_ack,

  output logic        sweeping,
  output logic [6:0]  sweep_word,
  output logic        bank_idle,
  output logic [15:0] windows_done
);

  typedef enum logic [2:0] {
    SWEEP_AFTER_RESET,
    IDLE,
    SWEEP,
    WAIT_SOLVER,
    OPEN,
    DRAIN,
    FULL
  } state_t;

  state_t state;
  state_t state_next;
  logic   start_seen;
  logic   start;
  logic   sweep_last;
  logic [4:0] drain_count;
  logic   timed_out;

  // start and run are clk_qtr flops, timed into this domain
  always_ff @(posedge clk_half) begin
    start_seen <= cmd_start_toggle;
  end

  assign start = cmd_start_toggle != start_seen;
  assign sweep_last = sweep_word == 7'd127;

  always_comb begin
    state_next = state;
    case (state)
      SWEEP_AFTER_RESET: begin
        if (sweep_last) begin
          state_next = IDLE;
        end
      end
      IDLE: begin
        if (cfg_run || start) begin
          state_next = SWEEP;
        end
      end
      SWEEP: begin
        if (sweep_last) begin
          state_next = WAIT_SOLVER;
        end
      end
      WAIT_SOLVER: begin
        if (!solver_ack) begin
          state_next = OPEN;
        end
      end
      OPEN: begin
        if (window_filled || window_timed_out) begin
          state_next = DRAIN;
        end
      end
      DRAIN: begin
        if (drain_count == '0) begin
          if (timed_out) begin
            state_next = cfg_run ? SWEEP : IDLE;
          end else begin
            state_next = FULL;
          end
        end
      end
      FULL: begin
        if (solver_ack) begin
          state_next = cfg_run ? SWEEP : IDLE;
        end
      end
      default: begin
        state_next = IDLE;
      end
    endcase
  end

  always_ff @(posedge clk_half) begin
    if (rst_half) begin
      state <= SWEEP_AFTER_RESET;
      sweeping <= 1'b1;
      bank_idle <= 1'b0;
      banks_full <= 1'b0;
      window_go <= 1'b0;
    end else begin
      state <= state_next;
      sweeping <= state_next == SWEEP_AFTER_RESET || state_next == SWEEP;
      bank_idle <= state_next == IDLE;
      banks_full <= state_next == FULL;
      window_go <= state == WAIT_SOLVER && state_next == OPEN;
    end
  end

  // sweep address, one word a cycle
  always_ff @(posedge clk_half) begin
    if (rst_half) begin
      sweep_word <= '0;
    end else if (sweeping) begin
      sweep_word <= sweep_word + 7'd1;
    end
  end

  // drain wait after the last kept sample or a time-out
  always_ff @(posedge clk_half) begin
    if (state == OPEN) begin
      drain_count <= 5'(BANK_DRAIN_CYCLES - 1);
      timed_out <= window_timed_out;
    end else if (state == DRAIN) begin
      drain_count <= drain_count - 5'd1;
    end
  end

  logic clk_windows;

  tqm_clock_gate u_gate_windows (
    .clk         (clk_half),
    .enable      (rst_half || (state == FULL && solver_ack)),
    .test_enable (scan_en),
    .gated_clk   (clk_windows)
  );

  always_ff @(posedge clk_windows) begin
    windows_done <= rst_half ? 16'd0 : windows_done + 16'd1;
  end

endmodule

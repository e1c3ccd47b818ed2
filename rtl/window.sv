module window
  import tqm_pkg::*;
#(
  parameter int LANES = 32
) (
  input  logic              clk_half,
  input  logic              rst_half,
  input  logic              scan_en,
  input  logic              fifo_valid,
  output logic              fifo_pop,
  input  logic [11:0]       fifo_sample,
  input  logic [9:0]        fifo_time,
  input  logic [7:0]        fifo_stamp0,
  input  logic [7:0]        fifo_stamp1,
  input  logic [2:0]        fifo_lost,
  input  logic              ring_filled,
  output logic [2:0]        hist_re,
  output logic [2:0][6:0]   hist_raddr,
  input  logic [2:0][63:0]  hist_rdata,
  input  logic [14:0]       cfg_window_m1,
  input  logic [6:0]        cfg_delay_cycles,
  input  logic [9:0]        cfg_delay_eighths,
  input  logic [9:0]        cfg_stamp_change,
  input  logic [19:0]       cfg_window_timeout,
  input  logic              cmd_clear_toggle,
  input  logic              window_go,
  output logic              win_open,
  output logic              window_filled,
  output logic              window_timed_out,
  output logic              bc_valid,
  output logic              bc_bank,
  output logic [11:0]       bc_sample,
  output logic [63:0]       bc_symbols,
  output logic [1:0]        bc_phase,
  output logic [2:0]        bc_eighth,
  output logic [31:0]       stat_accepted,
  output logic [31:0]       stat_set_aside,
  output logic [31:0]       stat_stale,
  output logic [31:0]       stat_lost,
  output logic [31:0]       stat_kept,
  output logic [31:0]       stat_open_cycles,
  output logic [31:0]       stat_turnaround,
  output logic [7:0][31:0]  stat_octant,
  output logic [31:0]       stat_timeouts,
  output logic              timeout_seen
);

  localparam int DECIMATION = WINDOW_LAGS / LANES;

  // pop pacing, one entry every two cycles at most
  logic pop;
  logic pop_ready;

  assign fifo_pop = pop_ready;
  assign pop = fifo_pop && fifo_valid;

  always_ff @(posedge clk_half) begin
    if (rst_half) begin
      pop_ready <= 1'b0;
    end else begin
      pop_ready <= !pop;
    end
  end

  // popped entry
  logic head_valid;
  logic [11:0] head_sample;
  logic [9:0] head_time;
  logic [7:0] head_stamp0;
  logic [7:0] head_stamp1;
  logic [2:0] head_lost;

  always_ff @(posedge clk_half) begin
    if (rst_half) begin
      head_valid <= 1'b0;
    end else begin
      head_valid <= pop;
    end
  end

  logic clk_head;

  tqm_clock_gate u_gate_head (
    .clk         (clk_half),
    .enable      (pop),
    .test_enable (scan_en),
    .gated_clk   (clk_head)
  );

  always_ff @(posedge clk_head) begin
    head_sample <= fifo_sample;
    head_time <= fifo_time;
    head_stamp0 <= fifo_stamp0;
    head_stamp1 <= fifo_stamp1;
    head_lost <= fifo_lost;
  end

  // stage 1: stamp choice
  logic [9:0] change1;
  logic [1:0] quadrant;
  logic use_stamp0;
  logic before_change0;
  logic before_change1;
  logic [7:0] cycle0;
  logic [7:0] cycle1;
  logic [7:0] cycle;

  assign change1 = {!cfg_stamp_change[9], cfg_stamp_change[8:0]};
  assign quadrant = 2'((head_time - cfg_stamp_change) >> 8);
  assign use_stamp0 = quadrant[1] ^ quadrant[0];
  assign before_change0 = head_time < cfg_stamp_change;
  assign before_change1 = head_time < change1;
  assign cycle0 = head_stamp0 + {7'd0, before_change0};
  assign cycle1 = head_stamp1 + {7'd0, before_change1} + {7'd0, cfg_stamp_change[9]};
  assign cycle = use_stamp0 ? cycle0 : cycle1;

  // stage 1: line delay with borrow
  logic [10:0] offset;
  logic borrow;
  logic [9:0] position;
  logic [7:0] delayed_cycle;

  assign offset = 11'(({2'd0, head_time, 3'd0} + {5'd0, head_time} - {1'b0, cfg_delay_eighths, 4'd0}) >> 4);
  assign borrow = offset[10];
  assign position = borrow ? offset[9:0] + 10'd576 : offset[9:0];
  assign delayed_cycle = cycle - {1'b0, cfg_delay_cycles} - {7'd0, borrow};

  logic s1_valid;
  logic [11:0] s1_sample;
  logic [7:0] s1_cycle;
  logic [6:0] s1_ui;
  logic [2:0] s1_eighth;

  always_ff @(posedge clk_half) begin
    if (rst_half) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= head_valid;
    end
  end

  logic clk_stage1;

  tqm_clock_gate u_gate_stage1 (
    .clk         (clk_half),
    .enable      (head_valid),
    .test_enable (scan_en),
    .gated_clk   (clk_stage1)
  );

  always_ff @(posedge clk_stage1) begin
    s1_sample <= head_sample;
    s1_cycle <= delayed_cycle;
    s1_ui <= position[9:3];
    s1_eighth <= position[2:0];
  end

  // stage 2: first symbol of the window, n - 31
  logic wraps;
  logic [6:0] first_ui;
  logic [1:0] first_chunk;
  logic [7:0] first_cycle;
  logic [7:0] next_cycle;
  logic [2:0][7:0] word_cycle;

  assign wraps = s1_ui < 7'd31;
  assign first_ui = wraps ? s1_ui + 7'd41 : s1_ui - 7'd31;
  assign first_chunk = (first_ui >= 7'd48) ? 2'd2 : ((first_ui >= 7'd24) ? 2'd1 : 2'd0);
  assign first_cycle = wraps ? s1_cycle - 8'd1 : s1_cycle;
  assign next_cycle = wraps ? s1_cycle : s1_cycle + 8'd1;

  // stage 2: ring read, one chunk from each macro
  for (genvar m = 0; m < 3; m++) begin : g_read
    assign word_cycle[m] = (m >= first_chunk) ? first_cycle : next_cycle;
    assign hist_re[m] = s1_valid;
    assign hist_raddr[m] = word_cycle[m][6:0];
  end

  logic s2_valid;
  logic [11:0] s2_sample;
  logic [2:0][7:0] s2_tag;
  logic [6:0] s2_first_ui;
  logic [1:0] s2_phase;
  logic [2:0] s2_eighth;

  always_ff @(posedge clk_half) begin
    if (rst_half) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
    end
  end

  logic clk_stage2;

  tqm_clock_gate u_gate_stage2 (
    .clk         (clk_half),
    .enable      (s1_valid),
    .test_enable (scan_en),
    .gated_clk   (clk_stage2)
  );

  always_ff @(posedge clk_stage2) begin
    s2_sample <= s1_sample;
    s2_tag <= word_cycle;
    s2_first_ui <= first_ui;
    s2_phase <= s1_ui[1:0];
    s2_eighth <= s1_eighth;
  end

  // stage 3: ring data at the macro pins
  logic s3_valid;
  logic s3_filled;
  logic [11:0] s3_sample;
  logic [2:0][7:0] s3_tag;
  logic [6:0] s3_first_ui;
  logic [1:0] s3_phase;
  logic [2:0] s3_eighth;
  logic [2:0][47:0] s3_chunk;
  logic [2:0][7:0] s3_chunk_tag;

  always_ff @(posedge clk_half) begin
    if (rst_half) begin
      s3_valid <= 1'b0;
    end else begin
      s3_valid <= s2_valid;
    end
  end

  logic clk_stage3;

  tqm_clock_gate u_gate_stage3 (
    .clk         (clk_half),
    .enable      (s2_valid),
    .test_enable (scan_en),
    .gated_clk   (clk_stage3)
  );

  // ring_filled is taken on the read edge, so a filled ring was written
  // before the read
  always_ff @(posedge clk_stage3) begin
    s3_filled <= ring_filled;
    s3_sample <= s2_sample;
    s3_tag <= s2_tag;
    s3_first_ui <= s2_first_ui;
    s3_phase <= s2_phase;
    s3_eighth <= s2_eighth;
    for (int m = 0; m < 3; m++) begin
      s3_chunk[m] <= hist_rdata[m][47:0];
      s3_chunk_tag[m] <= hist_rdata[m][55:48];
    end
  end

  // stage 4: alignment
  logic [205:0] span;
  logic [63:0] shifted;
  logic [63:0] symbols;

  assign span = {s3_chunk[1][13:0], s3_chunk[0], s3_chunk[2], s3_chunk[1], s3_chunk[0]};
  assign shifted = 64'(span >> {s3_first_ui, 1'b0});

  for (genvar j = 0; j < WINDOW_LAGS; j++) begin : g_lag
    assign symbols[2*j +: 2] = shifted[2*(WINDOW_LAGS-1-j) +: 2];
  end

  // stage 4: outcome
  logic stale;
  logic open_sample;
  logic accepted;
  logic keep_slot;
  logic kept;
  logic bank;
  logic [14:0] bank1_count;
  logic closing;
  logic timing_out;
  logic [19:0] open_count;
  logic first_pending;

  assign stale = !s3_filled || (s3_chunk_tag != s3_tag);
  assign open_sample = s3_valid && win_open;
  assign accepted = open_sample && !stale;
  assign kept = accepted && keep_slot;
  assign closing = kept && bank && (bank1_count == cfg_window_m1);

  // the W-th sample of bank 1 wins over a time-out in the same cycle
  assign timing_out = win_open && !closing && cfg_window_timeout != 20'd0 && open_count >= cfg_window_timeout;

  if (DECIMATION > 1) begin : g_decimation
    logic [$clog2(DECIMATION)-1:0] decimation_count;

    always_ff @(posedge clk_half) begin
      if (window_go) begin
        decimation_count <= '0;
      end else if (accepted) begin
        decimation_count <= decimation_count + 1'b1;
      end
    end

    assign keep_slot = decimation_count == '0;
  end else begin : g_no_decimation
    assign keep_slot = 1'b1;
  end

  // window control
  always_ff @(posedge clk_half) begin
    if (rst_half) begin
      win_open <= 1'b0;
      window_filled <= 1'b0;
      window_timed_out <= 1'b0;
    end else begin
      window_filled <= closing;
      window_timed_out <= timing_out;
      if (window_go) begin
        win_open <= 1'b1;
      end else if (closing || timing_out) begin
        win_open <= 1'b0;
      end
    end
  end

  // cycles open, counted from 1 in the first
  always_ff @(posedge clk_half) begin
    if (window_go) begin
      open_count <= 20'd1;
    end else if (win_open) begin
      open_count <= open_count + 20'd1;
    end
  end

  logic clk_bank;

  tqm_clock_gate u_gate_bank (
    .clk         (clk_half),
    .enable      (window_go || kept),
    .test_enable (scan_en),
    .gated_clk   (clk_bank)
  );

  always_ff @(posedge clk_bank) begin
    if (window_go) begin
      bank <= 1'b0;
      bank1_count <= 15'd0;
    end else begin
      bank <= !bank;
      bank1_count <= bank1_count + 15'(bank);
    end
  end

  always_ff @(posedge clk_half) begin
    if (rst_half) begin
      first_pending <= 1'b0;
    end else if (window_go) begin
      first_pending <= 1'b1;
    end else if (kept) begin
      first_pending <= 1'b0;
    end
  end

  // stage 4: broadcast registers
  always_ff @(posedge clk_half) begin
    if (rst_half) begin
      bc_valid <= 1'b0;
    end else begin
      bc_valid <= kept;
    end
  end

  logic clk_broadcast;

  tqm_clock_gate u_gate_broadcast (
    .clk         (clk_half),
    .enable      (kept),
    .test_enable (scan_en),
    .gated_clk   (clk_broadcast)
  );

  always_ff @(posedge clk_broadcast) begin
    bc_bank <= bank;
    bc_sample <= s3_sample;
    bc_symbols <= symbols;
    bc_phase <= s3_phase;
    bc_eighth <= s3_eighth;
  end

  // statistics
  logic event_accepted;
  logic event_set_aside;
  logic event_stale;
  logic event_first_kept;
  logic event_popped;
  logic event_split;
  logic [2:0] event_lost;
  logic [2:0] event_octant;

  always_ff @(posedge clk_half) begin
    if (rst_half) begin
      event_accepted <= 1'b0;
      event_set_aside <= 1'b0;
      event_stale <= 1'b0;
      event_first_kept <= 1'b0;
      event_popped <= 1'b0;
    end else begin
      event_accepted <= accepted;
      event_set_aside <= s3_valid && !win_open;
      event_stale <= open_sample && stale;
      event_first_kept <= kept && first_pending;
      event_popped <= head_valid;
    end
  end

  always_ff @(posedge clk_half) begin
    event_split <= head_stamp0 != head_stamp1;
    event_lost <= head_lost;
    event_octant <= head_time[9:7];
  end

  window_stats u_stats (
    .clk_half         (clk_half),
    .rst_half         (rst_half),
    .scan_en        (scan_en),
    .cmd_clear_toggle (cmd_clear_toggle),
    .win_open         (win_open),
    .event_accepted   (event_accepted),
    .event_set_aside  (event_set_aside),
    .event_stale      (event_stale),
    .event_kept       (bc_valid),
    .event_first_kept (event_first_kept),
    .event_popped     (event_popped),
    .event_split      (event_split),
    .event_lost       (event_lost),
    .event_octant     (event_octant),
    .event_timed_out  (window_timed_out),
    .stat_accepted    (stat_accepted),
    .stat_set_aside   (stat_set_aside),
    .stat_stale       (stat_stale),
    .stat_lost        (stat_lost),
    .stat_kept        (stat_kept),
    .stat_open_cycles (stat_open_cycles),
    .stat_turnaround  (stat_turnaround),
    .stat_octant      (stat_octant),
    .stat_timeouts    (stat_timeouts),
    .timeout_seen     (timeout_seen)
  );

endmodule

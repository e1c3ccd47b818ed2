module window_stats (
  input  logic             clk_half,
  input  logic             rst_half,
  input  logic             scan_en,
  input  logic             cmd_clear_toggle,
  input  logic             win_open,
  input  logic             event_accepted,
  input  logic             event_set_aside,
  input  logic             event_stale,
  input  logic             event_kept,
  input  logic             event_first_kept,
  input  logic             event_popped,
  input  logic             event_split,
  input  logic [2:0]       event_lost,
  input  logic [2:0]       event_octant,
  input  logic             event_timed_out,
  output logic [31:0]      stat_accepted,
  output logic [31:0]      stat_set_aside,
  output logic [31:0]      stat_stale,
  output logic [31:0]      stat_lost,
  output logic [31:0]      stat_kept,
  output logic [31:0]      stat_open_cycles,
  output logic [31:0]      stat_turnaround,
  output logic [7:0][31:0] stat_octant,
  output logic [31:0]      stat_timeouts,
  output logic             timeout_seen
);

  // clear command, a toggle on clk_qtr
  logic clear_seen;
  logic clear;

  always_ff @(posedge clk_half) begin
    clear_seen <= cmd_clear_toggle;
  end

  assign clear = cmd_clear_toggle != clear_seen;

  logic restart;

  assign restart = rst_half || clear;

  // sample counters, each behind its own gate
  logic clk_accepted;
  logic clk_set_aside;
  logic clk_stale;
  logic clk_lost;
  logic clk_kept;

  tqm_clock_gate u_gate_accepted (
    .clk         (clk_half),
    .enable      (restart || event_accepted),
    .test_enable (scan_en),
    .gated_clk   (clk_accepted)
  );

  always_ff @(posedge clk_accepted) begin
    stat_accepted <= restart ? 32'd0 : stat_accepted + 32'd1;
  end

  tqm_clock_gate u_gate_set_aside (
    .clk         (clk_half),
    .enable      (restart || event_set_aside),
    .test_enable (scan_en),
    .gated_clk   (clk_set_aside)
  );

  always_ff @(posedge clk_set_aside) begin
    stat_set_aside <= restart ? 32'd0 : stat_set_aside + 32'd1;
  end

  tqm_clock_gate u_gate_stale (
    .clk         (clk_half),
    .enable      (restart || event_stale),
    .test_enable (scan_en),
    .gated_clk   (clk_stale)
  );

  always_ff @(posedge clk_stale) begin
    stat_stale <= restart ? 32'd0 : stat_stale + 32'd1;
  end

  tqm_clock_gate u_gate_lost (
    .clk         (clk_half),
    .enable      (restart || (event_popped && event_lost != 3'd0)),
    .test_enable (scan_en),
    .gated_clk   (clk_lost)
  );

  always_ff @(posedge clk_lost) begin
    stat_lost <= restart ? 32'd0 : stat_lost + 32'(event_lost);
  end

  tqm_clock_gate u_gate_kept (
    .clk         (clk_half),
    .enable      (restart || event_kept),
    .test_enable (scan_en),
    .gated_clk   (clk_kept)
  );

  always_ff @(posedge clk_kept) begin
    stat_kept <= restart ? 32'd0 : stat_kept + 32'd1;
  end

  // open cycles, counted in most cycles and so not gated
  always_ff @(posedge clk_half) begin
    if (restart) begin
      stat_open_cycles <= 32'd0;
    end else begin
      stat_open_cycles <= stat_open_cycles + {31'd0, win_open};
    end
  end

  // octants of samples whose stamps differ
  for (genvar o = 0; o < 8; o++) begin : g_octant
    logic clk_octant;

    tqm_clock_gate u_gate_octant (
      .clk         (clk_half),
      .enable      (restart || (event_popped && event_split && event_octant == 3'(o))),
      .test_enable (scan_en),
      .gated_clk   (clk_octant)
    );

    always_ff @(posedge clk_octant) begin
      stat_octant[o] <= restart ? 32'd0 : stat_octant[o] + 32'd1;
    end
  end

  // window time-outs
  logic clk_timeouts;

  tqm_clock_gate u_gate_timeouts (
    .clk         (clk_half),
    .enable      (restart || event_timed_out),
    .test_enable (scan_en),
    .gated_clk   (clk_timeouts)
  );

  always_ff @(posedge clk_timeouts) begin
    stat_timeouts <= restart ? 32'd0 : stat_timeouts + 32'd1;
    timeout_seen <= !restart;
  end

  // turnaround between windows
  logic [31:0] since_kept;
  logic kept_before;

  always_ff @(posedge clk_half) begin
    if (event_kept) begin
      since_kept <= 32'd1;
    end else begin
      since_kept <= since_kept + 32'd1;
    end
  end

  always_ff @(posedge clk_half) begin
    if (rst_half) begin
      kept_before <= 1'b0;
    end else if (event_kept) begin
      kept_before <= 1'b1;
    end
  end

  logic clk_turnaround;

  tqm_clock_gate u_gate_turnaround (
    .clk         (clk_half),
    .enable      (restart || (event_first_kept && kept_before)),
    .test_enable (scan_en),
    .gated_clk   (clk_turnaround)
  );

  always_ff @(posedge clk_turnaround) begin
    stat_turnaround <= restart ? 32'd0 : since_kept;
  end

endmodule

module window_stats (
  input  logic             clk_half,
  input  logic             rst_half,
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

  // sample counters
  always_ff @(posedge clk_half) begin
    if (rst_half || clear) begin
      stat_accepted <= 32'd0;
      stat_set_aside <= 32'd0;
      stat_stale <= 32'd0;
      stat_lost <= 32'd0;
      stat_kept <= 32'd0;
      stat_open_cycles <= 32'd0;
    end else begin
      stat_accepted <= stat_accepted + {31'd0, event_accepted};
      stat_set_aside <= stat_set_aside + {31'd0, event_set_aside};
      stat_stale <= stat_stale + {31'd0, event_stale};
      stat_lost <= stat_lost + {29'd0, event_popped ? event_lost : 3'd0};
      stat_kept <= stat_kept + {31'd0, event_kept};
      stat_open_cycles <= stat_open_cycles + {31'd0, win_open};
    end
  end

  // octants of samples whose stamps differ
  for (genvar o = 0; o < 8; o++) begin : g_octant
    always_ff @(posedge clk_half) begin
      if (rst_half || clear) begin
        stat_octant[o] <= 32'd0;
      end else if (event_popped && event_split && event_octant == 3'(o)) begin
        stat_octant[o] <= stat_octant[o] + 32'd1;
      end
    end
  end

  // window time-outs
  always_ff @(posedge clk_half) begin
    if (rst_half || clear) begin
      stat_timeouts <= 32'd0;
      timeout_seen <= 1'b0;
    end else if (event_timed_out) begin
      stat_timeouts <= stat_timeouts + 32'd1;
      timeout_seen <= 1'b1;
    end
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

  always_ff @(posedge clk_half) begin
    if (rst_half || clear) begin
      stat_turnaround <= 32'd0;
    end else if (event_first_kept && kept_before) begin
      stat_turnaround <= since_kept;
    end
  end

endmodule

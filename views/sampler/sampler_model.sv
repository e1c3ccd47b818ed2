module sampler_model (
  input  logic         clk_sym,
  input  logic [143:0] sym_data,
  output logic         clk_smp,
  output logic         smp_valid,
  output logic [11:0]  smp_data,
  output logic [9:0]   smp_time
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam int HISTORY = 512;

  typedef struct {
    bit  valid;
    real interval_ui;
    int  offset_ps;
  } step_t;

  // symbol clock record
  longint       edge_ps [HISTORY];
  logic [143:0] symbols [HISTORY];
  longint       edges;
  longint       period_ps;

  // driver
  real gain [4];
  real skew_ps [4];
  int  latency_cycles;
  real latency_ui;
  real rise_ps;
  real scale;
  int  noise;

  // sampler clock and instant
  real interval_ps;
  real interval_ui;
  int  change_code;
  bit  stream;
  int  pending;
  step_t steps [$];

  // clk_smp edges as driven
  longint measured_edges;
  longint measured_first_ps;
  longint measured_last_ps;

  // the sample now on smp_data: cycle of its instant, counted from the first clk_sym edge
  longint smp_cycle;

  logic        launch_valid;
  logic [11:0] launch_data;
  logic [9:0]  launch_time;
  longint      launch_cycle;
  real         edge_now;
  real         edge_next;
  real         edge_last;
  bit          valid_last;
  logic [31:0] noise_state;

  // the time is copied before the arithmetic because Verilator truncates $realtime inside an
  // expression, and rounded with $rtoi because simulators differ in how a cast rounds
  function automatic longint now_ps();
    real now;
    now = $realtime;
    return $rtoi(now * 1000.0 + 0.5);
  endfunction

  // settings
  function automatic void set_phase(int phase, real phase_gain, real phase_skew_ps);
    gain[phase] = phase_gain;
    skew_ps[phase] = phase_skew_ps;
  endfunction

  function automatic void set_latency(int cycles, real ui);
    latency_cycles = cycles;
    latency_ui = ui;
  endfunction

  function automatic void set_interval_ps(real value);
    interval_ps = value;
  endfunction

  function automatic void set_interval_ui(real value);
    interval_ps = 0.0;
    interval_ui = value;
  endfunction

  function automatic void set_change_code(int code);
    change_code = code;
  endfunction

  function automatic void set_stream(bit on);
    stream = on;
  endfunction

  function automatic void offer(int count);
    pending += count;
  endfunction

  // queued samples: valid or not, and when the next instant comes, as a period in UI or as
  // an offset in ps from a clk_sym rising edge
  function automatic void queue_interval(bit valid, real ui);
    step_t entry;
    entry.valid = valid;
    entry.interval_ui = ui;
    entry.offset_ps = -1;
    steps.push_back(entry);
  endfunction

  function automatic void queue_offset(bit valid, int offset);
    step_t entry;
    entry.valid = valid;
    entry.interval_ui = 0.0;
    entry.offset_ps = offset;
    steps.push_back(entry);
  endfunction

  function automatic void measure_start();
    measured_edges = 0;
  endfunction

  function automatic real measured_interval();
    if (measured_edges < 2) return 0.0;
    return real'(measured_last_ps - measured_first_ps) / real'(measured_edges - 1);
  endfunction

  // symbol clock
  function automatic real symbol_period();
    return (period_ps > 0) ? real'(period_ps) : 677.6;
  endfunction

  function automatic real cycle_edge(longint cycle);
    longint last;
    last = edges - 1;
    if (cycle >= 0 && cycle <= last && cycle > last - HISTORY) return real'(edge_ps[cycle % HISTORY]);
    return real'(edge_ps[last % HISTORY]) + real'(cycle - last) * symbol_period();
  endfunction

  // cycle whose rising edge is the last one at or before time t
  function automatic longint cycle_at(real t);
    longint last;
    longint cycle;
    last = edges - 1;
    cycle = last - longint'($ceil((cycle_edge(last) - t) / symbol_period()));
    while (cycle_edge(cycle + 1) <= t) cycle++;
    while (cycle_edge(cycle) > t) cycle--;
    return cycle;
  endfunction

  // driver output
  function automatic real level(longint index);
    longint cycle;
    int position;
    logic [1:0] code;
    real value;
    cycle = (index >= 0) ? index / 72 : -1;
    if (cycle < 0 || cycle >= edges || cycle <= edges - HISTORY) return 0.0;
    position = int'(index % 72);
    code = symbols[cycle % HISTORY][2 * position +: 2];
    case (code)
      2'b00: value = -3.0;
      2'b01: value = -1.0;
      2'b11: value = 1.0;
      default: value = 3.0;
    endcase
    return value * gain[position % 4];
  endfunction

  function automatic real latency();
    return real'(latency_cycles) * symbol_period() + latency_ui * symbol_period() / 72.0;
  endfunction

  function automatic real launch(longint index);
    longint cycle;
    int position;
    cycle = index / 72;
    position = int'(index % 72);
    return cycle_edge(cycle) + latency() + real'(position) * symbol_period() / 72.0 + skew_ps[position % 4];
  endfunction

  // each symbol ramps linearly from the previous level over rise_ps after its launch, so
  // skews must stay below one UI less the rise time
  function automatic real waveform(real t);
    longint cycle;
    longint index;
    real start;
    real previous;
    real current;
    cycle = cycle_at(t - latency());
    start = t - latency() - cycle_edge(cycle);
    index = 72 * cycle + longint'($floor(start * 72.0 / symbol_period()));
    if (t < launch(index)) index--;
    else if (t >= launch(index + 1)) index++;
    previous = level(index - 1);
    current = level(index);
    start = t - launch(index);
    if (start < rise_ps) return previous + (current - previous) * start / rise_ps;
    return current;
  endfunction

  function automatic int noise_value();
    noise_state ^= noise_state << 13;
    noise_state ^= noise_state >> 17;
    noise_state ^= noise_state << 5;
    if (noise == 0) return 0;
    return int'(noise_state % (2 * noise + 1)) - noise;
  endfunction

  function automatic logic [11:0] convert(real t);
    real scaled;
    int code;
    scaled = waveform(t) * scale;
    code = int'($floor(scaled + 0.5)) + noise_value();
    if (code > 2047) code = 2047;
    if (code < -2048) code = -2048;
    return code[11:0];
  endfunction

  // the change code is derived from this timing, not calibrated. the instant trails the clk_smp
  // edge on which the first stamp synchronizer stage captures by this delay, so stamp0 changes
  // between fine codes f0 - 1 and f0 when the edges fall on whole picoseconds, and stamp1 half
  // a symbol period later
  function automatic real instant_delay();
    return real'(change_code) * symbol_period() / 1024.0 - 0.5;
  endfunction

  function automatic real next_edge(real now, step_t entry);
    real interval;
    real base;
    real turns;
    if (entry.offset_ps >= 0) begin
      interval = 340.0 * symbol_period() / 72.0;
      base = cycle_edge(edges - 1) + real'(entry.offset_ps);
      turns = $ceil((now + interval - base) / symbol_period());
      return base + turns * symbol_period();
    end
    if (entry.interval_ui > 0.0) return now + entry.interval_ui * symbol_period() / 72.0;
    if (interval_ps > 0.0) return now + interval_ps;
    return now + interval_ui * symbol_period() / 72.0;
  endfunction

  // launch the sample taken at the previous edge, take this edge's, plan the next edge
  task automatic sampler_edge();
    real instant;
    longint cycle;
    int fine;
    step_t entry;
    instant = edge_last + instant_delay();
    launch_valid = 1'b0;
    if (edges > 2 && valid_last) begin
      cycle = cycle_at(instant);
      fine = int'($floor((instant - cycle_edge(cycle)) * 1024.0 / symbol_period()));
      if (fine > 1023) fine = 1023;
      launch_valid = 1'b1;
      launch_data = convert(instant);
      launch_time = fine[9:0];
      launch_cycle = cycle;
    end

    if (steps.size() > 0) begin
      entry = steps.pop_front();
    end else begin
      entry.valid = stream || pending > 0;
      entry.interval_ui = 0.0;
      entry.offset_ps = -1;
      if (!stream && pending > 0) pending--;
    end
    valid_last = entry.valid;
    edge_last = edge_now;
    edge_next = next_edge(edge_now, entry);
  endtask

  always @(posedge clk_sym) begin
    edge_ps[edges % HISTORY] = now_ps();
    symbols[edges % HISTORY] = sym_data;
    if (edges > 0) period_ps = edge_ps[edges % HISTORY] - edge_ps[(edges - 1) % HISTORY];
    edges++;
  end

  initial begin
    edges = 0;
    period_ps = 0;
    for (int p = 0; p < 4; p++) begin
      gain[p] = 1.0;
      skew_ps[p] = 0.0;
    end
    latency_cycles = 4;
    latency_ui = 0.0;
    rise_ps = 3.0;
    scale = 200.0;
    noise = 8;
    interval_ps = 3200.0;
    interval_ui = 340.0;
    change_code = 0;
    stream = 0;
    pending = 0;
    smp_cycle = 0;
    measured_edges = 0;
    measured_first_ps = 0;
    measured_last_ps = 0;
    launch_valid = 1'b0;
    launch_data = '0;
    launch_time = '0;
    launch_cycle = 0;
    noise_state = 32'h2545_F491;
    valid_last = 0;
    edge_last = 0.0;
    clk_smp = 1'b0;
    smp_valid = 1'b0;
    smp_data = '0;
    smp_time = '0;
    edge_now = 1100.0;
    // the edge is aimed 0.4 ps late so that a simulator that truncates the delay lands on the
    // same picosecond as one that rounds it. outputs follow the edge by 0.2 ns, the least input
    // delay of the sampler port
    forever begin
      #((edge_now - real'(now_ps()) + 0.4) / 1000.0);
      clk_smp = 1'b1;
      measured_last_ps = now_ps();
      if (measured_edges == 0) measured_first_ps = measured_last_ps;
      measured_edges++;
      sampler_edge();
      #0.2;
      smp_valid = launch_valid;
      if (launch_valid) begin
        smp_data = launch_data;
        smp_time = launch_time;
        smp_cycle = launch_cycle;
      end
      #((edge_next - edge_now) / 2000.0 - 0.2);
      clk_smp = 1'b0;
      edge_now = edge_next;
    end
  end

endmodule

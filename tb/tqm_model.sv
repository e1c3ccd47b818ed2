package tqm_model;

  // register map
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_HSTAT = 12'h004;
  localparam logic [11:0] REG_CTRL = 12'h010;
  localparam logic [11:0] REG_CMD = 12'h014;
  localparam logic [11:0] REG_STATUS = 12'h018;
  localparam logic [11:0] REG_WINDOW = 12'h020;
  localparam logic [11:0] REG_LINE_DELAY = 12'h024;
  localparam logic [11:0] REG_STAMP = 12'h028;
  localparam logic [11:0] REG_MIN_COUNT = 12'h02C;
  localparam logic [11:0] REG_SETTLE = 12'h030;
  localparam logic [11:0] REG_WINDOW_TIMEOUT = 12'h038;
  localparam logic [11:0] REG_OCTANT0 = 12'h040;
  localparam logic [11:0] REG_ACCEPTED = 12'h060;
  localparam logic [11:0] REG_SET_ASIDE = 12'h064;
  localparam logic [11:0] REG_STALE = 12'h068;
  localparam logic [11:0] REG_LOST = 12'h06C;
  localparam logic [11:0] REG_OPEN_CYCLES = 12'h070;
  localparam logic [11:0] REG_TURNAROUND = 12'h074;
  localparam logic [11:0] REG_KEPT = 12'h078;
  localparam logic [11:0] REG_TIMEOUTS = 12'h07C;
  localparam logic [11:0] REG_TRIM_LO = 12'h080;
  localparam logic [11:0] REG_TRIM_HI = 12'h084;
  localparam logic [11:0] REG_TAP0 = 12'h088;
  localparam logic [11:0] REG_ACC_ADDR = 12'h0A0;
  localparam logic [11:0] REG_ACC_DATA = 12'h0A4;
  localparam logic [11:0] REG_STORE = 12'h800;

  localparam logic [31:0] ID_BASE = 32'h5451_4D00;

  // CTRL, CMD and STATUS bits
  localparam int CTRL_RUN = 0;
  localparam int CTRL_SOLVE = 1;
  localparam int CMD_START = 0;
  localparam int CMD_APPLY = 1;
  localparam int CMD_CLEAR = 2;
  localparam int STATUS_OPEN = 0;
  localparam int STATUS_SWEEPING = 1;
  localparam int STATUS_BUSY = 2;
  localparam int STATUS_IDLE = 3;
  localparam int STATUS_FLAGGED = 4;
  localparam int STATUS_UPDATED = 5;
  localparam int STATUS_TIMED_OUT = 6;

  // store layout, 64-bit words
  localparam int STORE_GAIN = 0;
  localparam int STORE_PARAM = 80;
  localparam int STORE_PROFILE = 128;
  localparam int STORE_ERROR = 136;
  localparam int STORE_RESULT = 140;

  localparam int PARAMS = 20;
  localparam int TRIMS = 8;
  localparam int TAPS = 12;
  localparam int RECORD_CYCLES = 1024;

  // clk_half cycles from the end of cycle T of a timed-out window to the first open cycle of
  // the next window under RUN, with the solver idle
  localparam int RESTART_CYCLES = 155;

  // these helpers stay outside the class because a static method call in Verilator
  // loses members written earlier in the calling method

  // symbol levels
  function automatic int level(logic [1:0] code);
    case (code)
      2'b00: return -3;
      2'b01: return -1;
      2'b11: return 1;
      default: return 3;
    endcase
  endfunction

  // accumulator word of lag j for a sample of phase p and eighth e
  function automatic int word_of(int lag, int phase, int eighth);
    int launch;
    launch = (phase - lag) & 3;
    return ((lag & 3) << 5) | (launch << 3) | eighth;
  endfunction

  function automatic int saturate16(longint value);
    if (value > 32767) return 32767;
    if (value < -32768) return -32768;
    return int'(value);
  endfunction

  function automatic logic [12:0] acc_address(int kind, int half, int target, int macro, int word);
    return {kind[0], half[0], target[0], macro[2:0], word[6:0]};
  endfunction

  class reference;

    int lanes;

    // configuration as programmed
    int window_m1;
    int delay_cycles;
    int delay_eighths;
    int stamp_change;
    int min_count;
    bit solve_enabled;
    int window_timeout;

    // symbols sent, by cycle
    logic [143:0] record [RECORD_CYCLES];

    // window state
    bit open;
    int decimation;
    int bank;
    int bank_samples [2];

    // banks and counts
    bit [63:0] acc [2][8][128];
    bit [15:0] count [2][32];
    bit touched [2][8][128];

    // statistics
    longint octant [8];
    longint accepted;
    longint kept;
    longint set_aside;
    longint timeouts;
    bit timed_out;

    // OPEN_CYCLES as far as it follows from the time-outs and from the fill cycles that the
    // bench has measured
    longint open_cycles;

    // solver store and results
    bit [63:0] store [256];
    int profile [4][8];
    longint errors [8];
    bit flagged;
    bit updated;
    int step_clamps;
    int max_clamps;
    int min_clamps;

    function new(int lanes = 32);
      this.lanes = lanes;
      window_m1 = 1023;
      delay_cycles = 0;
      delay_eighths = 0;
      stamp_change = 0;
      min_count = 1;
      solve_enabled = 0;
      window_timeout = 0;
      open = 0;
      decimation = 0;
      bank = 0;
      bank_samples[0] = 0;
      bank_samples[1] = 0;
      foreach (store[w]) store[w] = '0;
      foreach (octant[i]) octant[i] = 0;
      accepted = 0;
      kept = 0;
      set_aside = 0;
      timeouts = 0;
      timed_out = 0;
      open_cycles = 0;
      step_clamps = 0;
      max_clamps = 0;
      min_clamps = 0;
      flagged = 0;
      updated = 0;
      clear_banks();
      clear_touched();
    endfunction

    function void record_cycle(longint cycle, logic [143:0] symbols);
      record[cycle % RECORD_CYCLES] = symbols;
    endfunction

    // code of symbol n, counted from symbol 0 of cycle 0
    function logic [1:0] symbol(longint index);
      longint cycle;
      int position;
      cycle = index / 72;
      position = int'(index % 72);
      return record[cycle % RECORD_CYCLES][2 * position +: 2];
    endfunction

    // configuration
    function void set_line_delay(int cycles, int eighths);
      delay_cycles = cycles & 8'h7F;
      delay_eighths = (eighths > 575) ? 575 : eighths;
    endfunction

    function void set_window_timeout(int cycles);
      window_timeout = cycles & 32'h000F_FFFF;
    endfunction

    // ingest stamps of a sample in cycle k at fine code f
    function void stamps(longint cycle, int fine, output longint stamp0, output longint stamp1);
      int change1;
      change1 = (stamp_change + 512) % 1024;
      stamp0 = cycle - longint'(fine < stamp_change);
      stamp1 = cycle - longint'(fine < change1) - longint'(stamp_change >= 512);
    endfunction

    // stage 1: stamp choice
    function longint chosen_cycle(longint stamp0, longint stamp1, int fine);
      int change1;
      int distance;
      change1 = (stamp_change + 512) % 1024;
      distance = (fine - stamp_change + 1024) % 1024;
      if (distance >= 256 && distance < 768) begin
        return stamp0 + longint'(fine < stamp_change);
      end
      return stamp1 + longint'(fine < change1) + longint'(stamp_change >= 512);
    endfunction

    // stage 1: line delay, giving the sample's UI and eighth
    function void locate(longint cycle, int fine, output longint index, output int eighth);
      int u;
      int v;
      int borrow;
      longint delayed;
      u = (9 * fine) >> 4;
      v = u - delay_eighths;
      borrow = (v < 0) ? 1 : 0;
      if (borrow != 0) v = v + 576;
      delayed = cycle - delay_cycles - borrow;
      index = 72 * delayed + (v >> 3);
      eighth = v % 8;
    endfunction

    // sample index and eighth as the block computes them from its stamps
    function void place(longint cycle, int fine, output longint index, output int eighth);
      longint stamp0;
      longint stamp1;
      stamps(cycle, fine, stamp0, stamp1);
      locate(chosen_cycle(stamp0, stamp1, fine), fine, index, eighth);
    endfunction

    function void clear_banks();
      foreach (acc[b, m, w]) acc[b][m][w] = '0;
      foreach (count[b, i]) count[b][i] = '0;
    endfunction

    function void clear_touched();
      foreach (touched[b, m, w]) touched[b][m][w] = 0;
    endfunction

    function void clear_statistics();
      foreach (octant[i]) octant[i] = 0;
      accepted = 0;
      kept = 0;
      set_aside = 0;
      timeouts = 0;
      timed_out = 0;
      open_cycles = 0;
    endfunction

    // window start: zero sweep, decimation and bank restart
    function void open_window();
      clear_banks();
      open = 1;
      decimation = 0;
      bank = 0;
      bank_samples[0] = 0;
      bank_samples[1] = 0;
    endfunction

    function void accumulate(int target, int value, longint index, int eighth);
      int phase;
      int x;
      int macro;
      int word;
      phase = int'(index % 4);
      for (int lag = 0; lag < 32; lag++) begin
        x = level(symbol(index - lag));
        macro = lag >> 2;
        word = word_of(lag, phase, eighth);
        acc[target][macro][word][31:0] = acc[target][macro][word][31:0] + 32'(value * x);
        acc[target][macro][word][63:32] = acc[target][macro][word][63:32] + 32'(value * x * x);
        touched[target][macro][word] = 1;
      end
      count[target][(phase << 3) | eighth] = count[target][(phase << 3) | eighth] + 16'd1;
    endfunction

    // a sample popped by the window unit, 1 when kept
    function bit offer(longint cycle, int fine, logic [11:0] sample);
      longint stamp0;
      longint stamp1;
      longint index;
      int eighth;
      int ratio;
      bit keep;
      stamps(cycle, fine, stamp0, stamp1);
      if (stamp0 != stamp1) octant[fine >> 7]++;
      if (!open) begin
        set_aside++;
        return 0;
      end
      locate(chosen_cycle(stamp0, stamp1, fine), fine, index, eighth);
      accepted++;
      ratio = 32 / lanes;
      keep = (decimation == 0);
      decimation = (decimation + 1) % ratio;
      if (!keep) return 0;
      accumulate(bank, int'($signed(sample)), index, eighth);
      kept++;
      bank_samples[bank]++;
      if (bank == 1 && bank_samples[1] == window_m1 + 1) open = 0;
      bank = 1 - bank;
      return 1;
    endfunction

    // a window whose W-th bank 1 sample reaches stage 4 in open cycle fill_cycle (counted from
    // 1) times out first when the time-out is on and ends before that cycle
    function bit times_out(longint fill_cycle);
      return window_timeout != 0 && fill_cycle > window_timeout;
    endfunction

    // close by the time-out: no solver pass, and the banks keep the window's sums
    function void time_out();
      open = 0;
      timeouts++;
      timed_out = 1;
      open_cycles += window_timeout;
    endfunction

    // close by a T written into the open window and first used in open cycle seen: a T at or
    // below that cycle closes the window at its end
    function void time_out_written(longint seen);
      open = 0;
      timeouts++;
      timed_out = 1;
      open_cycles += (window_timeout > seen) ? longint'(window_timeout) : seen;
    endfunction

    function void filled(longint fill_cycle);
      open_cycles += fill_cycle;
    endfunction

    // open cycle of the next window under RUN that holds a sample, when that sample would reach
    // stage 4 in open cycle fill_cycle of the window before, and that window times out
    function longint restarted_cycle(longint fill_cycle);
      return fill_cycle - window_timeout - RESTART_CYCLES;
    endfunction

    // ACC_ADDR view of the banks
    function logic [31:0] acc_data(logic [12:0] address);
      int word;
      int macro;
      int target;
      word = int'(address[6:0]);
      macro = int'(address[9:7]);
      target = int'(address[10]);
      if (address[12]) return {16'h0, count[target][word & 31]};
      return address[11] ? acc[target][macro][word][63:32] : acc[target][macro][word][31:0];
    endfunction

    // store fields
    function longint gain(int row, int column);
      return longint'($signed(store[STORE_GAIN + 4 * row + (column >> 1)][32 * (column & 1) +: 32]));
    endfunction

    function longint value(int param);
      return longint'($signed(store[STORE_PARAM + param][15:0]));
    endfunction

    function longint minimum(int param);
      return longint'($signed(store[STORE_PARAM + param][31:16]));
    endfunction

    function longint maximum(int param);
      return longint'($signed(store[STORE_PARAM + param][47:32]));
    endfunction

    function longint step(int param);
      return longint'(store[STORE_PARAM + param][63:48]);
    endfunction

    function void set_param(int param, int value, int minimum, int maximum, int step);
      store[STORE_PARAM + param] = {step[15:0], maximum[15:0], minimum[15:0], value[15:0]};
    endfunction

    // solver pass at the end of a window
    function void solve_window();
      longint sum;
      longint samples;
      longint amplitude [4];
      longint timing [4];
      longint sum_amplitude;
      longint sum_timing;
      longint mean_amplitude;
      longint mean_timing;
      int lag0;
      flagged = 0;
      for (int p = 0; p < 4; p++) begin
        amplitude[p] = 0;
        timing[p] = 0;
        for (int e = 0; e < 8; e++) begin
          lag0 = (p << 3) | e;
          sum = longint'($signed(acc[0][0][lag0][31:0])) + longint'($signed(acc[1][0][lag0][31:0]));
          samples = longint'(count[0][lag0]) + longint'(count[1][lag0]);
          if (samples < min_count) flagged = 1;
          profile[p][e] = (samples == 0) ? 0 : saturate16(sum / samples);
          amplitude[p] += profile[p][e];
          timing[p] += (e >= 4) ? profile[p][e] : -profile[p][e];
        end
      end
      sum_amplitude = 0;
      sum_timing = 0;
      for (int p = 0; p < 4; p++) begin
        sum_amplitude += amplitude[p];
        sum_timing += timing[p];
      end
      mean_amplitude = sum_amplitude >>> 2;
      mean_timing = sum_timing >>> 2;
      for (int p = 0; p < 4; p++) begin
        errors[p] = timing[p] - mean_timing;
        errors[4 + p] = amplitude[p] - mean_amplitude;
      end

      // results written every window
      for (int p = 0; p < 4; p++) begin
        for (int e = 0; e < 8; e++) begin
          store[STORE_PROFILE + 2 * p + (e >> 2)][16 * (e % 4) +: 16] = 16'(profile[p][e]);
        end
      end
      for (int k = 0; k < 8; k++) begin
        store[STORE_ERROR + (k >> 1)][32 * (k % 2) +: 32] = 32'(errors[k]);
      end
      updated = solve_enabled && !flagged;
      store[STORE_RESULT] = {62'h0, flagged, updated};
      if (updated) update_params();
    endfunction

    // bounded least-squares step
    function void update_params();
      longint accumulator;
      longint delta;
      longint result;
      for (int i = 0; i < PARAMS; i++) begin
        accumulator = 0;
        for (int k = 0; k < 8; k++) begin
          accumulator += gain(i, k) * longint'($signed(32'(errors[k])));
        end
        delta = accumulator >>> 16;
        if (delta > step(i)) begin
          delta = step(i);
          step_clamps++;
        end else if (delta < -step(i)) begin
          delta = -step(i);
          step_clamps++;
        end
        result = value(i) + delta;
        if (result > maximum(i)) begin
          result = maximum(i);
          max_clamps++;
        end
        if (result < minimum(i)) begin
          result = minimum(i);
          min_clamps++;
        end
        store[STORE_PARAM + i][15:0] = 16'(result);
      end
    endfunction

    // trims and taps loaded from the parameter values
    function logic [63:0] trims();
      logic [63:0] result;
      for (int t = 0; t < TRIMS; t++) result[8 * t +: 8] = store[STORE_PARAM + t][7:0];
      return result;
    endfunction

    function logic [119:0] taps();
      logic [119:0] result;
      for (int t = 0; t < TAPS; t++) result[10 * t +: 10] = store[STORE_PARAM + TRIMS + t][9:0];
      return result;
    endfunction

  endclass

endpackage

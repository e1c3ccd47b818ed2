module tqm_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import tqm_model::*;

  localparam int LANES = 32;

  // clocks and resets
  real  sym_period_ns;
  logic clk_sym;
  logic clk_fab;
  logic rst_sym_n;
  logic rst_smp_n;
  logic rst_fab_n;

  // symbol tap and taps
  logic [143:0] sym_data;
  logic [119:0] tap_data;
  logic         tap_load;

  // sampler and trims
  logic         clk_smp;
  logic         smp_valid;
  logic [11:0]  smp_data;
  logic [9:0]   smp_time;
  logic         trim_clk;
  logic [63:0]  trim_data;

  // AHB-Lite and scan
  logic         ahb_hsel;
  logic [11:0]  ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [31:0]  ahb_hwdata;
  logic         ahb_hreadyout;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hresp;
  logic         scan_mode;
  logic         scan_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  // A multi-slave fabric is modelled in the fabric_reset run: ahb_hready then comes from
  // the slave that owns the data phase, which may be a second slave on the same bus.
  localparam int OWNER_NONE = 0;
  localparam int OWNER_TQM = 1;
  localparam int OWNER_OTHER = 2;

  // transfers presented on every edge as the core leaves reset
  localparam int STREAM_IDLE = 0;
  localparam int STREAM_ID = 1;
  localparam int STREAM_HSTAT = 2;
  localparam int STREAM_WRITES = 3;

  bit   fabric_multi = 0;
  logic other_hsel;
  int   other_wait_states;
  int   other_waits;
  int   data_owner;
  logic fabric_hready;

  assign fabric_hready = !fabric_multi ? ahb_hreadyout
                       : data_owner == OWNER_TQM ? ahb_hreadyout
                       : data_owner == OWNER_OTHER ? (other_waits == 0)
                       : 1'b1;

  always @(posedge clk_fab) begin
    if (fabric_hready === 1'b1) begin
      if (ahb_htrans[1] === 1'b1 && ahb_hsel === 1'b1) begin
        data_owner <= OWNER_TQM;
      end else if (ahb_htrans[1] === 1'b1 && other_hsel === 1'b1) begin
        data_owner <= OWNER_OTHER;
        other_waits <= other_wait_states;
      end else begin
        data_owner <= OWNER_NONE;
      end
    end else if (data_owner == OWNER_OTHER && other_waits != 0) begin
      other_waits <= other_waits - 1;
    end
  end

  tqm dut (
    .clk_sym       (clk_sym),
    .rst_sym_n     (rst_sym_n),
    .sym_data      (sym_data),
    .tap_data      (tap_data),
    .tap_load      (tap_load),
    .clk_smp       (clk_smp),
    .rst_smp_n     (rst_smp_n),
    .smp_valid     (smp_valid),
    .smp_data      (smp_data),
    .smp_time      (smp_time),
    .trim_clk      (trim_clk),
    .trim_data     (trim_data),
    .clk_fab       (clk_fab),
    .rst_fab_n     (rst_fab_n),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (fabric_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .scan_mode     (scan_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  sampler_model sampler (
    .clk_sym   (clk_sym),
    .sym_data  (sym_data),
    .clk_smp   (clk_smp),
    .smp_valid (smp_valid),
    .smp_data  (smp_data),
    .smp_time  (smp_time)
  );

  reference model;
  string    test;
  bit       verbose = 0;

  // failure report
  task automatic fail(string reason);
    $display("BENCH FAIL %s (at %0.3f ns)", reason, $realtime);
    $error("%s", reason);
    $finish;
  endtask

  task automatic check(bit condition, string reason);
    if (!condition) fail(reason);
  endtask

  // symbols and test data have separate generators so that one never shifts the other
  logic [63:0] symbol_state;
  logic [63:0] data_state;
  bit          symbols_constant;

  function automatic logic [63:0] xorshift(inout logic [63:0] state);
    state ^= state << 13;
    state ^= state >> 7;
    state ^= state << 17;
    return state;
  endfunction

  function automatic logic [143:0] random_symbols();
    logic [191:0] bits;
    bits = {xorshift(symbol_state), xorshift(symbol_state), xorshift(symbol_state)};
    return bits[143:0];
  endfunction

  function automatic int random_range(int low, int high);
    logic [63:0] value;
    value = xorshift(data_state);
    return low + int'(value % 64'(high - low + 1));
  endfunction

  // clocks
  initial begin
    clk_sym = 1'b0;
    #0.1;
    forever #(sym_period_ns / 2.0) clk_sym = ~clk_sym;
  end

  initial begin
    clk_fab = 1'b0;
    #0.37;
    forever #1.0 clk_fab = ~clk_fab;
  end

  // the word on sym_data belongs to the cycle that the next edge starts
  longint sym_cycle;
  real    sym_edge_first;
  real    sym_edge_time;
  bit     hold_symbols;

  always @(posedge clk_sym) begin
    logic [143:0] symbols;
    if (symbols_constant) begin
      symbols = {72{2'b10}};
    end else if (hold_symbols) begin
      symbols = sym_data;
    end else begin
      symbols = random_symbols();
    end
    sym_data <= symbols;
    sym_cycle = sym_cycle + 1;
    sym_edge_time = $realtime;
    if (sym_cycle == 1) sym_edge_first = sym_edge_time;
    model.record_cycle(sym_cycle, symbols);
  end

  // the time step rounds the clk_sym half period, so clk_half is measured over the run and
  // not taken from +period_ns
  function automatic real half_period();
    if (sym_cycle < 2) return 2.0 * sym_period_ns;
    return 2.0 * (sym_edge_time - sym_edge_first) / real'(sym_cycle - 1);
  endfunction

  // samples as the block registers them, with the instants of the first and last kept sample
  // of each window
  bit     tracking = 0;
  longint offered_count;
  longint tracked_count;
  bit     kept_in_window;
  real    first_kept_time;
  real    last_kept_time;
  bit     previous_kept;
  real    previous_kept_time;
  int     turnaround_checks;

  always @(posedge clk_smp) begin
    if (smp_valid === 1'b1) begin
      offered_count++;
      if (tracking) begin
        if (model.offer(sampler.smp_cycle, int'(smp_time), smp_data)) begin
          if (!kept_in_window) first_kept_time = $realtime;
          last_kept_time = $realtime;
          kept_in_window = 1;
        end
        tracked_count++;
      end
    end
  end

  // taps and trims
  bit           watch_outputs = 0;
  bit           sym_reset_active;
  logic [119:0] tap_seen;
  logic         tap_load_seen;
  logic [119:0] tap_before;
  int           tap_loads;
  int           tap_changes;
  int           trim_changes;
  real          tap_load_time;
  real          tap_change_time;
  real          trim_change_time;
  real          trim_rise_time;
  longint       trim_rises;
  real          trim_restart_time;
  bit           trim_restart_armed;
  real          sym_edge_previous;
  bit           trim_change_pending;
  logic [119:0] expected_taps;
  logic [63:0]  expected_trims;

  always @(posedge trim_clk) begin
    trim_rise_time = $realtime;
    trim_rises++;
    if (trim_restart_armed) begin
      trim_restart_time = trim_rise_time;
      trim_restart_armed = 0;
    end
  end

  always @(trim_data) begin
    trim_change_time = $realtime;
    trim_change_pending = 1;
    if (verbose) $display("%0.3f ns: trim_data 0x%016h", trim_change_time, trim_data);
  end

  // values sampled on an edge were launched by the previous one
  always @(posedge clk_sym) begin
    if (watch_outputs) begin
      if (tap_load === 1'b1) begin
        tap_loads++;
        tap_load_time = sym_edge_previous;
        if (tap_load_seen === 1'b1) fail("tap_load high for more than one symbol cycle");
        if (trim_rise_time != sym_edge_previous) fail("tap load edge is not a clk_qtr rising edge");
      end
      if (tap_data !== tap_seen) begin
        if (verbose) $display("%0.3f ns: tap_data 0x%030h, tap_load %b", sym_edge_previous, tap_data, tap_load);
        tap_changes++;
        tap_change_time = sym_edge_previous;
        tap_before = tap_seen;
        if (tap_load !== 1'b1 && !(sym_reset_active && tap_data === '0)) begin
          fail("tap_data changed without tap_load");
        end
      end
      if (trim_change_pending) begin
        trim_changes++;
        if (trim_change_time != trim_rise_time) fail("trim_data changed away from a trim_clk rising edge");
      end
    end
    trim_change_pending = 0;
    tap_seen = tap_data;
    tap_load_seen = tap_load;
    sym_edge_previous = $realtime;
  end

  // outputs through every rst_sym_n, power-up included, by clk_sym edge from the assertion.
  // At power-up the synchronizer starts from any state, so its request can come one edge
  // later than in a reset from running, and every bound allows for that edge. The request is
  // up by edge 2 and the divided resets by edge 3. rst_qtr is taken on the next clk_qtr edge
  // and the trims load on the one after, by edge 11, while the divider still runs. trim_clk
  // stops low within 16 cycles, 17 at power-up. The outputs hold until the divided domains
  // leave reset, 40 edges after the release, and trim_clk restarts 16 cycles after the
  // request ends, which is 2 or 3 edges after the release.
  localparam int RESET_TAPS_EDGE = 4;
  localparam int RESET_TRIMS_EDGE = 12;
  localparam int RESET_TRIM_CLK_EDGE = 18;
  localparam int RELEASE_TRIM_CLK_LOW = 16;
  localparam int RELEASE_TRIM_CLK_RISEN = 23;
  localparam int RELEASE_CORE_EDGES = 40;

  bit     sym_reset_low;
  int     sym_reset_edges;
  int     sym_release_edges;
  longint reset_trim_rises;
  bit     power_up_reset;

  // A four-state simulation starts the divider unknown, and the trims and trim_clk stay
  // unknown until the divider restarts after the first release. Unknown values are let pass
  // there, and only there. The two-state runs, from zeros or random states, judge every value.
  function automatic bit reset_unknown(logic [63:0] value);
    return power_up_reset && $isunknown(value);
  endfunction

  always @(posedge clk_sym) begin
    if (rst_sym_n !== 1'b1) begin
      if (!sym_reset_low) sym_reset_edges = 0;
      sym_reset_low = 1;
      sym_reset_edges++;
      sym_release_edges = 0;
      if (sym_reset_edges >= RESET_TAPS_EDGE && (tap_data !== '0 || tap_load !== 1'b0)) begin
        fail($sformatf("tap_data 0x%030h, tap_load %b on clk_sym edge %0d of rst_sym_n", tap_data, tap_load, sym_reset_edges));
      end
      if (sym_reset_edges >= RESET_TRIMS_EDGE && trim_data !== {8{8'h80}} && !reset_unknown(trim_data)) begin
        fail($sformatf("trim_data 0x%016h on clk_sym edge %0d of rst_sym_n, not 0x80 in each trim", trim_data, sym_reset_edges));
      end
      if (sym_reset_edges == RESET_TRIM_CLK_EDGE) reset_trim_rises = trim_rises;
      if (sym_reset_edges >= RESET_TRIM_CLK_EDGE && !reset_unknown(64'(trim_clk)) &&
          (trim_clk !== 1'b0 || trim_rises != reset_trim_rises)) begin
        fail($sformatf("trim_clk still running on clk_sym edge %0d of rst_sym_n", sym_reset_edges));
      end
    end else begin
      sym_reset_low = 0;
      if (sym_reset_edges >= RESET_TRIM_CLK_EDGE && sym_release_edges < RELEASE_CORE_EDGES) begin
        sym_release_edges++;
        if (tap_data !== '0 || tap_load !== 1'b0 || (trim_data !== {8{8'h80}} && !reset_unknown(trim_data))) begin
          fail($sformatf("tap_data 0x%030h, tap_load %b, trim_data 0x%016h on clk_sym edge %0d after rst_sym_n rose",
                         tap_data, tap_load, trim_data, sym_release_edges));
        end
        if (sym_release_edges == 1) reset_trim_rises = trim_rises;
        if (sym_release_edges <= RELEASE_TRIM_CLK_LOW && !reset_unknown(64'(trim_clk)) &&
            (trim_clk !== 1'b0 || trim_rises != reset_trim_rises)) begin
          fail($sformatf("trim_clk restarted by clk_sym edge %0d after rst_sym_n rose", sym_release_edges));
        end
        if (sym_release_edges == RELEASE_TRIM_CLK_RISEN && trim_rises == reset_trim_rises) begin
          fail($sformatf("trim_clk not restarted %0d clk_sym edges after rst_sym_n rose", sym_release_edges));
        end
        if (sym_release_edges == RELEASE_CORE_EDGES) power_up_reset = 0;
      end
    end
  end

  // AHB-Lite master
  bit ahb_abandon = 0;

  task automatic ahb_idle();
    ahb_hsel <= 1'b0;
    other_hsel <= 1'b0;
    ahb_htrans <= 2'b00;
    ahb_hwrite <= 1'b0;
    ahb_hsize <= 3'b010;
    ahb_haddr <= '0;
  endtask

  // one process serves every transfer so that each call stays small; aborted is set when a
  // host reset ends the transfer
  bit          bus_busy = 0;
  bit          bus_write;
  logic [11:0] bus_address;
  logic [31:0] bus_wdata;
  logic [2:0]  bus_size;
  logic [31:0] bus_rdata;
  bit          bus_error;
  bit          bus_aborted;
  real         bus_start_time;

  always begin
    int waits;
    bit error_first;
    wait (bus_busy);
    bus_aborted = 0;
    bus_error = 0;
    bus_rdata = '0;
    ahb_hsel <= 1'b1;
    ahb_htrans <= 2'b10;
    ahb_haddr <= bus_address;
    ahb_hwrite <= bus_write;
    ahb_hsize <= bus_size;
    waits = 0;
    do begin
      @(posedge clk_fab);
      if (waits == 0) bus_start_time = $realtime;
      waits++;
      if (waits > 5000) fail($sformatf("transfer to 0x%03h never started", bus_address));
    end while (ahb_hreadyout !== 1'b1 && !ahb_abandon);
    ahb_idle();
    if (ahb_abandon) begin
      bus_aborted = 1;
    end else begin
      ahb_hwdata <= bus_write ? bus_wdata : 32'h0;
      error_first = 0;
      waits = 0;
      forever begin
        @(posedge clk_fab);
        if (ahb_abandon) begin
          bus_aborted = 1;
          break;
        end
        if (ahb_hreadyout === 1'b1) break;
        if (ahb_hresp === 1'b1) error_first = 1;
        waits++;
        if (waits > 5000) fail($sformatf("transfer to 0x%03h never completed", bus_address));
      end
      if (!bus_aborted) begin
        bus_rdata = ahb_hrdata;
        bus_error = (ahb_hresp === 1'b1);
        if (bus_error && !error_first) fail($sformatf("ERROR at 0x%03h without its first cycle", bus_address));
        if (!bus_error && error_first) fail($sformatf("hresp high in a wait state of an OKAY at 0x%03h", bus_address));
        if (bus_error && bus_rdata !== '0) fail($sformatf("read data not zero with ERROR at 0x%03h", bus_address));
      end
    end
    if (verbose) begin
      $display("%0.3f ns: %s 0x%03h size %0d data 0x%08h -> 0x%08h%s%s", $realtime, bus_write ? "write" : "read ",
               bus_address, bus_size, bus_wdata, bus_rdata, bus_error ? " ERROR" : "", bus_aborted ? " aborted" : "");
    end
    bus_busy = 0;
  end

  task automatic ahb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                              input logic [2:0] size, output logic [31:0] rdata, output bit error,
                              output bit aborted);
    bus_write = write;
    bus_address = address;
    bus_wdata = data;
    bus_size = size;
    bus_busy = 1;
    wait (!bus_busy);
    rdata = bus_rdata;
    error = bus_error;
    aborted = bus_aborted;
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    bit error;
    bit aborted;
    ahb_transfer(0, address, '0, 3'b010, data, error, aborted);
    if (error) fail($sformatf("read of 0x%03h answered ERROR", address));
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    bit error;
    bit aborted;
    ahb_transfer(1, address, data, 3'b010, unused, error, aborted);
    if (error) fail($sformatf("write of 0x%03h answered ERROR", address));
  endtask

  task automatic expect_error(input bit write, input logic [11:0] address, input logic [31:0] data,
                              input logic [2:0] size, input string what);
    logic [31:0] rdata;
    bit error;
    bit aborted;
    ahb_transfer(write, address, data, size, rdata, error, aborted);
    if (!error) fail($sformatf("%s at 0x%03h answered OKAY", what, address));
  endtask

  task automatic expect_value(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    reg_read(address, data);
    if (data !== expected) fail($sformatf("%s: 0x%03h reads 0x%08h, expected 0x%08h", what, address, data, expected));
  endtask

  // solver store
  task automatic store_write(input int word, input logic [63:0] data);
    reg_write(REG_STORE + 12'(word * 8), data[31:0]);
    reg_write(REG_STORE + 12'(word * 8 + 4), data[63:32]);
  endtask

  task automatic store_read(input int word, output logic [63:0] data);
    reg_read(REG_STORE + 12'(word * 8), data[31:0]);
    reg_read(REG_STORE + 12'(word * 8 + 4), data[63:32]);
  endtask

  task automatic store_load(int first, int last);
    for (int word = first; word <= last; word++) store_write(word, model.store[word]);
  endtask

  // status
  int windows_done;

  task automatic read_status(output logic [31:0] status);
    reg_read(REG_STATUS, status);
  endtask

  task automatic wait_status(input logic [31:0] mask, input logic [31:0] value, input string what);
    logic [31:0] status;
    int polls;
    polls = 0;
    forever begin
      read_status(status);
      if ((status & mask) == value) break;
      polls++;
      if (polls > 20000) fail($sformatf("STATUS never showed %s (0x%08h)", what, status));
    end
  endtask

  task automatic wait_core();
    logic [31:0] status;
    int polls;
    polls = 0;
    forever begin
      reg_read(REG_HSTAT, status);
      if (status[0] == 1'b0) break;
      polls++;
      if (polls > 20000) fail("core never left reset");
    end
  endtask

  task automatic wait_idle();
    logic [31:0] mask;
    mask = (1 << STATUS_OPEN) | (1 << STATUS_SWEEPING) | (1 << STATUS_BUSY) | (1 << STATUS_IDLE);
    wait_status(mask, 1 << STATUS_IDLE, "banks idle");
  endtask

  // configuration, mirrored in the model
  task automatic set_window(int window);
    reg_write(REG_WINDOW, 32'(window - 1));
    model.window_m1 = window - 1;
  endtask

  task automatic set_stamp(int change_code);
    reg_write(REG_STAMP, 32'(change_code));
    model.stamp_change = change_code;
    sampler.set_change_code(change_code);
  endtask

  task automatic set_line_delay(int cycles, int eighths);
    reg_write(REG_LINE_DELAY, 32'((eighths << 16) | cycles));
    model.set_line_delay(cycles, eighths);
  endtask

  task automatic set_control(bit run, bit update);
    reg_write(REG_CTRL, {30'h0, update, run});
    model.solve_enabled = update;
  endtask

  task automatic set_min_count(int value);
    reg_write(REG_MIN_COUNT, 32'(value));
    model.min_count = value;
  endtask

  task automatic set_settle(int cycles);
    reg_write(REG_SETTLE, 32'(cycles));
  endtask

  task automatic set_window_timeout(int cycles);
    reg_write(REG_WINDOW_TIMEOUT, 32'(cycles));
    model.set_window_timeout(cycles);
  endtask

  function automatic void model_reset();
    previous_kept = 0;
    model.window_m1 = 1023;
    model.set_line_delay(0, 0);
    model.stamp_change = 0;
    model.min_count = 1;
    model.solve_enabled = 0;
    model.set_window_timeout(0);
    model.open = 0;
    model.clear_banks();
    model.clear_statistics();
  endfunction

  // windows with known samples
  real start_time;
  real open_seen_time;

  task automatic start_window();
    reg_write(REG_CMD, 1 << CMD_START);
    start_time = bus_start_time;
    wait_status(1 << STATUS_OPEN, 1 << STATUS_OPEN, "window open");
    open_seen_time = $realtime;
    model.open_window();
    kept_in_window = 0;
  endtask

  task automatic wait_tracked(longint target);
    tracking = 1;
    wait (tracked_count >= target);
    tracking = 0;
  endtask

  task automatic offer_tracked(int count);
    longint target;
    target = tracked_count + count;
    sampler.offer(count);
    wait_tracked(target);
  endtask

  task automatic finish_window();
    logic [31:0] status;
    logic [31:0] mask;
    int polls;
    windows_done++;
    mask = (1 << STATUS_OPEN) | (1 << STATUS_SWEEPING) | (1 << STATUS_BUSY) | (1 << STATUS_IDLE);
    polls = 0;
    forever begin
      read_status(status);
      if (status[31:16] == 16'(windows_done) && (status & mask) == (1 << STATUS_IDLE)) break;
      if (status[STATUS_TIMED_OUT] && !model.timed_out) fail($sformatf("window %0d timed out (STATUS 0x%08h)", windows_done, status));
      polls++;
      if (polls > 20000) fail($sformatf("window %0d never completed (STATUS 0x%08h)", windows_done, status));
    end
    model.solve_window();
    if (status[STATUS_FLAGGED] != model.flagged || status[STATUS_UPDATED] != model.updated) begin
      fail($sformatf("STATUS 0x%08h shows flagged %0d updated %0d, model %0d %0d", status, status[STATUS_FLAGGED],
                     status[STATUS_UPDATED], model.flagged, model.updated));
    end
    check(status[STATUS_TIMED_OUT] == model.timed_out, $sformatf("STATUS 0x%08h shows timed out %0d, model %0d", status,
                                                                 status[STATUS_TIMED_OUT], model.timed_out));
    if (model.updated) begin
      expected_trims = model.trims();
      expected_taps = model.taps();
    end
    if (kept_in_window) check_turnaround();
  endtask

  // turnaround against the instants at which the bench offered the two kept samples. the
  // latency from the port to the window unit may differ by a cycle between the two samples at
  // the crossing, and by one more at the pop slot
  task automatic check_turnaround();
    logic [31:0] data;
    int cycles;
    reg_read(REG_TURNAROUND, data);
    if (previous_kept) begin
      cycles = $rtoi((first_kept_time - previous_kept_time) / half_period() + 0.5);
      if (verbose) $display("TURNAROUND %0d, offered %0d clk_half cycles apart", data, cycles);
      if (longint'(data) > cycles + 2 || longint'(data) < cycles - 2) begin
        fail($sformatf("TURNAROUND %0d, but the kept samples were offered %0d clk_half cycles apart", data, cycles));
      end
      turnaround_checks++;
    end else begin
      check(data == 0, $sformatf("TURNAROUND %0d after the first window since reset", data));
    end
    previous_kept = 1;
    previous_kept_time = last_kept_time;
  endtask

  // bank read-back
  task automatic acc_read(input logic [12:0] address, output logic [31:0] data);
    reg_write(REG_ACC_ADDR, {19'h0, address});
    reg_read(REG_ACC_DATA, data);
  endtask

  task automatic check_acc(int kind, int half, int target, int macro, int word);
    logic [12:0] address;
    logic [31:0] data;
    logic [31:0] expected;
    address = acc_address(kind, half, target, macro, word);
    acc_read(address, data);
    expected = model.acc_data(address);
    if (data !== expected) begin
      fail($sformatf("%s bank %0d macro %0d word %0d half %0d reads 0x%08h, model 0x%08h (its accumulator 0x%016h, count 0x%04h)",
                     (kind != 0) ? "count" : "accumulator", target, macro, word, half, data, expected,
                     model.acc[target][macro][word], model.count[target][word & 31]));
    end
  endtask

  task automatic check_counts();
    for (int target = 0; target < 2; target++) begin
      for (int bin = 0; bin < 32; bin++) check_acc(1, 0, target, 0, bin);
    end
  endtask

  // touched words of the selected macros
  task automatic check_touched(logic [7:0] macros, bit squared);
    for (int target = 0; target < 2; target++) begin
      for (int macro = 0; macro < 8; macro++) begin
        if (!macros[macro]) continue;
        for (int word = 0; word < 128; word++) begin
          if (!model.touched[target][macro][word]) continue;
          check_acc(0, 0, target, macro, word);
          if (squared) check_acc(0, 1, target, macro, word);
        end
      end
    end
  endtask

  // words that only the end of a sweep zeroes: 120 to 127 of macro 0 and the last word of
  // every macro. The last word alone is read in the other macros to keep the run short.
  task automatic check_sweep_end();
    for (int target = 0; target < 2; target++) begin
      for (int macro = 0; macro < 8; macro++) begin
        for (int word = 120; word < 128; word++) begin
          if ((macro != 0 && word != 127) || model.touched[target][macro][word]) continue;
          check_acc(0, 0, target, macro, word);
          if (macro == 0) check_acc(0, 1, target, macro, word);
        end
      end
    end
  endtask

  task automatic check_lags(int first, int last, bit squared);
    for (int target = 0; target < 2; target++) begin
      for (int lag = first; lag <= last; lag++) begin
        for (int bin = 0; bin < 32; bin++) begin
          check_acc(0, 0, target, lag >> 2, ((lag & 3) << 5) | bin);
          if (squared) check_acc(0, 1, target, lag >> 2, ((lag & 3) << 5) | bin);
        end
      end
    end
  endtask

  task automatic check_store(int first, int last, string what);
    logic [63:0] data;
    for (int word = first; word <= last; word++) begin
      store_read(word, data);
      if (data !== model.store[word]) begin
        fail($sformatf("%s: store word %0d reads 0x%016h, model 0x%016h", what, word, data, model.store[word]));
      end
    end
  endtask

  task automatic check_results();
    check_store(STORE_PROFILE, STORE_RESULT, "solver results");
  endtask

  task automatic check_outputs(string what);
    logic [31:0] data;
    if (trim_data !== expected_trims) fail($sformatf("%s: trim_data 0x%016h, expected 0x%016h", what, trim_data, expected_trims));
    if (tap_data !== expected_taps) fail($sformatf("%s: tap_data 0x%030h, expected 0x%030h", what, tap_data, expected_taps));
    expect_value(REG_TRIM_LO, expected_trims[31:0], what);
    expect_value(REG_TRIM_HI, expected_trims[63:32], what);
    expect_value(REG_TAP0, expected_taps[31:0], what);
    expect_value(REG_TAP0 + 4, expected_taps[63:32], what);
    expect_value(REG_TAP0 + 8, expected_taps[95:64], what);
    expect_value(REG_TAP0 + 12, {8'h0, expected_taps[119:96]}, what);
  endtask

  task automatic wait_loads(int target, string what);
    int polls;
    polls = 0;
    while (tap_loads < target) begin
      repeat (16) @(posedge clk_sym);
      polls++;
      if (polls > 20000) fail($sformatf("%s: tap load never came", what));
    end
    repeat (8) @(posedge clk_sym);
  endtask

  // gains and parameters for the solver
  function automatic void random_gains(int magnitude);
    for (int row = 0; row < PARAMS; row++) begin
      for (int column = 0; column < 8; column++) begin
        int entry;
        entry = random_range(-magnitude, magnitude);
        model.store[STORE_GAIN + 4 * row + (column >> 1)][32 * (column & 1) +: 32] = 32'(entry);
      end
    end
  endfunction

  function automatic void zero_gains();
    for (int word = STORE_GAIN; word < STORE_PARAM; word++) model.store[word] = '0;
  endfunction

  function automatic void random_params(int minimum, int maximum, int step);
    for (int i = 0; i < PARAMS; i++) model.set_param(i, random_range(minimum, maximum), minimum, maximum, step);
  endfunction

  task automatic apply_stored(string what);
    int loads;
    loads = tap_loads;
    reg_write(REG_CMD, 1 << CMD_APPLY);
    wait_loads(loads + 1, what);
    expected_trims = model.trims();
    expected_taps = model.taps();
    check_outputs(what);
  endtask

  // counters
  task automatic read_counters(output logic [31:0] counters [8]);
    for (int i = 0; i < 8; i++) reg_read(REG_ACCEPTED + 12'(4 * i), counters[i]);
  endtask

  // power-up with every reset asserted. The host run, which also runs from random states of
  // the block, holds rst_sym_n for 300 clk_sym cycles, so that the reset values of the trims
  // are watched through a long reset whatever state the divider starts in.
  localparam int POWER_UP_SYM_CYCLES = 300;

  bit long_power_up;

  task automatic power_up();
    rst_sym_n = 1'b0;
    rst_smp_n = 1'b0;
    rst_fab_n = 1'b0;
    #30.0;
    rst_fab_n = 1'b1;
    #2.3;
    rst_smp_n = 1'b1;
    #3.1;
    if (long_power_up) begin
      while (sym_reset_edges < POWER_UP_SYM_CYCLES) @(posedge clk_sym);
      #0.2;
      long_power_up = 0;
    end
    rst_sym_n = 1'b1;
    wait_core();
    wait_idle();
    windows_done = 0;
    previous_kept = 0;
    expected_trims = {8{8'h80}};
    expected_taps = '0;
    repeat (4) @(posedge clk_sym);
    watch_outputs = 1;
    check_outputs("after reset");
  endtask

  // sampler instant that puts a sample at 0.65 to 0.9 of an eighth, so that a run at exactly
  // 340 UI keeps it in one bin despite the fine code truncation
  function automatic int offset_in_eighth();
    real period;
    real phase;
    real position;
    period = sampler.symbol_period();
    for (int offset = 0; offset < 2000; offset++) begin
      phase = real'(offset) + sampler.instant_delay();
      while (phase < 0.0) phase += period;
      while (phase >= period) phase -= period;
      position = phase * 1024.0 / period * 9.0 / 16.0;
      position = position - $floor(position);
      if (position > 0.65 && position < 0.9) return offset;
    end
    return 0;
  endfunction

  // runs

  task automatic test_workload();
    logic [31:0] counters [8];
    logic [31:0] status;
    longint offered;
    real half_ns;
    real quarter_ns;
    real msps;
    longint start_rises;
    real start_rise_time;
    int first;

    random_gains(16384);
    random_params(-200, 200, 2);
    store_load(STORE_GAIN, STORE_PARAM + PARAMS - 1);
    set_settle(32);
    set_min_count(1);
    set_stamp(300);
    set_line_delay(4, 0);
    set_window(1024);
    set_window_timeout(6000);
    sampler.set_interval_ps(3200.0);
    reg_write(REG_CMD, 1 << CMD_CLEAR);
    offered = offered_count;
    first = windows_done;
    start_rises = trim_rises;
    start_rise_time = trim_rise_time;
    sampler.measure_start();
    sampler.set_stream(1);
    set_control(1, 1);

    // let the third window open, then clear RUN so that it is the last
    forever begin
      read_status(status);
      if (status[31:16] == 16'(first + 2) && status[STATUS_OPEN]) break;
      check(status[31:16] <= 16'(first + 2), "missed the third window");
      #200.0;
    end
    set_control(0, 1);
    forever begin
      read_status(status);
      if (status[31:16] == 16'(first + 3) && status[STATUS_IDLE] && !status[STATUS_BUSY]) break;
      #200.0;
    end
    windows_done = first + 3;
    sampler.set_stream(0);
    repeat (30) @(posedge clk_smp);

    // sample accounting
    read_counters(counters);
    offered = offered_count - offered;
    $display("workload: offered %0d accepted %0d set aside %0d stale %0d lost %0d open %0d turnaround %0d kept %0d timeouts %0d",
             offered, counters[0], counters[1], counters[2], counters[3], counters[4], counters[5], counters[6], counters[7]);
    check(longint'(counters[0]) + counters[1] + counters[2] + counters[3] == offered, "sample outcomes do not add up to the samples offered");
    check(counters[6] == 3 * 2 * 1024, "KEPT is not 2W per window");
    check(counters[0] == counters[6], "ACCEPTED differs from KEPT with every lane present");
    check(counters[2] == 0, "stale samples in a filled ring");
    check(counters[3] == 0, "samples lost at 312.5 MS/s");
    check(counters[4] != 0, "OPEN_CYCLES is zero");
    check(counters[7] == 0, "a window timed out with the time-out above its fill time");

    // clocks as driven
    half_ns = half_period();
    quarter_ns = (trim_rise_time - start_rise_time) / real'(trim_rises - start_rises);
    $display("workload: clk_sym %0.5f ns, clk_qtr %0.5f ns on trim_clk, clk_smp %0.5f ns", half_ns / 2.0, quarter_ns,
             sampler.measured_interval() / 1000.0);
    check(quarter_ns > 1.999 * half_ns && quarter_ns < 2.001 * half_ns, "trim_clk period is not four clk_sym periods");
    msps = real'(counters[0]) / (real'(counters[4]) * half_ns) * 1000.0;
    $display("FIGURE accepted_msps %0.2f", msps);
    $display("FIGURE turnaround_ns %0.1f", real'(counters[5]) * half_ns);
  endtask

  task automatic test_resets();
    logic [31:0] counters [8];
    logic [31:0] data;
    longint offered;
    longint during;
    longint accounted;
    bit error;
    bit aborted;
    real asserted;
    real released;
    int first_rise;

    set_stamp(300);
    set_line_delay(4, 0);
    set_window(4);

    // the sweep after power-up
    check_sweep_end();

    // lost samples with no window open. a burst at 48 UI offers six samples per pop, so every
    // entry carries a lost count of 4 to 6, and the slow samples after it carry the last count
    reg_write(REG_CMD, 1 << CMD_CLEAR);
    offered = offered_count;
    for (int i = 0; i < 150; i++) sampler.queue_interval(1, 48.0);
    for (int i = 0; i < 4; i++) sampler.queue_interval(1, 340.0);
    sampler.queue_interval(0, 340.0);
    wait (offered_count - offered >= 154);
    repeat (30) @(posedge clk_smp);
    read_counters(counters);
    offered = offered_count - offered;
    $display("resets: burst of %0d samples, %0d set aside, %0d lost", offered, counters[1], counters[3]);
    check(counters[0] == 0 && counters[2] == 0, "samples accepted or stale with no window open");
    check(longint'(counters[1]) + counters[3] == offered, "LOST and SET_ASIDE do not add up to the burst");
    check(longint'(counters[3]) >= 4 * (longint'(counters[1]) - 16), "the burst lost fewer than four samples per entry");

    // rst_smp_n alone, no window open
    sampler.set_interval_ui(340.0 + 1.0 / 16.0);
    reg_write(REG_CMD, 1 << CMD_CLEAR);
    offered = offered_count;
    sampler.set_stream(1);
    repeat (24) @(posedge clk_smp);
    #1.37;
    during = offered_count;
    rst_smp_n = 1'b0;
    #40.0;
    rst_smp_n = 1'b1;
    during = offered_count - during;
    repeat (24) @(posedge clk_smp);
    sampler.set_stream(0);
    repeat (30) @(posedge clk_smp);
    read_counters(counters);
    offered = offered_count - offered;
    accounted = longint'(counters[0]) + counters[1] + counters[2] + counters[3];
    $display("resets: %0d offered, %0d during rst_smp_n, %0d counted", offered, during, accounted);
    check(accounted <= offered - during, "samples offered during rst_smp_n were counted");
    check(accounted >= offered - during - 10, "samples missing well outside rst_smp_n");
    check(counters[3] == 0, "rst_smp_n counted lost samples");

    // rst_smp_n alone inside a window
    start_window();
    offer_tracked(4);
    repeat (10) @(posedge clk_smp);
    #0.9;
    rst_smp_n = 1'b0;
    sampler.set_stream(1);
    repeat (8) @(posedge clk_smp);
    sampler.set_stream(0);
    repeat (3) @(posedge clk_smp);
    #1.1;
    rst_smp_n = 1'b1;
    repeat (20) @(posedge clk_smp);
    offer_tracked(4);
    finish_window();
    check_counts();
    check_touched(8'h81, 1);

    // rst_fab_n alone inside a window
    model.clear_touched();
    start_window();
    fork
      offer_tracked(8);
      begin
        fork
          begin
            ahb_transfer(0, REG_SETTLE, '0, 3'b010, data, error, aborted);
            check(aborted, "read across rst_fab_n was not ended by the reset");
          end
          begin
            repeat (4) @(posedge clk_fab);
            #0.6;
            ahb_abandon = 1;
            rst_fab_n = 1'b0;
            repeat (3) @(posedge clk_fab);
            check(ahb_hreadyout === 1'b0, "hreadyout high during rst_fab_n");
            check(ahb_hresp === 1'b0, "hresp high during rst_fab_n");
            check(ahb_hrdata === '0, "hrdata not zero during rst_fab_n");
            #0.4;
            rst_fab_n = 1'b1;
          end
        join
        ahb_abandon = 0;
        expect_value(REG_WINDOW, 32'd3, "first access after rst_fab_n");
        expect_value(REG_STAMP, 32'd300, "second access after rst_fab_n");
      end
    join
    finish_window();
    check_counts();
    check_touched(8'h81, 1);

    // taps and trims for rst_sym_n to clear
    random_params(-512, 511, 8);
    store_load(STORE_PARAM, STORE_PARAM + PARAMS - 1);
    apply_stored("taps before rst_sym_n");

    // rst_sym_n alone, window half filled
    model.clear_touched();
    set_window(4);
    start_window();
    offer_tracked(4);
    sampler.set_stream(1);
    repeat (5) @(posedge clk_smp);
    #0.77;
    sym_reset_active = 1;
    rst_sym_n = 1'b0;
    asserted = $realtime;
    repeat (3) @(posedge clk_sym);
    check(tap_data === '0 && tap_load === 1'b0, "taps not cleared by the second clk_sym edge of rst_sym_n");
    repeat (16) @(posedge clk_sym);
    check(trim_data === {8{8'h80}}, "trims not at 0x80 in rst_sym_n");
    check(trim_clk === 1'b0 && trim_rise_time < asserted + 8.25 * half_period(), "trim_clk still running 16 cycles into rst_sym_n");
    #200.0;
    rst_sym_n = 1'b1;
    released = $realtime;
    trim_restart_armed = 1;
    expect_error(0, REG_CTRL, '0, 3'b010, "core access just after rst_sym_n");
    expect_value(REG_HSTAT, 32'h1, "HSTAT just after rst_sym_n");
    wait_core();
    expect_value(REG_WINDOW, 32'd1023, "WINDOW after rst_sym_n");
    first_rise = $rtoi((trim_restart_time - released) / (half_period() / 2.0) + 0.5);
    $display("resets: trim_clk restarted %0d symbol cycles after rst_sym_n was released", first_rise);
    check(first_rise >= 16 && first_rise <= 22, "trim_clk restart out of place after rst_sym_n");
    sampler.set_stream(0);
    wait_idle();
    sym_reset_active = 0;
    windows_done = 0;
    expected_trims = {8{8'h80}};
    expected_taps = '0;
    check_outputs("after rst_sym_n");

    // one sample per bank after rst_sym_n
    model_reset();
    set_stamp(300);
    set_line_delay(4, 0);
    set_window(1);
    start_window();
    offer_tracked(2);
    finish_window();
    check_counts();
    check_touched(8'hFF, 0);

    // new values loaded by APPLY after rst_sym_n
    random_params(-512, 511, 8);
    store_load(STORE_PARAM, STORE_PARAM + PARAMS - 1);
    apply_stored("APPLY after rst_sym_n");

    // rst_sym_n in the middle of an ACC_DATA read. ACC_DATA is then read until the core
    // answers, and the first OKAY must give the swept zero
    reg_write(REG_ACC_ADDR, 32'(acc_address(1, 0, 1, 0, 0)));
    fork
      expect_error(0, REG_ACC_DATA, '0, 3'b010, "ACC_DATA read across rst_sym_n");
      begin
        wait (ahb_hsel === 1'b1);
        repeat (7) @(posedge clk_fab);
        #0.3;
        sym_reset_active = 1;
        rst_sym_n = 1'b0;
      end
    join
    #60.0;
    rst_sym_n = 1'b1;
    model_reset();
    windows_done = 0;
    for (int polls = 0; ; polls++) begin
      check(polls < 2000, "ACC_DATA never answered after rst_sym_n");
      ahb_transfer(0, REG_ACC_DATA, '0, 3'b010, data, error, aborted);
      if (!error) break;
    end
    check(data === model.acc_data('0), $sformatf("first ACC_DATA after rst_sym_n reads 0x%08h", data));
    wait_idle();
    sym_reset_active = 0;
    check_counts();

    // rst_sym_n alone with the sampler running inside it. The FIFO's write side must hold
    // these samples back, so that nothing is counted or popped after release. The stream
    // stops well inside the reset to keep clear of the synchronizers' latency.
    reg_write(REG_CMD, 1 << CMD_CLEAR);
    sampler.set_interval_ps(3200.0);
    sym_reset_active = 1;
    rst_sym_n = 1'b0;
    #30.0;
    offered = offered_count;
    sampler.set_stream(1);
    #160.0;
    sampler.set_stream(0);
    offered = offered_count - offered;
    #60.0;
    rst_sym_n = 1'b1;
    wait_core();
    wait_idle();
    sym_reset_active = 0;
    model_reset();
    windows_done = 0;
    expected_trims = {8{8'h80}};
    expected_taps = '0;
    check_outputs("after rst_sym_n with samples offered");
    repeat (30) @(posedge clk_smp);
    read_counters(counters);
    $display("resets: %0d samples offered in rst_sym_n, %0d accepted, %0d set aside, %0d stale, %0d lost after it",
             offered, counters[0], counters[1], counters[2], counters[3]);
    check(offered >= 40, "too few samples offered in rst_sym_n");
    for (int i = 0; i < 4; i++) check(counters[i] == 0, "samples offered in rst_sym_n were counted after release");
    check_sweep_end();

    // first window after it, one sample per bank
    set_stamp(300);
    set_line_delay(4, 0);
    set_window(1);
    start_window();
    offer_tracked(2);
    finish_window();
    read_counters(counters);
    check(counters[0] == 2 && counters[6] == 2, $sformatf("first window after rst_sym_n: ACCEPTED %0d, KEPT %0d",
                                                          counters[0], counters[6]));
    check(counters[1] == 0 && counters[2] == 0 && counters[3] == 0,
          $sformatf("first window after rst_sym_n: SET_ASIDE %0d, STALE %0d, LOST %0d", counters[1], counters[2], counters[3]));
  endtask

  task automatic test_line_delay();
    longint correlation [32];
    longint peak;
    longint worst;
    int timing [4];

    // the line delay comes from the sampler's latency, not from a lag scan. 17.3 UI is
    // 138.4 eighths, and the 0.4 left over moves every bin alike
    sampler.set_latency(40, 17.3);
    sampler.set_phase(2, 1.0, 3.0);
    sampler.set_interval_ui(340.0 + 4.5 / 1024.0);
    set_stamp(300);
    set_line_delay(40, 138);
    set_window(512);
    set_min_count(1);
    start_window();
    offer_tracked(1024);
    finish_window();
    check_counts();
    check_lags(0, 4, 0);
    check_lags(29, 31, 0);
    check_results();

    // linear correlation per lag
    for (int lag = 0; lag < 32; lag++) begin
      correlation[lag] = 0;
      for (int target = 0; target < 2; target++) begin
        for (int bin = 0; bin < 32; bin++) begin
          correlation[lag] += longint'($signed(model.acc[target][lag >> 2][((lag & 3) << 5) | bin][31:0]));
        end
      end
    end
    peak = correlation[0];
    for (int lag = 1; lag < 32; lag++) begin
      if (correlation[lag] > peak || -correlation[lag] > peak) fail($sformatf("correlation at lag %0d beats lag 0", lag));
    end
    for (int p = 0; p < 4; p++) timing[p] = int'(model.errors[p]);
    $display("line_delay: lag 0 %0d, lag 1 %0d, timing errors %0d %0d %0d %0d", correlation[0], correlation[1],
             timing[0], timing[1], timing[2], timing[3]);
    worst = 0;
    for (int p = 0; p < 4; p++) begin
      if (p != 2 && (timing[p] > worst || -timing[p] > worst)) worst = (timing[p] < 0) ? -timing[p] : timing[p];
    end
    check(timing[2] > worst, "timing error of phase 2 is not the largest");
  endtask

  task automatic test_same_word();
    longint index;
    int eighth;
    int pairs;

    set_stamp(300);
    set_line_delay(4, 0);
    set_window(8);
    start_window();

    // bursts at 170 UI outrun the bank, so the window unit pops back to back and every other
    // sample of a burst meets the same words as the one four clk_half cycles before it
    for (int i = 0; i < 3; i++) sampler.queue_interval(1, 340.0 + 1.0 / 8.0);
    for (int i = 0; i < 6; i++) sampler.queue_interval(1, 170.0);
    for (int i = 0; i < 3; i++) sampler.queue_interval(1, 340.0 + 3.0 / 8.0);
    for (int i = 0; i < 4; i++) sampler.queue_interval(1, 170.0);
    wait_tracked(tracked_count + 16);
    finish_window();

    pairs = 0;
    for (int target = 0; target < 2; target++) begin
      for (int bin = 0; bin < 32; bin++) if (model.count[target][bin] > 1) pairs++;
    end
    check(pairs > 0, "no two samples of a bank on one word");
    check_counts();
    check_touched(8'hFF, 1);
  endtask

  task automatic test_bins();
    int filled;
    int offset;
    int large_bin;

    large_bin = 0;
    random_gains(8192);
    random_params(-1000, 1000, 100);
    store_load(STORE_GAIN, STORE_PARAM + PARAMS - 1);
    set_stamp(300);
    set_line_delay(4, 0);
    set_min_count(1);
    set_control(0, 1);
    set_settle(16);

    // exactly 340 UI
    set_window(64);
    start_window();
    offset = offset_in_eighth();
    sampler.queue_offset(0, offset);
    for (int i = 0; i < 128; i++) sampler.queue_interval(1, 340.0);
    wait_tracked(tracked_count + 128);
    finish_window();
    filled = 0;
    for (int bin = 0; bin < 32; bin++) if (model.count[0][bin] != 0 || model.count[1][bin] != 0) filled++;
    check(filled == 1, $sformatf("exactly 340 UI filled %0d bins", filled));
    for (int bin = 0; bin < 32; bin++) if (model.count[0][bin] != 0 || model.count[1][bin] != 0) large_bin = bin;
    check(model.flagged && !model.updated, "one-bin window not flagged");
    check_counts();
    check_results();
    check_store(STORE_PARAM, STORE_PARAM + PARAMS - 1, "parameters after a flagged window");
    check_outputs("after a flagged window");

    // 1 ppm
    start_window();
    sampler.set_interval_ui(340.0 * (1.0 + 1.0e-6));
    offer_tracked(128);
    finish_window();
    check(model.flagged, "1 ppm window of 128 samples not flagged");
    check_counts();
    check_results();

    // 20 ppm with skew and gain
    sampler.set_phase(1, 1.0, 1.5);
    sampler.set_phase(3, 1.06, 0.0);
    set_window(320);
    set_min_count(4);
    start_window();
    sampler.set_interval_ui(340.0 * (1.0 + 20.0e-6));
    offer_tracked(640);
    finish_window();
    check(!model.flagged && model.updated, "20 ppm window flagged");
    check_counts();
    check_results();
    check_store(STORE_PARAM, STORE_PARAM + PARAMS - 1, "parameters after an update");
    wait_loads(1, "update after the 20 ppm window");
    check_outputs("after the 20 ppm update");

    // 4,096 samples of the top level in one odd bin. The count is above 2,048, so the
    // partial remainders of the division reach bit 11 in the divider of the odd bins. From
    // an even bin the sampler moves by 20 ps, which is 17.0 eighths of a UI.
    symbols_constant = 1;
    set_window(2048);
    set_min_count(1);
    start_window();
    if (large_bin % 2 == 0) offset += 20;
    sampler.queue_offset(0, offset);
    for (int i = 0; i < 4096; i++) sampler.queue_interval(1, 340.0);
    wait_tracked(tracked_count + 4096);
    finish_window();
    symbols_constant = 0;
    filled = 0;
    large_bin = -1;
    for (int bin = 0; bin < 32; bin++) begin
      if (model.count[0][bin] == 0 && model.count[1][bin] == 0) continue;
      filled++;
      large_bin = bin;
    end
    check(filled == 1 && large_bin % 2 == 1, $sformatf("constant level at 340 UI filled %0d bins, the last %0d", filled, large_bin));
    $display("bins: bin %0d holds %0d samples, largest partial remainder %0d", large_bin,
             model.count[0][large_bin] + model.count[1][large_bin], largest_remainder(large_bin));
    check(model.flagged && !model.updated, "one-bin window of 4,096 samples not flagged");
    check_counts();
    check_results();
    check_outputs("after the one-bin window of 4,096 samples");
  endtask

  // largest partial remainder in the restoring division of a bin's sum by its count
  function automatic longint largest_remainder(int bin);
    longint sum;
    longint count;
    longint magnitude;
    longint remainder;
    longint largest;
    sum = longint'(signed'(model.acc[0][0][bin][31:0])) + longint'(signed'(model.acc[1][0][bin][31:0]));
    count = longint'(model.count[0][bin]) + longint'(model.count[1][bin]);
    magnitude = (sum < 0) ? -sum : sum;
    remainder = magnitude >> 16;
    largest = 0;
    for (int b = 15; b >= 0; b--) begin
      remainder = 2 * remainder + ((magnitude >> b) & 1);
      if (remainder >= count) remainder -= count;
      if (remainder > largest) largest = remainder;
    end
    return largest;
  endfunction

  task automatic test_host();
    logic [11:0] unmapped [10];
    logic [31:0] data;
    logic [63:0] word;
    bit error;
    bit aborted;
    int loads;
    real first_load;

    // reset values
    expect_value(REG_ID, ID_BASE + LANES, "ID");
    expect_value(REG_HSTAT, 32'h0, "HSTAT");
    expect_value(REG_CTRL, 32'h0, "CTRL reset");
    expect_value(REG_CMD, 32'h0, "CMD reset");
    expect_value(REG_STATUS, 32'h1 << STATUS_IDLE, "STATUS reset");
    expect_value(REG_WINDOW, 32'd1023, "WINDOW reset");
    expect_value(REG_LINE_DELAY, 32'h0, "LINE_DELAY reset");
    expect_value(REG_STAMP, 32'h0, "STAMP reset");
    expect_value(REG_MIN_COUNT, 32'h1, "MIN_COUNT reset");
    expect_value(REG_SETTLE, 32'd64, "SETTLE reset");
    expect_value(REG_WINDOW_TIMEOUT, 32'h0, "WINDOW_TIMEOUT reset");
    for (int i = 0; i < 8; i++) expect_value(REG_OCTANT0 + 12'(4 * i), 32'h0, "OCTANT reset");
    for (int i = 0; i < 8; i++) expect_value(REG_ACCEPTED + 12'(4 * i), 32'h0, "counter reset");
    expect_value(REG_ACC_ADDR, 32'h0, "ACC_ADDR reset");
    expect_value(REG_ACC_DATA, 32'h0, "ACC_DATA after the sweep");

    // read-write fields
    reg_write(REG_CTRL, 32'hFFFF_FFFE);
    expect_value(REG_CTRL, 32'h2, "CTRL fields");
    reg_write(REG_CTRL, 32'h0);
    reg_write(REG_WINDOW, 32'hFFFF_FFFF);
    expect_value(REG_WINDOW, 32'h7FFF, "WINDOW fields");
    reg_write(REG_WINDOW, 32'hAAAA_AAAA);
    expect_value(REG_WINDOW, 32'h2AAA, "WINDOW fields");
    reg_write(REG_LINE_DELAY, 32'hFFFF_FFFF);
    expect_value(REG_LINE_DELAY, 32'h023F_007F, "LINE_DELAY fields");
    reg_write(REG_LINE_DELAY, 32'h012C_0055);
    expect_value(REG_LINE_DELAY, 32'h012C_0055, "LINE_DELAY fields");
    reg_write(REG_STAMP, 32'hFFFF_FFFF);
    expect_value(REG_STAMP, 32'h3FF, "STAMP fields");
    reg_write(REG_STAMP, 32'hAAAA_AAAA);
    expect_value(REG_STAMP, 32'h2AA, "STAMP fields");
    reg_write(REG_MIN_COUNT, 32'hFFFF_FFFF);
    expect_value(REG_MIN_COUNT, 32'h1_FFFF, "MIN_COUNT fields");
    reg_write(REG_MIN_COUNT, 32'hAAAA_AAAA);
    expect_value(REG_MIN_COUNT, 32'h0_AAAA, "MIN_COUNT fields");
    reg_write(REG_SETTLE, 32'hFFFF_FFFF);
    expect_value(REG_SETTLE, 32'hFFFF, "SETTLE fields");
    reg_write(REG_SETTLE, 32'hAAAA_AAAA);
    expect_value(REG_SETTLE, 32'hAAAA, "SETTLE fields");
    reg_write(REG_WINDOW_TIMEOUT, 32'hFFFF_FFFF);
    expect_value(REG_WINDOW_TIMEOUT, 32'h000F_FFFF, "WINDOW_TIMEOUT fields");
    reg_write(REG_WINDOW_TIMEOUT, 32'hAAAA_AAAA);
    expect_value(REG_WINDOW_TIMEOUT, 32'h000A_AAAA, "WINDOW_TIMEOUT fields");
    reg_write(REG_WINDOW_TIMEOUT, 32'h5555_5555);
    expect_value(REG_WINDOW_TIMEOUT, 32'h0005_5555, "WINDOW_TIMEOUT fields");
    reg_write(REG_ACC_ADDR, 32'hFFFF_FFFF);
    expect_value(REG_ACC_ADDR, 32'h1FFF, "ACC_ADDR fields");
    reg_write(REG_ACC_ADDR, 32'hAAAA_AAAA);
    expect_value(REG_ACC_ADDR, 32'h0AAA, "ACC_ADDR fields");

    // read-only and write-only registers
    reg_write(REG_CMD, 32'h0);
    expect_value(REG_CMD, 32'h0, "CMD reads zero");
    reg_write(REG_ID, 32'hFFFF_FFFF);
    reg_write(REG_HSTAT, 32'hFFFF_FFFF);
    reg_write(REG_STATUS, 32'hFFFF_FFFF);
    for (int i = 0; i < 8; i++) reg_write(REG_OCTANT0 + 12'(4 * i), 32'hFFFF_FFFF);
    for (int i = 0; i < 8; i++) reg_write(REG_ACCEPTED + 12'(4 * i), 32'hFFFF_FFFF);
    for (int i = 0; i < 6; i++) reg_write(REG_TRIM_LO + 12'(4 * i), 32'hFFFF_FFFF);
    reg_write(REG_ACC_DATA, 32'hFFFF_FFFF);
    expect_value(REG_ID, ID_BASE + LANES, "ID after a write");
    expect_value(REG_HSTAT, 32'h0, "HSTAT after a write");
    expect_value(REG_STATUS, 32'h1 << STATUS_IDLE, "STATUS after a write");
    for (int i = 0; i < 8; i++) expect_value(REG_OCTANT0 + 12'(4 * i), 32'h0, "OCTANT after a write");
    for (int i = 0; i < 8; i++) expect_value(REG_ACCEPTED + 12'(4 * i), 32'h0, "counter after a write");
    check_outputs("after writes to read-only registers");

    // refused accesses
    reg_write(REG_ACC_ADDR, 32'h0);
    reg_write(REG_WINDOW, 32'd1023);
    reg_write(REG_STAMP, 32'h0);
    reg_write(REG_MIN_COUNT, 32'h1);
    reg_write(REG_SETTLE, 32'd64);
    reg_write(REG_LINE_DELAY, 32'h0);
    reg_write(REG_WINDOW_TIMEOUT, 32'h0);
    expect_error(1, REG_WINDOW, 32'h11, 3'b000, "byte write");
    expect_error(1, REG_WINDOW_TIMEOUT, 32'h11, 3'b000, "byte write");
    expect_error(1, REG_WINDOW_TIMEOUT + 12'd2, 32'h11, 3'b010, "misaligned write");
    expect_error(1, REG_WINDOW, 32'h11, 3'b001, "half-word write");
    expect_error(0, REG_ID, 32'h0, 3'b001, "half-word read");
    expect_error(1, REG_STORE, 32'h11, 3'b000, "byte store write");
    expect_error(1, REG_WINDOW + 12'd1, 32'h11, 3'b010, "misaligned write");
    expect_error(1, REG_STAMP + 12'd2, 32'h11, 3'b010, "misaligned write");
    expect_error(0, REG_ID + 12'd3, 32'h0, 3'b010, "misaligned read");
    unmapped = '{12'h008, 12'h00C, 12'h01C, 12'h034, 12'h03C, 12'h098, 12'h09C, 12'h0A8, 12'h400, 12'h7FC};
    foreach (unmapped[i]) begin
      expect_error(1, unmapped[i], 32'hFFFF_FFFF, 3'b010, "unmapped write");
      expect_error(0, unmapped[i], 32'h0, 3'b010, "unmapped read");
    end
    expect_value(REG_CTRL, 32'h0, "CTRL after refused writes");
    expect_value(REG_WINDOW, 32'd1023, "WINDOW after refused writes");
    expect_value(REG_LINE_DELAY, 32'h0, "LINE_DELAY after refused writes");
    expect_value(REG_STAMP, 32'h0, "STAMP after refused writes");
    expect_value(REG_MIN_COUNT, 32'h1, "MIN_COUNT after refused writes");
    expect_value(REG_SETTLE, 32'd64, "SETTLE after refused writes");
    expect_value(REG_WINDOW_TIMEOUT, 32'h0, "WINDOW_TIMEOUT after refused writes");
    expect_value(REG_ACC_ADDR, 32'h0, "ACC_ADDR after refused writes");

    // half-word store writes
    store_write(120, 64'h2222_2222_1111_1111);
    reg_write(REG_STORE + 12'(120 * 8), 32'h3333_3333);
    store_read(120, word);
    check(word == 64'h2222_2222_3333_3333, "store write of the low half changed the high half");
    reg_write(REG_STORE + 12'(120 * 8 + 4), 32'h4444_4444);
    store_read(120, word);
    check(word == 64'h4444_4444_3333_3333, "store write of the high half changed the low half");

    // short rst_fab_n pulse during a read
    reg_write(REG_SETTLE, 32'h0000_0123);
    reg_write(REG_MIN_COUNT, 32'h0000_0456);
    reg_write(REG_WINDOW_TIMEOUT, 32'h0001_2345);
    fork
      begin
        ahb_transfer(0, REG_SETTLE, '0, 3'b010, data, error, aborted);
        check(aborted, "read across the rst_fab_n pulse was not ended");
      end
      begin
        repeat (3) @(posedge clk_fab);
        #0.7;
        ahb_abandon = 1;
        rst_fab_n = 1'b0;
        #0.5;
        rst_fab_n = 1'b1;
      end
    join
    ahb_abandon = 0;
    fork
      begin
        repeat (6) begin
          @(posedge clk_fab);
          if (ahb_hreadyout === 1'b0) check(ahb_hrdata === '0, "hrdata set while the host recovers");
        end
      end
      expect_value(REG_MIN_COUNT, 32'h456, "first read after the rst_fab_n pulse");
    join
    expect_value(REG_SETTLE, 32'h123, "second read after the rst_fab_n pulse");
    expect_value(REG_WINDOW, 32'd1023, "third read after the rst_fab_n pulse");
    expect_value(REG_WINDOW_TIMEOUT, 32'h0001_2345, "WINDOW_TIMEOUT after the rst_fab_n pulse");

    // write across 1 us of rst_sym_n
    fork
      expect_error(1, REG_WINDOW, 32'h0000_0123, 3'b010, "write across rst_sym_n");
      begin
        wait (ahb_hsel === 1'b1);
        do @(posedge clk_fab); while (ahb_hreadyout !== 1'b1);
        #0.3;
        sym_reset_active = 1;
        rst_sym_n = 1'b0;
      end
    join
    expect_value(REG_HSTAT, 32'h1, "HSTAT in rst_sym_n");
    expect_error(0, REG_STATUS, '0, 3'b010, "core read in rst_sym_n");
    expect_error(1, REG_STORE, '0, 3'b010, "store write in rst_sym_n");
    #1000.0;
    rst_sym_n = 1'b1;
    wait_core();
    expect_value(REG_WINDOW, 32'd1023, "WINDOW after a write across rst_sym_n");
    expect_value(REG_WINDOW_TIMEOUT, 32'h0, "WINDOW_TIMEOUT after rst_sym_n");
    wait_idle();
    sym_reset_active = 0;
    windows_done = 0;
    model_reset();

    // accesses while running or busy
    zero_gains();
    random_params(-512, 511, 10);
    store_load(STORE_GAIN, STORE_PARAM + PARAMS - 1);
    store_write(121, 64'h0123_4567_89AB_CDEF);
    set_stamp(300);
    set_line_delay(4, 0);
    set_window(4);
    set_settle(1500);
    set_min_count(0);
    set_control(0, 1);
    start_window();
    expect_error(0, REG_ACC_DATA, '0, 3'b010, "ACC_DATA read while a window runs");
    reg_write(REG_CMD, 1 << CMD_START);
    loads = tap_loads;
    offer_tracked(8);
    wait (tap_loads == loads + 1);
    first_load = tap_load_time;
    read_status(data);
    check(data[STATUS_BUSY] == 1'b1, "solver not busy while it settles");
    expect_error(0, REG_STORE + 12'(8 * 121), '0, 3'b010, "store read while the solver is busy");
    expect_error(1, REG_STORE + 12'(8 * 121), 32'h5555_5555, 3'b010, "store write while the solver is busy");
    expect_error(0, REG_ACC_DATA, '0, 3'b010, "ACC_DATA read while the solver is busy");
    reg_write(REG_CMD, 1 << CMD_APPLY);
    finish_window();
    wait_loads(loads + 2, "APPLY while busy");
    $display("host: APPLY load %0.1f ns after the update load", tap_load_time - first_load);
    check(tap_load_time - first_load > 1500.0 * 2.0 * half_period(), "APPLY performed while the solver was busy");
    wait_idle();
    check(tap_loads == loads + 2, "START while running or APPLY gave extra loads");
    check_outputs("after APPLY");
    read_status(data);
    check(data[31:16] == 16'(windows_done), "START while running opened another window");
    expect_value(REG_STORE + 12'(8 * 121), 32'h89AB_CDEF, "store word after a refused write");
    check_counts();

    // CLEAR
    reg_write(REG_CMD, 1 << CMD_CLEAR);
    for (int i = 0; i < 8; i++) expect_value(REG_OCTANT0 + 12'(4 * i), 32'h0, "OCTANT after CLEAR");
    for (int i = 0; i < 8; i++) expect_value(REG_ACCEPTED + 12'(4 * i), 32'h0, "counter after CLEAR");

    // IDLE, ID and HSTAT on every edge as the core leaves reset, released early and late in
    // the clk_fab cycle
    for (int kind = STREAM_IDLE; kind <= STREAM_WRITES; kind++) begin
      core_release_stream(kind, 0.5);
      core_release_stream(kind, 1.5);
    end
  endtask

  task automatic test_taps();
    int loads;
    int changes;
    int trims;

    // in scan mode the bypass muxes pass clk_sym, so trim_clk must follow it on every edge.
    // the divided flops are clocked by clk_sym meanwhile, so every reset is applied after it
    watch_outputs = 0;
    scan_mode = 1'b1;
    repeat (4) @(posedge clk_sym);
    for (int edges = 0; edges < 64; edges++) begin
      @(clk_sym);
      #0.05;
      if (trim_clk !== clk_sym) fail($sformatf("trim_clk is %b with clk_sym %b in scan mode", trim_clk, clk_sym));
    end
    scan_mode = 1'b0;
    power_up();

    random_gains(24576);
    random_params(-512, 511, 300);
    store_load(STORE_GAIN, STORE_PARAM + PARAMS - 1);
    set_settle(16);
    set_min_count(0);
    set_control(0, 1);
    apply_stored("first APPLY");

    // solver update
    set_stamp(300);
    set_line_delay(4, 0);
    set_window(32);
    sampler.set_phase(0, 1.1, 0.0);
    sampler.set_phase(1, 1.0, 2.0);
    sampler.set_interval_ui(340.0 + 1.0 / 16.0);
    loads = tap_loads;
    changes = tap_changes;
    trims = trim_changes;
    start_window();
    offer_tracked(64);
    finish_window();
    check(model.updated, "no update in the taps run");
    wait_loads(loads + 1, "update");
    check(tap_loads == loads + 1 && tap_changes <= changes + 1, "update loaded the taps more than once");
    if (trim_changes > trims && tap_changes > changes) check(trim_change_time == tap_change_time, "trims and taps changed at different instants");
    check_store(STORE_PARAM, STORE_PARAM + PARAMS - 1, "parameters after the update");
    check_outputs("after the update");

    // APPLY flipping every bit
    for (int i = 0; i < PARAMS; i++) model.store[STORE_PARAM + i][15:0] = ~model.store[STORE_PARAM + i][15:0];
    for (int i = 0; i < PARAMS; i++) reg_write(REG_STORE + 12'(8 * (STORE_PARAM + i)), model.store[STORE_PARAM + i][31:0]);
    loads = tap_loads;
    changes = tap_changes;
    trims = trim_changes;
    apply_stored("APPLY of inverted values");
    check(tap_changes == changes + 1, $sformatf("taps changed on %0d edges", tap_changes - changes));
    check(trim_changes == trims + 1, $sformatf("trims changed %0d times", trim_changes - trims));
    check((tap_before ^ tap_data) == {120{1'b1}}, "not every tap bit changed on the load edge");
    check(trim_change_time == tap_change_time, "trims and taps changed at different instants");
    check_store(STORE_PARAM, STORE_PARAM + PARAMS - 1, "parameters after APPLY");
  endtask

  task automatic test_stamps();
    int changes [10];
    int offsets [16];
    logic [31:0] data;

    changes = '{0, 255, 256, 300, 511, 512, 700, 767, 768, 1023};

    // capture edges 1 and 2 ps either side of both stamp changes, and some between
    offsets = '{-2, 60, -1, 150, 1, 230, 2, 300, 337, 420, 338, 500, 340, 580, 341, 650};
    set_line_delay(4, 0);
    set_window(8);
    foreach (changes[c]) begin
      set_stamp(changes[c]);
      reg_write(REG_CMD, 1 << CMD_CLEAR);
      model.clear_statistics();
      model.clear_touched();
      start_window();
      sampler.queue_offset(0, offsets[0]);
      for (int i = 1; i < 16; i++) sampler.queue_offset(1, offsets[i]);
      sampler.queue_interval(1, 340.0);
      wait_tracked(tracked_count + 16);
      finish_window();
      for (int target = 0; target < 2; target++) begin
        for (int bin = 0; bin < 32; bin++) if (model.count[target][bin] != 0) check_acc(1, 0, target, 0, bin);
      end
      expect_value(REG_KEPT, 32'd16, "KEPT");
      check_touched(8'h01, 0);
      for (int i = 0; i < 8; i++) expect_value(REG_OCTANT0 + 12'(4 * i), 32'(model.octant[i]), $sformatf("OCTANT%0d at f0 %0d", i, changes[c]));
    end
  endtask

  task automatic test_solver();
    random_gains(49152);
    for (int i = 0; i < PARAMS; i++) begin
      case (i % 4)
        0: model.set_param(i, 100, -100, 100, 50);
        1: model.set_param(i, -100, -100, 100, 50);
        2: model.set_param(i, random_range(-20, 20), -2000, 2000, 3);
        default: model.set_param(i, random_range(-300, 300), -30000, 30000, 20000);
      endcase
    end
    store_load(STORE_GAIN, STORE_PARAM + PARAMS - 1);
    set_settle(16);
    set_min_count(1);
    set_control(0, 1);
    set_stamp(300);
    set_line_delay(4, 0);
    set_window(64);
    sampler.set_phase(0, 0.92, 0.0);
    sampler.set_phase(1, 1.0, 1.2);
    sampler.set_phase(2, 1.08, -0.8);
    sampler.set_phase(3, 1.0, 0.0);
    sampler.set_interval_ui(340.0 + 1.0 / 32.0);
    for (int pass = 0; pass < 2; pass++) begin
      int loads;
      loads = tap_loads;
      start_window();
      offer_tracked(128);
      finish_window();
      check(model.updated, $sformatf("window %0d made no update", pass));
      check_counts();
      check_results();
      check_store(STORE_PARAM, STORE_PARAM + PARAMS - 1, $sformatf("parameters after window %0d", pass));
      wait_loads(loads + 1, "update");
      check_outputs($sformatf("after window %0d", pass));
    end
    $display("solver: %0d step, %0d maximum and %0d minimum clamps", model.step_clamps, model.max_clamps, model.min_clamps);
    check(model.step_clamps > 0 && model.max_clamps > 0 && model.min_clamps > 0, "solver run did not reach every bound");
  endtask

  // the window closes on its last kept sample and banks_full follows 24 clk_half cycles later.
  // each STATUS read is timed by the clk_fab edge that starts it, and the core takes it up to a
  // clk_qtr period later, so the bound allows one clk_qtr period for each of the two reads and
  // one clk_half cycle for the registers behind the two bits
  task automatic test_sequence();
    real offset;
    real open_latest;
    real busy_earliest;
    real bound;

    set_stamp(300);
    set_line_delay(4, 0);
    set_window(1);
    set_control(0, 0);
    sampler.set_interval_ui(340.0 + 1.0 / 16.0);
    open_latest = -1.0e9;
    busy_earliest = 1.0e9;
    for (int k = 0; k < 16; k++) begin
      longint target;
      logic [31:0] seen [4];
      real started [4];
      start_window();
      target = tracked_count + 2;
      tracking = 1;
      sampler.offer(2);
      wait (tracked_count == target - 1);
      #(1.75 * real'(k));
      for (int i = 0; i < 4; i++) begin
        read_status(seen[i]);
        started[i] = bus_start_time;
      end
      wait_tracked(target);
      for (int i = 0; i < 4; i++) begin
        offset = started[i] - last_kept_time;
        if (verbose) $display("sequence: STATUS 0x%08h at %0.3f ns", seen[i], offset);
        if (seen[i][STATUS_OPEN] && offset > open_latest) open_latest = offset;
        if (seen[i][STATUS_BUSY] && offset < busy_earliest) busy_earliest = offset;
      end
      finish_window();
    end
    check_counts();
    bound = 18.0 * half_period();
    $display("sequence: window open until %0.3f ns, solver busy from %0.3f ns after the last kept sample", open_latest,
             busy_earliest);
    check(open_latest > -1.0e9, "window never seen open");
    check(busy_earliest < 1.0e9, "solver never seen busy");
    check(busy_earliest - open_latest >= bound, $sformatf("solver busy %0.3f ns after the window was still open, below %0.3f ns",
                                                         busy_earliest - open_latest, bound));
    check(turnaround_checks == 15, "TURNAROUND not checked after every window");
  endtask

  // windows closed by the time-out

  // The clocks repeat together after the least common multiple of the clk_sym and clk_fab
  // periods (678 ns at 678 ps), and so does a sampler at five clk_sym periods. A window
  // started at the same point of that frame therefore opens in the same clk_half cycle each
  // time. The point lies 100 ps after a clk_sym edge, away from every clock edge.
  longint frame_ps;
  longint frame_start_ps;

  task automatic wait_frame();
    longint period;
    longint frame;
    longint first;
    longint now;
    longint a;
    longint b;
    longint remainder;
    period = sampler.period_ps;
    a = period;
    b = 2000;
    while (b != 0) begin
      remainder = a % b;
      a = b;
      b = remainder;
    end
    frame = period * 2000 / a;
    first = $rtoi(sym_edge_first * 1000.0 + 0.5) + 100;
    now = sampler.now_ps();
    frame_ps = frame;
    frame_start_ps = now + frame - (now - first) % frame;
    #(real'(frame - (now - first) % frame) / 1000.0);
  endtask

  task automatic wait_frame_offset(longint offset, string what);
    longint now;
    now = sampler.now_ps();
    if (now > frame_start_ps + offset) fail($sformatf("%s: %0d ps past its point of the frame", what, now - frame_start_ps - offset));
    #(real'(frame_start_ps + offset - now) / 1000.0);
  endtask

  // clk_half cycles in a frame
  function automatic longint frame_cycles();
    return frame_ps / (2 * sampler.period_ps);
  endfunction

  // one sample per bank, the bank 1 sample 24 sampler periods after the bank 0 sample. the
  // model closes the window before that sample when it predicts a time-out
  task automatic phased_window(bit times_out);
    wait_frame();
    start_window();
    offer_tracked(1);
    repeat (24) @(posedge clk_smp);
    if (times_out) model.time_out();
    offer_tracked(1);
  endtask

  // a window closed by the time-out has no solver pass, so the window count, the flagged and
  // updated bits, the results and the outputs keep their values
  task automatic finish_timed_out();
    logic [31:0] status;
    logic [31:0] count;
    int polls;
    polls = 0;
    forever begin
      reg_read(REG_TIMEOUTS, count);
      read_status(status);
      check(longint'(count) <= model.timeouts, $sformatf("TIMEOUTS %0d, model %0d", count, model.timeouts));
      check(status[31:16] == 16'(windows_done), $sformatf("window filled where the model times it out (STATUS 0x%08h)", status));
      if (longint'(count) == model.timeouts && status[STATUS_IDLE] && !status[STATUS_OPEN] && !status[STATUS_SWEEPING]) break;
      polls++;
      if (polls > 20000) fail($sformatf("window never timed out (STATUS 0x%08h, TIMEOUTS %0d)", status, count));
    end
    check(status[STATUS_TIMED_OUT] == model.timed_out, $sformatf("STATUS 0x%08h after a time-out", status));
    check(status[STATUS_FLAGGED] == model.flagged && status[STATUS_UPDATED] == model.updated,
          $sformatf("STATUS 0x%08h: a time-out changed flagged or updated", status));
    if (kept_in_window) check_turnaround();
  endtask

  // TIMEOUTS must reach target before the limit (ns), so that a window that never times out
  // fails at once
  task automatic wait_time_out(longint target, real limit, string what);
    logic [31:0] data;
    real now;
    forever begin
      reg_read(REG_TIMEOUTS, data);
      if (longint'(data) == target) break;
      now = $realtime;
      if (now > limit) fail($sformatf("%s: no time-out by %0.3f ns (TIMEOUTS %0d)", what, limit, data));
    end
  endtask

  task automatic check_statistics(string what);
    logic [31:0] counters [8];
    read_counters(counters);
    if (verbose) begin
      $display("timeout: %s: accepted %0d set aside %0d open %0d kept %0d timeouts %0d", what, counters[0], counters[1],
               counters[4], counters[6], counters[7]);
    end
    check(longint'(counters[0]) == model.accepted, $sformatf("%s: ACCEPTED %0d, model %0d", what, counters[0], model.accepted));
    check(longint'(counters[1]) == model.set_aside, $sformatf("%s: SET_ASIDE %0d, model %0d", what, counters[1], model.set_aside));
    check(counters[2] == 0 && counters[3] == 0, $sformatf("%s: STALE %0d, LOST %0d", what, counters[2], counters[3]));
    check(longint'(counters[4]) == model.open_cycles, $sformatf("%s: OPEN_CYCLES %0d, model %0d", what, counters[4], model.open_cycles));
    check(longint'(counters[6]) == model.kept, $sformatf("%s: KEPT %0d, model %0d", what, counters[6], model.kept));
    check(longint'(counters[7]) == model.timeouts, $sformatf("%s: TIMEOUTS %0d, model %0d", what, counters[7], model.timeouts));
  endtask

  // counts of both banks in every bin that held a sample in either bank before the last
  // sweep, or holds one now
  logic [31:0] swept_bins;

  function automatic void note_bins();
    swept_bins = '0;
    for (int bin = 0; bin < 32; bin++) swept_bins[bin] = model.count[0][bin] != 0 || model.count[1][bin] != 0;
  endfunction

  task automatic check_sample_bins();
    for (int bin = 0; bin < 32; bin++) begin
      if (swept_bins[bin] || model.count[0][bin] != 0 || model.count[1][bin] != 0) begin
        check_acc(1, 0, 0, 0, bin);
        check_acc(1, 0, 1, 0, bin);
      end
    end
  endtask

  // a filled window with an update
  task automatic check_update(int loads, string what);
    check(model.updated, $sformatf("%s: no update", what));
    check_results();
    wait_loads(loads + 1, what);
    check_outputs(what);
  endtask

  // after a time-out, the results and outputs of the last update stand
  task automatic check_kept(int loads, string what);
    check_results();
    check(tap_loads == loads, $sformatf("%s: the taps were loaded", what));
    check_outputs(what);
  endtask

  // two samples at a fixed point of the frame, the bank 1 sample four sampler periods after the
  // bank 0 sample
  localparam longint RESTART_OFFSET_PS = 700000;
  localparam int RESTART_MARGIN = 80;

  task automatic restart_samples();
    wait_frame_offset(RESTART_OFFSET_PS, "samples of a window under RUN");
    offer_tracked(1);
    repeat (4) @(posedge clk_smp);
    offer_tracked(1);
  endtask

  // a T written into an open window at a fixed point of the frame
  localparam longint WRITE_OFFSET_PS = 600000;

  task automatic test_timeout();
    logic [31:0] status;
    logic [31:0] data;
    longint fill_cycle;
    longint seen_cycle;
    int loads;

    random_gains(16384);
    random_params(-400, 400, 12);
    store_load(STORE_GAIN, STORE_PARAM + PARAMS - 1);
    set_settle(16);
    set_min_count(0);
    set_control(0, 1);
    set_stamp(300);
    set_line_delay(4, 0);
    set_window(1);
    reg_write(REG_CMD, 1 << CMD_CLEAR);
    model.clear_statistics();
    swept_bins = '0;
    // the sampler stays locked to clk_sym for the whole run, because locking it again can
    // move it by a clk_sym period within the frame
    sampler.set_interval_ps(5.0 * sampler.symbol_period());
    sampler.queue_offset(0, 200);

    // time-out off: the open cycle in which the bank 1 sample arrives
    loads = tap_loads;
    phased_window(0);
    finish_window();
    check_sample_bins();
    check_update(loads, "window with the time-out off");
    reg_read(REG_OPEN_CYCLES, data);
    fill_cycle = longint'(data);
    model.filled(fill_cycle);
    $display("timeout: the bank 1 sample reaches the window unit in open cycle %0d", fill_cycle);
    check(fill_cycle > 2, "bank 1 sample too early to place a time-out before it");

    // the same window with T at that cycle fills, and one cycle less times it out
    for (int miss = 0; miss < 2; miss++) begin
      set_window_timeout(int'(fill_cycle) - miss);
      loads = tap_loads;
      if (model.times_out(fill_cycle)) begin
        phased_window(1);
        finish_timed_out();
        check_sample_bins();
        check_touched(8'h01, 0);
        check_kept(loads, "after a time-out one cycle before the last sample");
      end else begin
        phased_window(0);
        finish_window();
        check_sample_bins();
        check_update(loads, "W-th sample in cycle T");
        model.filled(fill_cycle);
      end
      check_statistics($sformatf("T = %0d", model.window_timeout));
    end
    check(model.timeouts == 1, "the limit hit exactly or missed by one cycle was not predicted as such");

    // T = 1, with no sample
    set_window_timeout(1);
    note_bins();
    reg_write(REG_CMD, 1 << CMD_START);
    model.open_window();
    kept_in_window = 0;
    model.time_out();
    finish_timed_out();
    check_sample_bins();
    check_statistics("T = 1");

    // the sampler stops mid-window, on an odd count
    set_window(16);
    set_window_timeout(600);
    loads = tap_loads;
    model.clear_touched();
    start_window();
    offer_tracked(11);
    model.time_out();
    finish_timed_out();
    check_counts();
    check_touched(8'h01, 0);
    check_kept(loads, "after a stopped sampler");
    check_statistics("stopped sampler");

    // a window after it starts with bank 0 and fills, and the sticky bit stays
    set_window(4);
    loads = tap_loads;
    model.clear_touched();
    note_bins();
    start_window();
    offer_tracked(8);
    finish_window();
    check_sample_bins();
    check_touched(8'h80, 0);
    check_update(loads, "window after a time-out");
    reg_read(REG_OPEN_CYCLES, data);
    model.open_cycles = longint'(data);

    // CLEAR
    reg_write(REG_CMD, 1 << CMD_CLEAR);
    model.clear_statistics();
    read_status(status);
    check(!status[STATUS_TIMED_OUT], "STATUS timed out after CLEAR");
    check_statistics("after CLEAR");

    // each upper bit of T alone above half the fill cycle, so that the timed window fills
    // only if that bit takes part in the limit
    set_window(1);
    set_control(0, 0);
    for (int bit_index = 12; bit_index < 20; bit_index++) begin
      set_window_timeout((1 << bit_index) + int'(fill_cycle / 2));
      phased_window(model.times_out(fill_cycle));
      finish_window();
      model.filled(fill_cycle);
    end
    check_sample_bins();
    check_statistics("upper bits of T");

    // T = 2^19, which the open cycle count reaches only through every one of its bits. Symbols
    // are held and the sampler is quiet while the window waits, to keep the run short
    set_window_timeout(1 << 19);
    hold_symbols = 1;
    start_window();
    #(real'((1 << 19) - 1000) * half_period());
    reg_read(REG_TIMEOUTS, data);
    read_status(status);
    check(status[STATUS_OPEN] && longint'(data) == model.timeouts,
          $sformatf("T = 2^19: the window closed more than 1000 cycles early (STATUS 0x%08h, TIMEOUTS %0d)", status, data));
    model.time_out();
    wait_time_out(model.timeouts, open_seen_time + real'((1 << 19) + 1000) * half_period(), "T = 2^19");
    hold_symbols = 0;
    finish_timed_out();
    check_statistics("T = 2^19");

    reg_write(REG_CMD, 1 << CMD_CLEAR);
    model.clear_statistics();

    // with T = 0 an empty window stays open longer than any T of this run so far. T written
    // while it is open applies from then on
    set_window_timeout(0);
    start_window();
    #2000.0;
    read_status(status);
    check(status[STATUS_OPEN] && !status[STATUS_TIMED_OUT], $sformatf("empty window with T = 0 closed (STATUS 0x%08h)", status));
    set_window_timeout(5000);
    model.time_out();
    finish_timed_out();
    check_statistics("T written in an open window");

    // T written below the count that an open window has reached. The ports fix the first cycle
    // that uses the value only within the write, so T = 1 measures it. T at that count must give
    // the same close, and T = 1 written one frame later must close the window one frame later
    set_window(16);
    loads = tap_loads;
    seen_cycle = 0;
    check(frame_ps % (2 * sampler.period_ps) == 0, "the frame is not a whole number of clk_half cycles");
    for (int trial = 0; trial < 3; trial++) begin
      int frames;
      int limit;
      real written_start;
      real written_end;
      frames = (trial == 2) ? 1 : 0;
      limit = (trial == 1) ? int'(seen_cycle) : 1;
      set_window_timeout(0);
      model.clear_touched();
      note_bins();
      wait_frame();
      start_window();
      offer_tracked(3);
      wait_frame_offset(WRITE_OFFSET_PS + frames * frame_ps, "T written into an open window");
      set_window_timeout(limit);
      written_start = bus_start_time;
      written_end = $realtime;
      wait_time_out(model.timeouts + 1, written_end + 200.0, $sformatf("T = %0d written below the count", limit));
      if (trial == 0) begin
        longint low;
        longint high;
        reg_read(REG_OPEN_CYCLES, data);
        seen_cycle = longint'(data) - model.open_cycles;
        // the window opened no sooner than the 128 sweep cycles after the START write began,
        // and the value is used from the cycle after the write
        low = longint'($floor((written_start - open_seen_time) / half_period()));
        high = longint'($ceil((written_end - start_time) / half_period())) - 128 + 2;
        $display("timeout: T = 1 written into an open window is used from open cycle %0d (bounds %0d to %0d)",
                 seen_cycle, low, high);
        check(seen_cycle >= low && seen_cycle <= high,
              $sformatf("T = 1 used from open cycle %0d, outside %0d to %0d", seen_cycle, low, high));
        model.time_out_written(seen_cycle);
      end else begin
        model.time_out_written(seen_cycle + frames * frame_cycles());
      end
      finish_timed_out();
      check_sample_bins();
      check_touched(8'h01, 0);
      check_kept(loads, "T written below the count");
      check_statistics($sformatf("T = %0d written %0d frames after the first", limit, frames));
    end

    // stopped sampler under RUN, with an APPLY load in flight at the time-out
    random_params(-512, 511, 12);
    store_load(STORE_PARAM, STORE_PARAM + PARAMS - 1);
    set_settle(500);
    set_window(16);
    set_window_timeout(400);
    loads = tap_loads;
    set_control(1, 1);
    wait_status(1 << STATUS_OPEN, 1 << STATUS_OPEN, "window open under RUN");
    model.open_window();
    kept_in_window = 0;
    reg_write(REG_CMD, 1 << CMD_APPLY);
    offer_tracked(9);
    model.time_out();
    for (int polls = 0; ; polls++) begin
      check(polls < 20000, "window under RUN never timed out");
      reg_read(REG_TIMEOUTS, data);
      if (longint'(data) == model.timeouts) break;
    end
    read_status(status);
    check(status[STATUS_BUSY], $sformatf("the time-out waited for the APPLY load to settle (STATUS 0x%08h)", status));
    check(status[31:16] == 16'(windows_done), "a timed-out window under RUN was counted");
    check_turnaround();

    // the next window opens under RUN and times out after RUN is cleared
    wait_status(1 << STATUS_OPEN, 1 << STATUS_OPEN, "window open after a time-out under RUN");
    note_bins();
    model.open_window();
    kept_in_window = 0;
    set_control(0, 1);
    model.time_out();
    finish_timed_out();
    wait_loads(loads + 1, "APPLY in flight at a time-out");
    expected_trims = model.trims();
    expected_taps = model.taps();
    check_outputs("APPLY in flight at a time-out");
    check(tap_loads == loads + 1, "more than one load after APPLY");
    check_statistics("stopped sampler under RUN");
    check_sample_bins();

    // a window that keeps samples measures TURNAROUND from the last window that kept one
    set_settle(16);
    wait_idle();
    set_window(2);
    loads = tap_loads;
    start_window();
    offer_tracked(4);
    finish_window();
    check_sample_bins();
    check_update(loads, "window after an empty time-out");

    // Under RUN the next window opens a fixed number of cycles after a time-out. A window under
    // RUN with the time-out off gives the open cycle of two samples at a point of the frame. With
    // T set, the same samples must fall in the window after the time-out, and OPEN_CYCLES moves
    // with every cycle by which that window opens late or early
    set_control(0, 0);
    set_window(1);
    set_window_timeout(0);
    reg_write(REG_CMD, 1 << CMD_CLEAR);
    model.clear_statistics();
    loads = tap_loads;
    note_bins();
    wait_frame();
    set_control(1, 0);
    wait_status(1 << STATUS_OPEN, 1 << STATUS_OPEN, "window open under RUN");
    model.open_window();
    kept_in_window = 0;
    set_control(0, 0);
    restart_samples();
    finish_window();
    check_sample_bins();
    reg_read(REG_OPEN_CYCLES, data);
    fill_cycle = longint'(data);
    model.filled(fill_cycle);
    $display("timeout: under RUN the bank 1 sample reaches the window unit in open cycle %0d", fill_cycle);
    check(fill_cycle > RESTART_CYCLES + 2 * RESTART_MARGIN, "bank 1 sample too early for a window before it");

    set_window_timeout(int'(fill_cycle) - RESTART_CYCLES - RESTART_MARGIN);
    note_bins();
    wait_frame();
    set_control(1, 0);
    wait_status(1 << STATUS_OPEN, 1 << STATUS_OPEN, "window open under RUN");
    model.open_window();
    kept_in_window = 0;
    model.time_out();
    wait_status(1 << STATUS_SWEEPING, 1 << STATUS_SWEEPING, "sweep after a time-out under RUN");
    set_control(0, 0);
    model.open_window();
    restart_samples();
    model.filled(model.restarted_cycle(fill_cycle));
    finish_window();
    check_sample_bins();
    check_statistics("window after a time-out under RUN");
    check_kept(loads, "window after a time-out under RUN");

    // rst_sym_n clears the sticky bit, TIMEOUTS and WINDOW_TIMEOUT
    read_status(status);
    check(status[STATUS_TIMED_OUT], "STATUS timed out is not sticky");
    sym_reset_active = 1;
    rst_sym_n = 1'b0;
    #100.0;
    rst_sym_n = 1'b1;
    wait_core();
    expect_value(REG_WINDOW_TIMEOUT, 32'h0, "WINDOW_TIMEOUT after rst_sym_n");
    expect_value(REG_TIMEOUTS, 32'h0, "TIMEOUTS after rst_sym_n");
    wait_idle();
    sym_reset_active = 0;
    expect_value(REG_STATUS, 32'h1 << STATUS_IDLE, "STATUS after rst_sym_n");
    windows_done = 0;
    model_reset();
    expected_trims = {8{8'h80}};
    expected_taps = '0;
    check_outputs("after rst_sym_n");
  endtask

  // ahb_hreadyout and ahb_hresp must read low at every clk_fab edge from the third after
  // rst_fab_n falls to the sixth after it rises: the synchronized reset takes one edge and
  // the port registers one more
  bit fabric_watch;
  int fab_fall_edges;
  int fab_rise_edges;

  always @(negedge rst_fab_n) begin
    fab_fall_edges = 0;
    fab_rise_edges = -1;
  end

  always @(posedge rst_fab_n) fab_rise_edges = 0;

  always @(posedge clk_fab) begin
    fab_fall_edges++;
    if (fab_rise_edges >= 0) fab_rise_edges++;
    if (fabric_watch && fab_fall_edges >= 3 && fab_rise_edges <= 6) begin
      if (ahb_hreadyout !== 1'b0 || ahb_hresp !== 1'b0 || ahb_hrdata !== '0) begin
        fail($sformatf("hreadyout %b hresp %b hrdata 0x%08h at clk_fab edge %0d after rst_fab_n fell",
                       ahb_hreadyout, ahb_hresp, ahb_hrdata, fab_fall_edges));
      end
    end
  end

  // Outside the handling of rst_fab_n, the data phase of an IDLE or BUSY transfer to the
  // block, and of a word access of ID or HSTAT, must end on the next edge with OKAY. The
  // handling lasts from the fall of rst_fab_n to the first edge, from the seventh after the
  // release on, that finds ahb_hreadyout or ahb_hresp high, and it covers a data phase that
  // the fall cuts.
  bit          zero_wait_due;
  bit          zero_wait_write;
  logic [1:0]  zero_wait_trans;
  logic [11:0] zero_wait_address;
  int          zero_wait_resets;
  bit          fab_handling;
  int          fab_resets;
  int          fab_release_edges;

  always @(negedge rst_fab_n) begin
    fab_handling = 1;
    fab_resets++;
    fab_release_edges = -1;
  end

  always @(posedge rst_fab_n) fab_release_edges = 0;

  always @(posedge clk_fab) begin
    if (rst_fab_n === 1'b1 && fab_release_edges >= 0) fab_release_edges++;
    if (zero_wait_due && zero_wait_resets == fab_resets && (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)) begin
      fail($sformatf("%s answered with hreadyout %b and hresp %b, not a zero-wait OKAY",
                     zero_wait_trans[1] == 1'b0 ? (zero_wait_trans[0] ? "BUSY transfer" : "IDLE transfer")
                     : $sformatf("%s of %s", zero_wait_write ? "write" : "read", zero_wait_address == REG_ID ? "ID" : "HSTAT"),
                     ahb_hreadyout, ahb_hresp));
    end
    zero_wait_due = 0;
    if (fab_handling && fab_release_edges > 6 && (ahb_hreadyout === 1'b1 || ahb_hresp === 1'b1)) fab_handling = 0;
    if (!fab_handling && fabric_hready === 1'b1 && ahb_hsel === 1'b1) begin
      zero_wait_due = ahb_htrans[1] === 1'b0 || (ahb_hsize === 3'b010 && (ahb_haddr === REG_ID || ahb_haddr === REG_HSTAT));
      zero_wait_write = ahb_hwrite;
      zero_wait_trans = ahb_htrans;
      zero_wait_address = ahb_haddr;
      zero_wait_resets = fab_resets;
    end
  end

  // transfers of one fabric trial, in the order in which they are presented
  typedef struct {
    int          owner;
    bit          idle;
    bit          write;
    logic [11:0] address;
    logic [31:0] wdata;
    bit          done;
    bit          error;
    bit          error_first;
    int          waits;
    logic [31:0] rdata;
  } fabric_transfer_t;

  // driven 0.1 ns after the edge, so that no process at the edge can see the new values
  task automatic fabric_present(fabric_transfer_t transfer);
    ahb_hsel = transfer.owner == OWNER_TQM;
    other_hsel = transfer.owner == OWNER_OTHER;
    ahb_htrans = transfer.idle ? 2'b00 : 2'b10;
    ahb_haddr = transfer.address;
    ahb_hwrite = transfer.write;
    ahb_hsize = 3'b010;
  endtask

  // a pipelined master: each transfer is presented until its address phase completes, and
  // the next one is presented in its data phase
  task automatic fabric_run(ref fabric_transfer_t transfers [$], input int lead, output string miss);
    int presented;
    int active;
    int cycles;
    miss = "";
    presented = 0;
    active = -1;
    repeat (lead) @(posedge clk_fab);
    #0.1;
    fabric_present(transfers[0]);
    for (cycles = 0; cycles < 400; cycles++) begin
      bit ready;
      logic response;
      logic [31:0] rdata;
      @(posedge clk_fab);
      ready = fabric_hready === 1'b1;
      response = ahb_hresp;
      rdata = ahb_hrdata;
      #0.1;
      if (!ready) begin
        if (active >= 0 && transfers[active].owner == OWNER_TQM && response === 1'b1) transfers[active].error_first = 1;
        if (active >= 0) transfers[active].waits++;
        continue;
      end
      if (active >= 0) begin
        transfers[active].done = 1;
        if (transfers[active].owner == OWNER_TQM) begin
          transfers[active].error = response === 1'b1;
          transfers[active].rdata = rdata;
        end
      end
      active = presented < transfers.size() ? presented : -1;
      if (active >= 0) begin
        presented++;
        ahb_hwdata = transfers[active].write ? transfers[active].wdata : 32'h0;
      end
      if (presented < transfers.size()) begin
        fabric_present(transfers[presented]);
      end else begin
        ahb_idle();
      end
      if (active < 0) break;
    end
    ahb_idle();
    foreach (transfers[i]) begin
      if (!transfers[i].done) begin
        miss = $sformatf("transfer %0d to 0x%03h never completed", i, transfers[i].address);
        return;
      end
      if (transfers[i].error && !transfers[i].error_first) begin
        miss = $sformatf("ERROR for transfer %0d without its first cycle", i);
        return;
      end
      if (transfers[i].error && transfers[i].rdata !== '0) begin
        miss = $sformatf("read data not zero with ERROR for transfer %0d", i);
        return;
      end
    end
  endtask

  // One transfer under test, behind an older access that is in its data phase (none, a
  // second slave with two wait states, an ID read or a core read of this block), with an
  // edge of a rst_fab_n pulse in the cycle in which it is presented or in the next one.
  // Every transfer must end with OKAY and its effect, or with ERROR. A write whose data
  // phase the reset cut may have reached the core, so ERROR allows the old or new value.
  localparam int OLDER_NONE = 0;
  localparam int OLDER_OTHER = 1;
  localparam int OLDER_ID = 2;
  localparam int OLDER_CORE = 3;

  localparam logic [31:0] FABRIC_WINDOW = 32'h155;
  localparam logic [31:0] FABRIC_MIN_COUNT = 32'h1_2345;

  int fabric_trials;
  int fabric_errors;
  int fabric_misses;
  int fabric_written;
  logic [31:0] fabric_settle;

  task automatic fabric_trial(bit release_edge, real width, real offset, int older, bit write);
    fabric_transfer_t transfers [$];
    fabric_transfer_t transfer;
    string miss;
    string what;
    logic [31:0] data;
    logic [31:0] value;
    real start;
    real reference;
    real fall;
    int lead;
    int under_test;

    fabric_trials++;
    value = 32'h1000 + 32'(fabric_trials);
    what = $sformatf("%s edge %0.2f ns into the cycle, %0.1f ns pulse, older %s, %s", release_edge ? "release" : "assertion",
                     offset, width, older == OLDER_NONE ? "none" : older == OLDER_OTHER ? "other slave" :
                     older == OLDER_ID ? "ID read" : "core read", write ? "SETTLE write" : "WINDOW read");

    // the older access, then the transfer under test
    transfer = '{owner: OWNER_TQM, idle: 0, write: 0, address: REG_ID, wdata: '0, done: 0, error: 0, error_first: 0, waits: 0,
                 rdata: '0};
    case (older)
      OLDER_OTHER: begin
        transfer.owner = OWNER_OTHER;
        transfers.push_back(transfer);
      end
      OLDER_ID: transfers.push_back(transfer);
      OLDER_CORE: begin
        transfer.address = REG_MIN_COUNT;
        transfers.push_back(transfer);
      end
      default: begin
      end
    endcase
    under_test = transfers.size();
    transfer.owner = OWNER_TQM;
    transfer.write = write;
    transfer.address = write ? REG_SETTLE : REG_WINDOW;
    transfer.wdata = value;
    transfers.push_back(transfer);

    // the cycle of the pulse edge ends on the edge where the transfer under test would
    // complete its address phase with no reset
    lead = 8;
    @(posedge clk_fab);
    start = $realtime;
    reference = start + 2.0 * real'(lead);
    if (older == OLDER_OTHER) reference += 6.0;
    if (older == OLDER_ID || older == OLDER_CORE) reference += 2.0;
    fall = reference - 2.0 + offset - (release_edge ? width : 0.0);
    fork
      begin
        #(fall - $realtime);
        rst_fab_n = 1'b0;
        #(width);
        rst_fab_n = 1'b1;
      end
    join_none
    fabric_multi = 1;
    other_wait_states = 2;
    fabric_run(transfers, lead - 1, miss);
    wait (rst_fab_n === 1'b1);
    repeat (2) @(posedge clk_fab);
    wait (data_owner == OWNER_NONE);
    fabric_multi = 0;

    // outcome
    if (miss == "") begin
      if (older == OLDER_ID && !transfers[0].error && transfers[0].rdata !== ID_BASE + LANES) begin
        miss = $sformatf("older ID read OKAY with 0x%08h", transfers[0].rdata);
      end else if (older == OLDER_CORE && !transfers[0].error && transfers[0].rdata !== FABRIC_MIN_COUNT) begin
        miss = $sformatf("older MIN_COUNT read OKAY with 0x%08h", transfers[0].rdata);
      end
    end
    if (miss == "") begin
      if (write) begin
        reg_read(REG_SETTLE, data);
        if (!transfers[under_test].error && data !== value) begin
          miss = $sformatf("SETTLE write answered OKAY, but SETTLE reads 0x%08h", data);
        end else if (transfers[under_test].error && data !== fabric_settle && data !== value) begin
          miss = $sformatf("SETTLE write answered ERROR, and SETTLE reads 0x%08h", data);
        end
        if (transfers[under_test].error && data === value) fabric_written++;
        fabric_settle = data;
      end else if (!transfers[under_test].error && transfers[under_test].rdata !== FABRIC_WINDOW) begin
        miss = $sformatf("WINDOW read OKAY with 0x%08h", transfers[under_test].rdata);
      end
    end
    if (miss == "" && !release_edge && width <= 6.0 && offset < 2.0 && transfers[under_test].error) begin
      miss = "answered ERROR, though a pulse of up to 6 ns in its address cycle must not refuse it";
    end
    foreach (transfers[i]) if (transfers[i].error) fabric_errors++;
    if (verbose || miss != "") begin
      $display("fabric_reset: %s: %s%s", what, miss == "" ? "passed" : "MISS ", miss);
    end
    if (miss != "") fabric_misses++;
  endtask

  // A transfer whose address phase ends in the first or the second cycle of the closing
  // ERROR after a rst_fab_n of ten clk_fab cycles, with ahb_hready from the default slave or
  // from a second slave whose wait states held the address phase until then. No data phase of
  // this block is open, so the ERROR closes nothing, and the transfer must be performed once
  // with its own response: ID and HSTAT as a zero-wait OKAY, WINDOW read and written, and one
  // load of the stored trims and taps for APPLY.
  localparam int CLOSING_WINDOW_READ = 0;
  localparam int CLOSING_WINDOW_WRITE = 1;
  localparam int CLOSING_APPLY = 2;
  localparam int CLOSING_ID = 3;
  localparam int CLOSING_HSTAT = 4;

  int          closing_trials;
  int          closing_misses;
  logic [31:0] closing_window;

  task automatic closing_trial(bit held, int cycle, int kind);
    fabric_transfer_t transfers [$];
    fabric_transfer_t transfer;
    string names [5] = '{"WINDOW read", "WINDOW write", "APPLY", "ID read", "HSTAT read"};
    string what;
    string miss;
    logic [31:0] data;
    logic [31:0] window;
    bit found;
    int loads;
    int edges;

    closing_trials++;
    what = $sformatf("%s, %s cycle of the ERROR, %s", held ? "held by a second slave" : "default slave",
                     cycle == 0 ? "first" : "second", names[kind]);
    window = 32'(closing_trials * 37 + 100);
    transfer = '{owner: OWNER_OTHER, idle: 0, write: 0, address: REG_ID, wdata: '0, done: 0, error: 0, error_first: 0,
                 waits: 0, rdata: '0};
    if (held) transfers.push_back(transfer);
    transfer.owner = OWNER_TQM;
    transfer.write = kind == CLOSING_WINDOW_WRITE || kind == CLOSING_APPLY;
    case (kind)
      CLOSING_ID: transfer.address = REG_ID;
      CLOSING_HSTAT: transfer.address = REG_HSTAT;
      CLOSING_APPLY: transfer.address = REG_CMD;
      default: transfer.address = REG_WINDOW;
    endcase
    transfer.wdata = kind == CLOSING_APPLY ? 32'(1 << CMD_APPLY) : window;
    transfers.push_back(transfer);
    loads = tap_loads;
    miss = "";

    // rst_fab_n with nothing in flight. The second slave holds its data phase, and with it
    // the address phase behind it, until the chosen cycle of the ERROR
    fabric_multi = 1;
    other_wait_states = 1000;
    @(posedge clk_fab);
    #0.5;
    rst_fab_n = 1'b0;
    repeat (10) @(posedge clk_fab);
    #0.5;
    rst_fab_n = 1'b1;
    fork
      begin
        if (held) fabric_run(transfers, 1, miss);
      end
      begin
        edges = 0;
        found = 0;
        while (!found && edges < 100) begin
          @(posedge clk_fab);
          #0.05;
          edges++;
          found = ahb_hresp === 1'b1 && ahb_hreadyout === 1'b0;
        end
        if (cycle == 1) begin
          @(posedge clk_fab);
          #0.05;
        end
        if (held) other_waits = 0;
        else fabric_run(transfers, 0, miss);
      end
    join
    @(posedge clk_fab);
    wait (data_owner == OWNER_NONE);
    fabric_multi = 0;

    // outcome
    transfer = transfers[transfers.size() - 1];
    if (!found) miss = "no closing ERROR after rst_fab_n";
    if (miss == "" && transfer.error) miss = "answered ERROR";
    if (miss == "") begin
      case (kind)
        CLOSING_ID, CLOSING_HSTAT: begin
          if (transfer.waits != 0) miss = $sformatf("answered after %0d wait states", transfer.waits);
          else if (transfer.rdata !== (kind == CLOSING_ID ? ID_BASE + LANES : 32'h0)) miss = $sformatf("reads 0x%08h", transfer.rdata);
        end
        CLOSING_WINDOW_READ: begin
          if (transfer.rdata !== closing_window) miss = $sformatf("reads 0x%08h, WINDOW holds 0x%08h", transfer.rdata, closing_window);
        end
        CLOSING_WINDOW_WRITE: begin
          reg_read(REG_WINDOW, data);
          if (data !== window) miss = $sformatf("answered OKAY, but WINDOW reads 0x%08h", data);
        end
        CLOSING_APPLY: begin
          for (int polls = 0; polls < 1000 && tap_loads == loads; polls++) @(posedge clk_sym);
          wait_status(1 << STATUS_BUSY, 0, "solver idle");
          repeat (100) @(posedge clk_sym);
          if (tap_loads != loads + 1) miss = $sformatf("answered OKAY, and the taps loaded %0d times", tap_loads - loads);
          else check_outputs(what);
        end
        default: begin
        end
      endcase
    end
    if (kind == CLOSING_WINDOW_WRITE) reg_read(REG_WINDOW, closing_window);
    if (verbose || miss != "") $display("fabric_reset: %s: %s%s", what, miss == "" ? "passed" : "MISS ", miss);
    if (miss != "") closing_misses++;
  endtask

  task automatic test_fabric_reset();
    real widths [3] = '{0.5, 6.0, 16.0};
    set_window(int'(FABRIC_WINDOW) + 1);
    set_min_count(int'(FABRIC_MIN_COUNT));
    reg_write(REG_SETTLE, 32'h1000);
    fabric_settle = 32'h1000;
    fabric_trials = 0;
    fabric_errors = 0;
    fabric_misses = 0;
    fabric_written = 0;
    fabric_watch = 1;

    // assertion edges with the shortest pulse, the longest one after which a transfer is
    // still performed and a longer one, then release edges, 0.1 ns apart across two clk_fab
    // periods
    for (int older = OLDER_NONE; older <= OLDER_CORE; older++) begin
      for (int write = 0; write < 2; write++) begin
        for (int step = 0; step < 40; step++) begin
          real offset;
          offset = 0.05 + 0.1 * real'(step);
          foreach (widths[i]) fabric_trial(0, widths[i], offset, older, write);
          fabric_trial(1, widths[1], offset, older, write);
        end
      end
    end
    fabric_watch = 0;
    $display("fabric_reset: %0d trials, %0d ERROR responses, %0d writes answered ERROR that took effect, %0d misses",
             fabric_trials, fabric_errors, fabric_written, fabric_misses);
    check(fabric_misses == 0, $sformatf("%0d of %0d trials lost or altered a transfer around rst_fab_n", fabric_misses,
                                        fabric_trials));

    // transfers taken in the closing ERROR
    reg_write(REG_SETTLE, 32'd16);
    random_params(-512, 511, 8);
    store_load(STORE_PARAM, STORE_PARAM + PARAMS - 1);
    expected_trims = model.trims();
    expected_taps = model.taps();
    closing_window = FABRIC_WINDOW;
    closing_trials = 0;
    closing_misses = 0;
    for (int held = 0; held < 2; held++) begin
      for (int cycle = 0; cycle < 2; cycle++) begin
        for (int kind = CLOSING_WINDOW_READ; kind <= CLOSING_HSTAT; kind++) closing_trial(held, cycle, kind);
      end
    end
    $display("fabric_reset: %0d transfers in the closing ERROR, %0d misses", closing_trials, closing_misses);
    check(closing_misses == 0, $sformatf("%0d of %0d transfers in the closing ERROR were not performed once with their own response",
                                         closing_misses, closing_trials));
  endtask

  // IDLE transfers, or back-to-back ID or HSTAT accesses, on every clk_fab edge from ten
  // edges before the release of a rst_sym_n of 200 clk_fab cycles until 50 edges after it,
  // well past the edge from which HSTAT reads zero. The data phases are held to a zero-wait
  // OKAY by the monitor and again here, and HSTAT must read 1 up to one edge and 0 from it on.
  task automatic core_release_stream(int kind, real offset);
    fabric_transfer_t transfers [$];
    fabric_transfer_t transfer;
    string names [4] = '{"IDLE transfers", "ID reads", "HSTAT reads", "ID and HSTAT writes"};
    string what;
    string miss;
    logic [31:0] data;
    int cleared;

    what = $sformatf("%s across the release of rst_sym_n, %0.1f ns into the clk_fab cycle", names[kind], offset);
    transfer = '{owner: OWNER_TQM, idle: kind == STREAM_IDLE, write: kind == STREAM_WRITES, address: REG_HSTAT,
                 wdata: 32'hFFFF_FFFF, done: 0, error: 0, error_first: 0, waits: 0, rdata: '0};
    for (int i = 0; i < 60; i++) begin
      transfer.address = (kind == STREAM_ID || (kind == STREAM_WRITES && i % 2 == 0)) ? REG_ID : REG_HSTAT;
      transfers.push_back(transfer);
    end

    sym_reset_active = 1;
    @(posedge clk_fab);
    #(offset);
    rst_sym_n = 1'b0;
    repeat (190) @(posedge clk_fab);
    fork
      fabric_run(transfers, 0, miss);
      begin
        repeat (10) @(posedge clk_fab);
        #(offset);
        rst_sym_n = 1'b1;
      end
    join
    if (miss != "") fail($sformatf("%s: %s", what, miss));

    // responses, and the edge from which HSTAT reads zero
    cleared = -1;
    foreach (transfers[i]) begin
      if (transfers[i].error || transfers[i].waits != 0) begin
        fail($sformatf("%s: transfer %0d answered %s after %0d wait states", what, i, transfers[i].error ? "ERROR" : "OKAY",
                       transfers[i].waits));
      end
      if (kind == STREAM_ID && transfers[i].rdata !== ID_BASE + LANES) begin
        fail($sformatf("%s: transfer %0d reads 0x%08h", what, i, transfers[i].rdata));
      end
      if (kind == STREAM_HSTAT) begin
        if (transfers[i].rdata !== 32'h0 && transfers[i].rdata !== 32'h1) begin
          fail($sformatf("%s: HSTAT reads 0x%08h", what, transfers[i].rdata));
        end
        if (transfers[i].rdata === 32'h0 && cleared < 0) cleared = i;
        if (transfers[i].rdata === 32'h1 && cleared >= 0) fail($sformatf("%s: HSTAT set again on transfer %0d", what, i));
      end
    end
    if (kind == STREAM_HSTAT) begin
      check(cleared >= 0, $sformatf("%s: HSTAT never read zero", what));
      check(cleared > 10, $sformatf("%s: HSTAT read zero before the release", what));
      $display("host: HSTAT reads zero from the read taken on clk_fab edge %0d after rst_sym_n rose", cleared - 9);
    end
    reg_read(REG_HSTAT, data);
    check(data == 32'h0, $sformatf("%s: HSTAT still set after the transfers", what));

    wait_idle();
    sym_reset_active = 0;
    windows_done = 0;
    model_reset();
    expected_trims = {8{8'h80}};
    expected_taps = '0;
  endtask

  // main
  real watchdog_ns;

  initial begin
    sym_period_ns = 0.6776;
    void'($value$plusargs("period_ns=%f", sym_period_ns));
    if (!$value$plusargs("test=%s", test)) test = "workload";
    verbose = $test$plusargs("verbose");
    model = new(LANES);
    symbol_state = 64'h9E37_79B9_7F4A_7C15;
    data_state = 64'hD1B5_4A32_D192_ED03;
    symbols_constant = 0;
    sym_cycle = 0;
    hold_symbols = 0;
    sym_data = random_symbols();
    model.record_cycle(0, sym_data);
    tracking = 0;
    offered_count = 0;
    tracked_count = 0;
    watch_outputs = 0;
    sym_reset_active = 0;
    tap_loads = 0;
    tap_changes = 0;
    trim_changes = 0;
    tap_load_time = 0.0;
    tap_change_time = 0.0;
    trim_change_time = 0.0;
    trim_rise_time = 0.0;
    trim_restart_time = 0.0;
    trim_restart_armed = 0;
    trim_rises = 0;
    sym_edge_previous = 0.0;
    sym_edge_first = 0.0;
    sym_edge_time = 0.0;
    kept_in_window = 0;
    first_kept_time = 0.0;
    last_kept_time = 0.0;
    previous_kept = 0;
    previous_kept_time = 0.0;
    turnaround_checks = 0;
    bus_start_time = 0.0;
    start_time = 0.0;
    open_seen_time = 0.0;
    frame_ps = 0;
    frame_start_ps = 0;
    trim_change_pending = 0;
    tap_seen = '0;
    tap_load_seen = 1'b0;
    tap_before = '0;
    ahb_abandon = 0;
    bus_busy = 0;
    ahb_hwdata = '0;
    fabric_multi = 0;
    data_owner = OWNER_NONE;
    other_waits = 0;
    other_wait_states = 0;
    fabric_watch = 0;
    fab_fall_edges = 1000;
    fab_rise_edges = 1000;
    zero_wait_due = 0;
    zero_wait_write = 0;
    zero_wait_trans = 2'b00;
    zero_wait_address = '0;
    zero_wait_resets = 0;
    fab_handling = 1;
    fab_resets = 0;
    fab_release_edges = -1;
    sym_reset_low = 0;
    sym_reset_edges = 0;
    sym_release_edges = RELEASE_CORE_EDGES;
    reset_trim_rises = 0;
    power_up_reset = 1;
    long_power_up = test == "host";
    swept_bins = '0;
    ahb_idle();
    scan_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    windows_done = 0;

    case (test)
      "workload": watchdog_ns = 60000.0;
      "stamps": watchdog_ns = 120000.0;
      "fabric_reset": watchdog_ns = 200000.0;
      "timeout": watchdog_ns = 900000.0;
      default: watchdog_ns = 80000.0;
    endcase
    fork
      begin
        #(watchdog_ns);
        fail($sformatf("watchdog: %s still running", test));
      end
    join_none

    power_up();
    case (test)
      "workload": test_workload();
      "resets": test_resets();
      "line_delay": test_line_delay();
      "same_word": test_same_word();
      "bins": test_bins();
      "host": test_host();
      "taps": test_taps();
      "stamps": test_stamps();
      "solver": test_solver();
      "sequence": test_sequence();
      "timeout": test_timeout();
      "fabric_reset": test_fabric_reset();
      default: fail($sformatf("unknown test %s", test));
    endcase
    $display("BENCH PASS");
    $finish;
  end

endmodule

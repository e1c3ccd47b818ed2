module reset_state;

  timeunit 1ns;
  timeprecision 1ps;

  import tqm_model::*;

  localparam real SYM_PERIOD = 0.6776;
  localparam int HOST_RESETS = 16;
  localparam int SOLVER_RESETS = 8;

  logic clk_sym = 1'b0;
  logic clk_smp = 1'b0;
  logic clk_fab = 1'b0;
  logic rst_sym_n = 1'b0;
  logic rst_smp_n = 1'b0;
  logic rst_fab_n = 1'b0;

  logic [143:0] sym_data = '0;
  logic smp_valid = 1'b0;
  logic [11:0] smp_data = '0;
  logic [9:0] smp_time = '0;
  logic ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = '0;
  logic ahb_hwrite = 1'b0;
  logic [31:0] ahb_hwdata = '0;

  logic [119:0] tap_data;
  logic tap_load;
  logic trim_clk;
  logic [63:0] trim_data;
  logic ahb_hreadyout;
  logic [31:0] ahb_hrdata;
  logic ahb_hresp;
  logic [15:0] scan_out;

  initial begin
    #0.1;
    forever #(SYM_PERIOD / 2) clk_sym = !clk_sym;
  end

  initial begin
    #0.37;
    forever #1.0 clk_fab = !clk_fab;
  end

  always #1.6 clk_smp = !clk_smp;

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
    .ahb_hsize     (3'd2),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hreadyout),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .scan_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (16'd0),
    .scan_out      (scan_out)
  );

  // symbols, and samples while any are wanted
  int samples_wanted = 0;

  always @(posedge clk_sym) begin
    sym_data <= {$urandom, $urandom, $urandom, $urandom, $urandom};
  end

  always @(posedge clk_smp) begin
    #0.2;
    smp_valid = samples_wanted > 0;
    smp_data = 12'($urandom);
    smp_time = 10'($urandom);
    if (samples_wanted > 0) samples_wanted--;
  end

  // host
  task automatic transfer(input logic write, input logic [11:0] address, input logic [31:0] data,
                          output logic [31:0] rdata, output bit error);
    @(posedge clk_fab);
    #0.3;
    ahb_hsel = 1'b1;
    ahb_haddr = address;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    do @(posedge clk_fab); while (ahb_hreadyout !== 1'b1);
    #0.3;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = data;
    do @(posedge clk_fab); while (ahb_hreadyout !== 1'b1);
    rdata = ahb_hrdata;
    error = ahb_hresp === 1'b1;
  endtask

  task automatic write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    bit error;
    transfer(1'b1, address, data, unused, error);
    if (error) fail($sformatf("write of 0x%03h answered ERROR", address));
  endtask

  task automatic poll(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] value,
                      input string what);
    logic [31:0] data;
    bit error;
    for (int polls = 0; ; polls++) begin
      if (polls == 5000) fail($sformatf("%s never came", what));
      transfer(1'b0, address, '0, data, error);
      if (!error && (data & mask) == value) break;
    end
  endtask

  // a window of one sample per bank, read by the solver once it fills
  task automatic configure();
    poll(REG_HSTAT, 32'h1, 32'h0, "core out of reset");
    write(REG_WINDOW, 32'd0);
    write(REG_STAMP, 32'd300);
    write(REG_LINE_DELAY, 32'd4);
    poll(REG_STATUS, 32'hF, 32'h8, "banks idle");
  endtask

  // resets and what each found
  string reader = "";
  string reset_cause = "power-up";
  int resets = 0;
  int host_resets = 0;
  int solver_resets = 0;
  int host_caught = 0;
  int solver_caught = 0;
  int caught_on_qtr_edge = 0;
  int caught_between_qtr_edges = 0;
  int failures = 0;

  task automatic fail(string reason);
    $display("RESET STATE FAIL %s (at %0.3f ns)", reason, $realtime);
    $finish;
  endtask

  task automatic release_reset();
    #40.0;
    rst_sym_n = 1'b1;
    configure();
  endtask

  task automatic host_read_reset(int offset);
    logic [31:0] data;
    bit error;
    write(REG_ACC_ADDR, 32'(acc_address(0, offset % 2, offset % 2, (offset / 2) % 8, offset)));
    fork
      transfer(1'b0, REG_ACC_DATA, '0, data, error);
      begin
        wait (dut.u_banks.request_valid === 1'b1);
        #(offset * SYM_PERIOD + 0.1);
        reader = "host";
        reset_cause = $sformatf("host read, %0d clk_sym periods after the bank request", offset);
        host_resets++;
        rst_sym_n = 1'b0;
      end
    join
    release_reset();
  endtask

  task automatic solver_pass_reset(int offset);
    write(REG_CMD, 32'(1 << CMD_START));
    poll(REG_STATUS, 32'(1 << STATUS_OPEN), 32'(1 << STATUS_OPEN), "window open");
    samples_wanted = 4;
    wait (dut.u_banks.banks_full === 1'b1);
    wait (dut.u_banks.request_valid === 1'b1);
    #(offset * SYM_PERIOD + 0.1);
    reader = "solver";
    reset_cause = $sformatf("solver pass, %0d clk_sym periods after its first bank request", offset);
    solver_resets++;
    rst_sym_n = 1'b0;
    release_reset();
  endtask

  // The flags are judged after every clk_half edge that found rst_half
  // asserted. The first such edge of each reset is logged with the read
  // reply stages that it found, because only a reply at the last stage makes
  // a lost reset of acc_rd_valid show.
  bit reset_edge = 0;
  bit reset_before = 0;

  always @(posedge dut.clk_half) begin
    reset_edge = dut.rst_half === 1'b1;
    if (reset_edge && !reset_before) begin
      logic [4:0] stages;
      bit qtr_edge;
      resets++;
      stages = {dut.u_banks.request_valid, dut.u_banks.reply_valid};
      qtr_edge = dut.u_clock_reset.sym_phase == 2'd2;
      $display("reset %0d, %s: first clk_half edge at %0.3f ns, %s, rst_qtr %b, request and reply stages %b%s",
               resets, reset_cause, $realtime, qtr_edge ? "also a clk_qtr edge" : "between clk_qtr edges", dut.rst_qtr,
               stages, stages[3] === 1'b1 ? ", reply at the last stage" : "");
      if (stages[3] === 1'b1) begin
        if (reader == "host") host_caught++;
        if (reader == "solver") solver_caught++;
        if (qtr_edge) caught_on_qtr_edge++;
        else caught_between_qtr_edges++;
      end
    end
    reset_before = reset_edge;
  end

  function automatic void judge(string flag, logic value);
    if (value === 1'b0) return;
    failures++;
    if (failures <= 20) begin
      $display("RESET STATE FAIL %s %b after the clk_half edge before %0.3f ns, in reset %0d (%s)", flag, value,
               $realtime, resets, reset_cause);
    end
  endfunction

  always @(negedge dut.clk_half) begin
    if (reset_edge) begin
      judge("acc_rd_valid", dut.u_banks.acc_rd_valid);
      judge("window_filled", dut.u_window.window_filled);
    end
  end

  initial begin
    #30.3 rst_fab_n = 1'b1;
    #2.3 rst_smp_n = 1'b1;
    #3.1 rst_sym_n = 1'b1;
    configure();

    for (int offset = 0; offset < HOST_RESETS; offset++) host_read_reset(offset);
    for (int offset = 0; offset < SOLVER_RESETS; offset++) solver_pass_reset(40 + offset);
    repeat (4) @(posedge clk_sym);

    $display("RESET STATE host reads: %0d resets, %0d with a reply at the last stage on their first clk_half edge",
             host_resets, host_caught);
    $display("RESET STATE solver passes: %0d resets, %0d with a reply at the last stage on their first clk_half edge",
             solver_resets, solver_caught);
    $display("RESET STATE with a reply at the last stage: %0d on a clk_qtr edge, %0d between clk_qtr edges",
             caught_on_qtr_edge, caught_between_qtr_edges);
    if (failures != 0) begin
      $display("RESET STATE FAIL %0d clk_half edges in reset left a flag set", failures);
    end else if (host_caught == 0 || solver_caught == 0 || caught_on_qtr_edge == 0 || caught_between_qtr_edges == 0) begin
      $display("RESET STATE FAIL the resets did not meet a reply at the last stage for both readers and both clk_qtr phases");
    end else begin
      $display("RESET STATE PASS acc_rd_valid and window_filled 0 on every clk_half edge of %0d resets", resets);
    end
    $finish;
  end

  initial begin
    #200000.0;
    fail("watchdog");
  end

endmodule

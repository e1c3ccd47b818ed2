`timescale 1ns/1ps

module four_state_tb;

  localparam real SYM_PERIOD = 0.6776;
  localparam real SMP_PERIOD = 3.2;
  localparam real FAB_PERIOD = 2.0;

  // Outputs must be known this long after the power-up reset is released,
  // and stay known from then on, through each later reset alone. At power-up
  // the divider's hold waits for the trims, which are unknown here, so the
  // count stays unknown until the hold after the release settles it. The
  // divided domains then see no known reset edge until the divider restarts
  // 16 clk_sym cycles after the release, and the host waits for their
  // handshake.
  localparam real BOUND = 64 * SYM_PERIOD;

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

  always #(SYM_PERIOD / 2) clk_sym = !clk_sym;
  always #(SMP_PERIOD / 2) clk_smp = !clk_smp;
  always #(FAB_PERIOD / 2) clk_fab = !clk_fab;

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

  // traffic
  always @(posedge clk_sym) begin
    sym_data <= {$urandom, $urandom, $urandom, $urandom, $urandom};
  end

  always @(posedge clk_smp) begin
    #0.5;
    smp_valid <= 1'b1;
    smp_data <= 12'($urandom);
    smp_time <= 10'($urandom);
  end

  // Only registers with reset values are read, because the store and the
  // accumulators start unknown by design.
  task automatic transfer(input logic write, input logic [11:0] address, input logic [31:0] data);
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
  endtask

  logic [11:0] readable[10] = '{12'h000, 12'h004, 12'h010, 12'h018, 12'h020, 12'h024,
                                12'h060, 12'h064, 12'h070, 12'h080};

  initial begin
    wait (rst_fab_n && rst_sym_n);
    #300;
    transfer(1'b1, 12'h020, 32'd3);
    transfer(1'b1, 12'h010, 32'd1);
    forever begin
      transfer(1'b0, readable[$urandom_range(9)], 32'd0);
    end
  end

  // checks
  realtime known = 1.0e9;
  int failures = 0;
  realtime last_report = 0.0;

  function automatic void report(input string name, input realtime since);
    failures++;
    if (failures <= 10 || $realtime - last_report > 20.0) begin
      last_report = $realtime;
      $error("FOUR STATE FAIL %s unknown at %0.3f ns, %0.3f ns after its domain last entered reset", name, $realtime, since);
    end
  endfunction

  realtime sym_asserted = 0.0;
  realtime fab_asserted = 0.0;

  initial begin
    forever begin
      #0.05;
      if ($realtime >= known) begin
        if ($isunknown(tap_data)) report("tap_data", $realtime - sym_asserted);
        if ($isunknown(tap_load)) report("tap_load", $realtime - sym_asserted);
        if ($isunknown(trim_clk)) report("trim_clk", $realtime - sym_asserted);
        if ($isunknown(trim_data)) report("trim_data", $realtime - sym_asserted);
        if ($isunknown(ahb_hreadyout)) report("ahb_hreadyout", $realtime - fab_asserted);
        if ($isunknown(ahb_hresp)) report("ahb_hresp", $realtime - fab_asserted);
        if ($isunknown(ahb_hrdata)) report("ahb_hrdata", $realtime - fab_asserted);
      end
    end
  end

  // each reset alone in mid-traffic, after the power-up reset of all three
  initial begin
    #30.3 rst_fab_n = 1'b1;
    #10.0 rst_smp_n = 1'b1;
    #10.0 rst_sym_n = 1'b1;
    known = $realtime + BOUND;

    #1000.0 rst_sym_n = 1'b0;
    sym_asserted = $realtime;
    #200.0 rst_sym_n = 1'b1;
    #500.0 rst_smp_n = 1'b0;
    #50.0 rst_smp_n = 1'b1;
    #400.0 rst_fab_n = 1'b0;
    fab_asserted = $realtime;
    #0.5 rst_fab_n = 1'b1;
    #600.0 rst_fab_n = 1'b0;
    fab_asserted = $realtime;
    #40.0 rst_fab_n = 1'b1;
    #500.0;

    if (failures == 0) begin
      $display("FOUR STATE PASS every control output known from %0.1f ns after the power-up release and through each reset", BOUND);
    end else begin
      $display("FOUR STATE FAIL %0d unknown samples", failures);
    end
    $finish;
  end

  initial begin
    #10000;
    $error("FOUR STATE FAIL watchdog at %0.1f ns", $realtime);
    $finish;
  end

endmodule

`timescale 1ns/1ps

module reset_phase_tb;

  localparam real SYM_PERIOD = 0.6776;
  localparam real SMP_PERIOD = 3.2;
  localparam real FAB_PERIOD = 2.0;
  localparam int PULSES = 16;

  // Expected clk_sym edge counts from the end of the request, the edge on which
  // the synchronized rst_sym falls: the sequencer releases the divided resets
  // 40 edges after the request on an edge into count 2, and each local reset
  // flop follows on the next edge of its own clock. In zero-delay simulation a
  // divided clock rises a delta after clk_sym, so that flop takes the release
  // on the same edge, one divided period earlier than the layout does.
`ifdef LAYOUT_DELAYS
  localparam int HALF_EDGES = 44;
  localparam int QTR_EDGES = 48;
`else
  localparam int HALF_EDGES = 42;
  localparam int QTR_EDGES = 44;
`endif
  localparam int PHASE_EDGE = 61;
  localparam logic [1:0] PHASE_AT_EDGE = 2'd3;
  // With delays the two divided clocks leave their muxes apart, so a clk_qtr
  // rise must meet a clk_half rise within a quarter symbol period.
  localparam real ALIGN_WINDOW = SYM_PERIOD / 4;

  logic clk_sym = 1'b0;
  logic clk_smp = 1'b0;
  logic clk_fab = 1'b0;
  logic rst_sym_n = 1'b0;
  logic rst_smp_n = 1'b0;
  logic rst_fab_n = 1'b0;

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
    .sym_data      (144'd0),
    .tap_data      (tap_data),
    .tap_load      (tap_load),
    .clk_smp       (clk_smp),
    .rst_smp_n     (rst_smp_n),
    .smp_valid     (1'b0),
    .smp_data      (12'd0),
    .smp_time      (10'd0),
    .trim_clk      (trim_clk),
    .trim_data     (trim_data),
    .clk_fab       (clk_fab),
    .rst_fab_n     (rst_fab_n),
    .ahb_hsel      (1'b0),
    .ahb_haddr     (12'd0),
    .ahb_htrans    (2'd0),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'd2),
    .ahb_hwdata    (32'd0),
    .ahb_hready    (1'b1),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .scan_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (16'd0),
    .scan_out      (scan_out)
  );

  // generated clocks, the synchronized request and the local divided resets,
  // by their netlist names
  wire clk_half;
  wire clk_qtr;
  wire rst_sym;
  wire rst_half;
  wire rst_qtr;
`ifdef RTL
  assign clk_half = dut.clk_half;
  assign clk_qtr = dut.clk_qtr;
  assign rst_sym = dut.rst_sym;
  assign rst_half = dut.rst_half;
  assign rst_qtr = dut.rst_qtr;
`elsif FLAT_NETLIST
  assign clk_half = dut.\u_clock_reset/u_half_mux.u_mux .Y;
  assign clk_qtr = dut.\u_clock_reset/u_qtr_mux.u_mux .Y;
  assign rst_sym = dut.\u_clock_reset/u_sym_reset.release_n$_DFF_P_ .QN;
  assign rst_half = !dut.\u_clock_reset/half_reset_local$_DFF_P_ .QN;
  assign rst_qtr = !dut.\u_clock_reset/qtr_reset_local$_DFF_P_ .QN;
`else
  assign clk_half = dut.u_clock_reset.\u_half_mux.u_mux .Y;
  assign clk_qtr = dut.u_clock_reset.\u_qtr_mux.u_mux .Y;
  assign rst_sym = dut.u_clock_reset.\u_sym_reset.release_n$_DFF_P_ .QN;
  assign rst_half = !dut.u_clock_reset.half_reset_local$_DFF_P_.QN;
  assign rst_qtr = !dut.u_clock_reset.qtr_reset_local$_DFF_P_.QN;
`endif

  int sym_edges = 0;
  realtime half_rise = -1.0;
  bit checking = 0;
  int failures = 0;

  always @(posedge clk_sym) begin
    sym_edges = sym_edges + 1;
  end

  always @(posedge clk_half) begin
    half_rise = $realtime;
  end

  // DR-7: every clk_qtr rising edge meets a clk_half rising edge
  always @(posedge clk_qtr) begin
    realtime qtr_rise;
    qtr_rise = $realtime;
    #(ALIGN_WINDOW);
    if (checking && (half_rise < qtr_rise - ALIGN_WINDOW || half_rise > qtr_rise + ALIGN_WINDOW)) begin
      failures++;
      $error("RESET PHASE FAIL clk_qtr rose at %0.4f ns without clk_half", qtr_rise);
    end
  end

  always @(negedge clk_sym) begin
    if (checking && ($isunknown(clk_half) || $isunknown(clk_qtr))) begin
      failures++;
      $error("RESET PHASE FAIL divided clock unknown at %0.4f ns", $realtime);
    end
  end

  task automatic wait_clear();
    @(posedge clk_sym);
    #($urandom_range(640, 40) * 0.001);
  endtask

  // edges from the release at the pin to the end of the request, and from
  // there to the first divided edge after each divided reset falls
  task automatic count_edges(input int release_edges, output int request_edges, output int half_edges,
                             output int qtr_edges);
    int request_end;
    int half_end;
    int qtr_end;
    request_end = -1;
    half_end = -1;
    qtr_end = -1;
    fork
      fork
        begin
          wait (rst_sym === 1'b1);
          wait (rst_sym === 1'b0);
          #0.001;
          request_end = sym_edges;
        end
        begin
          wait (rst_half === 1'b1);
          wait (rst_half === 1'b0);
          @(posedge clk_half);
          #0.001;
          half_end = sym_edges;
        end
        begin
          wait (rst_qtr === 1'b1);
          wait (rst_qtr === 1'b0);
          @(posedge clk_qtr);
          #0.001;
          qtr_end = sym_edges;
        end
      join
      wait (sym_edges == release_edges + 1000);
    join_any
    disable fork;
    request_edges = request_end < 0 ? -1 : request_end - release_edges;
    half_edges = request_end < 0 || half_end < 0 ? -1 : half_end - request_end;
    qtr_edges = request_end < 0 || qtr_end < 0 ? -1 : qtr_end - request_end;
  endtask

  initial begin
    int seed;
    int request_edges;
    int half_edges;
    int qtr_edges;
    int release_edges;
    int length;
    realtime released;
    logic [1:0] phase;
    int first[3];

    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));

    // power-up reset of every domain
    #20.3;
    rst_fab_n = 1'b1;
    rst_smp_n = 1'b1;
    wait_clear();
    rst_sym_n = 1'b1;
    release_edges = sym_edges;
    count_edges(release_edges, request_edges, half_edges, qtr_edges);
    if (half_edges < 0 || qtr_edges < 0) begin
      $error("RESET PHASE FAIL power-up: the divided resets did not end within 1000 clk_sym edges");
      $finish;
    end
    repeat (20) @(posedge clk_sym);
    checking = 1;

    for (int pulse = 1; pulse <= PULSES; pulse++) begin
      wait_clear();
      // A run with the layout's delays accepts timing check violations on the
      // first stages of synchronizers, whose inputs the constraints declare
      // asynchronous, and on the plain last stage of the rst_sym_n
      // synchronizer within a symbol period of this time. The assertion clears
      // the stage before it at once and so reaches it at any instant, but its
      // input then stays low for two more edges and the stage is asserted by
      // the next one. The release must pass that stage without a violation.
      rst_sym_n = 1'b0;
      $display("RESET PHASE pulse %0d: rst_sym_n asserted at %0.4f ns", pulse, $realtime);
      length = $urandom_range(3, 0);
      case (length)
        0: #($urandom_range(300, 20) * 0.001);
        1: repeat ($urandom_range(4, 1)) @(posedge clk_sym);
        2: repeat ($urandom_range(40, 5)) @(posedge clk_sym);
        default: repeat ($urandom_range(400, 41)) @(posedge clk_sym);
      endcase
      if (length != 0) begin
        #($urandom_range(640, 40) * 0.001);
      end
      rst_sym_n = 1'b1;
      released = $realtime;
      release_edges = sym_edges;
      count_edges(release_edges, request_edges, half_edges, qtr_edges);
      if (half_edges < 0 || qtr_edges < 0) begin
        failures++;
        $error("RESET PHASE FAIL pulse %0d: the divided resets did not end within 1000 clk_sym edges", pulse);
        break;
      end

      // The divided clocks leave their muxes up to a few hundred picoseconds
      // after the clk_sym edge, so the count is read half a period later.
      wait (sym_edges == release_edges + request_edges + PHASE_EDGE);
      @(negedge clk_sym);
      phase = {clk_qtr, !clk_half};
      $display("RESET PHASE pulse %0d: released at %0.4f ns, request ended %0d edges later, clk_half after %0d, clk_qtr after %0d clk_sym edges, count %0d at edge %0d",
               pulse, released, request_edges, half_edges, qtr_edges, phase, PHASE_EDGE);
      if (pulse == 1) begin
        first = '{half_edges, qtr_edges, phase};
      end else if (half_edges != first[0] || qtr_edges != first[1] || phase != first[2]) begin
        failures++;
        $error("RESET PHASE FAIL pulse %0d differs from pulse 1", pulse);
      end
      if (half_edges != HALF_EDGES) begin
        failures++;
        $error("RESET PHASE FAIL pulse %0d: clk_half after %0d clk_sym edges, expected %0d", pulse, half_edges, HALF_EDGES);
      end
      if (qtr_edges != QTR_EDGES) begin
        failures++;
        $error("RESET PHASE FAIL pulse %0d: clk_qtr after %0d clk_sym edges, expected %0d", pulse, qtr_edges, QTR_EDGES);
      end
      if (phase !== PHASE_AT_EDGE) begin
        failures++;
        $error("RESET PHASE FAIL pulse %0d: divider count %0d at edge %0d, expected %0d", pulse, phase, PHASE_EDGE, PHASE_AT_EDGE);
      end
      repeat ($urandom_range(60, 10)) @(posedge clk_sym);
    end

    if (failures == 0) begin
      $display("RESET PHASE PASS %0d pulses", PULSES);
    end else begin
      $display("RESET PHASE FAIL %0d errors", failures);
    end
    $finish;
  end

  initial begin
    #20000;
    $error("RESET PHASE FAIL watchdog at %0.1f ns", $realtime);
    $finish;
  end

endmodule

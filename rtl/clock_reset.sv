module clock_reset
  import tqm_pkg::*;
(
  input  logic       clk_sym,
  input  logic       rst_sym_n,
  input  logic       clk_smp,
  input  logic       rst_smp_n,
  input  logic       clk_fab,
  input  logic       rst_fab_n,
  input  logic       scan_mode,
  input  logic       trims_at_reset,
  output logic       clk_half,
  output logic       clk_qtr,
  output logic [1:0] sym_phase,
  output logic       rst_sym,
  output logic       rst_half,
  output logic       rst_qtr,
  output logic       rst_smp,
  output logic       rst_fab,
  output logic       core_in_reset
);

  localparam int RUN_ON_CYCLES = 12;
  localparam int RELEASE_WIDTH = $clog2(SEQ_CORE_RELEASE + 1);
  localparam logic [RELEASE_WIDTH-1:0] RELEASE_LAST = RELEASE_WIDTH'(SEQ_CORE_RELEASE);
  localparam logic [RELEASE_WIDTH-1:0] START_CYCLE = RELEASE_WIDTH'(SEQ_DIVIDER_START - 2);
  localparam logic [RELEASE_WIDTH-1:0] CORE_CYCLE = RELEASE_WIDTH'(SEQ_CORE_RELEASE - 1);

  logic [RUN_ON_CYCLES-2:0] request_age;
  logic [RELEASE_WIDTH-1:0] release_count;
  logic divider_held;
  logic [1:0] phase_next;
  logic core_reset_next;
  logic half_reset;
  logic qtr_reset;
  logic half_reset_local;
  logic qtr_reset_local;

  // reset synchronizers
  tqm_reset_sync #(
    .STAGES (2)
  ) u_sym_reset (
    .clk       (clk_sym),
    .rst_n     (rst_sym_n),
    .scan_mode (scan_mode),
    .rst       (rst_sym)
  );

  tqm_reset_sync #(
    .STAGES (4)
  ) u_smp_reset (
    .clk       (clk_smp),
    .rst_n     (rst_smp_n),
    .scan_mode (scan_mode),
    .rst       (rst_smp)
  );

  tqm_reset_sync #(
    .STAGES (4)
  ) u_fab_reset (
    .clk       (clk_fab),
    .rst_n     (rst_fab_n),
    .scan_mode (scan_mode),
    .rst       (rst_fab)
  );

  // sequencer timing
  // The request itself shifts through request_age and clears release_count,
  // so both come out of X on the first edges of the power-up reset.
  always_ff @(posedge clk_sym) begin
    request_age <= {request_age[RUN_ON_CYCLES-3:0], rst_sym};
  end

  always_ff @(posedge clk_sym) begin
    if (rst_sym) begin
      release_count <= '0;
    end else if (release_count != RELEASE_LAST) begin
      release_count <= release_count + 1'b1;
    end
  end

  // Under the request the divider is held only once the trims show their
  // reset value. They reach it only on a clk_qtr edge with rst_qtr high, so a
  // hold that power-up leaves in these flops is dropped on the next edge and
  // the divider runs until the divided domains have seen their reset. After
  // the request the hold starts from request_age alone, which the request has
  // filled, so it also settles an unknown count before the restart.
  always_ff @(posedge clk_sym) begin
    if (rst_sym) begin
      divider_held <= (request_age[RUN_ON_CYCLES-2] || divider_held) && trims_at_reset;
    end else if (request_age[RUN_ON_CYCLES-2]) begin
      divider_held <= 1'b1;
    end else if (release_count == START_CYCLE) begin
      divider_held <= 1'b0;
    end
  end

  // divider
  // While held, count 2 steps on to 3 and every other count goes to 1. No
  // high phase is cut short, and an unknown count settles within two edges.
  always_comb begin
    if (divider_held) begin
      phase_next = {sym_phase[1] & ~sym_phase[0], 1'b1};
    end else begin
      phase_next = sym_phase + 2'd1;
    end
  end

  always_ff @(posedge clk_sym) begin
    sym_phase <= phase_next;
  end

  tqm_clock_mux u_half_mux (
    .clk_func  (~sym_phase[0]),
    .clk_scan  (clk_sym),
    .scan_mode (scan_mode),
    .clk_out   (clk_half)
  );

  tqm_clock_mux u_qtr_mux (
    .clk_func  (sym_phase[1]),
    .clk_scan  (clk_sym),
    .scan_mode (scan_mode),
    .clk_out   (clk_qtr)
  );

  // divided domain resets
  assign core_reset_next = rst_sym || release_count < CORE_CYCLE;

  always_ff @(posedge clk_sym) begin
    half_reset <= core_reset_next;
    qtr_reset <= core_reset_next;
    core_in_reset <= core_reset_next;
  end

  // Each divided reset is taken once more on its own clock, so that the tree
  // to every register of the domain has a whole divided period, not the
  // 677.6 ps of a clk_sym to clk_half path.
  always_ff @(posedge clk_half) begin
    half_reset_local <= half_reset;
  end

  always_ff @(posedge clk_qtr) begin
    qtr_reset_local <= qtr_reset;
  end

  assign rst_half = scan_mode ? rst_sym : half_reset_local;
  assign rst_qtr = scan_mode ? rst_sym : qtr_reset_local;

endmodule

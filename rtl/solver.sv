module solver
  import tqm_pkg::*;
(
  input  logic        clk_qtr,
  input  logic        rst_qtr,
  input  logic        scan_en,
  input  logic        cfg_solve,
  input  logic [16:0] cfg_min_count,
  input  logic [15:0] cfg_settle,
  input  logic        cmd_apply,
  input  logic        banks_full,
  output logic        solver_ack,
  output logic        acc_rd_req,
  output logic [11:0] acc_rd_addr,
  input  logic        acc_rd_valid,
  input  logic [63:0] acc_rd_data,
  input  logic        store_req,
  input  logic        store_write,
  input  logic [8:0]  store_addr,
  input  logic [31:0] store_wdata,
  output logic        store_done,
  output logic        store_error,
  output logic [31:0] store_rdata,
  input  logic        acc_req,
  input  logic [12:0] acc_addr,
  input  logic        bank_idle,
  output logic        acc_done,
  output logic        acc_error,
  output logic [31:0] acc_rdata,
  output logic        busy,
  output logic        last_flagged,
  output logic        last_updated,
  output logic        tap_part_we,
  output logic [3:0]  tap_part_index,
  output logic [9:0]  tap_part_data,
  output logic        trim_part_we,
  output logic [2:0]  trim_part_index,
  output logic [7:0]  trim_part_data,
  output logic        param_commit
);

  typedef enum logic [3:0] {
    IDLE,
    HOST_STORE,
    HOST_ACC,
    COLLECT,
    REMOVE_MEAN,
    RESULT,
    UPDATE,
    APPLY,
    COMMIT,
    SETTLE
  } state_t;

  typedef enum logic [1:0] {
    READ_NONE,
    READ_HOST,
    READ_GAIN,
    READ_PARAM
  } read_kind_t;

  localparam logic [7:0] PROFILE_WORD = 8'(STORE_PROFILE_BASE);
  localparam logic [7:0] ERROR_WORD = 8'(STORE_ERROR_BASE);
  localparam logic [7:0] RESULT_WORD = 8'(STORE_RESULT);
  localparam logic [7:0] PARAM_WORD = 8'(STORE_PARAM_BASE);
  localparam logic [4:0] LAST_PARAM = 5'(PARAMS - 1);

  // update stream: gain word w is read in step 2w and parameter i in step 8i + 9,
  // which leaves the port free for the write-back of parameter i in step 8i + 15
  localparam logic [7:0] GAIN_STEPS = 8'(2 * PARAMS * 4);
  localparam logic [7:0] FIRST_PARAM_STEP = 8'd9;
  localparam logic [7:0] LAST_PARAM_STEP = 8'(8 * PARAMS + 1);

  state_t state;
  logic [7:0] step;
  logic [4:0] load_index;
  logic [15:0] settle_count;
  logic apply_pending;
  logic store_answered;
  logic acc_answered;
  logic flagged;
  logic update_enable;

  // store port registers at the macro pins
  logic ram_ce;
  logic ram_we;
  logic [7:0] ram_addr;
  logic [63:0] ram_wdata;
  logic [63:0] ram_rdata;
  read_kind_t ram_kind;
  read_kind_t ram_kind_out;
  logic ram_ce_next;
  logic ram_we_next;
  logic [7:0] ram_addr_next;
  logic [63:0] ram_wdata_next;
  read_kind_t ram_kind_next;
  logic host_write;
  logic profile_write;
  logic error_write;
  logic result_write;
  logic gain_read;
  logic param_read;
  logic param_write;
  logic apply_read;

  // bank reads of a pass
  logic [7:0] request_count;
  logic [7:0] result_count;
  logic collect_request;
  logic take_result;

  // host requests
  logic store_pending;
  logic acc_pending;
  logic store_start;
  logic acc_start;
  logic pass_wanted;
  logic pass_start;
  logic apply_start;
  logic store_reply;
  logic store_reject;
  logic acc_reply;
  logic acc_reject;

  // profile and errors
  logic y_valid;
  logic [15:0] y_value;
  logic [4:0] y_bin;
  logic last_bin;
  logic [47:0] profile_word;
  logic signed [18:0] amplitude_sum;
  logic signed [18:0] timing_sum;
  logic signed [18:0] amplitude_next;
  logic signed [18:0] timing_next;
  logic signed [18:0] y_wide;
  logic signed [20:0] amplitude_total;
  logic signed [20:0] timing_total;
  logic signed [19:0] error_chain [ERRORS];
  logic signed [19:0] error_mean;
  logic signed [19:0] error_value;
  logic rotate_chain;

  // update datapath
  logic [31:0] gain_high;
  logic high_pending;
  logic operand_load;
  logic [2:0] operand_count;
  logic [31:0] operand_a;
  logic [31:0] operand_b;
  logic operand_valid;
  logic operand_first;
  logic operand_last;
  logic partial_valid;
  logic partial_first;
  logic partial_last;
  logic product_valid;
  logic product_first;
  logic product_last;
  logic [63:0] product;
  logic [63:0] accumulator;
  logic accumulator_ready;
  logic [63:0] param_word;
  logic signed [47:0] delta_full;
  logic signed [47:0] step_bound;
  logic signed [16:0] delta_limited;
  logic signed [16:0] step_delta;
  logic delta_valid;
  logic signed [17:0] value_sum;
  logic sum_valid;
  logic signed [17:0] maximum_wide;
  logic signed [17:0] minimum_wide;
  logic signed [17:0] below_maximum;
  logic [15:0] value_limited;
  logic part_valid;
  logic [9:0] part_value;

  // host and pass arbitration
  assign store_pending = store_req && !store_answered;
  assign acc_pending = acc_req && !acc_answered;
  assign pass_wanted = banks_full && !solver_ack;
  assign store_start = state == IDLE && store_pending;
  assign acc_start = state == IDLE && !store_pending && acc_pending && bank_idle;
  assign pass_start = state == IDLE && !store_pending && !acc_pending && pass_wanted;
  assign apply_start = state == IDLE && !store_pending && !acc_pending && !pass_wanted && apply_pending;

  assign store_reply = state == HOST_STORE && ram_kind_out == READ_HOST;
  assign store_reject = store_pending && busy;
  // bank read data, registered at the solver before any use, since it comes
  // along the strip from the centre
  logic bus_valid;
  logic [63:0] bus_data;

  logic clk_bus_data;

  always_ff @(posedge clk_qtr) begin
    if (rst_qtr) begin
      bus_valid <= 1'b0;
    end else begin
      bus_valid <= acc_rd_valid;
    end
  end

  tqm_clock_gate u_gate_bus_data (
    .clk         (clk_qtr),
    .enable      (acc_rd_valid),
    .test_enable (scan_en),
    .gated_clk   (clk_bus_data)
  );

  always_ff @(posedge clk_bus_data) begin
    bus_data <= acc_rd_data;
  end

  assign acc_reply = state == HOST_ACC && bus_valid;
  assign acc_reject = acc_pending && (busy || (state == IDLE && !store_pending && !bank_idle));

  assign take_result = state == COLLECT && bus_valid;
  assign collect_request = state == COLLECT && !request_count[7];
  assign last_bin = y_valid && y_bin == 5'd31;
  assign update_enable = cfg_solve && !flagged;

  // sequencer
  always_ff @(posedge clk_qtr) begin
    if (rst_qtr) begin
      state <= IDLE;
      busy <= 1'b0;
      solver_ack <= 1'b0;
      param_commit <= 1'b0;
      apply_pending <= 1'b0;
      last_flagged <= 1'b0;
      last_updated <= 1'b0;
    end else begin
      param_commit <= state == COMMIT;
      apply_pending <= cmd_apply || (apply_pending && !apply_start);
      if (take_result && result_count == 8'd127) begin
        solver_ack <= 1'b1;
      end
      case (state)
        IDLE: begin
          if (store_start) begin
            state <= HOST_STORE;
          end else if (acc_start) begin
            state <= HOST_ACC;
          end else if (pass_start) begin
            state <= COLLECT;
            busy <= 1'b1;
          end else if (apply_start) begin
            state <= APPLY;
            busy <= 1'b1;
          end
        end
        HOST_STORE: begin
          if (store_reply) begin
            state <= IDLE;
          end
        end
        HOST_ACC: begin
          if (acc_reply) begin
            state <= IDLE;
          end
        end
        COLLECT: begin
          if (last_bin) begin
            state <= REMOVE_MEAN;
          end
        end
        REMOVE_MEAN: begin
          if (step == 8'd7) begin
            state <= RESULT;
          end
        end
        RESULT: begin
          last_flagged <= flagged;
          last_updated <= update_enable;
          state <= update_enable ? UPDATE : SETTLE;
        end
        UPDATE, APPLY: begin
          if (part_valid && load_index == LAST_PARAM) begin
            state <= COMMIT;
          end
        end
        // the last part lands in staging on the commit edge, so staging holds
        // still for the whole commit cycle as the tap load path needs
        COMMIT: begin
          state <= SETTLE;
        end
        SETTLE: begin
          if (settle_count == 16'd0 && !(solver_ack && banks_full)) begin
            state <= IDLE;
            busy <= 1'b0;
            solver_ack <= 1'b0;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk_qtr) begin
    if (state != UPDATE && state != APPLY) begin
      load_index <= 5'd0;
    end else if (part_valid) begin
      load_index <= load_index + 5'd1;
    end
  end

  always_ff @(posedge clk_qtr) begin
    if (state == REMOVE_MEAN || state == UPDATE || state == APPLY) begin
      step <= step + 8'd1;
    end else begin
      step <= 8'd0;
    end
  end

  // a pass without a load closes at once
  logic clk_settle;

  tqm_clock_gate u_gate_settle (
    .clk         (clk_qtr),
    .enable      (state == COMMIT || state == RESULT || settle_count != 16'd0),
    .test_enable (scan_en),
    .gated_clk   (clk_settle)
  );

  always_ff @(posedge clk_settle) begin
    if (state == COMMIT) begin
      settle_count <= cfg_settle;
    end else if (state == RESULT) begin
      settle_count <= 16'd0;
    end else begin
      settle_count <= settle_count - 16'd1;
    end
  end

  // host handshakes
  always_ff @(posedge clk_qtr) begin
    if (rst_qtr) begin
      store_done <= 1'b0;
      store_error <= 1'b0;
      store_answered <= 1'b0;
      acc_done <= 1'b0;
      acc_error <= 1'b0;
      acc_answered <= 1'b0;
    end else begin
      store_done <= store_reply;
      store_error <= store_reject;
      store_answered <= store_req && (store_answered || store_reply || store_reject);
      acc_done <= acc_reply;
      acc_error <= acc_reject;
      acc_answered <= acc_req && (acc_answered || acc_reply || acc_reject);
    end
  end

  logic clk_store_rdata;
  logic clk_acc_rdata;

  tqm_clock_gate u_gate_store_rdata (
    .clk         (clk_qtr),
    .enable      (store_reply),
    .test_enable (scan_en),
    .gated_clk   (clk_store_rdata)
  );

  always_ff @(posedge clk_store_rdata) begin
    store_rdata <= store_addr[0] ? ram_rdata[63:32] : ram_rdata[31:0];
  end

  tqm_clock_gate u_gate_acc_rdata (
    .clk         (clk_qtr),
    .enable      (acc_reply),
    .test_enable (scan_en),
    .gated_clk   (clk_acc_rdata)
  );

  always_ff @(posedge clk_acc_rdata) begin
    acc_rdata <= acc_addr[12] ? bus_data[63:32] : bus_data[31:0];
  end

  // bank read bus
  always_ff @(posedge clk_qtr) begin
    if (rst_qtr) begin
      acc_rd_req <= 1'b0;
    end else begin
      acc_rd_req <= acc_start || collect_request;
    end
  end

  // request r reads bin r[6:2]: linear bank 0, linear bank 1, count bank 0, count bank 1
  always_ff @(posedge clk_qtr) begin
    if (acc_start) begin
      acc_rd_addr <= acc_addr[11:0];
    end else if (collect_request) begin
      acc_rd_addr <= {request_count[1:0], 3'd0, 2'd0, request_count[6:2]};
    end
  end

  always_ff @(posedge clk_qtr) begin
    if (pass_start) begin
      request_count <= 8'd0;
    end else if (collect_request) begin
      request_count <= request_count + 8'd1;
    end
  end

  always_ff @(posedge clk_qtr) begin
    if (pass_start) begin
      result_count <= 8'd0;
    end else if (take_result) begin
      result_count <= result_count + 8'd1;
    end
  end

  // sum and count of a bin
  logic [31:0] linear_first;
  logic signed [32:0] linear_sum;
  logic [15:0] count_first;
  logic [32:0] magnitude;
  logic negative;
  logic [16:0] bin_count;
  logic bin_ready;
  logic divider_select;

  // each of the four results of a bin loads its own registers
  logic [3:0] result_slot;
  logic clk_linear_first;
  logic clk_linear_sum;
  logic clk_magnitude;
  logic clk_bin_count;

  assign result_slot = take_result ? 4'b0001 << result_count[1:0] : 4'b0000;

  tqm_clock_gate u_gate_linear_first (
    .clk         (clk_qtr),
    .enable      (result_slot[0]),
    .test_enable (scan_en),
    .gated_clk   (clk_linear_first)
  );

  always_ff @(posedge clk_linear_first) begin
    linear_first <= bus_data[31:0];
  end

  tqm_clock_gate u_gate_linear_sum (
    .clk         (clk_qtr),
    .enable      (result_slot[1]),
    .test_enable (scan_en),
    .gated_clk   (clk_linear_sum)
  );

  always_ff @(posedge clk_linear_sum) begin
    linear_sum <= signed'({linear_first[31], linear_first}) + signed'({bus_data[31], bus_data[31:0]});
  end

  tqm_clock_gate u_gate_magnitude (
    .clk         (clk_qtr),
    .enable      (result_slot[2]),
    .test_enable (scan_en),
    .gated_clk   (clk_magnitude)
  );

  always_ff @(posedge clk_magnitude) begin
    count_first <= bus_data[15:0];
    magnitude <= linear_sum[32] ? 33'd0 - linear_sum : linear_sum;
    negative <= linear_sum[32];
  end

  tqm_clock_gate u_gate_bin_count (
    .clk         (clk_qtr),
    .enable      (result_slot[3]),
    .test_enable (scan_en),
    .gated_clk   (clk_bin_count)
  );

  always_ff @(posedge clk_bin_count) begin
    bin_count <= {1'b0, count_first} + {1'b0, bus_data[15:0]};
  end

  always_ff @(posedge clk_qtr) begin
    if (rst_qtr) begin
      bin_ready <= 1'b0;
    end else begin
      bin_ready <= take_result && result_count[1:0] == 2'd3;
    end
  end

  always_ff @(posedge clk_qtr) begin
    if (pass_start) begin
      divider_select <= 1'b0;
      flagged <= 1'b0;
    end else if (bin_ready) begin
      divider_select <= !divider_select;
      if (bin_count < cfg_min_count) begin
        flagged <= 1'b1;
      end
    end
  end

  // two dividers take alternate bins, so each has eight cycles for its 16 quotient bits
  logic [1:0] divider_done;
  logic [15:0] quotient [2];

  for (genvar d = 0; d < 2; d++) begin : g_divider
    solver_divider u_divider (
      .clk_qtr   (clk_qtr),
      .rst_qtr   (rst_qtr),
      .scan_en (scan_en),
      .start     (bin_ready && divider_select == d[0]),
      .magnitude (magnitude),
      .negative  (negative),
      .divisor   (bin_count),
      .done      (divider_done[d]),
      .quotient  (quotient[d])
    );
  end

  always_ff @(posedge clk_qtr) begin
    if (rst_qtr) begin
      y_valid <= 1'b0;
    end else begin
      y_valid <= |divider_done;
    end
  end

  logic clk_quotient;

  tqm_clock_gate u_gate_quotient (
    .clk         (clk_qtr),
    .enable      (|divider_done),
    .test_enable (scan_en),
    .gated_clk   (clk_quotient)
  );

  always_ff @(posedge clk_quotient) begin
    y_value <= divider_done[0] ? quotient[0] : quotient[1];
  end

  // amplitude and timing per phase
  assign y_wide = 19'(signed'(y_value));
  assign amplitude_next = (y_bin[2:0] == 3'd0 ? 19'sd0 : amplitude_sum) + y_wide;
  assign timing_next = (y_bin[2:0] == 3'd0 ? 19'sd0 : timing_sum) + (y_bin[2] ? y_wide : -y_wide);

  logic phase_done;
  logic clk_profile;
  logic clk_totals;

  assign phase_done = y_valid && y_bin[2:0] == 3'd7;

  always_ff @(posedge clk_qtr) begin
    if (pass_start) begin
      y_bin <= 5'd0;
    end else if (y_valid) begin
      y_bin <= y_bin + 5'd1;
    end
  end

  tqm_clock_gate u_gate_profile (
    .clk         (clk_qtr),
    .enable      (y_valid),
    .test_enable (scan_en),
    .gated_clk   (clk_profile)
  );

  always_ff @(posedge clk_profile) begin
    profile_word <= {y_value, profile_word[47:16]};
    amplitude_sum <= amplitude_next;
    timing_sum <= timing_next;
  end

  tqm_clock_gate u_gate_totals (
    .clk         (clk_qtr),
    .enable      (pass_start || phase_done),
    .test_enable (scan_en),
    .gated_clk   (clk_totals)
  );

  always_ff @(posedge clk_totals) begin
    if (pass_start) begin
      amplitude_total <= 21'sd0;
      timing_total <= 21'sd0;
    end else begin
      amplitude_total <= amplitude_total + 21'(amplitude_next);
      timing_total <= timing_total + 21'(timing_next);
    end
  end

  // error chain: timing of phases 0 to 3, then amplitude of phases 0 to 3
  assign error_mean = step[2] ? 20'(amplitude_total >>> 2) : 20'(timing_total >>> 2);
  assign error_value = error_chain[0] - error_mean;
  assign rotate_chain = state == REMOVE_MEAN || operand_load;

  logic clk_error_chain;

  tqm_clock_gate u_gate_error_chain (
    .clk         (clk_qtr),
    .enable      (phase_done || rotate_chain),
    .test_enable (scan_en),
    .gated_clk   (clk_error_chain)
  );

  always_ff @(posedge clk_error_chain) begin
    if (phase_done) begin
      for (int k = 0; k < 3; k++) begin
        error_chain[k] <= error_chain[k + 1];
        error_chain[k + 4] <= error_chain[k + 5];
      end
      error_chain[3] <= 20'(timing_next);
      error_chain[7] <= 20'(amplitude_next);
    end else begin
      for (int k = 0; k < ERRORS - 1; k++) begin
        error_chain[k] <= error_chain[k + 1];
      end
      error_chain[ERRORS - 1] <= state == REMOVE_MEAN ? error_value : error_chain[0];
    end
  end

  // gain products, low half of each word first
  assign operand_load = ram_kind_out == READ_GAIN || high_pending;

  always_ff @(posedge clk_qtr) begin
    if (rst_qtr) begin
      high_pending <= 1'b0;
      operand_valid <= 1'b0;
      partial_valid <= 1'b0;
      product_valid <= 1'b0;
      accumulator_ready <= 1'b0;
      delta_valid <= 1'b0;
      sum_valid <= 1'b0;
    end else begin
      high_pending <= ram_kind_out == READ_GAIN;
      operand_valid <= operand_load;
      partial_valid <= operand_valid;
      product_valid <= partial_valid;
      accumulator_ready <= product_valid && product_last;
      delta_valid <= accumulator_ready;
      sum_valid <= delta_valid;
    end
  end

  always_ff @(posedge clk_qtr) begin
    if (state != UPDATE) begin
      operand_count <= 3'd0;
    end else if (operand_load) begin
      operand_count <= operand_count + 3'd1;
    end
  end

  logic clk_gain_high;
  logic clk_operands;

  tqm_clock_gate u_gate_gain_high (
    .clk         (clk_qtr),
    .enable      (ram_kind_out == READ_GAIN),
    .test_enable (scan_en),
    .gated_clk   (clk_gain_high)
  );

  always_ff @(posedge clk_gain_high) begin
    gain_high <= ram_rdata[63:32];
  end

  tqm_clock_gate u_gate_operands (
    .clk         (clk_qtr),
    .enable      (operand_load),
    .test_enable (scan_en),
    .gated_clk   (clk_operands)
  );

  always_ff @(posedge clk_operands) begin
    operand_a <= high_pending ? gain_high : ram_rdata[31:0];
    operand_b <= 32'(error_chain[0]);
    operand_first <= operand_count == 3'd0;
    operand_last <= operand_count == 3'd7;
  end

  always_ff @(posedge clk_qtr) begin
    partial_first <= operand_first;
    partial_last <= operand_last;
    product_first <= partial_first;
    product_last <= partial_last;
  end

  solver_multiplier u_multiplier (
    .clk_qtr       (clk_qtr),
    .scan_en     (scan_en),
    .operand_valid (operand_valid),
    .partial_valid (partial_valid),
    .multiplicand  (operand_a),
    .multiplier    (operand_b),
    .product       (product)
  );

  logic clk_accumulator;

  tqm_clock_gate u_gate_accumulator (
    .clk         (clk_qtr),
    .enable      (product_valid),
    .test_enable (scan_en),
    .gated_clk   (clk_accumulator)
  );

  always_ff @(posedge clk_accumulator) begin
    accumulator <= product_first ? product : accumulator + product;
  end

  // bounded step and parameter limits
  assign delta_full = signed'(accumulator[63:16]);
  assign step_bound = signed'({32'd0, param_word[63:48]});

  always_comb begin
    if (delta_full > step_bound) begin
      delta_limited = signed'({1'b0, param_word[63:48]});
    end else if (delta_full < -step_bound) begin
      delta_limited = -signed'({1'b0, param_word[63:48]});
    end else begin
      delta_limited = delta_full[16:0];
    end
  end

  assign maximum_wide = 18'(signed'(param_word[47:32]));
  assign minimum_wide = 18'(signed'(param_word[31:16]));
  assign below_maximum = value_sum > maximum_wide ? maximum_wide : value_sum;
  assign value_limited = below_maximum < minimum_wide ? param_word[31:16] : below_maximum[15:0];

  logic clk_param_word;
  logic clk_step_delta;
  logic clk_value_sum;

  tqm_clock_gate u_gate_param_word (
    .clk         (clk_qtr),
    .enable      (state == UPDATE && ram_kind_out == READ_PARAM),
    .test_enable (scan_en),
    .gated_clk   (clk_param_word)
  );

  always_ff @(posedge clk_param_word) begin
    param_word <= ram_rdata;
  end

  tqm_clock_gate u_gate_step_delta (
    .clk         (clk_qtr),
    .enable      (accumulator_ready),
    .test_enable (scan_en),
    .gated_clk   (clk_step_delta)
  );

  always_ff @(posedge clk_step_delta) begin
    step_delta <= delta_limited;
  end

  tqm_clock_gate u_gate_value_sum (
    .clk         (clk_qtr),
    .enable      (delta_valid),
    .test_enable (scan_en),
    .gated_clk   (clk_value_sum)
  );

  always_ff @(posedge clk_value_sum) begin
    value_sum <= 18'(signed'(param_word[15:0])) + 18'(step_delta);
  end

  // trim and tap parts
  assign part_valid = sum_valid || (state == APPLY && ram_kind_out == READ_PARAM);
  assign part_value = sum_valid ? value_limited[9:0] : ram_rdata[9:0];

  always_ff @(posedge clk_qtr) begin
    if (rst_qtr) begin
      trim_part_we <= 1'b0;
      tap_part_we <= 1'b0;
    end else begin
      trim_part_we <= part_valid && load_index < 5'(TRIMS);
      tap_part_we <= part_valid && load_index >= 5'(TRIMS);
    end
  end

  logic clk_parts;

  tqm_clock_gate u_gate_parts (
    .clk         (clk_qtr),
    .enable      (part_valid),
    .test_enable (scan_en),
    .gated_clk   (clk_parts)
  );

  always_ff @(posedge clk_parts) begin
    trim_part_index <= load_index[2:0];
    trim_part_data <= part_value[7:0];
    tap_part_index <= 4'(load_index - 5'(TRIMS));
    tap_part_data <= part_value;
  end

  // store port
  assign host_write = store_reply && store_write;
  assign profile_write = y_valid && y_bin[1:0] == 2'd3;
  assign error_write = state == REMOVE_MEAN && step[0];
  assign result_write = state == RESULT;
  assign gain_read = state == UPDATE && !step[0] && step < GAIN_STEPS;
  assign param_read = state == UPDATE && step[2:0] == 3'd1 && step >= FIRST_PARAM_STEP && step <= LAST_PARAM_STEP;
  assign param_write = sum_valid;
  assign apply_read = state == APPLY && step < 8'(PARAMS);

  always_comb begin
    ram_ce_next = 1'b0;
    ram_we_next = 1'b0;
    ram_addr_next = ram_addr;
    ram_wdata_next = ram_wdata;
    ram_kind_next = READ_NONE;
    if (store_start) begin
      ram_ce_next = 1'b1;
      ram_addr_next = store_addr[8:1];
      ram_kind_next = READ_HOST;
    end
    if (host_write) begin
      ram_ce_next = 1'b1;
      ram_we_next = 1'b1;
      ram_wdata_next = store_addr[0] ? {store_wdata, ram_rdata[31:0]} : {ram_rdata[63:32], store_wdata};
    end
    if (profile_write) begin
      ram_ce_next = 1'b1;
      ram_we_next = 1'b1;
      ram_addr_next = PROFILE_WORD + {5'd0, y_bin[4:2]};
      ram_wdata_next = {y_value, profile_word};
    end
    if (error_write) begin
      ram_ce_next = 1'b1;
      ram_we_next = 1'b1;
      ram_addr_next = ERROR_WORD + {6'd0, step[2:1]};
      ram_wdata_next = {32'(error_value), 32'(error_chain[ERRORS - 1])};
    end
    if (result_write) begin
      ram_ce_next = 1'b1;
      ram_we_next = 1'b1;
      ram_addr_next = RESULT_WORD;
      ram_wdata_next = {62'd0, flagged, update_enable};
    end
    if (gain_read) begin
      ram_ce_next = 1'b1;
      ram_addr_next = {1'b0, step[7:1]};
      ram_kind_next = READ_GAIN;
    end
    if (param_read) begin
      ram_ce_next = 1'b1;
      ram_addr_next = PARAM_WORD - 8'd1 + {3'd0, step[7:3]};
      ram_kind_next = READ_PARAM;
    end
    if (param_write) begin
      ram_ce_next = 1'b1;
      ram_we_next = 1'b1;
      ram_addr_next = PARAM_WORD + {3'd0, load_index};
      ram_wdata_next = {param_word[63:16], value_limited};
    end
    if (apply_read) begin
      ram_ce_next = 1'b1;
      ram_addr_next = PARAM_WORD + step;
      ram_kind_next = READ_PARAM;
    end
  end

  always_ff @(posedge clk_qtr) begin
    if (rst_qtr) begin
      ram_ce <= 1'b0;
      ram_we <= 1'b0;
      ram_kind <= READ_NONE;
      ram_kind_out <= READ_NONE;
    end else begin
      ram_ce <= ram_ce_next;
      ram_we <= ram_we_next;
      ram_kind <= ram_kind_next;
      ram_kind_out <= ram_kind;
    end
  end

  // address and write data change only for an access
  logic clk_store_port;

  tqm_clock_gate u_gate_store_port (
    .clk         (clk_qtr),
    .enable      (ram_ce_next),
    .test_enable (scan_en),
    .gated_clk   (clk_store_port)
  );

  always_ff @(posedge clk_store_port) begin
    ram_addr <= ram_addr_next;
    ram_wdata <= ram_wdata_next;
  end

  tqm_ram_256x64 u_store (
    .clk       (clk_qtr),
    .ce        (ram_ce),
    .we        (ram_we),
    .addr      (ram_addr),
    .wdata     (ram_wdata),
    .rdata     (ram_rdata),
    .scan_en (scan_en)
  );

  // Assertions wait until the domain's own reset has been asserted on four
  // edges in a row. A start from random state can show the reset for a single
  // edge before the reset pins have reached this domain.
  logic [2:0] qtr_reset_edges = '0;
  logic qtr_reset_seen;

  always_ff @(posedge clk_qtr) begin
    if (!qtr_reset_seen) begin
      qtr_reset_edges <= rst_qtr ? qtr_reset_edges + 3'd1 : 3'd0;
    end
  end

  assign qtr_reset_seen = qtr_reset_edges == 3'd4;

  read_while_idle : assert property (@(posedge clk_qtr) disable iff (rst_qtr || !qtr_reset_seen) bus_valid |-> state == COLLECT || state == HOST_ACC);
  one_store_access : assert property (@(posedge clk_qtr) disable iff (rst_qtr || !qtr_reset_seen)
    $onehot0({store_start, host_write, profile_write, error_write, result_write, gain_read, param_read, param_write, apply_read}));

endmodule

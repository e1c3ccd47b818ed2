module host
  import tqm_pkg::*;
#(
  parameter int LANES = 32
) (
  input  logic        clk_fab,
  input  logic        rst_fab,
  input  logic        scan_en,
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hresp,
  input  logic        core_in_reset,
  output logic        fab_in_reset,
  output logic        hs_req,
  output logic [9:0]  hs_addr,
  output logic        hs_write,
  output logic [31:0] hs_wdata,
  input  logic        hs_ack,
  input  logic [31:0] hs_rdata,
  input  logic        hs_error
);

  localparam logic [31:0] ID_WORD = ID_VALUE + 32'(LANES);
  localparam logic [1:0] HTRANS_NONSEQ = 2'b10;
  localparam logic [1:0] HTRANS_SEQ = 2'b11;

  // A core access that was in flight when rst_fab asserted can still raise
  // hs_ack until the core has seen fab_in_reset. The acknowledge is therefore
  // ignored for this many cycles after release: the core sees the reset within
  // four clk_qtr edges and its acknowledge then takes three clk_fab edges to
  // arrive here, each count including one edge for metastability.
  localparam int ACK_GUARD_CYCLES = 5;
  localparam int RESET_HISTORY = 7;

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_HOLD,
    STATE_ISSUE,
    STATE_WAIT,
    STATE_ERROR
  } state_t;

  typedef enum logic [1:0] {
    KIND_BAD,
    KIND_ID,
    KIND_HSTAT,
    KIND_CORE
  } kind_t;

  state_t state;
  kind_t address_kind;
  kind_t held_kind;
  kind_t start_kind;
  logic address_valid;
  logic accept;
  logic accepted_last;
  logic reset_taken;
  logic [RESET_HISTORY-1:0] reset_history;
  logic start;
  logic start_read;
  logic core_reset_sync;
  logic ack_sync;
  logic waiting;
  logic [2:0] guard_count;
  logic reset_answer;
  logic handshake_idle;
  logic ready_next;
  logic resp_next;
  logic [31:0] rdata_next;
  logic req_next;
  state_t state_next;

  // crossings from the core
  tqm_sync u_core_reset_sync (
    .clk (clk_fab),
    .d   (core_in_reset),
    .q   (core_reset_sync)
  );

  tqm_sync u_ack_sync (
    .clk (clk_fab),
    .d   (hs_ack),
    .q   (ack_sync)
  );

  always_ff @(posedge clk_fab) begin
    fab_in_reset <= rst_fab;
  end

  // idle wait after any reset
  always_ff @(posedge clk_fab) begin
    if (rst_fab) begin
      guard_count <= 3'(ACK_GUARD_CYCLES);
    end else if (guard_count != 3'd0) begin
      guard_count <= guard_count - 3'd1;
    end
  end

  // While the core is in reset its acknowledge means nothing and core
  // accesses are refused anyway, so only the host's own request counts.
  assign handshake_idle = !hs_req && (!ack_sync || core_reset_sync);

  // A core access needs no wait when the core leaves reset, because ISSUE
  // raises the request only once the acknowledge reads low.
  always_ff @(posedge clk_fab) begin
    if (rst_fab) begin
      waiting <= 1'b1;
    end else if (guard_count == 3'd0 && handshake_idle) begin
      waiting <= 1'b0;
    end
  end

  // A data phase that the reset cut short, or a transfer held longer than the
  // record lasts, is still open on the fabric. The first response after any
  // reset is therefore ERROR unless a held transfer is performed; a master
  // with no data phase open here ignores it.
  always_ff @(posedge clk_fab) begin
    if (rst_fab) begin
      reset_answer <= 1'b1;
    end else if (!waiting) begin
      reset_answer <= 1'b0;
    end
  end

  // address phase
  assign address_valid = ahb_hsel
                      && ahb_hready
                      && (ahb_htrans == HTRANS_NONSEQ || ahb_htrans == HTRANS_SEQ);

  // Under rst_fab an address phase is still taken and held, because a fabric
  // whose own reset ends first can start a transfer here while this side
  // is in reset, and would otherwise wait for a response that never comes.
  // One is also taken in the first cycle of an ERROR: ahb_hready is high
  // there only when no data phase of this block is open, so the ERROR is the
  // closing one after a reset and has nothing to close.
  assign accept = address_valid && (state == STATE_IDLE || state == STATE_ERROR || rst_fab);

  // A transfer taken in the last cycle before rst_fab, or during it, is kept
  // through the reset. The record is a short shift register rather than a
  // held state, so that it cannot keep an unknown or stale transfer alive
  // through a long reset. It covers resets of up to eight cycles, twice the
  // shortest.
  assign reset_taken = rst_fab && (accept || (accepted_last && state != STATE_IDLE));

  always_ff @(posedge clk_fab) begin
    accepted_last <= accept;
    reset_history <= {reset_history[RESET_HISTORY-2:0], reset_taken};
  end

  always_comb begin
    if (ahb_hsize != 3'b010 || ahb_haddr[1:0] != 2'b00) begin
      address_kind = KIND_BAD;
    end else if (ahb_haddr[11:2] == ADDR_ID[11:2]) begin
      address_kind = KIND_ID;
    end else if (ahb_haddr[11:2] == ADDR_HSTAT[11:2]) begin
      address_kind = KIND_HSTAT;
    end else begin
      address_kind = KIND_CORE;
    end
  end

  always_ff @(posedge clk_fab) begin
    if (accept) begin
      hs_addr <= ahb_haddr[11:2];
      hs_write <= ahb_hwrite;
      held_kind <= address_kind;
    end
  end

  // A transfer is started at once unless a reset wait is in progress, in
  // which case it is held in its data phase until the wait ends.
  assign start = (accept && !waiting) || (state == STATE_HOLD && !waiting);
  assign start_kind = state == STATE_HOLD ? held_kind : address_kind;
  assign start_read = state == STATE_HOLD ? !hs_write : !ahb_hwrite;

  // data phase
  always_comb begin
    state_next = state;
    ready_next = 1'b0;
    resp_next = 1'b0;
    rdata_next = '0;
    req_next = hs_req;

    case (state)
      STATE_IDLE: begin
        ready_next = !waiting;
        if (accept) begin
          state_next = STATE_HOLD;
          ready_next = 1'b0;
        end else if (reset_answer && !waiting) begin
          state_next = STATE_ERROR;
          ready_next = 1'b0;
          resp_next = 1'b1;
        end
      end

      STATE_ISSUE: begin
        if (core_reset_sync) begin
          state_next = STATE_ERROR;
          resp_next = 1'b1;
        end else if (!ack_sync) begin
          state_next = STATE_WAIT;
          req_next = 1'b1;
        end
      end

      STATE_WAIT: begin
        if (core_reset_sync) begin
          state_next = STATE_ERROR;
          resp_next = 1'b1;
          req_next = 1'b0;
        end else if (ack_sync) begin
          req_next = 1'b0;
          if (hs_error) begin
            state_next = STATE_ERROR;
            resp_next = 1'b1;
          end else begin
            state_next = STATE_IDLE;
            ready_next = 1'b1;
            rdata_next = hs_write ? '0 : hs_rdata;
          end
        end
      end

      STATE_ERROR: begin
        if (accept) begin
          state_next = STATE_HOLD;
        end else begin
          state_next = STATE_IDLE;
          ready_next = 1'b1;
          resp_next = 1'b1;
        end
      end

      default: begin
      end
    endcase

    if (start) begin
      case (start_kind)
        KIND_ID: begin
          state_next = STATE_IDLE;
          ready_next = 1'b1;
          rdata_next = start_read ? ID_WORD : '0;
        end

        KIND_HSTAT: begin
          state_next = STATE_IDLE;
          ready_next = 1'b1;
          rdata_next = {31'd0, start_read && core_reset_sync};
        end

        KIND_CORE: begin
          if (core_reset_sync) begin
            state_next = STATE_ERROR;
            resp_next = 1'b1;
          end else begin
            state_next = STATE_ISSUE;
          end
        end

        default: begin
          state_next = STATE_ERROR;
          resp_next = 1'b1;
        end
      endcase
    end
  end

  always_ff @(posedge clk_fab) begin
    if (rst_fab) begin
      if (reset_taken || reset_history != '0) begin
        state <= STATE_HOLD;
      end else begin
        state <= STATE_IDLE;
      end
      hs_req <= 1'b0;
      ahb_hreadyout <= 1'b0;
      ahb_hresp <= 1'b0;
    end else begin
      state <= state_next;
      hs_req <= req_next;
      ahb_hreadyout <= ready_next;
      ahb_hresp <= resp_next;
    end
  end

  // Read data is driven only as a data phase ends, on a start or on the
  // acknowledge in WAIT, and is zero otherwise, so it is loaded then and once
  // more in the next cycle. The enable leaves out hs_error, which crosses from
  // clk_qtr and is bounded only into registers.
  logic phase_end;
  logic phase_ended;
  logic clk_read_data;

  assign phase_end = start || (state == STATE_WAIT && ack_sync);

  always_ff @(posedge clk_fab) begin
    phase_ended <= phase_end;
  end

  tqm_clock_gate u_gate_read_data (
    .clk         (clk_fab),
    .enable      (rst_fab || phase_end || phase_ended),
    .test_enable (scan_en),
    .gated_clk   (clk_read_data)
  );

  always_ff @(posedge clk_read_data) begin
    ahb_hrdata <= rst_fab ? '0 : rdata_next;
  end

  // write data is held by the master for the whole data phase
  logic clk_write_data;

  tqm_clock_gate u_gate_write_data (
    .clk         (clk_fab),
    .enable      (state == STATE_ISSUE),
    .test_enable (scan_en),
    .gated_clk   (clk_write_data)
  );

  always_ff @(posedge clk_write_data) begin
    hs_wdata <= ahb_hwdata;
  end

endmodule

module bank_rmw (
  input  logic               clk_half,
  input  logic               rst_half,
  input  logic               scan_en,

  input  logic               op_valid,
  input  logic [6:0]         op_word,
  input  logic signed [13:0] op_linear,
  input  logic signed [15:0] op_squared,

  input  logic               sweep_write,
  input  logic [6:0]         sweep_word,

  input  logic               bus_read,
  input  logic [6:0]         bus_word,
  output logic               bus_valid,
  output logic [63:0]        bus_data
);

  logic        read_enable;
  logic        read_op;
  logic        read_bus;
  logic [6:0]  read_word;
  logic signed [13:0] read_linear;
  logic signed [15:0] read_squared;

  logic        macro_op;
  logic        macro_bus;
  logic [6:0]  macro_word;
  logic signed [13:0] macro_linear;
  logic signed [15:0] macro_squared;
  logic [63:0] macro_data;

  logic        data_op;
  logic        data_bus;
  logic [6:0]  data_word;
  logic signed [13:0] data_linear;
  logic signed [15:0] data_squared;
  logic [63:0] data;

  logic [31:0] sum_linear;
  logic [31:0] sum_squared;

  logic        write_enable;
  logic [6:0]  write_word;
  logic [63:0] write_data;

  // cycle 1: read address and enable at the macro pins
  always_ff @(posedge clk_half) begin
    if (rst_half) begin
      read_enable <= 1'b0;
      read_op <= 1'b0;
      read_bus <= 1'b0;
    end else begin
      read_enable <= op_valid || bus_read;
      read_op <= op_valid;
      read_bus <= bus_read;
    end
    read_word <= op_valid ? op_word : bus_word;
    read_linear <= op_linear;
    read_squared <= op_squared;
  end

  // cycle 2: the macro reads
  always_ff @(posedge clk_half) begin
    if (rst_half) begin
      macro_op <= 1'b0;
      macro_bus <= 1'b0;
    end else begin
      macro_op <= read_op;
      macro_bus <= read_bus;
    end
    macro_word <= read_word;
    macro_linear <= read_linear;
    macro_squared <= read_squared;
  end

  // read data at the macro pins
  always_ff @(posedge clk_half) begin
    if (rst_half) begin
      data_op <= 1'b0;
      data_bus <= 1'b0;
    end else begin
      data_op <= macro_op;
      data_bus <= macro_bus;
    end
    data <= macro_data;
    data_word <= macro_word;
    data_linear <= macro_linear;
    data_squared <= macro_squared;
  end

  // cycle 3: both adds, registered at the write pins
  assign sum_linear = data[31:0] + 32'(data_linear);
  assign sum_squared = data[63:32] + 32'(data_squared);

  always_ff @(posedge clk_half) begin
    if (rst_half) begin
      write_enable <= 1'b0;
    end else begin
      write_enable <= data_op || sweep_write;
    end
    write_word <= sweep_write ? sweep_word : data_word;
    write_data <= sweep_write ? '0 : {sum_squared, sum_linear};
  end

  // cycle 4: the macro writes, one edge before the earliest next read of
  // the word, so every read returns the last write and nothing is forwarded.
  // The macro is busy in most cycles of an open window, so its clocks are not
  // gated.
  tqm_regfile_128x64 #(
    .READ_GATE (1'b0)
  ) u_regfile (
    .wclk      (clk_half),
    .we        (write_enable),
    .waddr     (write_word),
    .wdata     (write_data),
    .rclk      (clk_half),
    .re        (read_enable),
    .raddr     (read_word),
    .rdata     (macro_data),
    .scan_en (scan_en)
  );

  assign bus_valid = data_bus;
  assign bus_data = data;

  // Assertions wait until the domain's own reset has been asserted on four
  // edges in a row. A start from random state can show the reset for a single
  // edge before the reset pins have reached this domain.
  logic [2:0] half_reset_edges = '0;
  logic half_reset_seen;

  always_ff @(posedge clk_half) begin
    if (!half_reset_seen) begin
      half_reset_edges <= rst_half ? half_reset_edges + 3'd1 : 3'd0;
    end
  end

  assign half_reset_seen = half_reset_edges == 3'd4;

  // a word is read again no sooner than four operations later, so no read
  // meets a write to its word that the macro cannot yet return
  hazard_window: assert property (@(posedge clk_half) disable iff (rst_half || !half_reset_seen)
    read_op |-> !(macro_op && macro_word == read_word)
             && !(data_op && data_word == read_word)
             && !(write_enable && write_word == read_word));

  sweep_alone: assert property (@(posedge clk_half) disable iff (rst_half || !half_reset_seen)
    sweep_write |-> !data_op && !op_valid && !bus_read);

  bus_alone: assert property (@(posedge clk_half) disable iff (rst_half || !half_reset_seen)
    bus_read |-> !op_valid && !read_op && !macro_op && !data_op && !write_enable);

endmodule

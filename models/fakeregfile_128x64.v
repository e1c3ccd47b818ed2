module fakeregfile_128x64 (
  input  wire        wclk,
  input  wire        wen_in,
  input  wire [6:0]  waddr_in,
  input  wire [63:0] wdata_in,
  input  wire [63:0] wmask_in,
  input  wire        rclk,
  input  wire        ren_in,
  input  wire [6:0]  raddr_in,
  output reg  [63:0] rdata_out
);

  reg [63:0] mem [0:127];
  reg [6:0]  last_write_addr;
  reg [6:0]  last_read_addr;
  time       last_write_time;
  time       last_read_time;

  initial begin
    last_write_time = 0;
    last_read_time = 0;
  end

  // the ports give no order on one edge: a read of the word that is written on
  // the same edge returns X, whichever port's event runs first
  always @(posedge wclk) begin
    if (wen_in) begin
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
      last_write_addr = waddr_in;
      last_write_time = $time;
      if (last_read_time == $time && last_read_addr == waddr_in) begin
        rdata_out <= {64{1'bx}};
      end
    end
  end

  always @(posedge rclk) begin
    if (ren_in) begin
      last_read_addr = raddr_in;
      last_read_time = $time;
      if (last_write_time == $time && last_write_addr == raddr_in) begin
        rdata_out <= {64{1'bx}};
      end else begin
        rdata_out <= mem[raddr_in];
      end
    end
  end

endmodule

module tqm_reset_sync #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic rst
);

  logic [STAGES-1:0] clear_n;
  logic release_n;

  // the first stages clear at once, so that a pulse of any width is caught
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_n <= '0;
    end else begin
      clear_n <= {clear_n[STAGES-2:0], 1'b1};
    end
  end

  // plain last stage: the domain reset is asserted and released on an edge
  always_ff @(posedge clk) begin
    release_n <= clear_n[STAGES-1];
  end

  // scan drives the reset straight from its pin
  assign rst = scan_mode ? !rst_n : !release_n;

endmodule

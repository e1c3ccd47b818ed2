`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam real SHIFT_PERIOD = 5.0;

  // a walking one, then alternating bits, then a pattern that no shift repeats
  localparam int PATTERN_BITS = 48;
  localparam logic [PATTERN_BITS-1:0] PATTERN = 48'hE7C3_AAAA_0010;

  logic clock = 1'b0;
  logic [15:0] scan_in = '0;

  logic [119:0] tap_data;
  logic tap_load;
  logic trim_clk;
  logic [63:0] trim_data;
  logic ahb_hreadyout;
  logic [31:0] ahb_hrdata;
  logic ahb_hresp;
  logic [15:0] scan_out;

  always #(SHIFT_PERIOD / 2) clock = !clock;

  // shift: every clock pin on the test clock, resets inactive
  tqm dut (
    .clk_sym       (clock),
    .rst_sym_n     (1'b1),
    .sym_data      (144'd0),
    .tap_data      (tap_data),
    .tap_load      (tap_load),
    .clk_smp       (clock),
    .rst_smp_n     (1'b1),
    .smp_valid     (1'b0),
    .smp_data      (12'd0),
    .smp_time      (10'd0),
    .trim_clk      (trim_clk),
    .trim_data     (trim_data),
    .clk_fab       (clock),
    .rst_fab_n     (1'b1),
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
    .scan_mode     (1'b1),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  int length[CHAINS];
  string clock_name[CHAINS];

  // chain lengths as the layout listed them
  task automatic read_chains(input string path);
    int file;
    int chain;
    int flops;
    int listed;
    string line;
    string name;
    listed = 0;
    for (int index = 0; index < CHAINS; index++) begin
      length[index] = -1;
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $error("SCAN SHIFT FAIL cannot read %s", path);
      $finish;
    end
    while ($fgets(line, file)) begin
      if (line.substr(0, 5) == "chain ") begin
        if ($sscanf(line, "chain %d clock %s length %d", chain, name, flops) != 3 || chain < 0 || chain >= CHAINS) begin
          $error("SCAN SHIFT FAIL unreadable line in %s: %s", path, line);
          $finish;
        end
        length[chain] = flops;
        clock_name[chain] = name;
        listed++;
      end
    end
    $fclose(file);
    for (int index = 0; index < CHAINS; index++) begin
      if (length[index] < 1) begin
        $error("SCAN SHIFT FAIL chain %0d is not in %s", index, path);
        $finish;
      end
    end
  endtask

  initial begin
    string path;
    int longest;
    int failures;
    int first_bad[CHAINS];
    logic expected;

    if (!$value$plusargs("chains=%s", path)) begin
      $error("SCAN SHIFT FAIL no +chains=FILE given");
      $finish;
    end
    read_chains(path);
    longest = 0;
    foreach (length[index]) begin
      longest = length[index] > longest ? length[index] : longest;
      first_bad[index] = -1;
    end

    // Bit j is driven after rising edge j and leaves a chain of L flops after
    // edge j + L, inverted when L is odd because every scan flop has only QN.
    for (int cycle = 0; cycle <= longest + PATTERN_BITS; cycle++) begin
      @(posedge clock);
      #1.0;
      foreach (length[index]) begin
        scan_in[index] = cycle < PATTERN_BITS ? PATTERN[cycle] : 1'b0;
      end
      #3.0;
      foreach (length[index]) begin
        if (cycle >= length[index] && cycle < length[index] + PATTERN_BITS) begin
          expected = PATTERN[cycle - length[index]] ^ length[index][0];
          if (scan_out[index] !== expected && first_bad[index] < 0) begin
            first_bad[index] = cycle - length[index];
          end
        end
      end
    end

    failures = 0;
    foreach (length[index]) begin
      if (first_bad[index] >= 0) begin
        failures++;
        $error("SCAN SHIFT FAIL chain %0d (%s, %0d flops): bit %0d of the pattern did not come out after %0d shifts",
               index, clock_name[index], length[index], first_bad[index], length[index]);
      end else begin
        $display("SCAN SHIFT chain %0d (%s): %0d flops, pattern out after %0d shifts%s", index, clock_name[index],
                 length[index], length[index], length[index][0] ? ", inverted" : "");
      end
    end
    if (failures == 0) begin
      $display("SCAN SHIFT PASS %0d chains", CHAINS);
    end else begin
      $display("SCAN SHIFT FAIL %0d chains", failures);
    end
    $finish;
  end

  initial begin
    #20000;
    $error("SCAN SHIFT FAIL watchdog at %0.1f ns", $realtime);
    $finish;
  end

endmodule

// Replays the samples of scripts/offset_bins.py cases through the reference
// model and compares its lag-0 bin counts with the script's.
module offset_bins_tb;

  import tqm_model::*;

  initial begin
    string path;
    int file;
    int cases;
    int lanes;
    int window;
    int eighths;
    int total;
    int expected;
    int mismatches;
    longint cycle;
    int fine;
    reference model;

    if (!$value$plusargs("cases=%s", path)) $fatal(1, "OFFSET BINS FAIL: no +cases=FILE");
    file = $fopen(path, "r");
    if (file == 0) $fatal(1, "OFFSET BINS FAIL: cannot open %s", path);
    if ($fscanf(file, "%d", cases) != 1) $fatal(1, "OFFSET BINS FAIL: no case count in %s", path);
    mismatches = 0;
    for (int c = 0; c < cases; c++) begin
      if ($fscanf(file, "%d %d %d %d", lanes, window, eighths, total) != 4) $fatal(1, "OFFSET BINS FAIL: case %0d unreadable", c);
      model = new(lanes);
      model.window_m1 = window - 1;
      model.set_line_delay(0, eighths);
      model.open_window();
      for (int s = 0; s < total; s++) begin
        if ($fscanf(file, "%d %d", cycle, fine) != 2) $fatal(1, "OFFSET BINS FAIL: case %0d sample %0d unreadable", c, s);
        // the model keeps the first of every 32/LANES samples offered, so the others follow it
        void'(model.offer(cycle, fine, 12'd0));
        for (int skip = 1; skip < 32 / lanes; skip++) void'(model.offer(cycle, fine, 12'd0));
      end
      for (int bin = 0; bin < 32; bin++) begin
        if ($fscanf(file, "%d", expected) != 1) $fatal(1, "OFFSET BINS FAIL: case %0d count %0d unreadable", c, bin);
        if (int'(model.count[0][bin]) + int'(model.count[1][bin]) != expected) begin
          mismatches++;
          if (mismatches <= 5)
            $display("case %0d (LANES %0d, W %0d, Du %0d) bin %0d: model %0d, script %0d", c, lanes, window, eighths, bin,
                     int'(model.count[0][bin]) + int'(model.count[1][bin]), expected);
        end
      end
    end
    $fclose(file);
    if (mismatches != 0) $fatal(1, "OFFSET BINS FAIL: %0d counts differ in %0d cases", mismatches, cases);
    $display("OFFSET BINS PASS: the reference model gives the script's counts in %0d cases", cases);
    $finish;
  end

endmodule

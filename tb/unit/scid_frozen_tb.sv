// Frozen-set unit testbench

module scid_frozen_tb;

  logic          clk = 1'b0;
  logic          rst_n = 1'b0;
  logic          start = 1'b0;
  logic [13:0]   e = 14'd0;
  logic [6:0]    a = 7'd0;
  logic          busy;
  logic [3:0]    log2n;
  logic [1:0]    mode;
  logic [1023:0] frozen;

  scid_frozen dut (
    .clk    (clk),
    .rst_n  (rst_n),
    .scan_en(1'b0),
    .start  (start),
    .e      (e),
    .a      (a),
    .busy   (busy),
    .log2n  (log2n),
    .mode   (mode),
    .frozen (frozen)
  );

  always #1 clk = !clk;

  int            file;
  int            fields;
  int            e_value;
  int            a_value;
  int            expected_log2n;
  int            expected_mode;
  logic [1023:0] expected_mask;
  int            cycles;
  int            longest = 0;
  int            passed = 0;
  int            failed = 0;
  string         path;

  initial begin
    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "no +vectors= file given");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", path);
    end

    // Leave reset
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);
    if (busy) begin
      failed++;
      $display("FAIL busy after reset");
    end

    // Sweep every legal E and A for the code length and mode
    if ($test$plusargs("sweep")) begin
      for (int a_sweep = 2; a_sweep <= 64; a_sweep++) begin
        for (int e_sweep = a_sweep + 24; e_sweep <= 8192; e_sweep++) begin
          start = 1'b1;
          e = 14'(e_sweep);
          a = 7'(a_sweep);
          @(negedge clk);
          if ((log2n != scid_pkg::code_log2n(e, a + 7'd24))
              || (mode != scid_pkg::rate_mode(e, scid_pkg::code_log2n(e, a + 7'd24), a + 7'd24))) begin
            failed++;
            $display("FAIL sweep E=%0d A=%0d: log2n %0d mode %0d", e_sweep, a_sweep, log2n, mode);
          end
        end
        $display("frozen: code length swept for A = %0d", a_sweep);
      end
      start = 1'b0;
      while (busy) begin
        @(negedge clk);
      end
    end

    forever begin
      fields = $fscanf(file, "%d %d %d %d %h\n", e_value, a_value, expected_log2n, expected_mode, expected_mask);
      if (fields != 5) begin
        break;
      end

      // Reset in mid-walk on every tenth case, then start in the first cycle after
      if ((passed + failed) % 10 == 5) begin
        start = 1'b1;
        e = 14'(e_value);
        a = 7'(a_value);
        @(negedge clk);
        start = 1'b0;
        repeat ($urandom_range(1, 200)) @(negedge clk);
        rst_n = 1'b0;
        repeat (3) @(negedge clk);
        rst_n = 1'b1;
        if (busy || (frozen != '1)) begin
          failed++;
          $display("FAIL E=%0d A=%0d: busy or mask not cleared after reset", e_value, a_value);
        end
      end

      // Start a job and wait for the mask
      start = 1'b1;
      e = 14'(e_value);
      a = 7'(a_value);
      @(negedge clk);
      start = 1'b0;
      e = 14'h3fff;
      a = 7'h7f;
      cycles = 1;
      if (!busy || (log2n != 4'(expected_log2n)) || (mode != 2'(expected_mode))) begin
        failed++;
        $display("FAIL E=%0d A=%0d: busy %0d log2n %0d mode %0d, expected 1 %0d %0d", e_value, a_value, busy,
                 log2n, mode, expected_log2n, expected_mode);
      end
      while (busy && (cycles < 1000)) begin
        @(negedge clk);
        cycles++;
      end
      if (cycles > longest) begin
        longest = cycles;
      end

      // Check the mask now and after a pause
      repeat (3) @(negedge clk);
      if (frozen == expected_mask && cycles <= 300) begin
        passed++;
      end else begin
        failed++;
        $display("FAIL E=%0d A=%0d: mask differs in %0d positions after %0d cycles", e_value, a_value,
               $countones(frozen ^ expected_mask), cycles);
      end
      if ((passed + failed) % 50 == 0) begin
        $display("frozen: %0d cases run", passed + failed);
      end
    end

    $display("FIGURE frozen_cycles %0d", longest);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "frozen-set unit failed");
    end
    $finish;
  end

endmodule

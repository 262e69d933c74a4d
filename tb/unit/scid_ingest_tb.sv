// Ingest unit testbench

module scid_ingest_tb;

  logic        clk = 1'b0;
  logic        reset_pin = 1'b0;
  logic        rst_n = 1'b0;
  logic        llr_valid = 1'b0;
  logic        llr_ready;
  logic [47:0] llr_data = 48'd0;
  logic        llr_last = 1'b0;
  logic        start = 1'b0;
  logic        drop = 1'b0;
  logic [13:0] e = 14'd0;
  logic [3:0]  log2n = 4'd5;
  logic [1:0]  mode = 2'd0;
  logic        busy;
  logic        done;
  logic        length_error;
  logic        st_enable;
  logic        st_write;
  logic [6:0]  st_address;
  logic [63:0] st_write_data;
  logic [63:0] st_read_data;

  scid_ingest dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .port_rst_n   (reset_pin),
    .scan_en      (1'b0),
    .llr_valid    (llr_valid),
    .llr_ready    (llr_ready),
    .llr_data     (llr_data),
    .llr_last     (llr_last),
    .start        (start),
    .drop         (drop),
    .e            (e),
    .log2n        (log2n),
    .mode         (mode),
    .busy         (busy),
    .done         (done),
    .length_error (length_error),
    .st_enable    (st_enable),
    .st_write     (st_write),
    .st_address   (st_address),
    .st_write_data(st_write_data),
    .st_read_data (st_read_data)
  );

  scid_staging_ram staging (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (1'b0),
    .enable    (st_enable),
    .write     (st_write),
    .address   (st_address),
    .write_data(st_write_data),
    .read_data (st_read_data)
  );

  always #1 clk = !clk;

  // Register the reset pin as the top does
  always @(posedge clk) begin
    rst_n <= reset_pin;
  end

  // Check that every write stays inside the code
  int words_in_code = 128;

  always @(posedge clk) begin
    if (rst_n && st_enable && (int'(st_address) >= words_in_code)) begin
      $display("FAIL access to word %0d beyond N/8 = %0d", st_address, words_in_code);
      $fatal(1, "ingest wrote outside the code");
    end
  end

  // Present the LLR stream
  // The stream is held while the testbench resets the unit, and then restarts
  // at the next codeword, as the producer does after a core reset.
  int    beat_file;
  int    stall;
  int    last_value;
  int    sent_codewords = 0;
  logic  hold_stream = 1'b0;
  logic  skip_to_last = 1'b0;
  logic  accepted;
  string beat_path;

  initial begin
    if (!$value$plusargs("beats=%s", beat_path)) begin
      $fatal(1, "no +beats= file given");
    end
    beat_file = $fopen(beat_path, "r");
    @(posedge rst_n);
    while ($fscanf(beat_file, "%h %d %d\n", llr_data, last_value, stall) == 3) begin
      accepted = 1'b0;
      while (!accepted) begin
        while (hold_stream) begin
          llr_valid = 1'b0;
          @(negedge clk);
        end
        if (skip_to_last) begin
          skip_to_last = (last_value == 0);
          accepted = 1'b1;
        end else begin
          llr_valid = 1'b0;
          repeat (stall) @(negedge clk);
          stall = 0;
          llr_valid = !hold_stream;
          llr_last = last_value[0];
          while (llr_valid && !llr_ready && !hold_stream) begin
            @(negedge clk);
          end
          if (llr_valid && llr_ready) begin
            @(negedge clk);
            accepted = 1'b1;
            sent_codewords += last_value;
          end
        end
      end
    end
    llr_valid = 1'b0;
  end

  // Run the jobs and check the staging macro
  int          case_file;
  int          fields;
  int          case_number;
  int          e_value;
  int          log2n_value;
  int          mode_value;
  int          drop_value;
  int          error_value;
  int          reset_after;
  int          started = 0;
  int          cycles;
  int          passed = 0;
  int          failed = 0;
  logic [63:0] expected [128];
  logic [63:0] previous [128];
  logic [63:0] seen;
  logic        mismatch;
  logic        error_seen;
  string       case_path;

  initial begin
    if (!$value$plusargs("cases=%s", case_path)) begin
      $fatal(1, "no +cases= file given");
    end
    case_file = $fopen(case_path, "r");
    repeat (4) @(negedge clk);
    reset_pin = 1'b1;
    @(negedge clk);

    forever begin
      fields = $fscanf(case_file, "%d %d %d %d %d %d %d\n", case_number, e_value, log2n_value, mode_value, drop_value,
                       error_value, reset_after);
      if (fields != 7) begin
        break;
      end
      for (int word = 0; word < 128; word++) begin
        previous[word] = {$urandom, $urandom};
        staging.u_ram.mem[word] = previous[word];
        expected[word] = previous[word];
      end
      if (drop_value == 0 && reset_after == 0) begin
        for (int word = 0; word < (1 << log2n_value) / 8; word++) begin
          fields = $fscanf(case_file, "%h\n", expected[word]);
        end
      end

      // Start and wait for done
      start = 1'b1;
      drop = drop_value[0];
      e = 14'(e_value);
      log2n = 4'(log2n_value);
      mode = 2'(mode_value);
      words_in_code = drop_value != 0 ? 0 : (1 << log2n_value) / 8;
      @(negedge clk);
      start = 1'b0;
      started++;
      cycles = 1;

      // Reset in mid-job, then start the next job in the first cycle after
      if (reset_after != 0) begin
        repeat (reset_after) @(negedge clk);
        hold_stream = 1'b1;
        reset_pin = 1'b0;
        mismatch = 1'b0;
        repeat (4) begin
          @(negedge clk);
          mismatch = mismatch || llr_ready;
        end
        reset_pin = 1'b1;
        @(negedge clk);
        @(negedge clk);
        mismatch = mismatch || busy || done || st_enable;
        skip_to_last = (sent_codewords < started);
        hold_stream = 1'b0;
        if (mismatch) begin
          failed++;
          $display("FAIL case %0d: ready, busy or a request during or after reset", case_number);
        end else begin
          passed++;
        end
        $display("case %0d: E=%0d N=%0d reset after %0d cycles", case_number, e_value, 1 << log2n_value, reset_after);
        continue;
      end

      while (!done && cycles < 20000) begin
        @(negedge clk);
        cycles++;
      end
      error_seen = length_error;
      mismatch = !done || (drop_value == 0 && error_seen != error_value[0]);
      @(negedge clk);
      if (busy) begin
        $display("FAIL case %0d: busy after done", case_number);
        mismatch = 1'b1;
      end
      for (int word = 0; word < 128; word++) begin
        seen = staging.u_ram.mem[word];
        if (seen !== expected[word]) begin
          if (!mismatch) begin
            $display("FAIL case %0d word %0d: %016h, expected %016h", case_number, word, seen, expected[word]);
          end
          mismatch = 1'b1;
        end
      end
      if (mismatch) begin
        failed++;
        $display("FAIL case %0d: E=%0d log2n=%0d mode=%0d drop=%0d length error %0d/%0d", case_number, e_value,
                 log2n_value, mode_value, drop_value, error_seen, error_value);
      end else begin
        passed++;
      end
      $display("case %0d: E=%0d N=%0d mode %0d drop %0d error %0d, %0d cycles", case_number, e_value,
               1 << log2n_value, mode_value, drop_value, error_value, cycles);
    end

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "ingest unit failed");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #50000000;
    $fatal(1, "watchdog expired");
  end

endmodule

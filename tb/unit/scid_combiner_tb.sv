// Combiner unit testbench

module scid_combiner_tb;

  logic          clk = 1'b0;
  logic          rst_n = 1'b0;
  logic          start = 1'b0;
  logic          copy = 1'b0;
  logic [3:0]    entry = 4'd0;
  logic [3:0]    log2n = 4'd5;
  logic [6:0]    a = 7'd2;
  logic [5:0]    rv_pos = 6'd0;
  logic [1:0]    rv_diff = 2'd0;
  logic [1023:0] frozen = '1;
  logic          busy;
  logic          done;
  logic          sb_enable;
  logic          sb_write;
  logic [2:0]    sb_macro;
  logic [7:0]    sb_address;
  logic [63:0]   sb_write_data;
  logic [63:0]   sb_read_data;
  logic [7:0]    sb_busy_macros;
  logic          st_enable;
  logic          st_write;
  logic [6:0]    st_address;
  logic [63:0]   st_write_data;
  logic [63:0]   st_read_data;

  scid_combiner dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .start         (start),
    .copy          (copy),
    .entry         (entry),
    .log2n         (log2n),
    .a             (a),
    .rv_pos        (rv_pos),
    .rv_diff       (rv_diff),
    .frozen        (frozen),
    .busy          (busy),
    .done          (done),
    .sb_enable     (sb_enable),
    .sb_write      (sb_write),
    .sb_macro      (sb_macro),
    .sb_address    (sb_address),
    .sb_write_data (sb_write_data),
    .sb_read_data  (sb_read_data),
    .sb_busy_macros(sb_busy_macros),
    .st_enable     (st_enable),
    .st_write      (st_write),
    .st_address    (st_address),
    .st_write_data (st_write_data),
    .st_read_data  (st_read_data)
  );

  scid_soft_buffer_ram soft_buffer (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (1'b0),
    .enable    (sb_enable),
    .write     (sb_write),
    .address   (sb_address),
    .write_data(sb_write_data),
    .read_data (sb_read_data)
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

  // Check the macro select and the claim on it
  int claimed = 0;
  int longest_claim = 0;

  always @(posedge clk) begin
    if (rst_n && sb_enable && ((sb_macro != entry[3:1]) || (sb_busy_macros != (8'd1 << entry[3:1])))) begin
      $fatal(1, "soft-buffer access to macro %0d for entry %0d with claim %02h", sb_macro, entry, sb_busy_macros);
    end
    if (rst_n && !busy && (sb_busy_macros != 8'd0)) begin
      $fatal(1, "soft-buffer claim %02h while idle", sb_busy_macros);
    end
    claimed = (sb_busy_macros != 8'd0) ? claimed + 1 : 0;
    if (claimed > longest_claim) begin
      longest_claim = claimed;
    end
  end

  int            file;
  int            fields;
  int            case_number;
  int            e_value;
  int            a_value;
  int            rv_pos_value;
  int            rv_diff_value;
  int            copy_value;
  int            entry_value;
  int            log2n_value;
  int            words;
  int            base;
  int            cycles;
  int            longest_combine = 0;
  int            longest_copy = 0;
  int            passed = 0;
  int            failed = 0;
  logic [1023:0] mask;
  logic [63:0]   stored [128];
  logic [63:0]   staged [128];
  logic [63:0]   result [128];
  logic [63:0]   buffer_expected [256];
  logic [63:0]   staging_expected [128];
  logic          mismatch;
  string         path;

  initial begin
    if (!$value$plusargs("cases=%s", path)) begin
      $fatal(1, "no +cases= file given");
    end
    file = $fopen(path, "r");
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);

    forever begin
      fields = $fscanf(file, "%d %d %d %d %d %d %d %d\n", case_number, e_value, a_value, rv_pos_value, rv_diff_value,
                       copy_value, entry_value, log2n_value);
      if (fields != 8) begin
        break;
      end
      fields = $fscanf(file, "%h\n", mask);
      words = (1 << log2n_value) / 8;
      for (int word = 0; word < words; word++) begin
        fields = $fscanf(file, "%h %h %h\n", stored[word], staged[word], result[word]);
      end

      // Reset in mid-pass on every tenth case, then run it in the first cycle after
      if ((passed + failed) % 10 == 5) begin
        start = 1'b1;
        copy = copy_value[0];
        entry = 4'(entry_value);
        log2n = 4'(log2n_value);
        a = 7'(a_value);
        rv_pos = 6'(rv_pos_value);
        rv_diff = 2'(rv_diff_value);
        frozen = mask;
        @(negedge clk);
        start = 1'b0;
        repeat ($urandom_range(1, 300)) @(negedge clk);
        rst_n = 1'b0;
        repeat (3) @(negedge clk);
        rst_n = 1'b1;
        if (busy || done || sb_enable || st_enable || (sb_busy_macros != 8'd0)) begin
          failed++;
          $display("FAIL case %0d: busy, done or a request after reset", case_number);
        end
      end

      // Load both macros, with other data around the entry
      base = 128 * (entry_value % 2);
      for (int word = 0; word < 256; word++) begin
        buffer_expected[word] = {$urandom, $urandom};
      end
      for (int word = 0; word < 128; word++) begin
        staging_expected[word] = {$urandom, $urandom};
      end
      for (int word = 0; word < words; word++) begin
        buffer_expected[base + word] = stored[word];
        staging_expected[word] = staged[word];
      end
      for (int word = 0; word < 256; word++) begin
        soft_buffer.u_ram.mem[word] = buffer_expected[word];
      end
      for (int word = 0; word < 128; word++) begin
        staging.u_ram.mem[word] = staging_expected[word];
      end
      for (int word = 0; word < words; word++) begin
        buffer_expected[base + word] = result[word];
        if (copy_value == 0) begin
          staging_expected[word] = result[word];
        end
      end

      // Run the pass
      start = 1'b1;
      copy = copy_value[0];
      entry = 4'(entry_value);
      log2n = 4'(log2n_value);
      a = 7'(a_value);
      rv_pos = 6'(rv_pos_value);
      rv_diff = 2'(rv_diff_value);
      frozen = mask;
      @(negedge clk);
      start = 1'b0;
      cycles = 1;
      while (!done && cycles < 2000) begin
        @(negedge clk);
        cycles++;
      end
      mismatch = !done;
      @(negedge clk);
      if (busy) begin
        mismatch = 1'b1;
      end

      // Compare both macros
      for (int word = 0; word < 256; word++) begin
        if (soft_buffer.u_ram.mem[word] !== buffer_expected[word]) begin
          if (!mismatch) begin
            $display("FAIL case %0d soft-buffer word %0d: %016h, expected %016h", case_number, word,
                     soft_buffer.u_ram.mem[word], buffer_expected[word]);
          end
          mismatch = 1'b1;
        end
      end
      for (int word = 0; word < 128; word++) begin
        if (staging.u_ram.mem[word] !== staging_expected[word]) begin
          if (!mismatch) begin
            $display("FAIL case %0d staging word %0d: %016h, expected %016h", case_number, word,
                     staging.u_ram.mem[word], staging_expected[word]);
          end
          mismatch = 1'b1;
        end
      end
      if (mismatch) begin
        failed++;
        $display("FAIL case %0d: E=%0d A=%0d rv_pos=%0d rv_diff=%0d copy=%0d entry=%0d", case_number, e_value,
                 a_value, rv_pos_value, rv_diff_value, copy_value, entry_value);
      end else begin
        passed++;
      end
      if (copy_value != 0 && cycles > longest_copy) begin
        longest_copy = cycles;
      end
      if (copy_value == 0 && cycles > longest_combine) begin
        longest_combine = cycles;
      end
      $display("case %0d: N=%0d A=%0d rv_diff %0d copy %0d, %0d cycles", case_number, 1 << log2n_value, a_value,
               rv_diff_value, copy_value, cycles);
    end

    $display("FIGURE combine_cycles %0d", longest_combine);
    $display("FIGURE copy_cycles %0d", longest_copy);
    $display("FIGURE claim_cycles %0d", longest_claim);
    if (longest_claim > 300) begin
      failed++;
      $display("FAIL a soft-buffer macro was claimed for %0d cycles", longest_claim);
    end
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "combiner unit failed");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #50000000;
    $fatal(1, "watchdog expired");
  end

endmodule

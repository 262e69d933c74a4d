// SCL decoder unit testbench

module scid_scl_decoder_tb;

  parameter int LIST_SIZE = 8;
  parameter int MAX_JOBS = 512;

  logic          clk;
  logic          rst_n;
  logic          port_rst_n;
  logic          scan_en;

  logic          job_valid;
  logic          job_ready;
  logic          job_skip;
  logic [3:0]    job_log2n;
  logic [6:0]    job_a;
  logic [1023:0] job_frozen;
  logic [15:0]   job_status;
  logic          staging_read;
  logic [6:0]    staging_address;
  logic [63:0]   staging_data;
  logic          staging_release;
  logic          res_valid;
  logic          res_ready;
  logic [63:0]   res_data;
  logic [15:0]   res_status;
  logic          busy;

  scid_scl_decoder #(.LIST_SIZE(LIST_SIZE)) dut (.*);

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  // Two staging macros in ping-pong, as the top uses them
  logic        fill_enable;
  logic [6:0]  fill_address;
  logic [63:0] fill_data;
  logic        fill_macro;
  logic        decode_macro;
  logic [63:0] staging_out [2];

  for (genvar index = 0; index < 2; index++) begin : g_staging
    logic use_decoder;
    assign use_decoder = decode_macro == 1'(index);
    scid_staging_ram u_staging (
      .clk        (clk),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .enable     (use_decoder ? staging_read : (fill_enable && fill_macro == 1'(index))),
      .write      (!use_decoder),
      .address    (use_decoder ? staging_address : fill_address),
      .write_data (fill_data),
      .read_data  (staging_out[index])
    );
  end

  assign staging_data = staging_out[decode_macro];

  // Expected results in order
  logic [63:0] expected_data [MAX_JOBS];
  logic [15:0] expected_status [MAX_JOBS];
  int          expected_n [MAX_JOBS];
  int          expected_k [MAX_JOBS];
  bit          expected_timed [MAX_JOBS];
  int          transfer_cycle [MAX_JOBS];
  int          jobs_sent;
  int          jobs_checked;
  int          errors;
  int          cycle;
  int          worst_cycles;
  int          ready_percent;
  bit          macro_busy [2];
  int          release_count;
  int          decoded_jobs;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Record every job transfer
  logic job_macro [MAX_JOBS];
  int   jobs_transferred;

  always @(posedge clk) begin
    if (job_valid && job_ready) begin
      transfer_cycle[jobs_transferred] = cycle;
      if (!job_skip) begin
        decode_macro <= job_macro[jobs_transferred];
        macro_busy[job_macro[jobs_transferred]] = 1'b1;
      end
      jobs_transferred++;
    end
  end

  // Random result back-pressure
  always @(negedge clk) begin
    res_ready <= ($urandom_range(99) < ready_percent);
  end

  // Check every result against the model
  always @(posedge clk) begin
    if (rst_n && res_valid && res_ready) begin
      int latency;
      latency = cycle - transfer_cycle[jobs_checked];
      if (res_data !== expected_data[jobs_checked] || res_status !== expected_status[jobs_checked]) begin
        $display("FAIL job %0d: data %h status %h, expected %h %h", jobs_checked, res_data, res_status,
                 expected_data[jobs_checked], expected_status[jobs_checked]);
        errors++;
      end else begin
        $display("job %0d: N=%0d K=%0d passed, %0d cycles from transfer to result", jobs_checked,
                 expected_n[jobs_checked], expected_k[jobs_checked], latency);
      end
      if (expected_timed[jobs_checked] && expected_n[jobs_checked] == 1024 && expected_k[jobs_checked] == 88 &&
          latency > worst_cycles) begin
        worst_cycles = latency;
      end
      jobs_checked++;
    end
  end

  // Free a staging macro at its release pulse
  always @(posedge clk) begin
    if (rst_n && staging_release) begin
      if (!macro_busy[decode_macro]) begin
        $display("FAIL release of a free staging macro");
        errors++;
      end
      macro_busy[decode_macro] = 1'b0;
      release_count++;
    end
  end

  // Unknown control outputs after reset
  always @(posedge clk) begin
    if (rst_n && ($isunknown(job_ready) || $isunknown(res_valid) || $isunknown(staging_read) ||
                  $isunknown(staging_release) || $isunknown(busy) || (staging_read && $isunknown(staging_address)))) begin
      $display("FAIL unknown control output at cycle %0d", cycle);
      errors++;
    end
  end

  // Nothing moves at the ports while the decoder is in reset
  logic port_reset_seen;
  logic reset_seen;

  always @(posedge clk) begin
    port_reset_seen <= !port_rst_n;
    reset_seen <= !rst_n;
    if (reset_seen && !rst_n && (job_ready || staging_read || staging_release)) begin
      $display("FAIL decoder active in reset at cycle %0d", cycle);
      errors++;
    end
    if (port_reset_seen && res_valid) begin
      $display("FAIL result valid in reset at cycle %0d", cycle);
      errors++;
    end
  end

  // Optional reset in the middle of one decode
  int  reset_job;
  int  reset_delay;
  bit  reset_done;

  initial begin
    reset_done = 1'b0;
    if (!$value$plusargs("reset_job=%d", reset_job)) begin
      reset_job = -1;
    end
    if (!$value$plusargs("reset_delay=%d", reset_delay)) begin
      reset_delay = 300;
    end
    if (reset_job >= 0) begin
      wait (jobs_transferred > reset_job);
      repeat (reset_delay) @(negedge clk);
      $display("reset in job %0d, %0d cycles after its transfer", reset_job, reset_delay);
      port_rst_n <= 1'b0;
      @(negedge clk);
      rst_n <= 1'b0;
      repeat (5) @(negedge clk);
      port_rst_n <= 1'b1;
      @(negedge clk);
      rst_n <= 1'b1;

      // The job in flight and every result not yet taken are gone
      jobs_checked = jobs_transferred;
      release_count = decoded_jobs;
      macro_busy[0] = 1'b0;
      macro_busy[1] = 1'b0;
      reset_done = 1'b1;
    end
  end

  // Fill a staging macro through its port, driving between clock edges
  task automatic fill(input int macro_index, input logic [63:0] words [128], input int count);
    for (int word = 0; word < count; word++) begin
      fill_enable <= 1'b1;
      fill_macro <= 1'(macro_index);
      fill_address <= 7'(word);
      fill_data <= words[word];
      @(negedge clk);
    end
    fill_enable <= 1'b0;
    repeat (2) @(negedge clk);
  endtask

  initial begin
    string path;
    int file;
    int log2n;
    int a;
    int skip;
    int pass_flag;
    logic [15:0] status;
    logic [63:0] payload;
    logic [1023:0] frozen;
    logic [63:0] words [128];
    int timeout;
    int timed;

    scan_en = 1'b0;
    rst_n = 1'b0;
    port_rst_n = 1'b0;
    job_valid = 1'b0;
    job_skip = 1'b0;
    job_log2n = 4'd0;
    job_a = 7'd0;
    job_frozen = '0;
    job_status = 16'd0;
    fill_enable = 1'b0;
    fill_macro = 1'b0;
    fill_address = 7'd0;
    fill_data = 64'd0;
    decode_macro = 1'b1;
    jobs_sent = 0;
    decoded_jobs = 0;
    jobs_transferred = 0;
    jobs_checked = 0;
    errors = 0;
    cycle = 0;
    worst_cycles = 0;
    release_count = 0;
    macro_busy[0] = 1'b0;
    macro_busy[1] = 1'b0;
    if (!$value$plusargs("ready=%d", ready_percent)) begin
      ready_percent = 100;
    end
    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "no +vectors file");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", path);
    end

    repeat (4) @(negedge clk);
    port_rst_n <= 1'b1;
    @(negedge clk);
    rst_n <= 1'b1;

    // Check every clock gate against its enable from here on
    scid_idle_pkg::func_mode = 1'b1;
    @(negedge clk);

    while ($fscanf(file, "job %d %d %d %h %d %h %d\n", log2n, a, skip, status, pass_flag, payload, timed) == 7) begin
      int macro_index;
      if ($fscanf(file, "%h\n", frozen) != 1) begin
        $fatal(1, "bad frozen mask in job %0d", jobs_sent);
      end
      for (int word = 0; word < (1 << log2n) / 8; word++) begin
        if ($fscanf(file, "%h\n", words[word]) != 1) begin
          $fatal(1, "bad LLR word in job %0d", jobs_sent);
        end
      end

      // Keep the staging writes clear of the reset
      if (reset_job >= 0 && jobs_sent == reset_job + 1) begin
        wait (reset_done);
        @(negedge clk);
      end

      // Wait for a free staging macro and fill it; a skipped job takes none
      macro_index = decoded_jobs % 2;
      timeout = 0;
      while (!skip && macro_busy[macro_index]) begin
        @(negedge clk);
        timeout++;
        if (timeout > 100000) begin
          $fatal(1, "staging macro %0d never released", macro_index);
        end
      end
      if (!skip) begin
        fill(macro_index, words, (1 << log2n) / 8);
        decoded_jobs++;
      end

      expected_data[jobs_sent] = payload;
      expected_status[jobs_sent] = status | 16'(pass_flag);
      expected_n[jobs_sent] = 1 << log2n;
      expected_k[jobs_sent] = a + 24;
      expected_timed[jobs_sent] = timed != 0;

      // Hand over the job and hold it until the transfer
      job_macro[jobs_sent] = 1'(macro_index);
      job_valid <= 1'b1;
      job_skip <= 1'(skip);
      job_log2n <= 4'(log2n);
      job_a <= 7'(a);
      job_frozen <= frozen;
      job_status <= status;
      do begin
        @(negedge clk);
      end while (jobs_transferred == jobs_sent);
      job_valid <= 1'b0;
      job_frozen <= 'x;
      jobs_sent++;
    end
    $fclose(file);

    timeout = 0;
    while ((jobs_checked < jobs_sent || (reset_job >= 0 && !reset_done)) && timeout < 200000) begin
      @(negedge clk);
      timeout++;
    end
    repeat (10) @(negedge clk);
    if (jobs_checked != jobs_sent) begin
      $display("FAIL %0d of %0d results returned", jobs_checked, jobs_sent);
      errors++;
    end
    if (release_count != decoded_jobs) begin
      $display("FAIL %0d staging releases for %0d decoded jobs", release_count, decoded_jobs);
      errors++;
    end
    if (worst_cycles > 0) begin
      $display("FIGURE decode_cycles_n1024_k88 %0d", worst_cycles);
    end
    if (scid_idle_pkg::faults != 0) begin
      $display("FAIL %0d clock-gate faults in %0d gates", scid_idle_pkg::faults, scid_idle_pkg::gates);
      errors++;
    end else begin
      $display("%0d clock gates passed no clock with their enable low", scid_idle_pkg::gates);
    end
    $display("%0d jobs, %0d failed", jobs_sent, errors);
    if (errors != 0) begin
      $error("decoder results differ from the model");
    end
    $finish;
  end

endmodule

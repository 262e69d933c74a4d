// Marmolada-SCID top-level testbench

`timescale 1ns / 1ps

module scid_tb;

  // Case file commands
  localparam logic [7:0] OP_END = 8'h00;
  localparam logic [7:0] OP_DESC = 8'h01;
  localparam logic [7:0] OP_CODEWORD = 8'h02;
  localparam logic [7:0] OP_WAIT_RESULTS = 8'h03;
  localparam logic [7:0] OP_WAIT_CYCLES = 8'h04;
  localparam logic [7:0] OP_WAIT_SENT = 8'h05;
  localparam logic [7:0] OP_WAIT_CODEWORD = 8'h06;
  localparam logic [7:0] OP_AXI_WRITE = 8'h10;
  localparam logic [7:0] OP_AXI_READ = 8'h11;
  localparam logic [7:0] OP_AXI_WAIT = 8'h12;
  localparam logic [7:0] OP_WINDOW_PROBE = 8'h13;
  localparam logic [7:0] OP_RES_READY = 8'h20;
  localparam logic [7:0] OP_GAPS = 8'h21;
  localparam logic [7:0] OP_AXI_READY = 8'h22;
  localparam logic [7:0] OP_CORE_RESET = 8'h30;
  localparam logic [7:0] OP_CORE_RELEASE = 8'h31;
  localparam logic [7:0] OP_AXI_RESET = 8'h32;
  localparam logic [7:0] OP_MEASURE = 8'h40;
  localparam logic [7:0] OP_WATCHDOG = 8'h41;
  localparam logic [7:0] OP_NOTE = 8'h50;

  localparam int COMMAND_DEPTH = 4096;
  localparam int BEAT_DEPTH = 1 << 17;
  localparam int RESULT_DEPTH = 1024;
  localparam longint STALL_CYCLES = 60000;
  localparam int ERROR_LIMIT = 20;

  // A window read may wait for one combine pass of 300 core cycles, plus its own access
  localparam longint WINDOW_WAIT_LIMIT = 160;
  localparam longint WINDOW_PROBE_CYCLES = 32;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_WINDOW = 12'h800;
  localparam logic [1:0] RESP_OKAY = 2'b00;

  // Ports
  logic        core_clk = 1'b0;
  logic        axi_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        axi_rst_n = 1'b0;
  logic        llr_valid = 1'b0;
  logic        llr_ready;
  logic [47:0] llr_data = '0;
  logic        llr_last = 1'b0;
  logic        desc_valid = 1'b0;
  logic        desc_ready;
  logic [63:0] desc_data = '0;
  logic        res_valid;
  logic        res_ready = 1'b0;
  logic [63:0] res_data;
  logic [15:0] res_status;
  logic        axil_awvalid = 1'b0;
  logic        axil_awready;
  logic [11:0] axil_awaddr = '0;
  logic        axil_wvalid = 1'b0;
  logic        axil_wready;
  logic [31:0] axil_wdata = '0;
  logic [3:0]  axil_wstrb = '0;
  logic        axil_bvalid;
  logic        axil_bready = 1'b0;
  logic [1:0]  axil_bresp;
  logic        axil_arvalid = 1'b0;
  logic        axil_arready;
  logic [11:0] axil_araddr = '0;
  logic        axil_rvalid;
  logic        axil_rready = 1'b0;
  logic [31:0] axil_rdata;
  logic [1:0]  axil_rresp;
  logic        scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  scid dut (.*);

  // Case data
  logic [127:0] commands [COMMAND_DEPTH];
  logic [48:0]  beats [BEAT_DEPTH];
  logic [80:0]  results [RESULT_DEPTH];

  string test_name = "workload";
  int unsigned seed = 1;
  real period_ns = 0.90422;
  int errors = 0;
  longint cycle = 0;
  longint axi_edge = 0;
  longint watchdog_cycles = 2000000;
  int list_size = 0;
  logic [31:0] id_value = '0;

  // Random streams
  logic [31:0] ready_random = 32'h1;
  logic [31:0] gap_random = 32'h2;
  logic [31:0] axi_random = 32'h3;

  function automatic logic [31:0] xorshift(input logic [31:0] state);
    logic [31:0] next = state;
    next = next ^ (next << 13);
    next = next ^ (next >> 17);
    next = next ^ (next << 5);
    return next;
  endfunction

  // Report and finish
  task automatic finish_run();
    if (scid_idle_pkg::faults > 0) begin
      errors++;
      $display("cycle %0d ERROR idle check: %0d faults of the macro and clock-gate models", cycle,
               scid_idle_pkg::faults);
    end
    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL (%0d errors in test=%s)", errors, test_name);
      $fatal(1, "test=%s failed", test_name);
    end
  endtask

  task automatic report_error(input string message);
    errors++;
    $display("cycle %0d ERROR %s", cycle, message);
    if (errors >= ERROR_LIMIT) begin
      $display("cycle %0d stopping after %0d errors", cycle, errors);
      finish_run();
    end
  endtask

  task automatic fail_now(input string message);
    errors++;
    $display("cycle %0d ERROR %s", cycle, message);
    finish_run();
  endtask

  function automatic string status_text(input logic [15:0] status);
    string entry;
    entry = status[7] ? $sformatf("%0d", status[11:8]) : "none";
    return $sformatf("%04h (pass %0d count %0d len_err %0d desc_err %0d restart %0d entry %s index %0d rv %0d)",
                     status, status[0], status[3:1], status[4], status[5], status[6], entry,
                     status[13:12], status[15:14]);
  endfunction

  // Clocks: axi_clk rises on every second rising edge of core_clk
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      core_clk = 1'b1;
      axi_clk = ~axi_clk;
      #(period_ns / 2.0);
      core_clk = 1'b0;
    end
  end

  // Core-side monitor

  logic   core_reset_sampled = 1'b0;
  logic   core_reset_acted = 1'b0;
  longint core_release_cycle = -1;
  logic   desc_release_check = 1'b0;
  longint last_desc_fire = -1;
  longint last_llr_fire = -1;
  int     results_seen = 0;
  int     codewords_done = 0;
  logic   res_hold = 1'b0;
  logic [63:0] res_held_data;
  logic [15:0] res_held_status;
  logic   res_valid_seen = 1'b0;
  int     descriptors_taken = 0;
  int     codewords_started = 0;
  logic   llr_in_codeword = 1'b0;
  longint llr_last_cycle [RESULT_DEPTH];
  longint res_valid_cycle [RESULT_DEPTH];
  longint res_fire_cycle [RESULT_DEPTH];

  always @(posedge core_clk) begin
    logic desc_fire;
    logic llr_fire;
    logic res_fire;
    logic [80:0] expected;
    cycle = cycle + 1;
    if (cycle > watchdog_cycles) begin
      fail_now($sformatf("watchdog: test=%s still running after %0d cycles", test_name, cycle));
    end

    if (core_reset_acted) begin
      if ($isunknown({desc_ready, llr_ready, res_valid})) begin
        report_error($sformatf("unknown control output: desc_ready %b llr_ready %b res_valid %b",
                               desc_ready, llr_ready, res_valid));
      end
      desc_fire = desc_valid && desc_ready;
      llr_fire = llr_valid && llr_ready;
      res_fire = res_valid && res_ready;

      // No transfer once the edge before has sampled the reset
      if (!core_reset_sampled && (desc_fire || llr_fire || res_fire)) begin
        report_error($sformatf("transfer accepted in core reset: desc %b llr %b res %b",
                               desc_fire, llr_fire, res_fire));
      end

      // Descriptor offered at the end of a core reset is taken at once
      if (desc_release_check && cycle == core_release_cycle + 1) begin
        desc_release_check = 1'b0;
        if (!desc_fire) begin
          report_error("descriptor offered in the first cycle after core reset was not accepted");
        end else begin
          $display("cycle %0d descriptor accepted in the first cycle after core reset", cycle);
        end
      end

      // A result stays unchanged until it is taken
      if (res_hold) begin
        if (res_valid !== 1'b1 || res_data !== res_held_data || res_status !== res_held_status) begin
          report_error($sformatf("result changed before res_ready: valid %b data %h status %h, held %h %h",
                                 res_valid, res_data, res_status, res_held_data, res_held_status));
        end
      end
      res_hold = res_valid && !res_ready && core_rst_n;
      res_held_data = res_data;
      res_held_status = res_status;

      // A codeword's first beat is taken only after its descriptor
      if (llr_fire && !llr_in_codeword) begin
        if (descriptors_taken <= codewords_started) begin
          report_error($sformatf("LLR beat of codeword %0d taken before its descriptor", codewords_started));
        end
        codewords_started++;
      end
      if (llr_fire) begin
        llr_in_codeword = !llr_last;
      end

      if (desc_fire) begin
        last_desc_fire = cycle;
        descriptors_taken++;
      end

      if (llr_fire) begin
        last_llr_fire = cycle;
        if (llr_last) begin
          if (codewords_done < RESULT_DEPTH) begin
            llr_last_cycle[codewords_done] = cycle;
          end
          codewords_done++;
        end
      end

      if (res_valid && !res_valid_seen && results_seen < RESULT_DEPTH) begin
        res_valid_cycle[results_seen] = cycle;
        res_valid_seen = 1'b1;
      end

      // Compare each result with the reference model
      if (res_fire) begin
        res_valid_seen = 1'b0;
        if (results_seen >= RESULT_DEPTH) begin
          report_error("more results than the case holds");
        end else begin
          expected = results[results_seen];
          res_fire_cycle[results_seen] = cycle;
          if (expected[80] !== 1'b1) begin
            report_error($sformatf("unexpected result %0d: data %h status %s",
                                   results_seen, res_data, status_text(res_status)));
          end else if (res_data !== expected[63:0] || res_status !== expected[79:64]) begin
            report_error($sformatf("result %0d mismatch\n  expected data %h status %s\n  seen     data %h status %s",
                                   results_seen, expected[63:0], status_text(expected[79:64]),
                                   res_data, status_text(res_status)));
          end else begin
            $display("cycle %0d result %0d ok, status %s", cycle, results_seen, status_text(res_status));
          end
        end
        results_seen++;
      end
    end

    if (core_rst_n && !core_reset_sampled && core_reset_acted) begin
      core_release_cycle = cycle;
    end
    if (!core_rst_n) begin
      core_reset_acted = 1'b1;
      descriptors_taken = 0;
      codewords_started = 0;
      llr_in_codeword = 1'b0;
    end
    core_reset_sampled = core_rst_n;
  end

  // Descriptor, LLR and result drivers on the falling edge

  logic [63:0] desc_queue [$];
  int          desc_gap_queue [$];
  int          desc_wait = 0;
  int          desc_gap_chance = 0;

  int          codeword_start_queue [$];
  int          codeword_beats_queue [$];
  int          beat_index = 0;
  int          beats_left = 0;
  int          llr_gap_chance = 0;

  int          res_ready_chance = 256;

  always @(negedge core_clk) begin
    // Result ready
    ready_random = xorshift(ready_random);
    res_ready = (res_ready_chance >= 256) || (int'(ready_random[7:0]) < res_ready_chance);

    // Descriptors
    if (desc_valid && last_desc_fire == cycle) begin
      desc_valid = 1'b0;
      if (desc_queue.size() > 0) begin
        void'(desc_queue.pop_front());
        void'(desc_gap_queue.pop_front());
      end
      if (desc_gap_queue.size() > 0) begin
        desc_wait = desc_gap_queue[0];
      end
    end
    if (!desc_valid && desc_queue.size() > 0) begin
      gap_random = xorshift(gap_random);
      if (desc_wait > 0) begin
        desc_wait--;
      end else if (int'(gap_random[7:0]) >= desc_gap_chance) begin
        desc_valid = 1'b1;
        desc_data = desc_queue[0];
      end
    end

    // LLR beats
    if (llr_valid && last_llr_fire == cycle) begin
      llr_valid = 1'b0;
      beat_index++;
      beats_left--;
    end
    if (!llr_valid && beats_left == 0 && codeword_start_queue.size() > 0) begin
      beat_index = codeword_start_queue.pop_front();
      beats_left = codeword_beats_queue.pop_front();
    end
    if (!llr_valid && beats_left > 0) begin
      gap_random = xorshift(gap_random);
      if (int'(gap_random[15:8]) >= llr_gap_chance) begin
        llr_valid = 1'b1;
        {llr_last, llr_data} = beats[beat_index];
      end
    end
  end

  // AXI4-Lite monitor

  logic   axi_reset_sampled = 1'b0;
  logic   axi_reset_acted = 1'b0;
  longint axi_release_edge = -1;
  longint ar_fire_edge = -1;
  longint r_fire_edge = -1;
  longint aw_fire_edge = -1;
  longint w_fire_edge = -1;
  longint b_fire_edge = -1;
  longint r_valid_edge = -1;
  logic   r_valid_seen = 1'b0;
  logic [31:0] r_seen_data;
  logic [1:0]  r_seen_resp;
  logic [1:0]  b_seen_resp;
  int     reads_outstanding = 0;
  int     writes_outstanding = 0;
  logic   aw_taken = 1'b0;
  logic   w_taken = 1'b0;
  logic   b_hold = 1'b0;
  logic   r_hold = 1'b0;
  logic [1:0]  b_held_resp;
  logic [31:0] r_held_data;
  logic [1:0]  r_held_resp;

  always @(posedge axi_clk) begin
    logic aw_fire;
    logic w_fire;
    logic b_fire;
    logic ar_fire;
    logic r_fire;
    axi_edge = axi_edge + 1;

    if (axi_reset_acted) begin
      if ($isunknown({axil_awready, axil_wready, axil_bvalid, axil_arready, axil_rvalid})) begin
        report_error($sformatf("unknown AXI control output: awready %b wready %b bvalid %b arready %b rvalid %b",
                               axil_awready, axil_wready, axil_bvalid, axil_arready, axil_rvalid));
      end
      aw_fire = axil_awvalid && axil_awready;
      w_fire = axil_wvalid && axil_wready;
      b_fire = axil_bvalid && axil_bready;
      ar_fire = axil_arvalid && axil_arready;
      r_fire = axil_rvalid && axil_rready;

      if (!axi_reset_sampled && (aw_fire || w_fire || b_fire || ar_fire || r_fire)) begin
        report_error($sformatf("AXI transfer accepted in AXI reset: aw %b w %b b %b ar %b r %b",
                               aw_fire, w_fire, b_fire, ar_fire, r_fire));
      end

      // Responses stay unchanged until taken
      if (b_hold && (axil_bvalid !== 1'b1 || axil_bresp !== b_held_resp)) begin
        report_error("write response changed before bready");
      end
      if (r_hold && (axil_rvalid !== 1'b1 || axil_rdata !== r_held_data || axil_rresp !== r_held_resp)) begin
        report_error($sformatf("read data changed before rready: %h, held %h", axil_rdata, r_held_data));
      end
      b_hold = axil_bvalid && !axil_bready && axi_rst_n;
      b_held_resp = axil_bresp;
      r_hold = axil_rvalid && !axil_rready && axi_rst_n;
      r_held_data = axil_rdata;
      r_held_resp = axil_rresp;

      // Responses only for accesses that were made
      if (axil_bvalid === 1'b1 && writes_outstanding == 0 && axi_reset_sampled) begin
        report_error("write response with no write outstanding");
      end
      if (axil_rvalid === 1'b1 && reads_outstanding == 0 && axi_reset_sampled) begin
        report_error($sformatf("read data %h with no read outstanding", axil_rdata));
      end

      if (aw_fire) begin
        aw_fire_edge = axi_edge;
        aw_taken = 1'b1;
      end
      if (w_fire) begin
        w_fire_edge = axi_edge;
        w_taken = 1'b1;
      end
      if (aw_taken && w_taken) begin
        aw_taken = 1'b0;
        w_taken = 1'b0;
        writes_outstanding++;
      end
      if (b_fire && writes_outstanding > 0) begin
        b_fire_edge = axi_edge;
        b_seen_resp = axil_bresp;
        writes_outstanding--;
      end
      if (ar_fire) begin
        ar_fire_edge = axi_edge;
        reads_outstanding++;
      end
      if (axil_rvalid === 1'b1 && !r_valid_seen) begin
        r_valid_edge = axi_edge;
        r_valid_seen = 1'b1;
      end
      if (r_fire) begin
        r_valid_seen = 1'b0;
      end
      if (r_fire && reads_outstanding > 0) begin
        r_fire_edge = axi_edge;
        r_seen_data = axil_rdata;
        r_seen_resp = axil_rresp;
        reads_outstanding--;
      end
    end

    if (axi_rst_n && !axi_reset_sampled && axi_reset_acted) begin
      axi_release_edge = axi_edge;
    end
    if (!axi_rst_n) begin
      axi_reset_acted = 1'b1;
    end
    axi_reset_sampled = axi_rst_n;
  end

  // AXI4-Lite master, one write and one read engine

  typedef struct {
    logic [11:0] address;
    logic [31:0] data;
    logic [31:0] other_data;
    logic [31:0] mask;
    logic [3:0]  strobe;
    logic [1:0]  response;
    logic [1:0]  order;
    logic        either;
    logic        group_start;
    logic        expect_id;
    logic        quiet;
  } axi_request_t;

  axi_request_t write_queue [$];
  axi_request_t read_queue [$];
  axi_request_t write_request;
  axi_request_t read_request;
  logic   write_active = 1'b0;
  logic   read_active = 1'b0;
  longint write_start_edge;
  longint read_start_edge;
  longint read_accept_edge;
  logic [31:0] last_read_data;
  int     axi_ready_chance = 256;
  logic   window_new_seen = 1'b0;

  // Checks a completed read against its request
  task automatic check_read(input axi_request_t request, input logic [31:0] data, input logic [1:0] response,
                            input longint latency);
    logic [31:0] expected;
    expected = request.expect_id ? id_value : request.data;
    if (request.address >= ADDR_WINDOW && response === RESP_OKAY && latency > WINDOW_WAIT_LIMIT) begin
      report_error($sformatf("AXI window read %03h answered after %0d AXI cycles (%0d core cycles), more than one combine pass of 300",
                             request.address, latency, 2 * latency));
    end
    if (response !== request.response) begin
      report_error($sformatf("AXI read %03h: response %0d, expected %0d (data %h)",
                             request.address, response, request.response, data));
    end else if (request.either) begin
      if (request.group_start) begin
        window_new_seen = 1'b0;
      end
      if (data === request.other_data) begin
        if (!request.quiet || latency > WINDOW_PROBE_CYCLES / 2) begin
          $display("cycle %0d AXI read %03h = %h ok (after the combine, %0d AXI cycles)",
                   cycle, request.address, data, latency);
        end
        window_new_seen = window_new_seen || (request.other_data !== request.data);
      end else if (data === request.data && !window_new_seen) begin
        if (!request.quiet || latency > WINDOW_PROBE_CYCLES / 2) begin
          $display("cycle %0d AXI read %03h = %h ok (before the combine, %0d AXI cycles)",
                   cycle, request.address, data, latency);
        end
      end else begin
        report_error($sformatf("AXI window read %03h = %h, expected %h before or %h after the combine%s",
                               request.address, data, request.data, request.other_data,
                               window_new_seen ? " (and an earlier read saw it combined)" : ""));
      end
    end else if (((data ^ expected) & request.mask) !== 32'd0) begin
      report_error($sformatf("AXI read %03h = %h, expected %h under mask %h",
                             request.address, data, expected, request.mask));
    end else if (!request.quiet) begin
      $display("cycle %0d AXI read %03h = %h ok", cycle, request.address, data);
    end
  endtask

  always @(negedge core_clk) begin
    if (axi_clk) begin
      axi_random = xorshift(axi_random);
      axil_bready = (axi_ready_chance >= 256) || (int'(axi_random[7:0]) < axi_ready_chance);
      axil_rready = (axi_ready_chance >= 256) || (int'(axi_random[15:8]) < axi_ready_chance);

      // Write engine
      if (write_active) begin
        if (axil_awvalid && aw_fire_edge == axi_edge) begin
          axil_awvalid = 1'b0;
          if (write_request.order == 2'd1) begin
            axil_wvalid = 1'b1;
          end
        end
        if (axil_wvalid && w_fire_edge == axi_edge) begin
          axil_wvalid = 1'b0;
          if (write_request.order == 2'd2) begin
            axil_awvalid = 1'b1;
          end
        end
        if (b_fire_edge == axi_edge && b_fire_edge > write_start_edge) begin
          write_active = 1'b0;
          if (b_seen_resp !== write_request.response) begin
            report_error($sformatf("AXI write %03h = %h: response %0d, expected %0d",
                                   write_request.address, write_request.data, b_seen_resp,
                                   write_request.response));
          end else if (!write_request.quiet) begin
            $display("cycle %0d AXI write %03h = %h strobe %b ok", cycle, write_request.address,
                     write_request.data, write_request.strobe);
          end
        end
      end
      if (!write_active && write_queue.size() > 0) begin
        write_request = write_queue.pop_front();
        write_active = 1'b1;
        write_start_edge = axi_edge;
        axil_awaddr = write_request.address;
        axil_wdata = write_request.data;
        axil_wstrb = write_request.strobe;
        axil_awvalid = (write_request.order != 2'd2);
        axil_wvalid = (write_request.order != 2'd1);
      end

      // Read engine
      if (read_active) begin
        if (axil_arvalid && ar_fire_edge == axi_edge) begin
          axil_arvalid = 1'b0;
          read_accept_edge = axi_edge;
        end
        if (r_fire_edge == axi_edge && r_fire_edge > read_start_edge) begin
          read_active = 1'b0;
          last_read_data = r_seen_data;
          check_read(read_request, r_seen_data, r_seen_resp, r_valid_edge - read_accept_edge);
        end
      end
      if (!read_active && read_queue.size() > 0) begin
        read_request = read_queue.pop_front();
        read_active = 1'b1;
        read_start_edge = axi_edge;
        axil_araddr = read_request.address;
        axil_arvalid = 1'b1;
      end
    end
  end

  // Drops every access in flight, as an AXI reset does
  task automatic abort_axi();
    write_queue.delete();
    read_queue.delete();
    write_active = 1'b0;
    read_active = 1'b0;
    axil_awvalid = 1'b0;
    axil_wvalid = 1'b0;
    axil_arvalid = 1'b0;
    aw_taken = 1'b0;
    w_taken = 1'b0;
    reads_outstanding = 0;
    writes_outstanding = 0;
    r_valid_seen = 1'b0;
  endtask

  // Idle window for the macro and clock-gate models

  // The block is idle from IDLE_CYCLES core cycles after its traffic ends:
  // no descriptor, LLR beat or result offered, every accepted descriptor and
  // codeword answered by a result, and no AXI access in flight. A core reset
  // empties the block, so the window opens at its release.
  int     idle_descriptors = 0;
  int     idle_codewords = 0;
  int     idle_results = 0;
  logic   idle_partial = 1'b0;
  logic   idle_axi_busy = 1'b0;
  longint idle_quiet = 0;
  longint idle_cycles_seen = 0;
  int     idle_windows = 0;
  logic   idle_open = 1'b0;

  always @(posedge core_clk) begin
    logic busy;
    if (!core_rst_n) begin
      idle_descriptors = 0;
      idle_codewords = 0;
      idle_results = 0;
      idle_partial = 1'b0;
      idle_quiet = scid_idle_pkg::IDLE_CYCLES;
      idle_open = 1'b0;
    end else if (core_reset_acted) begin
      if (desc_valid && desc_ready) begin
        idle_descriptors++;
      end
      if (llr_valid && llr_ready) begin
        idle_partial = !llr_last;
        if (llr_last) begin
          idle_codewords++;
        end
      end
      if (res_valid && res_ready) begin
        idle_results++;
      end

      // Hold an AXI access busy through an AXI reset that cancels it
      idle_axi_busy = axil_awvalid || axil_wvalid || axil_arvalid || axil_bvalid === 1'b1 ||
                      axil_rvalid === 1'b1 || write_active || read_active || write_queue.size() > 0 ||
                      read_queue.size() > 0 || (!axi_rst_n && idle_axi_busy);
      busy = desc_valid || llr_valid || res_valid !== 1'b0 || idle_partial || idle_axi_busy ||
             idle_descriptors != idle_results || idle_codewords != idle_results;
      idle_quiet = busy ? 0 : idle_quiet + 1;
      if (idle_quiet >= scid_idle_pkg::IDLE_CYCLES) begin
        idle_cycles_seen++;
        if (!idle_open) begin
          idle_windows++;
        end
        idle_open = 1'b1;
      end else begin
        idle_open = 1'b0;
      end
    end
    scid_idle_pkg::window <= idle_open;
    scid_idle_pkg::quiet_cycles <= idle_quiet;
    scid_idle_pkg::func_mode <= core_reset_acted && core_rst_n && !scan_en;
  end

  // Command interpreter

  // Steps of the interpreter fall between the drivers' falling edge and the next rising edge
  task automatic step();
    @(negedge core_clk);
    #(period_ns / 4.0);
  endtask

  task automatic axi_step();
    do begin
      step();
    end while (!axi_clk);
  endtask

  function automatic axi_request_t read_command(input logic [23:0] a, input logic [31:0] b, input logic [63:0] c);
    axi_request_t request;
    request.address = a[11:0];
    request.response = a[17:16];
    request.either = a[21];
    request.group_start = a[22];
    request.expect_id = a[23];
    request.data = b;
    request.mask = c[31:0];
    request.other_data = c[63:32];
    request.strobe = 4'h0;
    request.order = 2'd0;
    request.quiet = 1'b0;
    return request;
  endfunction

  function automatic axi_request_t write_command(input logic [23:0] a, input logic [31:0] b);
    axi_request_t request;
    request.address = a[11:0];
    request.strobe = a[15:12];
    request.response = a[17:16];
    request.order = a[19:18];
    request.data = b;
    request.other_data = '0;
    request.mask = '0;
    request.either = 1'b0;
    request.group_start = 1'b0;
    request.expect_id = 1'b0;
    request.quiet = 1'b0;
    return request;
  endfunction

  task automatic wait_axi_idle();
    longint start = cycle;
    while (write_active || read_active || write_queue.size() > 0 || read_queue.size() > 0) begin
      step();
      if (cycle - start > 4000) begin
        fail_now($sformatf("AXI access not answered after %0d cycles (write %b at %03h, read %b at %03h)",
                           cycle - start, write_active, write_request.address, read_active,
                           read_request.address));
      end
    end
  endtask

  task automatic wait_results(input int count);
    longint progress = cycle;
    int last = results_seen;
    while (results_seen < count) begin
      step();
      if (results_seen != last) begin
        last = results_seen;
        progress = cycle;
      end
      if (cycle - progress > STALL_CYCLES) begin
        fail_now($sformatf("waiting for result %0d: none for %0d cycles (descriptors queued %0d, beats left %0d, codewords queued %0d)",
                           results_seen, cycle - progress, desc_queue.size(), beats_left,
                           codeword_start_queue.size()));
      end
    end
  endtask

  task automatic wait_codewords(input int count);
    longint start = cycle;
    while (codewords_done < count) begin
      step();
      if (cycle - start > STALL_CYCLES) begin
        fail_now($sformatf("waiting for the end of codeword %0d: %0d beats left after %0d cycles",
                           count - 1, beats_left, cycle - start));
      end
    end
  endtask

  task automatic wait_sent();
    longint start = cycle;
    while (desc_valid || llr_valid || desc_queue.size() > 0 || beats_left > 0 || codeword_start_queue.size() > 0) begin
      step();
      if (cycle - start > STALL_CYCLES) begin
        fail_now($sformatf("ports stopped accepting: desc_valid %b, %0d descriptors and %0d codewords queued, %0d beats left",
                           desc_valid, desc_queue.size(), codeword_start_queue.size(), beats_left));
      end
    end
  endtask

  // Drops the producers' traffic so that both restart at a codeword boundary
  task automatic flush_producers(input int resume);
    desc_queue.delete();
    desc_gap_queue.delete();
    desc_valid = 1'b0;
    desc_wait = 0;
    codeword_start_queue.delete();
    codeword_beats_queue.delete();
    beats_left = 0;
    llr_valid = 1'b0;
    llr_last = 1'b0;
    results_seen = resume;
    codewords_done = resume;
    res_valid_seen = 1'b0;
    res_hold = 1'b0;
  endtask

  // Figures
  int interval_first = -1;
  int interval_last = -1;
  int latency_first = -1;
  int latency_last = -1;

  task automatic print_figures();
    longint largest;
    longint value;
    if (interval_first >= 0) begin
      largest = 0;
      for (int index = interval_first + 1; index <= interval_last; index++) begin
        value = res_fire_cycle[index] - res_fire_cycle[index - 1];
        if (value > largest) begin
          largest = value;
        end
      end
      $display("FIGURE decode_interval_cycles %0d", largest);
    end
    if (latency_first >= 0) begin
      largest = 0;
      for (int index = latency_first; index <= latency_last; index++) begin
        value = res_valid_cycle[index] - llr_last_cycle[index];
        if (value <= 0) begin
          report_error($sformatf("result %0d came %0d cycles before its last LLR beat", index, -value));
        end
        $display("codeword %0d latency %0d cycles", index, value);
        if (value > largest) begin
          largest = value;
        end
      end
      $display("FIGURE redecode_latency_cycles %0d", largest);
    end
  endtask

  // Report the idle checks of the run
  task automatic check_idle();
    int unsigned macros_built;
    macros_built = 10 + list_size / 2;
    $display("cycle %0d idle check: %0d windows, %0d idle cycles, idle time %0d cycles, longest drain %0d cycles",
             cycle, idle_windows, idle_cycles_seen, scid_idle_pkg::IDLE_CYCLES, scid_idle_pkg::drain_cycles);
    if (!idle_open) begin
      report_error($sformatf("idle check: the block is not idle 200 cycles after the last result (quiet for %0d cycles)",
                             idle_quiet));
    end
    if (scid_idle_pkg::macros != macros_built) begin
      report_error($sformatf("idle check: %0d macro models report to the testbench, expected %0d",
                             scid_idle_pkg::macros, macros_built));
    end else begin
      $display("cycle %0d idle check: %0d macros observed", cycle, scid_idle_pkg::macros);
    end
    if (scid_idle_pkg::gates > 0) begin
      $display("cycle %0d idle check: %0d clock gates observed", cycle, scid_idle_pkg::gates);
    end else begin
      $display("cycle %0d idle check: clock gates not observed, because no gate model in this build reports to the testbench",
               cycle);
    end
  endtask

  initial begin : interpreter
    logic [127:0] command;
    logic [7:0]   op;
    logic [23:0]  a;
    logic [31:0]  b;
    logic [63:0]  c;
    logic [95:0]  text;
    axi_request_t request;
    string        folder;
    string        label;
    longint       start;

    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    ready_random = 32'h9E3779B9 ^ seed;
    gap_random = 32'h7F4A7C15 ^ (seed << 8);
    axi_random = 32'h85EBCA6B ^ (seed << 16);
    $display("test=%s seed=%0d period %0.5f ns", test_name, seed, period_ns);

    // Apply both resets
    repeat (8) step();
    core_rst_n = 1'b1;
    axi_step();
    axi_rst_n = 1'b1;
    repeat (4) step();

    // Read the list size from the identifier
    request = read_command({8'h00, 4'h0, ADDR_ID}, 32'd0, 64'd0);
    request.quiet = 1'b1;
    read_queue.push_back(request);
    wait_axi_idle();
    id_value = last_read_data;
    list_size = int'(id_value[15:0]);
    if (id_value[31:16] !== 16'h5C1D || !(list_size inside {4, 6, 8})) begin
      fail_now($sformatf("ID reads %h, expected 5c1d0004, 5c1d0006 or 5c1d0008", id_value));
    end
    $display("cycle %0d ID %h, list size %0d", cycle, id_value, list_size);

    // Load the case
    folder = $sformatf("tests/cases/%s", test_name);
    $readmemh($sformatf("%s/commands_l%0d.hex", folder, list_size), commands);
    $readmemh($sformatf("%s/beats.hex", folder), beats);
    $readmemh($sformatf("%s/results_l%0d.hex", folder, list_size), results);
    if ($isunknown(commands[0]) || commands[0][127:120] == OP_END) begin
      fail_now($sformatf("no commands in %s", folder));
    end

    for (int pc = 0; pc < COMMAND_DEPTH; pc++) begin
      command = commands[pc];
      op = command[127:120];
      a = command[119:96];
      b = command[95:64];
      c = command[63:0];
      if ($isunknown(command)) begin
        fail_now($sformatf("command %0d is unreadable", pc));
      end

      case (op)
        OP_END: begin
          wait_results(int'(b));
          wait_axi_idle();

          // Watch for stray results a little longer
          repeat (200) step();
          if (results_seen != int'(b)) begin
            report_error($sformatf("%0d results seen, expected %0d", results_seen, b));
          end
          check_idle();
          print_figures();
          finish_run();

          // Some simulators run on to the end of the time step after $finish
          forever step();
        end

        OP_DESC: begin
          desc_queue.push_back(c);
          desc_gap_queue.push_back(int'(a[15:0]));
          if (desc_queue.size() == 1 && !desc_valid) begin
            desc_wait = int'(a[15:0]);
          end
        end

        OP_CODEWORD: begin
          codeword_start_queue.push_back(int'(b));
          codeword_beats_queue.push_back(int'(a));
        end

        OP_WAIT_RESULTS: begin
          wait_results(int'(a));
        end

        OP_WAIT_CYCLES: begin
          repeat (int'(a)) step();
        end

        OP_WAIT_SENT: begin
          wait_sent();
        end

        OP_WAIT_CODEWORD: begin
          wait_codewords(int'(a));
        end

        OP_AXI_WRITE: begin
          write_queue.push_back(write_command(a, b));
          if (!a[20]) begin
            wait_axi_idle();
          end
        end

        OP_AXI_READ: begin
          read_queue.push_back(read_command(a, b, c));
          if (!a[20]) begin
            wait_axi_idle();
          end
        end

        OP_AXI_WAIT: begin
          wait_axi_idle();
        end

        // Read one window word until a read waits, as it must under a combine pass
        OP_WINDOW_PROBE: begin
          wait_axi_idle();
          request = read_command(24'd0, b, {c[63:32], 32'd0});
          request.address = ADDR_WINDOW + {2'b00, a[7:0], 2'b00};
          request.either = 1'b1;
          request.group_start = 1'b1;
          request.quiet = 1'b1;
          start = cycle;
          forever begin
            read_queue.push_back(request);
            request.group_start = 1'b0;
            repeat (WINDOW_PROBE_CYCLES) step();
            if (read_active) begin
              $display("cycle %0d window read %03h waiting, %0d cycles after the probe began",
                       cycle, request.address, cycle - start);
              break;
            end
            if (results_seen >= int'(c[31:0])) begin
              fail_now($sformatf("no window read of %03h waited for the combine pass before result %0d",
                                 request.address, c[31:0]));
            end
          end
          if (!a[8]) begin
            wait_axi_idle();
          end
        end

        OP_RES_READY: begin
          res_ready_chance = int'(a[8:0]);
        end

        OP_GAPS: begin
          llr_gap_chance = int'(a[7:0]);
          desc_gap_chance = int'(a[15:8]);
        end

        OP_AXI_READY: begin
          axi_ready_chance = int'(a[8:0]);
        end

        // Core reset in mid-traffic: the producers restart at a codeword boundary
        OP_CORE_RESET: begin
          $display("cycle %0d core reset asserted, %0d results seen, resuming at result %0d",
                   cycle, results_seen, b);
          core_rst_n = 1'b0;
          step();
          flush_producers(int'(b));
          repeat (int'(a[15:0])) step();
        end

        // Offer the queued descriptor through the release, or release at once (a[1], a reset of one cycle)
        OP_CORE_RELEASE: begin
          repeat (a[1] ? 0 : 2) step();
          if (a[0] && !desc_valid) begin
            fail_now("no descriptor is offered at the end of the core reset");
          end
          desc_release_check = desc_valid;
          core_rst_n = 1'b1;
          step();
          $display("cycle %0d core reset released", cycle);
        end

        // AXI reset alone, optionally with the next read offered through it
        OP_AXI_RESET: begin
          axi_step();
          $display("cycle %0d AXI reset asserted (write active %b, read active %b)",
                   cycle, write_active, read_active);
          axi_rst_n = 1'b0;
          axi_step();
          abort_axi();
          repeat (int'(a[15:0])) axi_step();
          if (a[23]) begin
            pc++;
            command = commands[pc];
            if (command[127:120] != OP_AXI_READ) begin
              fail_now("the access after an AXI reset must be a read");
            end
            read_queue.push_back(read_command(command[119:96], command[95:64], command[63:0]));
            repeat (2) axi_step();
          end
          axi_rst_n = 1'b1;
          $display("cycle %0d AXI reset released", cycle);
          if (a[23]) begin
            wait_axi_idle();
            if (ar_fire_edge != axi_release_edge + 1) begin
              report_error($sformatf("read offered through the AXI reset accepted %0d AXI cycles after the reset ended, expected 1",
                                     ar_fire_edge - axi_release_edge));
            end else begin
              $display("cycle %0d read accepted in the first AXI cycle after the reset", cycle);
            end
          end
        end

        OP_MEASURE: begin
          if (a[0]) begin
            interval_first = int'(b);
            interval_last = int'(c[31:0]);
          end
          if (a[1]) begin
            latency_first = int'(b);
            latency_last = int'(c[31:0]);
          end
        end

        OP_WATCHDOG: begin
          watchdog_cycles = cycle + longint'(a) * 1000;
        end

        OP_NOTE: begin
          label = "";
          text = {b, c};
          for (int index = 11; index >= 0; index--) begin
            if (text[index * 8 +: 8] != 8'h00) begin
              label = $sformatf("%s%c", label, text[index * 8 +: 8]);
            end
          end
          $display("cycle %0d step %s", cycle, label);
        end

        default: begin
          fail_now($sformatf("command %0d has unknown code %02h", pc, op));
        end
      endcase
    end
    fail_now("the case ran out of commands");
  end

endmodule

// Marmolada-SCID top

module scid #(
  parameter int LIST_SIZE = 6
) (
  input  logic        core_clk,
  input  logic        axi_clk,
  input  logic        core_rst_n,
  input  logic        axi_rst_n,

  // SCI-2 LLRs
  input  logic        llr_valid,
  output logic        llr_ready,
  input  logic [47:0] llr_data,
  input  logic        llr_last,

  // SCI-1 descriptors
  input  logic        desc_valid,
  output logic        desc_ready,
  input  logic [63:0] desc_data,

  // Results
  output logic        res_valid,
  input  logic        res_ready,
  output logic [63:0] res_data,
  output logic [15:0] res_status,

  // AXI4-Lite control
  input  logic        axil_awvalid,
  output logic        axil_awready,
  input  logic [11:0] axil_awaddr,
  input  logic        axil_wvalid,
  output logic        axil_wready,
  input  logic [31:0] axil_wdata,
  input  logic [3:0]  axil_wstrb,
  output logic        axil_bvalid,
  input  logic        axil_bready,
  output logic [1:0]  axil_bresp,
  input  logic        axil_arvalid,
  output logic        axil_arready,
  input  logic [11:0] axil_araddr,
  output logic        axil_rvalid,
  input  logic        axil_rready,
  output logic [31:0] axil_rdata,
  output logic [1:0]  axil_rresp,

  // Scan
  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  localparam int STAGING_MACROS = 2;
  localparam int SOFT_BUFFER_MACROS = 8;

  // Register each reset once at its pin
  logic core_reset_n;
  logic axi_reset_n;

  always_ff @(posedge core_clk) begin
    core_reset_n <= core_rst_n;
  end

  always_ff @(posedge axi_clk) begin
    axi_reset_n <= axi_rst_n;
  end

  // Chains are stitched after placement
  logic unused_scan_in;

  assign scan_out = 16'd0;
  assign unused_scan_in = ^scan_in;

  // AXI4-Lite registers
  logic        request_toggle;
  logic        request_write;
  logic [9:0]  request_address;
  logic [19:0] request_data;
  logic [2:0]  request_strobe;
  logic [3:0]  window_entry;
  logic        answer_toggle;
  logic        answer_error;
  logic [31:0] answer_data;

  scid_csr #(
    .LIST_SIZE(LIST_SIZE)
  ) u_csr (
    .clk            (axi_clk),
    .rst_n          (axi_reset_n),
    .port_rst_n     (axi_rst_n),
    .axil_awvalid   (axil_awvalid),
    .axil_awready   (axil_awready),
    .axil_awaddr    (axil_awaddr),
    .axil_wvalid    (axil_wvalid),
    .axil_wready    (axil_wready),
    .axil_wdata     (axil_wdata),
    .axil_wstrb     (axil_wstrb),
    .axil_bvalid    (axil_bvalid),
    .axil_bready    (axil_bready),
    .axil_bresp     (axil_bresp),
    .axil_arvalid   (axil_arvalid),
    .axil_arready   (axil_arready),
    .axil_araddr    (axil_araddr),
    .axil_rvalid    (axil_rvalid),
    .axil_rready    (axil_rready),
    .axil_rdata     (axil_rdata),
    .axil_rresp     (axil_rresp),
    .request_toggle (request_toggle),
    .request_write  (request_write),
    .request_address(request_address),
    .request_data   (request_data),
    .request_strobe (request_strobe),
    .window_entry   (window_entry),
    .answer_toggle  (answer_toggle),
    .answer_error   (answer_error),
    .answer_data    (answer_data)
  );

  // Core-domain registers
  logic        combine_enable;
  logic        lenerr_pass;
  logic [7:0]  rv_sequence;
  logic [19:0] slot_length;
  logic        flush;
  logic [15:0] open_entries;
  logic [2:0]  queued;
  logic        frontend_busy;
  logic        decoder_busy;
  logic        restart_event;
  logic        eviction_event;
  logic        window_enable;
  logic [2:0]  window_macro;
  logic [7:0]  window_address;
  logic [63:0] window_data;
  logic        combiner_sb_enable;
  logic        combiner_sb_write;
  logic [2:0]  combiner_sb_macro;
  logic [7:0]  combiner_sb_address;
  logic [63:0] combiner_sb_write_data;
  logic [63:0] combiner_sb_read_data;
  logic [7:0]  combiner_busy_macros;

  scid_core_regs u_core_regs (
    .clk                    (core_clk),
    .rst_n                  (core_reset_n),
    .axi_rst_n              (axi_reset_n),
    .request_toggle         (request_toggle),
    .request_write          (request_write),
    .request_address        (request_address),
    .request_data           (request_data),
    .request_strobe         (request_strobe),
    .window_entry           (window_entry),
    .answer_toggle          (answer_toggle),
    .answer_error           (answer_error),
    .answer_data            (answer_data),
    .combine_enable         (combine_enable),
    .lenerr_pass            (lenerr_pass),
    .rv_sequence            (rv_sequence),
    .slot_length            (slot_length),
    .flush                  (flush),
    .open_entries           (open_entries),
    .frontend_busy          (frontend_busy),
    .decoder_busy           (decoder_busy),
    .queued                 (queued),
    .result_taken           (res_valid && res_ready),
    .result_pass            (res_status[0]),
    .result_length_error    (res_status[4]),
    .result_descriptor_error(res_status[5]),
    .restart_event          (restart_event),
    .eviction_event         (eviction_event),
    .combiner_macros        (combiner_busy_macros),
    .combiner_enable        (combiner_sb_enable),
    .combiner_macro         (combiner_sb_macro),
    .window_enable          (window_enable),
    .window_macro           (window_macro),
    .window_address         (window_address),
    .window_data            (window_data)
  );

  // Reservation tracker
  logic        descriptor_waiting;
  logic        decide;
  logic        job_valid;
  logic        job_legal;
  logic        job_use_entry;
  logic        job_combine;
  logic [3:0]  job_entry;
  logic [1:0]  job_rv;
  logic [1:0]  job_rv_old;
  logic [1:0]  job_first_rv;
  logic [15:0] job_status;
  logic [13:0] job_e;
  logic [6:0]  job_a;
  logic [5:0]  job_rv_pos;
  logic [3:0]  job_log2n;
  logic [1:0]  job_mode;
  logic        commit;
  logic        discard;

  scid_tracker u_tracker (
    .clk               (core_clk),
    .rst_n             (core_reset_n),
    .port_rst_n        (core_rst_n),
    .desc_valid        (desc_valid),
    .desc_ready        (desc_ready),
    .desc_data         (desc_data),
    .combine_enable    (combine_enable),
    .rv_sequence       (rv_sequence),
    .slot_length       (slot_length),
    .flush             (flush),
    .descriptor_waiting(descriptor_waiting),
    .decide            (decide),
    .job_valid         (job_valid),
    .job_legal         (job_legal),
    .job_use_entry     (job_use_entry),
    .job_combine       (job_combine),
    .job_entry         (job_entry),
    .job_rv            (job_rv),
    .job_rv_old        (job_rv_old),
    .job_first_rv      (job_first_rv),
    .job_status        (job_status),
    .job_e             (job_e),
    .job_a             (job_a),
    .job_rv_pos        (job_rv_pos),
    .job_log2n         (job_log2n),
    .job_mode          (job_mode),
    .commit            (commit),
    .discard           (discard),
    .open_entries      (open_entries),
    .queued            (queued),
    .restart_event     (restart_event),
    .eviction_event    (eviction_event)
  );

  // Front-end sequence
  logic        frozen_start;
  logic        frozen_busy;
  logic        ingest_start;
  logic        ingest_done;
  logic        ingest_length_error;
  logic        combiner_start;
  logic        combiner_done;
  logic        staging_release;
  logic        front_owns_staging;
  logic        front_staging;
  logic        combiner_phase;
  logic        decoder_staging;
  logic        decoder_job_valid;
  logic        decoder_job_ready;
  logic        decoder_job_skip;
  logic [15:0] decoder_job_status;

  scid_front_control u_front_control (
    .clk                (core_clk),
    .rst_n              (core_reset_n),
    .descriptor_waiting (descriptor_waiting),
    .decide             (decide),
    .job_valid          (job_valid),
    .job_legal          (job_legal),
    .job_use_entry      (job_use_entry),
    .job_first_rv       (job_first_rv),
    .job_status         (job_status),
    .commit             (commit),
    .discard            (discard),
    .frozen_start       (frozen_start),
    .frozen_busy        (frozen_busy),
    .ingest_start       (ingest_start),
    .ingest_done        (ingest_done),
    .ingest_length_error(ingest_length_error),
    .combiner_start     (combiner_start),
    .combiner_done      (combiner_done),
    .staging_release    (staging_release),
    .front_owns_staging (front_owns_staging),
    .front_staging      (front_staging),
    .combiner_phase     (combiner_phase),
    .decoder_staging    (decoder_staging),
    .decoder_job_valid  (decoder_job_valid),
    .decoder_job_ready  (decoder_job_ready),
    .decoder_job_skip   (decoder_job_skip),
    .decoder_job_status (decoder_job_status),
    .busy               (frontend_busy)
  );

  // Frozen set
  logic [3:0]    frozen_log2n;
  logic [1:0]    frozen_mode;
  logic [1023:0] frozen;
  logic          unused_frozen_code;

  // The tracker works out N and the mode itself, before the frozen unit starts
  assign unused_frozen_code = ^{frozen_log2n, frozen_mode};

  scid_frozen u_frozen (
    .clk    (core_clk),
    .rst_n  (core_reset_n),
    .scan_en(scan_en),
    .start  (frozen_start),
    .e      (job_e),
    .a      (job_a),
    .busy   (frozen_busy),
    .log2n  (frozen_log2n),
    .mode   (frozen_mode),
    .frozen (frozen)
  );

  // Ingest
  logic        ingest_busy;
  logic        ingest_st_enable;
  logic        ingest_st_write;
  logic [6:0]  ingest_st_address;
  logic [63:0] ingest_st_write_data;
  logic [63:0] front_st_read_data;
  logic        unused_ingest_busy;

  assign unused_ingest_busy = ingest_busy;

  scid_ingest u_ingest (
    .clk          (core_clk),
    .rst_n        (core_reset_n),
    .port_rst_n   (core_rst_n),
    .scan_en      (scan_en),
    .llr_valid    (llr_valid),
    .llr_ready    (llr_ready),
    .llr_data     (llr_data),
    .llr_last     (llr_last),
    .start        (ingest_start),
    .drop         (!job_legal),
    .e            (job_e),
    .log2n        (job_log2n),
    .mode         (job_mode),
    .busy         (ingest_busy),
    .done         (ingest_done),
    .length_error (ingest_length_error),
    .st_enable    (ingest_st_enable),
    .st_write     (ingest_st_write),
    .st_address   (ingest_st_address),
    .st_write_data(ingest_st_write_data),
    .st_read_data (front_st_read_data)
  );

  // Combiner
  logic        combiner_busy;
  logic        combiner_st_enable;
  logic        combiner_st_write;
  logic [6:0]  combiner_st_address;
  logic [63:0] combiner_st_write_data;
  logic        unused_combiner_busy;

  assign unused_combiner_busy = combiner_busy;

  scid_combiner u_combiner (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .scan_en       (scan_en),
    .start         (combiner_start),
    .copy          (!job_combine),
    .entry         (job_entry),
    .log2n         (job_log2n),
    .a             (job_a),
    .rv_pos        (job_rv_pos),
    .rv_diff       (job_rv_old ^ job_rv),
    .frozen        (frozen),
    .busy          (combiner_busy),
    .done          (combiner_done),
    .sb_enable     (combiner_sb_enable),
    .sb_write      (combiner_sb_write),
    .sb_macro      (combiner_sb_macro),
    .sb_address    (combiner_sb_address),
    .sb_write_data (combiner_sb_write_data),
    .sb_read_data  (combiner_sb_read_data),
    .st_enable     (combiner_st_enable),
    .st_write      (combiner_st_write),
    .st_address    (combiner_st_address),
    .st_write_data (combiner_st_write_data),
    .st_read_data  (front_st_read_data),
    .sb_busy_macros(combiner_busy_macros)
  );

  // SCL decoder and output
  logic        decoder_staging_read;
  logic [6:0]  decoder_staging_address;
  logic [63:0] decoder_staging_data;

  scid_scl_decoder #(
    .LIST_SIZE(LIST_SIZE)
  ) u_decoder (
    .clk            (core_clk),
    .rst_n          (core_reset_n),
    .port_rst_n     (core_rst_n),
    .scan_en        (scan_en),
    .job_valid      (decoder_job_valid),
    .job_ready      (decoder_job_ready),
    .job_skip       (decoder_job_skip),
    .job_log2n      (job_log2n),
    .job_a          (job_a),
    .job_frozen     (frozen),
    .job_status     (decoder_job_status),
    .lenerr_pass    (lenerr_pass),
    .staging_read   (decoder_staging_read),
    .staging_address(decoder_staging_address),
    .staging_data   (decoder_staging_data),
    .staging_release(staging_release),
    .res_valid      (res_valid),
    .res_ready      (res_ready),
    .res_data       (res_data),
    .res_status     (res_status),
    .busy           (decoder_busy)
  );

  // Staging macros, each shared by the front end and the decoder
  logic        front_st_enable;
  logic        front_st_write;
  logic [6:0]  front_st_address;
  logic [63:0] front_st_write_data;
  logic [63:0] staging_read_data [STAGING_MACROS];

  assign front_st_enable = combiner_phase ? combiner_st_enable : ingest_st_enable;
  assign front_st_write = combiner_phase ? combiner_st_write : ingest_st_write;
  assign front_st_address = combiner_phase ? combiner_st_address : ingest_st_address;
  assign front_st_write_data = combiner_phase ? combiner_st_write_data : ingest_st_write_data;
  assign front_st_read_data = staging_read_data[front_staging];
  assign decoder_staging_data = staging_read_data[decoder_staging];

  for (genvar macro = 0; macro < STAGING_MACROS; macro++) begin : g_staging
    logic front_selected;
    logic enable;
    logic write;
    logic [6:0] address;

    assign front_selected = front_owns_staging && (front_staging == 1'(macro));

    always_comb begin
      if (front_selected) begin
        enable = front_st_enable;
        write = front_st_write;
        address = front_st_address;
      end else begin
        enable = decoder_staging_read && (decoder_staging == 1'(macro));
        write = 1'b0;
        address = decoder_staging_address;
      end
    end

    scid_staging_ram u_ram (
      .clk       (core_clk),
      .rst_n     (core_reset_n),
      .scan_en   (scan_en),
      .enable    (enable),
      .write     (write),
      .address   (address),
      .write_data(front_st_write_data),
      .read_data (staging_read_data[macro])
    );
  end

  // Soft buffers, the combiner ahead of the window read
  logic [2:0]  combiner_read_macro;
  logic [63:0] soft_buffer_read_data [SOFT_BUFFER_MACROS];

  always_ff @(posedge core_clk) begin
    if (combiner_sb_enable) begin
      combiner_read_macro <= combiner_sb_macro;
    end
  end

  assign combiner_sb_read_data = soft_buffer_read_data[combiner_read_macro];
  assign window_data = soft_buffer_read_data[window_macro];

  for (genvar macro = 0; macro < SOFT_BUFFER_MACROS; macro++) begin : g_soft_buffer
    logic combiner_selected;
    logic enable;
    logic write;
    logic [7:0] address;

    assign combiner_selected = combiner_sb_enable && (combiner_sb_macro == 3'(macro));
    assign enable = combiner_selected || (window_enable && (window_macro == 3'(macro)));
    assign write = combiner_selected && combiner_sb_write;
    assign address = combiner_selected ? combiner_sb_address : window_address;

    scid_soft_buffer_ram u_ram (
      .clk       (core_clk),
      .rst_n     (core_reset_n),
      .scan_en   (scan_en),
      .enable    (enable),
      .write     (write),
      .address   (address),
      .write_data(combiner_sb_write_data),
      .read_data (soft_buffer_read_data[macro])
    );
  end

endmodule

// SCL list decoder

module scid_scl_decoder #(
  parameter int LIST_SIZE = 8
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          port_rst_n,
  input  logic          scan_en,

  input  logic          job_valid,
  output logic          job_ready,
  input  logic          job_skip,
  input  logic [3:0]    job_log2n,
  input  logic [6:0]    job_a,
  input  logic [1023:0] job_frozen,
  input  logic [15:0]   job_status,
  input  logic          lenerr_pass,

  output logic          staging_read,
  output logic [6:0]    staging_address,
  input  logic [63:0]   staging_data,
  output logic          staging_release,

  output logic          res_valid,
  input  logic          res_ready,
  output logic [63:0]   res_data,
  output logic [15:0]   res_status,

  output logic          busy
);

  localparam int MACROS = LIST_SIZE / 2;

  // Control strobes
  logic          macro_enable;
  logic          macro_write;
  logic [5:0]    macro_address;
  logic          load_a;
  logic          load_b;
  logic [3:0]    staging_load;
  logic          b_strobe;
  logic          b_small;
  logic [3:0]    b_offset;
  logic          b_base;
  logic [4:0]    b_levels;
  logic [4:0]    ps_write;
  logic [4:0]    ps_rotate;
  logic          compute;
  logic [7*LIST_SIZE-1:0] compute_mode;
  logic [3:0]    store_stage;
  logic          compute_spec;
  logic          spec_capture;
  logic [LIST_SIZE-1:0] read_ps;
  logic [1:0]    path_read_stage;
  logic          penalty_sum;
  logic          penalty_add;
  logic          minimum_strobe;
  logic          penalty_subtract;
  logic          candidate_strobe;
  logic          compare_strobe;
  logic          rank_strobe;
  logic          apply;
  logic [15:0]   leaf_mask;
  logic          job_start;
  logic          partial_clear;
  logic [3:0]    active_paths;
  logic          own_strobe;
  logic [3:0]    own_stage;
  logic [3:0]    read_stage;
  logic          read_macro;
  logic [5:0]    info_index;
  logic          info_payload;
  logic          finish;
  logic          finish_skip;
  logic [15:0]   finish_status;
  logic          finish_busy;

  // Buses between the paths and the shared units
  logic [128*LIST_SIZE-1:0] macro_data;
  logic [128*LIST_SIZE-1:0] small_operands;
  logic [128*LIST_SIZE-1:0] operands;
  logic [128*LIST_SIZE-1:0] results;
  logic [80*LIST_SIZE-1:0]  ps_heads;
  logic [16*LIST_SIZE-1:0]  spec_values;
  logic [8*LIST_SIZE-1:0]   spec_selected;
  logic [16*LIST_SIZE-1:0]  partial_sums;
  logic [16*LIST_SIZE-1:0]  parent_partial_sums;
  logic [12*LIST_SIZE-1:0]  penalized_metrics;
  logic [24*LIST_SIZE-1:0]  candidate_metrics;
  logic [12*LIST_SIZE-1:0]  metrics;
  logic [3*LIST_SIZE-1:0]   survivor_parent;
  logic [LIST_SIZE-1:0]     survivor_bit;
  logic [12*LIST_SIZE-1:0]  survivor_metric;
  logic [11:0]              minimum_metric;
  logic [63:0]              staging_word;

  scid_scl_control #(.LIST_SIZE(LIST_SIZE)) u_control (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .job_valid        (job_valid),
    .job_ready        (job_ready),
    .job_skip         (job_skip),
    .job_log2n        (job_log2n),
    .job_a            (job_a),
    .job_frozen       (job_frozen),
    .job_status       (job_status),
    .busy             (busy),
    .staging_read     (staging_read),
    .staging_address  (staging_address),
    .staging_release  (staging_release),
    .macro_enable     (macro_enable),
    .macro_write      (macro_write),
    .macro_address    (macro_address),
    .load_a           (load_a),
    .load_b           (load_b),
    .staging_load     (staging_load),
    .b_strobe         (b_strobe),
    .b_small          (b_small),
    .b_offset         (b_offset),
    .b_base           (b_base),
    .b_levels         (b_levels),
    .ps_write         (ps_write),
    .ps_rotate        (ps_rotate),
    .compute          (compute),
    .compute_mode     (compute_mode),
    .store_stage      (store_stage),
    .compute_spec     (compute_spec),
    .spec_capture     (spec_capture),
    .path_read_stage  (path_read_stage),
    .penalty_sum      (penalty_sum),
    .penalty_add      (penalty_add),
    .minimum_strobe   (minimum_strobe),
    .penalty_subtract (penalty_subtract),
    .candidate_strobe (candidate_strobe),
    .compare_strobe   (compare_strobe),
    .rank_strobe      (rank_strobe),
    .apply            (apply),
    .leaf_mask        (leaf_mask),
    .job_start        (job_start),
    .partial_clear    (partial_clear),
    .active_paths     (active_paths),
    .own_strobe       (own_strobe),
    .own_stage        (own_stage),
    .read_stage       (read_stage),
    .read_macro       (read_macro),
    .read_ps          (read_ps),
    .info_index       (info_index),
    .info_payload     (info_payload),
    .finish           (finish),
    .finish_skip      (finish_skip),
    .finish_status    (finish_status),
    .finish_busy      (finish_busy)
  );

  // One path datapath per list entry
  for (genvar path = 0; path < LIST_SIZE; path++) begin : g_path
    scid_scl_path u_path (
      .clk                (clk),
      .rst_n              (rst_n),
      .scan_en            (scan_en),
      .load_a             (load_a),
      .load_b             (load_b),
      .xbar_operand       (operands[128 * path +: 128]),
      .staging_load       (staging_load),
      .staging_word       (staging_word),
      .b_strobe           (b_strobe),
      .b_small            (b_small),
      .b_offset           (b_offset),
      .b_base             (b_base),
      .b_levels           (b_levels),
      .ps_write           (ps_write),
      .ps_rotate          (ps_rotate),
      .ps_heads           (ps_heads[80 * path +: 80]),
      .compute            (compute),
      .compute_mode       (compute_mode[7 * path +: 7]),
      .store_stage        (store_stage),
      .compute_spec       (compute_spec),
      .spec_capture       (spec_capture),
      .spec_in            (spec_selected[8 * path +: 8]),
      .spec_values        (spec_values[16 * path +: 16]),
      .result             (results[128 * path +: 128]),
      .read_stage         (path_read_stage),
      .small_operand      (small_operands[128 * path +: 128]),
      .penalty_sum        (penalty_sum),
      .penalty_add        (penalty_add),
      .penalty_subtract   (penalty_subtract),
      .minimum_metric     (minimum_metric),
      .penalized_metric   (penalized_metrics[12 * path +: 12]),
      .candidate_strobe   (candidate_strobe),
      .candidate_metric0  (candidate_metrics[24 * path +: 12]),
      .candidate_metric1  (candidate_metrics[24 * path + 12 +: 12]),
      .apply              (apply),
      .apply_metric       (survivor_metric[12 * path +: 12]),
      .apply_bit          (survivor_bit[path]),
      .apply_partial_sums (parent_partial_sums[16 * path +: 16]),
      .leaf_mask          (leaf_mask),
      .partial_sums       (partial_sums[16 * path +: 16]),
      .job_start          (job_start),
      .partial_clear      (partial_clear),
      .metric             (metrics[12 * path +: 12])
    );
  end

  // Path LLR macros, slots 2m and 2m + 1 in one word
  for (genvar macro = 0; macro < MACROS; macro++) begin : g_macro
    scid_path_ram u_ram (
      .clk        (clk),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .enable     (macro_enable),
      .write      (macro_write),
      .address    (macro_address),
      .write_data (results[256 * macro +: 256]),
      .read_data  (macro_data[256 * macro +: 256])
    );
  end

  scid_scl_crossbar #(.LIST_SIZE(LIST_SIZE)) u_crossbar (
    .clk                 (clk),
    .rst_n               (rst_n),
    .own_strobe          (own_strobe),
    .own_stage           (own_stage),
    .apply               (apply),
    .apply_parent        (survivor_parent),
    .read_stage          (read_stage),
    .read_macro          (read_macro),
    .read_ps             (read_ps),
    .read_staging        (staging_load[0] | staging_load[1]),
    .staging_data        (staging_data),
    .staging_word        (staging_word),
    .macro_data          (macro_data),
    .small_operands      (small_operands),
    .operands            (operands),
    .ps_heads            (ps_heads),
    .partial_sums        (partial_sums),
    .parent_partial_sums (parent_partial_sums),
    .apply_bit           (survivor_bit),
    .spec_values         (spec_values),
    .spec_selected       (spec_selected)
  );

  scid_scl_select #(.LIST_SIZE(LIST_SIZE)) u_select (
    .clk               (clk),
    .rst_n             (rst_n),
    .active_paths      (active_paths),
    .compare_strobe    (compare_strobe),
    .rank_strobe       (rank_strobe),
    .candidate_metrics (candidate_metrics),
    .survivor_parent   (survivor_parent),
    .survivor_bit      (survivor_bit),
    .survivor_metric   (survivor_metric),
    .minimum_strobe    (minimum_strobe),
    .penalized_metrics (penalized_metrics),
    .minimum_metric    (minimum_metric)
  );

  scid_output #(.LIST_SIZE(LIST_SIZE)) u_output (
    .clk           (clk),
    .rst_n         (rst_n),
    .port_rst_n    (port_rst_n),
    .job_start     (job_start),
    .apply         (apply),
    .apply_parent  (survivor_parent),
    .apply_bit     (survivor_bit),
    .info_index    (info_index),
    .info_payload  (info_payload),
    .finish        (finish),
    .finish_skip   (finish_skip),
    .finish_status (finish_status),
    .lenerr_pass   (lenerr_pass),
    .active_paths  (active_paths),
    .metrics       (metrics),
    .finish_busy   (finish_busy),
    .res_valid     (res_valid),
    .res_ready     (res_ready),
    .res_data      (res_data),
    .res_status    (res_status)
  );

endmodule

// Front-end job sequencer

module scid_front_control (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        descriptor_waiting,
  output logic        decide,
  input  logic        job_valid,
  input  logic        job_legal,
  input  logic        job_use_entry,
  input  logic [1:0]  job_first_rv,
  input  logic [15:0] job_status,
  output logic        commit,
  output logic        discard,

  output logic        frozen_start,
  input  logic        frozen_busy,
  output logic        ingest_start,
  input  logic        ingest_done,
  input  logic        ingest_length_error,
  output logic        combiner_start,
  input  logic        combiner_done,

  input  logic        staging_release,
  output logic        front_owns_staging,
  output logic        front_staging,
  output logic        combiner_phase,
  output logic        decoder_staging,

  output logic        decoder_job_valid,
  input  logic        decoder_job_ready,
  output logic        decoder_job_skip,
  output logic [15:0] decoder_job_status,
  output logic        busy
);

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_DECIDE,
    STATE_STAGING,
    STATE_INGEST,
    STATE_COMBINE,
    STATE_HANDOFF
  } state_t;

  state_t state;

  // Staging macros go to jobs in turn, and the decoder frees them in the same order
  logic [1:0] staging_held;
  logic       allocate_pointer;
  logic       release_pointer;
  logic       claim;

  assign claim = (state == STATE_STAGING) && !staging_held[allocate_pointer];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      staging_held <= 2'b00;
      allocate_pointer <= 1'b0;
      release_pointer <= 1'b0;
    end else begin
      if (claim) begin
        staging_held[allocate_pointer] <= 1'b1;
        allocate_pointer <= !allocate_pointer;
      end
      if (staging_release) begin
        staging_held[release_pointer] <= 1'b0;
        release_pointer <= !release_pointer;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      front_owns_staging <= 1'b0;
      front_staging <= 1'b0;
      decoder_staging <= 1'b0;
    end else begin
      if (claim) begin
        front_owns_staging <= 1'b1;
        front_staging <= allocate_pointer;
      end else if (decoder_job_valid && decoder_job_ready) begin
        front_owns_staging <= 1'b0;
      end
      if (decoder_job_valid && decoder_job_ready && !decoder_job_skip) begin
        decoder_staging <= front_staging;
      end
    end
  end

  // Note when the frozen mask and the ingest are done
  logic frozen_wait;
  logic frozen_finished;
  logic ingest_finished;
  logic length_error;
  logic units_finished;

  assign units_finished = ingest_finished && (frozen_finished || !job_legal);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frozen_wait <= 1'b0;
      frozen_finished <= 1'b0;
      ingest_finished <= 1'b0;
      length_error <= 1'b0;
    end else begin
      if (job_valid) begin
        frozen_wait <= 1'b0;
        frozen_finished <= 1'b0;
        ingest_finished <= 1'b0;
        length_error <= 1'b0;
      end else begin
        if (frozen_start) begin
          frozen_wait <= 1'b1;
        end
        if (frozen_wait && !frozen_busy) begin
          frozen_finished <= 1'b1;
        end
        if (ingest_done) begin
          ingest_finished <= 1'b1;
          length_error <= ingest_length_error;
        end
      end
    end
  end

  // Step through the job
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
      decide <= 1'b0;
      frozen_start <= 1'b0;
      ingest_start <= 1'b0;
      combiner_start <= 1'b0;
      commit <= 1'b0;
      discard <= 1'b0;
      decoder_job_valid <= 1'b0;
    end else begin
      decide <= 1'b0;
      frozen_start <= 1'b0;
      ingest_start <= 1'b0;
      combiner_start <= 1'b0;
      commit <= 1'b0;
      discard <= 1'b0;
      case (state)
        STATE_IDLE: begin
          if (descriptor_waiting) begin
            decide <= 1'b1;
            state <= STATE_DECIDE;
          end
        end
        STATE_DECIDE: begin
          if (job_valid && job_legal) begin
            frozen_start <= 1'b1;
            state <= STATE_STAGING;
          end else if (job_valid) begin
            ingest_start <= 1'b1;
            state <= STATE_INGEST;
          end
        end
        STATE_STAGING: begin
          if (claim) begin
            ingest_start <= 1'b1;
            state <= STATE_INGEST;
          end
        end
        STATE_INGEST: begin
          if (units_finished && job_legal && job_use_entry && !length_error) begin
            combiner_start <= 1'b1;
            state <= STATE_COMBINE;
          end else if (units_finished) begin
            discard <= 1'b1;
            decoder_job_valid <= 1'b1;
            state <= STATE_HANDOFF;
          end
        end
        STATE_COMBINE: begin
          if (combiner_done) begin
            commit <= 1'b1;
            decoder_job_valid <= 1'b1;
            state <= STATE_HANDOFF;
          end
        end
        STATE_HANDOFF: begin
          if (decoder_job_ready) begin
            decoder_job_valid <= 1'b0;
            state <= STATE_IDLE;
          end
        end
        default: state <= STATE_IDLE;
      endcase
    end
  end

  assign combiner_phase = (state == STATE_COMBINE);
  assign busy = (state != STATE_IDLE);
  assign decoder_job_skip = !job_legal;

  // A length error turns the job into a lone decode
  always_comb begin
    if (job_legal && length_error) begin
      decoder_job_status = {job_first_rv, 2'b00, 4'd0, 1'b0, 1'b0, 1'b0, 1'b1, 3'd1, 1'b0};
    end else begin
      decoder_job_status = job_status;
    end
  end

endmodule

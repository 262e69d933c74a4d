// Reservation tracker

module scid_tracker (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        port_rst_n,

  input  logic        desc_valid,
  output logic        desc_ready,
  input  logic [63:0] desc_data,

  input  logic        combine_enable,
  input  logic [7:0]  rv_sequence,
  input  logic [19:0] slot_length,
  input  logic        flush,

  output logic        descriptor_waiting,
  input  logic        decide,
  output logic        job_valid,
  output logic        job_legal,
  output logic        job_use_entry,
  output logic        job_combine,
  output logic [3:0]  job_entry,
  output logic [1:0]  job_rv,
  output logic [1:0]  job_rv_old,
  output logic [1:0]  job_first_rv,
  output logic [15:0] job_status,
  output logic [13:0] job_e,
  output logic [6:0]  job_a,
  output logic [5:0]  job_rv_pos,
  output logic [3:0]  job_log2n,
  output logic [1:0]  job_mode,
  input  logic        commit,
  input  logic        discard,

  output logic [15:0] open_entries,
  output logic [2:0]  queued,
  output logic        restart_event,
  output logic        eviction_event
);

  import scid_pkg::*;

  localparam int ENTRIES = 16;
  localparam int QUEUE_DEPTH = 4;

  typedef enum logic [3:0] {
    STATE_IDLE,
    STATE_LOAD,
    STATE_SIZE,
    STATE_LENGTH,
    STATE_CLAMP,
    STATE_MODE,
    STATE_SCAN,
    STATE_CHOOSE,
    STATE_FETCH,
    STATE_CHECK,
    STATE_COMPARE,
    STATE_OFFER,
    STATE_HOLD
  } state_t;

  typedef enum logic [1:0] {
    KIND_ALONE,
    KIND_ILLEGAL,
    KIND_OPEN,
    KIND_MATCH
  } kind_t;

  state_t state;

  // Descriptor queue
  logic [63:0] queue_data [QUEUE_DEPTH];
  logic [1:0]  queue_write_pointer;
  logic [1:0]  queue_read_pointer;
  logic [2:0]  queue_count;
  logic [2:0]  queue_count_next;
  logic        queue_push;
  logic        queue_pop;

  assign queue_push = desc_valid & desc_ready;
  assign queue_pop = (state == STATE_LOAD);
  assign queue_count_next = queue_count + {2'b00, queue_push} - {2'b00, queue_pop};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_write_pointer <= 2'd0;
      queue_read_pointer <= 2'd0;
      queue_count <= 3'd0;
    end else begin
      queue_count <= queue_count_next;
      if (queue_push) begin
        queue_write_pointer <= queue_write_pointer + 2'd1;
      end
      if (queue_pop) begin
        queue_read_pointer <= queue_read_pointer + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (queue_push) begin
      queue_data[queue_write_pointer] <= desc_data;
    end
  end

  // Ready clears from the pin and returns once the queue logic is out of reset
  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      desc_ready <= 1'b0;
    end else if (!rst_n) begin
      desc_ready <= 1'b1;
    end else begin
      desc_ready <= (queue_count_next != 3'(QUEUE_DEPTH));
    end
  end

  // Flush boundary: descriptors accepted up to the flush's edge are stale
  // A handshake at the flush's own edge counts as before it, so the flush wins over the push.
  logic [QUEUE_DEPTH-1:0] queue_stale;
  logic                   job_stale;

  always_ff @(posedge clk) begin
    if (flush) begin
      queue_stale <= '1;
    end else if (queue_push) begin
      queue_stale[queue_write_pointer] <= 1'b0;
    end
  end

  // The descriptor under decision, then its job until the next load, is stale once a flush comes
  always_ff @(posedge clk) begin
    if (flush) begin
      job_stale <= 1'b1;
    end else if (queue_pop) begin
      job_stale <= queue_stale[queue_read_pointer];
    end
  end

  assign descriptor_waiting = (queue_count != 3'd0);
  assign queued = queue_count;

  // Descriptor fields
  logic [9:0]  slot;
  logic [4:0]  subchannel;
  logic [4:0]  first_offset;
  logic [4:0]  first_subchannel;
  logic [4:0]  second_offset;
  logic [4:0]  second_subchannel;
  logic [13:0] e;
  logic [6:0]  a;
  logic [5:0]  rv_pos;
  logic        initial_transmission;

  always_ff @(posedge clk) begin
    if (queue_pop) begin
      slot <= queue_data[queue_read_pointer][9:0];
      subchannel <= queue_data[queue_read_pointer][14:10];
      first_offset <= queue_data[queue_read_pointer][19:15];
      first_subchannel <= queue_data[queue_read_pointer][24:20];
      second_offset <= queue_data[queue_read_pointer][29:25];
      second_subchannel <= queue_data[queue_read_pointer][34:30];
      e <= queue_data[queue_read_pointer][48:35];
      a <= queue_data[queue_read_pointer][55:49];
      rv_pos <= queue_data[queue_read_pointer][61:56];
      initial_transmission <= queue_data[queue_read_pointer][62];
    end
  end

  logic first_reserved;
  logic second_reserved;
  logic any_reserved;

  always_ff @(posedge clk) begin
    if (state == STATE_SIZE) begin
      first_reserved <= (first_offset != 5'd0);
      second_reserved <= (second_offset != 5'd0);
      any_reserved <= (first_offset != 5'd0) || (second_offset != 5'd0);
    end
  end

  // Code parameters, one step per state
  logic [7:0]  k;
  logic [3:0]  e_log2;
  logic [3:0]  k_log2;
  logic [17:0] e_times_9;
  logic [17:0] e_times_7;
  logic        legal_a;
  logic        legal_rv_pos;
  logic        legal_e_max;
  logic        legal;
  logic        near_power;
  logic        low_rate;
  logic [3:0]  n1;
  logic [3:0]  n2;
  logic        puncture_rate;
  logic [3:0]  shortest;
  logic [3:0]  log2n_next;
  logic [3:0]  log2n;
  logic [1:0]  mode;
  logic [9:0]  first_slot;
  logic [9:0]  second_slot;

  always_ff @(posedge clk) begin
    if (state == STATE_SIZE) begin
      k <= {1'b0, a} + 8'(CRC_BITS);
      e_log2 <= ceil_log2(e);
      e_times_9 <= {1'b0, e, 3'b000} + {4'b0000, e};
      e_times_7 <= {1'b0, e, 3'b000} - {4'b0000, e};
      legal_a <= (a != 7'd0) && (a <= 7'd64);
      legal_rv_pos <= ({1'b0, rv_pos} + 7'd2 <= a);
      legal_e_max <= (e <= 14'd8192);
      first_slot <= slot + {5'd0, first_offset};
      second_slot <= slot + {5'd0, second_offset};
    end
    if (state == STATE_LENGTH) begin
      legal <= legal_a && legal_rv_pos && legal_e_max && (e >= {6'd0, k});
      k_log2 <= ceil_log2({6'd0, k});
      puncture_rate <= ({6'd0, k, 4'b0000} <= e_times_7);
      near_power <= ({e, 4'b0000} <= (18'd9 << e_log2));
      low_rate <= ({6'd0, k, 4'b0000} < e_times_9);
    end
    if (state == STATE_CLAMP) begin
      n1 <= (near_power && low_rate) ? e_log2 - 4'd1 : e_log2;
      n2 <= k_log2 + 4'd3;
    end
    if (state == STATE_MODE) begin
      log2n <= log2n_next;
    end
  end

  // Clamp the shorter length to 32 to 1,024
  assign shortest = (n1 < n2) ? n1 : n2;

  always_comb begin
    if (shortest > 4'(MAX_LOG2N)) begin
      log2n_next = 4'(MAX_LOG2N);
    end else if (shortest < 4'd5) begin
      log2n_next = 4'd5;
    end else begin
      log2n_next = shortest;
    end
  end

  // Pick the rate-matching mode once N is known
  logic e_at_least_n;

  always_ff @(posedge clk) begin
    if (state == STATE_SCAN) begin
      e_at_least_n <= ({2'b00, e} >= (16'd1 << log2n));
    end
  end

  always_comb begin
    if (e_at_least_n) begin
      mode = MODE_REPEAT;
    end else if (puncture_rate) begin
      mode = MODE_PUNCTURE;
    end else begin
      mode = MODE_SHORTEN;
    end
  end

  // Entry table
  logic [ENTRIES-1:0] entry_open;
  logic [ENTRIES-1:0] entry_first_valid;
  logic [9:0]         entry_first_slot [ENTRIES];
  logic [4:0]         entry_first_subchannel [ENTRIES];
  logic [1:0]         entry_first_index [ENTRIES];
  logic [ENTRIES-1:0] entry_second_valid;
  logic [9:0]         entry_second_slot [ENTRIES];
  logic [4:0]         entry_second_subchannel [ENTRIES];
  logic [1:0]         entry_second_index [ENTRIES];
  logic [5:0]         entry_timer [ENTRIES];
  logic [1:0]         entry_rv [ENTRIES];
  logic [3:0]         entry_log2n [ENTRIES];
  logic [6:0]         entry_a [ENTRIES];
  logic [13:0]        entry_e [ENTRIES];
  logic [2:0]         entry_count [ENTRIES];

  assign open_entries = entry_open;

  // Read one entry per cycle
  logic [3:0] fetch_index;
  logic       fetch_open;
  logic       fetch_first_valid;
  logic [9:0] fetch_first_slot;
  logic [4:0] fetch_first_subchannel;
  logic [1:0] fetch_first_index;
  logic       fetch_second_valid;
  logic [9:0] fetch_second_slot;
  logic [4:0] fetch_second_subchannel;
  logic [1:0] fetch_second_index;

  always_ff @(posedge clk) begin
    fetch_open <= entry_open[fetch_index];
    fetch_first_valid <= entry_first_valid[fetch_index];
    fetch_first_slot <= entry_first_slot[fetch_index];
    fetch_first_subchannel <= entry_first_subchannel[fetch_index];
    fetch_first_index <= entry_first_index[fetch_index];
    fetch_second_valid <= entry_second_valid[fetch_index];
    fetch_second_slot <= entry_second_slot[fetch_index];
    fetch_second_subchannel <= entry_second_subchannel[fetch_index];
    fetch_second_index <= entry_second_index[fetch_index];
  end

  // Scan pipeline: fetch, compare, reduce, accumulate
  logic [4:0] scan_count;
  logic       fetch_active;
  logic [3:0] fetch_entry;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scan_count <= 5'd0;
      fetch_index <= 4'd0;
      fetch_active <= 1'b0;
    end else begin
      fetch_active <= (state == STATE_SCAN) && !scan_count[4];
      fetch_entry <= fetch_index;
      if (state == STATE_SCAN) begin
        scan_count <= scan_count + 5'd1;
        fetch_index <= fetch_index + 4'd1;
      end else begin
        scan_count <= 5'd0;
        fetch_index <= 4'd0;
      end
    end
  end

  // Compare the fetched entry with the descriptor
  logic       compare_active;
  logic [3:0] compare_entry;
  logic       compare_open;
  logic       compare_first_hit;
  logic       compare_second_hit;
  logic [1:0] compare_hit_index;
  logic       compare_tail_equal;
  logic [9:0] compare_first_distance;
  logic [9:0] compare_second_distance;
  logic       tail_valid;
  logic       tail_first_equal;
  logic       tail_second_equal;

  assign tail_valid = fetch_first_valid && (fetch_first_slot == slot) && (fetch_first_subchannel == subchannel) && fetch_second_valid;
  assign tail_first_equal = (first_slot == fetch_second_slot) && (first_subchannel == fetch_second_subchannel);
  assign tail_second_equal = (second_slot == fetch_second_slot) && (second_subchannel == fetch_second_subchannel);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compare_active <= 1'b0;
    end else begin
      compare_active <= fetch_active;
    end
  end

  always_ff @(posedge clk) begin
    compare_entry <= fetch_entry;
    compare_open <= fetch_open;
    compare_first_hit <= fetch_open && fetch_first_valid && (fetch_first_slot == slot) && (fetch_first_subchannel == subchannel);
    compare_second_hit <= fetch_open && fetch_second_valid && (fetch_second_slot == slot) && (fetch_second_subchannel == subchannel);
    if (fetch_first_valid && (fetch_first_slot == slot) && (fetch_first_subchannel == subchannel)) begin
      compare_hit_index <= fetch_first_index;
    end else begin
      compare_hit_index <= fetch_second_index;
    end

    // A hit on the first reservation leaves the second one as the tail
    if (tail_valid) begin
      compare_tail_equal <= any_reserved && (!first_reserved || tail_first_equal) && (!second_reserved || tail_second_equal);
    end else begin
      compare_tail_equal <= !any_reserved;
    end

    // An unused reservation counts as furthest away
    if (fetch_first_valid) begin
      compare_first_distance <= fetch_first_slot - slot;
    end else begin
      compare_first_distance <= 10'h3FF;
    end
    if (fetch_second_valid) begin
      compare_second_distance <= fetch_second_slot - slot;
    end else begin
      compare_second_distance <= 10'h3FF;
    end
  end

  // Reduce to one hit flag and the next reservation
  logic       reduce_active;
  logic [3:0] reduce_entry;
  logic       reduce_open;
  logic       reduce_hit;
  logic [1:0] reduce_hit_index;
  logic       reduce_tail_equal;
  logic       reduce_in_slot;
  logic [9:0] reduce_distance;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reduce_active <= 1'b0;
    end else begin
      reduce_active <= compare_active;
    end
  end

  always_ff @(posedge clk) begin
    reduce_entry <= compare_entry;
    reduce_open <= compare_open;
    reduce_hit <= compare_first_hit || compare_second_hit;
    reduce_hit_index <= compare_hit_index;
    reduce_tail_equal <= compare_tail_equal;
    reduce_in_slot <= (compare_first_distance == 10'd0) || (compare_second_distance == 10'd0);
    if (compare_first_distance < compare_second_distance) begin
      reduce_distance <= compare_first_distance;
    end else begin
      reduce_distance <= compare_second_distance;
    end
  end

  // Accumulate hits, free entries and the eviction candidate
  logic [1:0] hit_count;
  logic [3:0] hit_entry;
  logic [1:0] hit_index;
  logic [1:0] narrow_count;
  logic [3:0] narrow_entry;
  logic [1:0] narrow_index;
  logic       free_found;
  logic [3:0] free_entry;
  logic       evict_found;
  logic [3:0] evict_entry;
  logic [9:0] evict_distance;

  always_ff @(posedge clk) begin
    if (state == STATE_MODE) begin
      hit_count <= 2'd0;
      narrow_count <= 2'd0;
      free_found <= 1'b0;
      evict_found <= 1'b0;
    end else if (reduce_active) begin
      if (reduce_hit) begin
        if (hit_count == 2'd0) begin
          hit_entry <= reduce_entry;
          hit_index <= reduce_hit_index;
        end
        if (hit_count != 2'd2) begin
          hit_count <= hit_count + 2'd1;
        end
        if (reduce_tail_equal) begin
          narrow_entry <= reduce_entry;
          narrow_index <= reduce_hit_index;
          if (narrow_count != 2'd2) begin
            narrow_count <= narrow_count + 2'd1;
          end
        end
      end
      if (!reduce_open && !free_found) begin
        free_found <= 1'b1;
        free_entry <= reduce_entry;
      end

      // Ties keep the lower entry, which was seen first
      if (reduce_open && !reduce_in_slot && (!evict_found || (reduce_distance > evict_distance))) begin
        evict_found <= 1'b1;
        evict_entry <= reduce_entry;
        evict_distance <= reduce_distance;
      end
    end
  end

  // Decide the job
  kind_t      chosen_kind;
  logic [3:0] chosen_entry;
  logic [1:0] chosen_index;
  logic       chosen_evict;

  always_comb begin
    chosen_kind = KIND_ALONE;
    chosen_entry = 4'd0;
    chosen_index = 2'd0;
    chosen_evict = 1'b0;
    if (!legal) begin
      chosen_kind = KIND_ILLEGAL;
    end else if (!combine_enable || job_stale || flush) begin
      chosen_kind = KIND_ALONE;
    end else if (initial_transmission) begin
      if (any_reserved && free_found) begin
        chosen_kind = KIND_OPEN;
        chosen_entry = free_entry;
      end else if (any_reserved && evict_found) begin
        chosen_kind = KIND_OPEN;
        chosen_entry = evict_entry;
        chosen_evict = 1'b1;
      end
    end else if (hit_count == 2'd1) begin
      chosen_kind = KIND_MATCH;
      chosen_entry = hit_entry;
      chosen_index = hit_index;
    end else if ((hit_count == 2'd2) && (narrow_count == 2'd1)) begin
      chosen_kind = KIND_MATCH;
      chosen_entry = narrow_entry;
      chosen_index = narrow_index;
    end
  end

  kind_t      kind;
  logic [3:0] entry;
  logic [1:0] index;
  logic       evict;

  always_ff @(posedge clk) begin
    if (state == STATE_CHOOSE) begin
      kind <= chosen_kind;
      entry <= chosen_entry;
      index <= chosen_index;
      evict <= chosen_evict;
    end
  end

  // Read the matched entry's buffer state
  logic [1:0]  buffer_rv;
  logic [3:0]  buffer_log2n;
  logic [6:0]  buffer_a;
  logic [13:0] buffer_e;
  logic [2:0]  buffer_count;

  always_ff @(posedge clk) begin
    if (state == STATE_FETCH) begin
      buffer_rv <= entry_rv[entry];
      buffer_log2n <= entry_log2n[entry];
      buffer_a <= entry_a[entry];
      buffer_e <= entry_e[entry];
      buffer_count <= entry_count[entry];
    end
  end

  // Combine only over the same information set
  logic same_code;
  logic buffer_e_at_least_n;
  logic combine;
  logic restart;
  logic [2:0] count;
  logic [1:0] rv_new;

  assign buffer_e_at_least_n = ({2'b00, buffer_e} >= (16'd1 << log2n));

  always_ff @(posedge clk) begin
    if (state == STATE_CHECK) begin
      same_code <= (buffer_log2n == log2n) && (buffer_a == a) && ((buffer_e == e) || (e_at_least_n && buffer_e_at_least_n));
    end
  end

  assign combine = (kind == KIND_MATCH) && same_code;
  assign restart = (kind == KIND_MATCH) && !same_code;
  assign rv_new = rv_sequence[2*index +: 2];

  always_comb begin
    if (kind == KIND_ILLEGAL) begin
      count = 3'd0;
    end else if (!combine) begin
      count = 3'd1;
    end else if (buffer_count == 3'd7) begin
      count = 3'd7;
    end else begin
      count = buffer_count + 3'd1;
    end
  end

  // Present the job
  logic job_restart;
  logic job_evict;
  logic [1:0] job_index;
  logic [2:0] job_count;

  always_ff @(posedge clk) begin
    if (state == STATE_COMPARE) begin
      job_legal <= (kind != KIND_ILLEGAL);
      job_use_entry <= (kind == KIND_OPEN) || (kind == KIND_MATCH);
      job_combine <= combine;
      job_restart <= restart;
      job_evict <= evict;
      job_entry <= entry;
      job_index <= index;
      job_rv <= (kind == KIND_ILLEGAL) ? 2'd0 : rv_new;
      job_rv_old <= buffer_rv;
      job_first_rv <= rv_sequence[1:0];
      job_count <= count;
      job_e <= e;
      job_a <= a;
      job_rv_pos <= rv_pos;
      job_log2n <= log2n;
      job_mode <= mode;
    end
  end

  assign job_status = {job_rv, job_index, job_use_entry ? job_entry : 4'd0, job_use_entry, job_restart, !job_legal, 1'b0, job_count, 1'b0};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      job_valid <= 1'b0;
    end else begin
      job_valid <= (state == STATE_COMPARE);
    end
  end

  // Sequence the decision
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
    end else begin
      case (state)
        STATE_IDLE: begin
          if (decide && descriptor_waiting) begin
            state <= STATE_LOAD;
          end
        end
        STATE_LOAD: state <= STATE_SIZE;
        STATE_SIZE: state <= STATE_LENGTH;
        STATE_LENGTH: state <= STATE_CLAMP;
        STATE_CLAMP: state <= STATE_MODE;
        STATE_MODE: state <= STATE_SCAN;
        STATE_SCAN: begin
          if (scan_count == 5'(ENTRIES + 3)) begin
            state <= STATE_CHOOSE;
          end
        end
        STATE_CHOOSE: state <= STATE_FETCH;
        STATE_FETCH: state <= STATE_CHECK;
        STATE_CHECK: state <= STATE_COMPARE;
        STATE_COMPARE: state <= STATE_OFFER;
        STATE_OFFER: state <= STATE_HOLD;
        STATE_HOLD: begin
          if (commit || discard) begin
            state <= STATE_IDLE;
          end
        end
        default: state <= STATE_IDLE;
      endcase
    end
  end

  // Slot tick prescaler, where 0 counts as 1
  // Count up and compare, so that a shorter slot written mid-count takes effect at once.
  logic [19:0] slot_last;
  logic [19:0] slot_count;
  logic        slot_end;
  logic        tick;

  always_ff @(posedge clk) begin
    if (slot_length == 20'd0) begin
      slot_last <= 20'd0;
    end else begin
      slot_last <= slot_length - 20'd1;
    end
  end

  assign slot_end = (slot_count >= slot_last);

  scid_event_counter #(.WIDTH(20)) u_slot_counter (
    .clk        (clk),
    .rst_n      (rst_n),
    .clear      (slot_end),
    .count_event(1'b1),
    .count      (slot_count)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tick <= 1'b0;
    end else begin
      tick <= slot_end;
    end
  end

  // Ticks wait while a decision reads the table, and are applied all together in one cycle afterwards.
  // The count is emptied at every edge where the table is free, and a decision holds the table for 30
  // cycles, so at most 30 ticks wait and the six-bit count never overflows, however often decisions come.
  // The apply count is registered, so ticks may land in the first cycles of a decision, before the scan.
  logic       table_frozen;
  logic [5:0] ticks_pending;
  logic [5:0] apply_count;

  assign table_frozen = (state != STATE_IDLE) && (state != STATE_HOLD);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ticks_pending <= 6'd0;
      apply_count <= 6'd0;
    end else if (table_frozen) begin
      ticks_pending <= ticks_pending + 6'(tick);
      apply_count <= 6'd0;
    end else begin
      ticks_pending <= 6'd0;
      apply_count <= ticks_pending + 6'(tick);
    end
  end

  // The job's own entry keeps its timer until commit or discard
  logic [ENTRIES-1:0] protect;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      protect <= '0;
    end else if ((state == STATE_OFFER) && job_use_entry) begin
      protect <= ENTRIES'(1) << job_entry;
    end else if ((state != STATE_HOLD) || commit || discard) begin
      protect <= '0;
    end
  end

  // Pack the reservations, first one first, ahead of the commit
  logic       write_entry;
  logic       new_open;
  logic       new_first_valid;
  logic [9:0] new_first_slot;
  logic [4:0] new_first_subchannel;
  logic [1:0] new_first_index;
  logic       new_second_valid;
  logic [9:0] new_second_slot;
  logic [4:0] new_second_subchannel;
  logic [1:0] new_second_index;
  logic [5:0] new_timer;

  // A job decided before a flush keeps its decision, and only its entry update is dropped
  assign write_entry = (state == STATE_HOLD) && commit && job_use_entry && !job_stale && !flush;

  always_ff @(posedge clk) begin
    if (state == STATE_OFFER) begin
      new_open <= any_reserved;
      new_first_valid <= any_reserved;
      new_second_valid <= first_reserved && second_reserved;
      new_second_slot <= second_slot;
      new_second_subchannel <= second_subchannel;
      if (first_reserved) begin
        new_first_slot <= first_slot;
        new_first_subchannel <= first_subchannel;
      end else begin
        new_first_slot <= second_slot;
        new_first_subchannel <= second_subchannel;
      end
      new_first_index <= (job_index == 2'd3) ? 2'd3 : job_index + 2'd1;
      new_second_index <= (job_index[1] == 1'b1) ? 2'd3 : job_index + 2'd2;
      new_timer <= ((first_offset > second_offset) ? {1'b0, first_offset} : {1'b0, second_offset}) + 6'd32;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      restart_event <= 1'b0;
      eviction_event <= 1'b0;
    end else begin
      restart_event <= write_entry && job_restart;
      eviction_event <= write_entry && job_evict;
    end
  end

  for (genvar number = 0; number < ENTRIES; number++) begin : g_entry
    logic selected;
    logic aged;

    assign selected = write_entry && (job_entry == 4'(number));
    assign aged = (apply_count != 6'd0) && entry_open[number] && !protect[number];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        entry_open[number] <= 1'b0;
      end else if (flush) begin
        entry_open[number] <= 1'b0;
      end else if (selected) begin
        entry_open[number] <= new_open;
      end else if (aged && (entry_timer[number] <= apply_count)) begin
        entry_open[number] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (selected) begin
        entry_timer[number] <= new_timer;
      end else if (aged) begin
        entry_timer[number] <= entry_timer[number] - apply_count;
      end
    end

    always_ff @(posedge clk) begin
      if (selected) begin
        entry_first_valid[number] <= new_first_valid;
        entry_first_slot[number] <= new_first_slot;
        entry_first_subchannel[number] <= new_first_subchannel;
        entry_first_index[number] <= new_first_index;
        entry_second_valid[number] <= new_second_valid;
        entry_second_slot[number] <= new_second_slot;
        entry_second_subchannel[number] <= new_second_subchannel;
        entry_second_index[number] <= new_second_index;
        entry_rv[number] <= job_rv;
        entry_log2n[number] <= job_log2n;
        entry_a[number] <= job_a;
        entry_e[number] <= job_e;
        entry_count[number] <= job_count;
      end
    end
  end

endmodule

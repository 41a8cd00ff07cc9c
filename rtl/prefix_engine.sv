// Cyclic-prefix engine for four sub-bands

module prefix_engine #(
  parameter int ENGINE = 0
) (
  input  logic               clk,
  input  logic               reset,
  input  logic               scan_enable,
  input  logic               sample_valid,
  input  logic [1:0]         sample_subband,
  input  logic [23:0]        sample_index,
  input  logic [7:0]         sample,
  output logic [3:0]         ram_enable,
  output logic               ram_write,
  output logic [7:0]         ram_address,
  output logic [255:0]       ram_write_data,
  input  logic [255:0]       ram_read_data,
  output logic               compare_valid,
  output logic [2:0]         compare_tag,
  output logic signed [13:0] compare_real,
  output logic signed [13:0] compare_imag,
  output logic [12:0]        compare_power,
  output logic [12:0]        compare_lag_power,
  input  logic               result_valid,
  input  logic               result_engine,
  input  logic [2:0]         result_tag,
  input  logic               result_pass,
  input  logic               result_strong,
  output logic               mark_valid,
  output logic [1:0]         mark_subband,
  output logic [23:0]        mark_first,
  output logic [23:0]        mark_last,
  output logic               judged_valid,
  output logic [1:0]         judged_subband,
  output logic [23:0]        judged_index,
  output logic               drop_pulse
);

  logic reset_local_q;

  // Register the local reset
  always_ff @(posedge clk) begin
    reset_local_q <= reset;
  end

  // Every sample takes a frame of 16 cycles with a fixed schedule. Slot k
  // (0 to 14) reads one older sample; per numerology the order is x[n-W],
  // x[n-N], x[n-W-N], x[n-Nc], x[n-W-Nc]. The engines start their frames one
  // cycle apart, so their compare requests and outputs never meet.
  localparam int QUEUE_DEPTH = 8;

  function automatic logic [9:0] slot_lag(input logic [3:0] slot);
    case (slot)
      4'd0: return 10'd9;
      4'd1: return 10'd128;
      4'd2: return 10'd137;
      4'd3: return 10'd48;
      4'd4: return 10'd57;
      4'd5: return 10'd18;
      4'd6: return 10'd256;
      4'd7: return 10'd274;
      4'd8: return 10'd96;
      4'd9: return 10'd114;
      4'd10: return 10'd36;
      4'd11: return 10'd512;
      4'd12: return 10'd548;
      4'd13: return 10'd192;
      4'd14: return 10'd228;
      default: return 10'd0;
    endcase
  endfunction

  // Marked span N + W - 1 per numerology
  function automatic logic [23:0] numerology_span(input logic [1:0] numerology);
    case (numerology)
      2'd0: return 24'd136;
      2'd1: return 24'd273;
      default: return 24'd547;
    endcase
  endfunction

  function automatic logic [5:0] numerology_width(input logic [1:0] numerology);
    case (numerology)
      2'd0: return 6'd9;
      2'd1: return 6'd18;
      default: return 6'd36;
    endcase
  endfunction

  function automatic logic [9:0] numerology_lag(input logic [1:0] numerology);
    case (numerology)
      2'd0: return 10'd128;
      2'd1: return 10'd256;
      default: return 10'd512;
    endcase
  endfunction

  typedef enum logic [1:0] {
    ROLE_POWER,
    ROLE_ENTER,
    ROLE_LEAVE
  } role_t;

  function automatic role_t slot_role(input logic [3:0] slot);
    case (slot)
      4'd0, 4'd5, 4'd10: return ROLE_POWER;
      4'd1, 4'd3, 4'd6, 4'd8, 4'd11, 4'd13: return ROLE_ENTER;
      default: return ROLE_LEAVE;
    endcase
  endfunction

  function automatic logic [1:0] slot_numerology(input logic [3:0] slot);
    if (slot < 4'd5) begin
      return 2'd0;
    end else if (slot < 4'd10) begin
      return 2'd1;
    end else begin
      return 2'd2;
    end
  endfunction

  function automatic logic slot_main(input logic [3:0] slot);
    return slot == 4'd2 || slot == 4'd7 || slot == 4'd12;
  endfunction

  typedef struct packed {
    logic        restart;
    logic [1:0]  subband;
    logic [23:0] index;
    logic [7:0]  sample;
  } entry_t;

  typedef struct packed {
    logic       valid;
    logic [3:0] slot;
    role_t      role;
    logic [1:0] subband;
    logic [2:0] offset;
    logic       present;
    logic       restart;
  } tag_t;

  typedef struct packed {
    logic        valid;
    logic        restart;
    logic [1:0]  subband;
    logic [23:0] index;
    logic [7:0]  sample;
    logic [9:0]  count;
  } context_t;

  typedef struct packed {
    logic [12:0]        lag_power;
    logic signed [13:0] imag;
    logic signed [13:0] real_part;
  } lag_record_t;

  // Frame counter
  logic [3:0] frame_q;

  always_ff @(posedge clk) begin
    if (reset_local_q) begin
      frame_q <= (ENGINE == 0) ? 4'd0 : 4'd15;
    end else begin
      frame_q <= frame_q + 4'd1;
    end
  end

  // Input queue
  entry_t      queue_q [QUEUE_DEPTH];
  logic [2:0]  write_pointer_q;
  logic [2:0]  read_pointer_q;
  logic [3:0]  queue_count_q;
  logic [3:0]  restart_pending_q;
  logic        queue_full;
  logic        push;
  logic        pop;
  entry_t      head;

  assign queue_full = (queue_count_q == 4'(QUEUE_DEPTH));
  assign push = sample_valid && !queue_full;
  assign pop = (frame_q == 4'd0) && (queue_count_q != 4'd0);
  assign head = queue_q[read_pointer_q];

  always_ff @(posedge clk) begin
    if (push) begin
      queue_q[write_pointer_q] <= {restart_pending_q[sample_subband], sample_subband, sample_index, sample};
    end
  end

  // A lost sample restarts the running sums of its sub-band, so that the
  // sums never take a term out that was not put in
  always_ff @(posedge clk) begin
    if (reset_local_q) begin
      write_pointer_q <= '0;
      read_pointer_q <= '0;
      queue_count_q <= '0;
      restart_pending_q <= '1;
      drop_pulse <= 1'b0;
    end else begin
      if (push) begin
        write_pointer_q <= write_pointer_q + 3'd1;
      end
      if (pop) begin
        read_pointer_q <= read_pointer_q + 3'd1;
      end
      queue_count_q <= queue_count_q + 4'(push) - 4'(pop);
      if (sample_valid) begin
        restart_pending_q[sample_subband] <= queue_full;
      end
      drop_pulse <= sample_valid && queue_full;
    end
  end

  // Sample contexts of the current and the previous frame
  context_t   current_q;
  logic [1:0] previous_subband_q;
  logic [23:0] previous_index_q;
  logic        previous_restart_q;
  logic [9:0] count_q [4];
  logic [9:0] head_count;

  assign head_count = head.restart ? 10'd0 : count_q[head.subband];

  always_ff @(posedge clk) begin
    if (reset_local_q) begin
      current_q.valid <= 1'b0;
    end else if (frame_q == 4'd0) begin
      current_q.valid <= pop;
    end
  end

  always_ff @(posedge clk) begin
    if (frame_q == 4'd0) begin
      current_q.restart <= head.restart;
      current_q.subband <= head.subband;
      current_q.index <= head.index;
      current_q.sample <= head.sample;
      current_q.count <= head_count;
      previous_subband_q <= current_q.subband;
      previous_index_q <= current_q.index;
      previous_restart_q <= current_q.restart;
    end
    if (frame_q == 4'd1 && current_q.valid && current_q.count != 10'd1023) begin
      count_q[current_q.subband] <= current_q.count + 10'd1;
    end
  end

  // Delay-line words, shifted in one sample at a time per sub-band
  logic [3:0] word_clock;
  logic [3:0] word_enable;

  for (genvar s = 0; s < 4; s++) begin : g_word
    logic [63:0] word_q;

    assign word_enable[s] = reset_local_q || (pop && head.subband == 2'(s));

    clock_gate u_word_gate (
      .clk(clk),
      .enable(word_enable[s]),
      .test_enable(scan_enable),
      .gated_clk(word_clock[s])
    );

    always_ff @(posedge word_clock[s]) begin
      word_q <= {head.sample, word_q[63:8]};
    end

    assign ram_write_data[64*s +: 64] = word_q;
  end

  // Memory control: the word write in frame cycle 1, reads in 2 to 16
  tag_t        address_tag;
  logic [10:0] target;
  logic [3:0]  read_slot;

  assign read_slot = frame_q - 4'd1;
  assign target = current_q.index[10:0] - {1'b0, slot_lag(read_slot)};

  always_comb begin
    address_tag = '0;
    if (frame_q != 4'd0 && current_q.valid) begin
      address_tag.valid = 1'b1;
      address_tag.slot = read_slot;
      address_tag.role = slot_role(read_slot);
      address_tag.subband = current_q.subband;
      address_tag.offset = target[2:0];
      address_tag.present = current_q.count >= slot_lag(read_slot);
      address_tag.restart = current_q.restart;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_local_q) begin
      ram_enable <= '0;
      ram_write <= 1'b0;
      ram_address <= '0;
    end else if (frame_q == 4'd0) begin
      ram_enable <= '0;
      ram_enable[head.subband] <= pop && head.index[2:0] == 3'd7;
      ram_write <= 1'b1;
      ram_address <= head.index[10:3];
    end else begin
      ram_enable <= '0;
      ram_enable[current_q.subband] <= address_tag.valid && address_tag.present;
      ram_write <= 1'b0;
      ram_address <= target[10:3];
    end
  end

  // Read pipeline tags
  tag_t memory_tag_q;
  tag_t output_tag_q;
  tag_t product_tag_q;
  tag_t delta_tag_q;
  tag_t update_tag_q;

  always_ff @(posedge clk) begin
    if (reset_local_q) begin
      memory_tag_q <= '0;
      output_tag_q <= '0;
      product_tag_q <= '0;
      delta_tag_q <= '0;
    end else begin
      memory_tag_q <= address_tag;
      output_tag_q <= memory_tag_q;
      product_tag_q <= output_tag_q;
      delta_tag_q <= product_tag_q;
    end
  end

  // Select the sample from the word read
  logic [63:0] read_word;
  logic [7:0]  read_sample_q;

  assign read_word = ram_read_data[64*output_tag_q.subband +: 64];

  always_ff @(posedge clk) begin
    read_sample_q <= output_tag_q.present ? read_word[8*output_tag_q.offset +: 8] : 8'd0;
  end

  // Products with the conjugate of the sample read
  logic [7:0]         newest_q;
  logic [7:0]         newest_power_q;
  logic [7:0]         window_q;
  logic [7:0]         factor;
  logic signed [3:0]  factor_real;
  logic signed [3:0]  factor_imag;
  logic signed [3:0]  read_real;
  logic signed [3:0]  read_imag;
  logic signed [8:0]  product_real_q;
  logic signed [8:0]  product_imag_q;
  logic [7:0]         product_power_q;
  role_t              product_role;

  assign product_role = product_tag_q.role;
  assign factor = (product_role == ROLE_ENTER) ? newest_q : window_q;
  assign factor_real = factor[3:0];
  assign factor_imag = factor[7:4];
  assign read_real = read_sample_q[3:0];
  assign read_imag = read_sample_q[7:4];

  always_ff @(posedge clk) begin
    if (output_tag_q.valid && output_tag_q.slot == 4'd0) begin
      newest_q <= current_q.sample;
      newest_power_q <= 8'(8'($signed(current_q.sample[3:0])) * 8'($signed(current_q.sample[3:0]))
                           + 8'($signed(current_q.sample[7:4])) * 8'($signed(current_q.sample[7:4])));
    end
    if (product_tag_q.valid && product_role == ROLE_POWER) begin
      window_q <= read_sample_q;
    end
    product_real_q <= 9'(factor_real) * 9'(read_real) + 9'(factor_imag) * 9'(read_imag);
    product_imag_q <= 9'(factor_imag) * 9'(read_real) - 9'(factor_real) * 9'(read_imag);
    product_power_q <= 8'(8'(read_real) * 8'(read_real) + 8'(read_imag) * 8'(read_imag));
  end

  // Differences of the entering and the leaving terms
  logic signed [8:0]  enter_real_q;
  logic signed [8:0]  enter_imag_q;
  logic [7:0]         enter_power_q;
  logic signed [9:0]  delta_real_q;
  logic signed [9:0]  delta_imag_q;
  logic signed [8:0]  delta_power_q;
  role_t              delta_role;

  assign delta_role = delta_tag_q.role;

  always_ff @(posedge clk) begin
    if (delta_role == ROLE_ENTER) begin
      enter_real_q <= product_real_q;
      enter_imag_q <= product_imag_q;
      enter_power_q <= product_power_q;
    end
    delta_real_q <= 10'(enter_real_q) - 10'(product_real_q);
    delta_imag_q <= 10'(enter_imag_q) - 10'(product_imag_q);
    if (delta_role == ROLE_POWER) begin
      delta_power_q <= $signed({1'b0, newest_power_q}) - $signed({1'b0, product_power_q});
    end else begin
      delta_power_q <= $signed({1'b0, enter_power_q}) - $signed({1'b0, product_power_q});
    end
  end

  always_ff @(posedge clk) begin
    if (reset_local_q) begin
      update_tag_q <= '0;
    end else begin
      update_tag_q <= delta_tag_q;
      update_tag_q.valid <= delta_tag_q.valid && delta_role != ROLE_ENTER;
    end
  end

  // Running sums, one ring of records per sub-band that turns once per sample
  role_t       update_role;
  logic        update_lag;
  logic        update_power;
  lag_record_t lag_head_q;
  lag_record_t lag_next;
  logic [12:0] power_head_q;
  logic [12:0] power_next;
  logic [12:0] power_current_q;
  lag_record_t lag_heads [4];
  logic [12:0] power_heads [4];

  assign update_role = update_tag_q.role;
  assign update_lag = update_tag_q.valid && update_role == ROLE_LEAVE;
  assign update_power = update_tag_q.valid && update_role == ROLE_POWER;

  // Fetch the ring heads one cycle ahead; the previous update of the same
  // ring is at least two cycles earlier. The first sample after a restart
  // starts every sum from zero.
  always_ff @(posedge clk) begin
    lag_head_q <= delta_tag_q.restart ? '0 : lag_heads[delta_tag_q.subband];
    power_head_q <= delta_tag_q.restart ? '0 : power_heads[delta_tag_q.subband];
  end

  assign lag_next.real_part = lag_head_q.real_part + 14'(delta_real_q);
  assign lag_next.imag = lag_head_q.imag + 14'(delta_imag_q);
  assign lag_next.lag_power = lag_head_q.lag_power + 13'(delta_power_q);
  assign power_next = power_head_q + 13'(delta_power_q);

  for (genvar s = 0; s < 4; s++) begin : g_sums
    logic              lag_clock;
    logic              power_clock;
    lag_record_t [5:0] lag_ring_q;
    logic [2:0][12:0]  power_ring_q;

    clock_gate u_lag_gate (
      .clk(clk),
      .enable(reset_local_q || (update_lag && update_tag_q.subband == 2'(s))),
      .test_enable(scan_enable),
      .gated_clk(lag_clock)
    );

    clock_gate u_power_gate (
      .clk(clk),
      .enable(reset_local_q || (update_power && update_tag_q.subband == 2'(s))),
      .test_enable(scan_enable),
      .gated_clk(power_clock)
    );

    always_ff @(posedge lag_clock) begin
      lag_ring_q <= {lag_next, lag_ring_q[5:1]};
    end

    always_ff @(posedge power_clock) begin
      power_ring_q <= {power_next, power_ring_q[2:1]};
    end

    assign lag_heads[s] = lag_ring_q[0];
    assign power_heads[s] = power_ring_q[0];
  end

  // Compare the window power with the span bounds W 2^j and 8 W 2^j, or 4 W 2^j at 15 kHz. The
  // result waits here for the record update after the control lag's result, before the next
  // sample overwrites it.
  logic [1:0]      power_numerology;
  logic [12:0]     power_width;
  logic [2:0][7:0] level_q;

  assign power_numerology = slot_numerology(update_tag_q.slot);
  assign power_width = 13'(numerology_width(power_numerology));

  always_ff @(posedge clk) begin
    if (update_power) begin
      for (int j = 0; j < 4; j++) begin
        level_q[power_numerology][j] <= power_next < (power_width << j);
        if (power_numerology == 2'd2) begin
          level_q[power_numerology][j + 4] <= power_next >= (power_width << (j + 2));
        end else begin
          level_q[power_numerology][j + 4] <= power_next >= (power_width << (j + 3));
        end
      end
    end
  end

  // Compare requests
  always_ff @(posedge clk) begin
    if (update_power) begin
      power_current_q <= power_next;
    end
    compare_real <= lag_next.real_part;
    compare_imag <= lag_next.imag;
    compare_lag_power <= lag_next.lag_power;
    compare_power <= power_current_q;
    compare_tag <= {slot_main(update_tag_q.slot), slot_numerology(update_tag_q.slot)};
  end

  always_ff @(posedge clk) begin
    if (reset_local_q) begin
      compare_valid <= 1'b0;
    end else begin
      compare_valid <= update_lag;
    end
  end

  // Detections: a clean pass (even, and the control lag fails) in the first 2W of a group of
  // even passes (main lag passes, span even) starts a wait for the decision at f + D. The strong
  // count counts the strong control passes (the control lag passes the main lag's test), halved
  // at every sample index that is a multiple of N and cleared by a window with P < 4W. The wait
  // count starts at the strong count of the first candidate and adds the strong passes after
  // it; the group detects at f + D unless the wait count reaches K at an age from 2W to
  // E = min(2W + Nc, D). A group that starts during the wait, before f + D, has no candidates.
  typedef struct packed {
    logic [3:0][9:0] quiet_age;
    logic [3:0][9:0] loud_age;
    logic [9:0]      even_age;
    logic [6:0]      group_age;
    logic [4:0]      strong_count;
    logic            blocked;
    logic            pending;
    logic [7:0]      pending_age;
    logic [4:0]      wait_count;
    logic            cancelled;
    logic [6:0]      first_offset;
    logic [6:0]      last_offset;
  } record_t;

  logic        own_result;
  logic        main_pass_q;
  logic        state_valid_q;
  logic        state_main_q;
  logic        state_control_q;
  logic        state_strong_q;
  logic [1:0]  state_numerology_q;
  logic        detect_q;
  logic [23:0] detect_first_q;
  logic [23:0] detect_last_q;
  logic        last_q;
  logic [3:0]  judge_q;
  logic        mark_pending_q;
  logic [23:0] mark_first_q;
  logic [23:0] mark_last_q;
  record_t     record_heads [4];
  record_t     record_old;
  record_t     record_aged;
  record_t     aged_q;
  logic        aged_valid_q;
  logic        aged_even_q;
  logic        aged_clean_q;
  logic        aged_strong_q;
  logic [1:0]  aged_numerology_q;
  logic [1:0]  aged_subband_q;
  logic [9:0]  span_limit;
  logic        period_start;
  logic [4:0]  strong_halved;
  record_t     record_next;
  record_t     record_held;
  logic [9:0]  lag_limit;
  logic [6:0]  window_pair;
  logic [7:0]  decision_delay;
  logic [7:0]  cancel_limit;
  logic [4:0]  strong_passes;
  logic [9:0]  even_since;
  logic        uneven;
  logic        new_group;
  logic        candidate;
  logic        decided;

  assign own_result = result_valid && result_engine == 1'(ENGINE);

  always_ff @(posedge clk) begin
    if (own_result && result_tag[2]) begin
      main_pass_q <= result_pass;
    end
    if (own_result) begin
      state_main_q <= main_pass_q;
      state_control_q <= result_pass;
      state_strong_q <= result_strong;
      state_numerology_q <= result_tag[1:0];
    end
  end

  // Hold every age at its limit, and clear the strong count and the wait, after reset and after
  // a restart
  assign span_limit = numerology_lag(state_numerology_q) + 10'd1;

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      record_held.quiet_age[j] = span_limit;
      record_held.loud_age[j] = span_limit;
    end
    record_held.even_age = span_limit;
    record_held.group_age = {numerology_width(state_numerology_q), 1'b0};
    record_held.strong_count = '0;
    record_held.blocked = 1'b0;
    record_held.pending = 1'b0;
    record_held.pending_age = '0;
    record_held.wait_count = '0;
    record_held.cancelled = 1'b0;
    record_held.first_offset = '0;
    record_held.last_offset = '0;
  end

  assign record_old = previous_restart_q ? record_held : record_heads[previous_subband_q];

  // Age the window levels and test the span, and count the strong control passes. The sub-band
  // and the sample index of the results are the previous frame's, which are valid one cycle
  // after the result.
  always_comb begin
    case (state_numerology_q)
      2'd0: period_start = previous_index_q[6:0] == '0;
      2'd1: period_start = previous_index_q[7:0] == '0;
      default: period_start = previous_index_q[8:0] == '0;
    endcase
  end

  assign strong_halved = period_start ? record_old.strong_count >> 1 : record_old.strong_count;

  always_comb begin
    record_aged = record_old;
    uneven = 1'b0;
    for (int j = 0; j < 4; j++) begin
      record_aged.quiet_age[j] = level_q[state_numerology_q][j] ? '0
                                 : (record_old.quiet_age[j] == span_limit ? span_limit : record_old.quiet_age[j] + 10'd1);
      record_aged.loud_age[j] = level_q[state_numerology_q][j + 4] ? '0
                                : (record_old.loud_age[j] == span_limit ? span_limit : record_old.loud_age[j] + 10'd1);
      uneven |= record_aged.quiet_age[j] != span_limit && record_aged.loud_age[j] != span_limit;
    end
    if (level_q[state_numerology_q][2]) begin
      record_aged.strong_count = '0;
    end else if (strong_halved != 5'd31) begin
      record_aged.strong_count = strong_halved + 5'(state_strong_q);
    end else begin
      record_aged.strong_count = strong_halved;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_local_q) begin
      aged_valid_q <= 1'b0;
    end else begin
      aged_valid_q <= state_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    aged_q <= record_aged;
    aged_even_q <= state_main_q && !uneven;
    aged_clean_q <= state_main_q && !uneven && !state_control_q;
    aged_strong_q <= state_strong_q;
    aged_numerology_q <= state_numerology_q;
    aged_subband_q <= previous_subband_q;
  end

  // Group the lag results a cycle later. A wait is cancelled by K strong passes up to the age
  // E = min(2W + Nc, D).
  always_comb begin
    case (aged_numerology_q)
      2'd0: begin
        decision_delay = 8'd120;
        cancel_limit = 8'd66;
        strong_passes = 5'd10;
      end
      2'd1: begin
        decision_delay = 8'd239;
        cancel_limit = 8'd132;
        strong_passes = 5'd6;
      end
      default: begin
        decision_delay = 8'd144;
        cancel_limit = 8'd144;
        strong_passes = 5'd6;
      end
    endcase
  end

  assign lag_limit = numerology_lag(aged_numerology_q) + 10'd1;
  assign window_pair = {numerology_width(aged_numerology_q), 1'b0};

  always_comb begin
    record_next = aged_q;

    // Group the even passes
    even_since = aged_q.even_age == lag_limit ? lag_limit : aged_q.even_age + 10'd1;
    record_next.even_age = aged_even_q ? '0 : even_since;
    new_group = aged_even_q && even_since >= 10'(window_pair);
    if (new_group) begin
      record_next.group_age = '0;
    end else begin
      record_next.group_age = aged_q.group_age == window_pair ? window_pair : aged_q.group_age + 7'd1;
    end

    // Add the strong passes to the wait count, cancel the waiting group when the count reaches K
    // from f + 2W to f + E, and end the wait at f + D, with a detection unless cancelled
    decided = 1'b0;
    if (aged_q.pending) begin
      record_next.pending_age = aged_q.pending_age + 8'd1;
      if (aged_q.wait_count != 5'd31) begin
        record_next.wait_count = aged_q.wait_count + 5'(aged_strong_q);
      end
      if (record_next.pending_age >= 8'(window_pair) && record_next.pending_age <= cancel_limit
          && record_next.wait_count >= strong_passes) begin
        record_next.cancelled = 1'b1;
      end
      if (record_next.pending_age == decision_delay) begin
        record_next.pending = 1'b0;
        decided = !record_next.cancelled;
      end
    end

    // Block a group that starts while an earlier one waits, and take its candidates otherwise.
    // The wait count of a new wait starts at the strong count of its first candidate.
    if (new_group) begin
      record_next.blocked = record_next.pending;
    end
    candidate = aged_clean_q && !record_next.blocked && record_next.group_age < window_pair;
    if (candidate) begin
      if (!record_next.pending) begin
        record_next.pending_age = 8'(record_next.group_age);
        record_next.wait_count = aged_q.strong_count;
        record_next.cancelled = 1'b0;
        record_next.first_offset = record_next.group_age;
      end
      record_next.pending = 1'b1;
      record_next.last_offset = record_next.group_age;
    end
  end

  // Keep one ring of three records per sub-band, turned once per numerology. The rings take an
  // enable rather than a clock gate, because a gated branch of 402 spread flops arrived about
  // 140 ps after the branches around it and broke hold in mode shift.
  for (genvar s = 0; s < 4; s++) begin : g_records
    record_t [2:0] record_ring_q;

    always_ff @(posedge clk) begin
      if (reset_local_q || (aged_valid_q && aged_subband_q == 2'(s))) begin
        record_ring_q <= {record_next, record_ring_q[2:1]};
      end
    end

    assign record_heads[s] = record_ring_q[0];
  end

  always_ff @(posedge clk) begin
    if (reset_local_q) begin
      state_valid_q <= 1'b0;
      detect_q <= 1'b0;
      last_q <= 1'b0;
      judge_q <= '0;
      mark_pending_q <= 1'b0;
      mark_valid <= 1'b0;
      judged_valid <= 1'b0;
    end else begin
      state_valid_q <= own_result && !result_tag[2];
      detect_q <= aged_valid_q && decided;
      last_q <= own_result && !result_tag[2] && result_tag[1:0] == 2'd2;
      judge_q <= {judge_q[2:0], last_q};
      mark_pending_q <= detect_q;
      mark_valid <= mark_pending_q;
      judged_valid <= judge_q[3];
    end
  end

  // Marks and judged reports come from the previous frame's context. The mark runs from
  // N + W - 1 before the first candidate to the last one, counted back from the decision. The
  // offsets are the deciding group's from before this sample, since a group that starts at the
  // decision can take a candidate there.
  always_ff @(posedge clk) begin
    detect_first_q <= 24'(decision_delay) - 24'(aged_q.first_offset) + numerology_span(aged_numerology_q);
    detect_last_q <= 24'(decision_delay) - 24'(aged_q.last_offset);
    mark_first_q <= previous_index_q - detect_first_q;
    mark_last_q <= previous_index_q - detect_last_q;
    mark_subband <= previous_subband_q;
    mark_first <= mark_first_q;
    mark_last <= mark_last_q;
    judged_subband <= previous_subband_q;
    judged_index <= previous_index_q;
  end

endmodule

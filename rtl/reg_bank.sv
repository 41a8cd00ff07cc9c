// Register bank, core side

module reg_bank (
  input  logic        clk,
  input  logic        reset,

  input  logic        core_request,
  input  logic        core_write,
  input  logic [15:0] core_address,
  input  logic [31:0] core_write_data,
  output logic        core_acknowledge,
  output logic [31:0] core_read_data,

  output logic        array_disable,
  output logic        tree_hold,
  output logic        capture_trigger,
  output logic [31:0] quant_shift,
  output logic [31:0] prefix_shift,
  output logic [31:0] capture_shift,
  output logic [7:0]  k_on,
  output logic [7:0]  k_off,
  output logic [23:0] min_level,
  output logic [7:0]  prefix_threshold,
  output logic [15:0] threshold_lte,
  output logic [15:0] threshold_nr15,
  output logic [15:0] threshold_nr30,
  output logic [7:0]  report_mask,

  output logic        reference_request,
  output logic        reference_write,
  output logic [7:0]  reference_address,
  output logic [31:0] reference_write_data,
  input  logic        reference_done,
  input  logic [31:0] reference_read_data,

  output logic        tree_request,
  output logic        tree_write,
  output logic [5:0]  tree_address,
  output logic [27:0] tree_write_data,
  input  logic        tree_done,
  input  logic [27:0] tree_read_data,

  output logic        descriptor_request,
  output logic [7:0]  descriptor_address,
  input  logic        descriptor_done,
  input  logic [63:0] descriptor_read_data,

  input  logic        ingress_drop_pulse,
  input  logic        prefix_drop_pulse,
  input  logic        array_drop_pulse,
  input  logic        descriptor_drop_pulse,
  input  logic        report_sent_pulse,
  input  logic        sync_detect_pulse,
  input  logic        prefix_detect_pulse,
  input  logic        batch_done,
  input  logic [15:0] batch_idle_cycles,
  input  logic [7:0]  capture_frozen,
  input  logic [8:0]  queue_count,
  input  logic        array_busy
);

  localparam logic [31:0] IDENTIFIER = 32'h5253_4402;

  localparam logic [15:0] ADDRESS_ID                  = 16'h0000;
  localparam logic [15:0] ADDRESS_CONTROL             = 16'h0001;
  localparam logic [15:0] ADDRESS_CAPTURE_TRIGGER     = 16'h0002;
  localparam logic [15:0] ADDRESS_STATUS              = 16'h0003;
  localparam logic [15:0] ADDRESS_INGRESS_DROPS       = 16'h0004;
  localparam logic [15:0] ADDRESS_SLOT_DROPS          = 16'h0005;
  localparam logic [15:0] ADDRESS_DESC_DROPS          = 16'h0006;
  localparam logic [15:0] ADDRESS_REPORT_COUNT        = 16'h0007;
  localparam logic [15:0] ADDRESS_ARRAY_IDLE_MIN      = 16'h0008;
  localparam logic [15:0] ADDRESS_SYNC_DETECTS        = 16'h0009;
  localparam logic [15:0] ADDRESS_PREFIX_DETECTS      = 16'h000A;
  localparam logic [15:0] ADDRESS_REPORT_MASK         = 16'h000B;
  localparam logic [15:0] ADDRESS_PULSE_THRESHOLD     = 16'h0018;
  localparam logic [15:0] ADDRESS_PULSE_MIN_LEVEL     = 16'h0019;
  localparam logic [15:0] ADDRESS_PREFIX_THRESHOLD    = 16'h001A;
  localparam logic [15:0] ADDRESS_SYNC_THRESHOLD_LTE  = 16'h001B;
  localparam logic [15:0] ADDRESS_SYNC_THRESHOLD_NR15 = 16'h001C;
  localparam logic [15:0] ADDRESS_SYNC_THRESHOLD_NR30 = 16'h001D;
  localparam logic [15:0] ADDRESS_DESC_ADDR           = 16'h0020;
  localparam logic [15:0] ADDRESS_DESC_DATA_LO        = 16'h0021;
  localparam logic [15:0] ADDRESS_DESC_DATA_HI        = 16'h0022;

  localparam int COUNTERS = 6;
  localparam int NIBBLES  = 8;
  localparam int COUNT_INGRESS_DROPS  = 0;
  localparam int COUNT_SLOT_DROPS     = 1;
  localparam int COUNT_DESC_DROPS     = 2;
  localparam int COUNT_REPORTS        = 3;
  localparam int COUNT_SYNC_DETECTS   = 4;
  localparam int COUNT_PREFIX_DETECTS = 5;

  typedef enum logic [1:0] {
    IDLE,
    ACCESS,
    MEMORY,
    ACKNOWLEDGE
  } bank_state_t;

  bank_state_t state;
  logic        request_sync;

  logic        access_write;
  logic [15:0] access_address;
  logic [31:0] access_data;

  logic        access_cycle;
  logic        register_write;
  logic        reference_hit;
  logic        tree_hit;
  logic        descriptor_hit;
  logic        descriptor_high;
  logic [31:0] register_read_data;
  logic        mask_write_address;
  logic        mask_write_strobe;

  logic [11:0] subband_config [8];

  logic [31:0]        counter_value     [COUNTERS];
  logic [31:0]        counter_next      [COUNTERS];
  logic [NIBBLES-1:0] nibble_full       [COUNTERS];
  logic [NIBBLES-1:0] carry_chain       [COUNTERS];
  logic [4:0]         low_sum           [COUNTERS];
  logic [1:0]         counter_increment [COUNTERS];
  logic [15:0]        counter_address   [COUNTERS];
  logic               counter_clear     [COUNTERS];
  logic               counter_overflow  [COUNTERS];

  logic [31:0] ingress_drops;
  logic [31:0] slot_drops;
  logic [31:0] descriptor_drops;
  logic [31:0] report_count;
  logic [31:0] array_idle_min;
  logic [31:0] sync_detects;
  logic [31:0] prefix_detects;

  logic        ingress_drop_q;
  logic        prefix_drop_q;
  logic        array_drop_q;
  logic        descriptor_drop_q;
  logic        report_sent_q;
  logic        sync_detect_q;
  logic        prefix_detect_q;
  logic        batch_done_q;
  logic [15:0] batch_idle_q;
  logic [7:0]  capture_frozen_q;
  logic [8:0]  queue_count_q;
  logic        array_busy_q;

  logic reset_local_q;

  // Register the local reset
  always_ff @(posedge clk) begin
    reset_local_q <= reset;
  end

  // Synchronize the port request
  synchronizer #(.WIDTH(1)) u_request_sync (
    .clk      (clk),
    .reset    (reset),
    .async_in (core_request),
    .sync_out (request_sync)
  );

  // Decode the held access
  assign access_cycle    = state == ACCESS;
  assign register_write  = access_cycle && access_write;
  assign reference_hit   = access_address[15:8] == 8'h10;
  assign tree_hit        = access_address[15:6] == 10'h044;
  assign descriptor_hit  = !access_write
                           && (access_address == ADDRESS_DESC_DATA_LO || access_address == ADDRESS_DESC_DATA_HI);
  assign descriptor_high = access_address[1];

  // Sequence one access per request
  always_ff @(posedge clk) begin
    if (reset_local_q) begin
      state                <= IDLE;
      core_acknowledge     <= 1'b0;
      access_write         <= 1'b0;
      access_address       <= '0;
      access_data          <= '0;
      reference_request    <= 1'b0;
      reference_write      <= 1'b0;
      reference_address    <= '0;
      reference_write_data <= '0;
      tree_request         <= 1'b0;
      tree_write           <= 1'b0;
      tree_address         <= '0;
      tree_write_data      <= '0;
      descriptor_request   <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (request_sync) begin
            access_write   <= core_write;
            access_address <= core_address;
            access_data    <= core_write_data;
            state          <= ACCESS;
          end
        end

        ACCESS: begin
          if (reference_hit) begin
            reference_request    <= 1'b1;
            reference_write      <= access_write;
            reference_address    <= access_address[7:0];
            reference_write_data <= access_data;
            state                <= MEMORY;
          end else if (tree_hit) begin
            tree_request    <= 1'b1;
            tree_write      <= access_write;
            tree_address    <= access_address[5:0];
            tree_write_data <= access_data[27:0];
            state           <= MEMORY;
          end else if (descriptor_hit) begin
            descriptor_request <= 1'b1;
            state              <= MEMORY;
          end else begin
            core_acknowledge <= 1'b1;
            state            <= ACKNOWLEDGE;
          end
        end

        MEMORY: begin
          if ((reference_request && reference_done) || (tree_request && tree_done)
              || (descriptor_request && descriptor_done)) begin
            reference_request  <= 1'b0;
            tree_request       <= 1'b0;
            descriptor_request <= 1'b0;
            core_acknowledge   <= 1'b1;
            state              <= ACKNOWLEDGE;
          end
        end

        default: begin
          if (!request_sync) begin
            core_acknowledge <= 1'b0;
            state            <= IDLE;
          end
        end
      endcase
    end
  end

  // Hold read data, with no reset
  always_ff @(posedge clk) begin
    if (access_cycle && !reference_hit && !tree_hit && !descriptor_hit) begin
      core_read_data <= register_read_data;
    end else if (state == MEMORY && reference_request && reference_done) begin
      core_read_data <= access_write ? 32'd0 : reference_read_data;
    end else if (state == MEMORY && tree_request && tree_done) begin
      core_read_data <= access_write ? 32'd0 : {4'd0, tree_read_data};
    end else if (state == MEMORY && descriptor_request && descriptor_done) begin
      core_read_data <= descriptor_high ? descriptor_read_data[63:32] : descriptor_read_data[31:0];
    end
  end

  // Decode a REPORT_MASK write as the access is taken
  always_ff @(posedge clk) begin
    if (reset_local_q) begin
      mask_write_address <= 1'b0;
    end else if (state == IDLE && request_sync) begin
      mask_write_address <= core_write && core_address == ADDRESS_REPORT_MASK;
    end
  end

  // Write the report mask while the write is acknowledged
  // The enable is registered at the bank, so that the mask loads from the cycle after the
  // acknowledge rises, while access_data still holds the write.
  always_ff @(posedge clk) begin
    mask_write_strobe <= core_acknowledge && mask_write_address;
  end

  always_ff @(posedge clk) begin
    if (reset_local_q) begin
      report_mask <= '0;
    end else if (mask_write_strobe) begin
      report_mask <= access_data[7:0];
    end
  end

  // Select register read data
  always_comb begin
    register_read_data = '0;
    if (!access_write) begin
      case (access_address)
        ADDRESS_ID:                  register_read_data = IDENTIFIER;
        ADDRESS_CONTROL:             register_read_data = {30'd0, tree_hold, array_disable};
        ADDRESS_REPORT_MASK:         register_read_data = {24'd0, report_mask};
        ADDRESS_STATUS:              register_read_data = {14'd0, array_busy_q, queue_count_q, capture_frozen_q};
        ADDRESS_INGRESS_DROPS:       register_read_data = ingress_drops;
        ADDRESS_SLOT_DROPS:          register_read_data = slot_drops;
        ADDRESS_DESC_DROPS:          register_read_data = descriptor_drops;
        ADDRESS_REPORT_COUNT:        register_read_data = report_count;
        ADDRESS_ARRAY_IDLE_MIN:      register_read_data = array_idle_min;
        ADDRESS_SYNC_DETECTS:        register_read_data = sync_detects;
        ADDRESS_PREFIX_DETECTS:      register_read_data = prefix_detects;
        16'h0010, 16'h0011, 16'h0012, 16'h0013,
        16'h0014, 16'h0015, 16'h0016, 16'h0017:
                                     register_read_data = {20'd0, subband_config[access_address[2:0]]};
        ADDRESS_PULSE_THRESHOLD:     register_read_data = {16'd0, k_off, k_on};
        ADDRESS_PULSE_MIN_LEVEL:     register_read_data = {8'd0, min_level};
        ADDRESS_PREFIX_THRESHOLD:    register_read_data = {24'd0, prefix_threshold};
        ADDRESS_SYNC_THRESHOLD_LTE:  register_read_data = {16'd0, threshold_lte};
        ADDRESS_SYNC_THRESHOLD_NR15: register_read_data = {16'd0, threshold_nr15};
        ADDRESS_SYNC_THRESHOLD_NR30: register_read_data = {16'd0, threshold_nr30};
        ADDRESS_DESC_ADDR:           register_read_data = {24'd0, descriptor_address};
        default:                     register_read_data = '0;
      endcase
    end
  end

  // Write configuration registers
  always_ff @(posedge clk) begin
    if (reset_local_q) begin
      array_disable      <= 1'b0;
      tree_hold          <= 1'b0;
      capture_trigger    <= 1'b0;
      k_on               <= 8'h20;
      k_off              <= 8'h10;
      min_level          <= 24'h000040;
      prefix_threshold   <= 8'hA0;
      threshold_lte      <= 16'h0400;
      threshold_nr15     <= 16'h0400;
      threshold_nr30     <= 16'h0200;
      descriptor_address <= '0;
      for (int sb = 0; sb < 8; sb++) begin
        subband_config[sb] <= '0;
      end
    end else begin
      capture_trigger <= register_write && access_address == ADDRESS_CAPTURE_TRIGGER && access_data[0];
      if (register_write) begin
        case (access_address)
          ADDRESS_CONTROL: begin
            array_disable <= access_data[0];
            tree_hold     <= access_data[1];
          end
          ADDRESS_PULSE_THRESHOLD: begin
            k_on  <= access_data[7:0];
            k_off <= access_data[15:8];
          end
          ADDRESS_PULSE_MIN_LEVEL:     min_level          <= access_data[23:0];
          ADDRESS_PREFIX_THRESHOLD:    prefix_threshold   <= access_data[7:0];
          ADDRESS_SYNC_THRESHOLD_LTE:  threshold_lte      <= access_data[15:0];
          ADDRESS_SYNC_THRESHOLD_NR15: threshold_nr15     <= access_data[15:0];
          ADDRESS_SYNC_THRESHOLD_NR30: threshold_nr30     <= access_data[15:0];
          ADDRESS_DESC_ADDR:           descriptor_address <= access_data[7:0];
          16'h0010, 16'h0011, 16'h0012, 16'h0013,
          16'h0014, 16'h0015, 16'h0016, 16'h0017:
                                       subband_config[access_address[2:0]] <= access_data[11:0];
          default: ;
        endcase
      end
    end
  end

  // Spread sub-band fields
  always_comb begin
    for (int sb = 0; sb < 8; sb++) begin
      quant_shift[4*sb +: 4]   = subband_config[sb][3:0];
      prefix_shift[4*sb +: 4]  = subband_config[sb][7:4];
      capture_shift[4*sb +: 4] = subband_config[sb][11:8];
    end
  end

  // Register unit events and status
  always_ff @(posedge clk) begin
    if (reset_local_q) begin
      ingress_drop_q    <= 1'b0;
      prefix_drop_q     <= 1'b0;
      array_drop_q      <= 1'b0;
      descriptor_drop_q <= 1'b0;
      report_sent_q     <= 1'b0;
      sync_detect_q     <= 1'b0;
      prefix_detect_q   <= 1'b0;
      batch_done_q      <= 1'b0;
      batch_idle_q      <= '0;
      capture_frozen_q  <= '0;
      queue_count_q     <= '0;
      array_busy_q      <= 1'b0;
    end else begin
      ingress_drop_q    <= ingress_drop_pulse;
      prefix_drop_q     <= prefix_drop_pulse;
      array_drop_q      <= array_drop_pulse;
      descriptor_drop_q <= descriptor_drop_pulse;
      report_sent_q     <= report_sent_pulse;
      sync_detect_q     <= sync_detect_pulse;
      prefix_detect_q   <= prefix_detect_pulse;
      batch_done_q      <= batch_done;
      batch_idle_q      <= batch_idle_cycles;
      capture_frozen_q  <= capture_frozen;
      queue_count_q     <= queue_count;
      array_busy_q      <= array_busy;
    end
  end

  // Map the event counters
  assign counter_increment[COUNT_INGRESS_DROPS]  = {1'b0, ingress_drop_q};
  assign counter_increment[COUNT_SLOT_DROPS]     = {prefix_drop_q && array_drop_q, prefix_drop_q ^ array_drop_q};
  assign counter_increment[COUNT_DESC_DROPS]     = {1'b0, descriptor_drop_q};
  assign counter_increment[COUNT_REPORTS]        = {1'b0, report_sent_q};
  assign counter_increment[COUNT_SYNC_DETECTS]   = {1'b0, sync_detect_q};
  assign counter_increment[COUNT_PREFIX_DETECTS] = {1'b0, prefix_detect_q};

  assign counter_address[COUNT_INGRESS_DROPS]  = ADDRESS_INGRESS_DROPS;
  assign counter_address[COUNT_SLOT_DROPS]     = ADDRESS_SLOT_DROPS;
  assign counter_address[COUNT_DESC_DROPS]     = ADDRESS_DESC_DROPS;
  assign counter_address[COUNT_REPORTS]        = ADDRESS_REPORT_COUNT;
  assign counter_address[COUNT_SYNC_DETECTS]   = ADDRESS_SYNC_DETECTS;
  assign counter_address[COUNT_PREFIX_DETECTS] = ADDRESS_PREFIX_DETECTS;

  assign ingress_drops    = counter_value[COUNT_INGRESS_DROPS];
  assign slot_drops       = counter_value[COUNT_SLOT_DROPS];
  assign descriptor_drops = counter_value[COUNT_DESC_DROPS];
  assign report_count     = counter_value[COUNT_REPORTS];
  assign sync_detects     = counter_value[COUNT_SYNC_DETECTS];
  assign prefix_detects   = counter_value[COUNT_PREFIX_DETECTS];

  // Count events in nibbles, holding at all ones
  // Each nibble keeps a registered all-ones flag, so a carry crosses the upper
  // nibbles through one AND of flags instead of a 32-bit ripple.
  always_comb begin
    for (int c = 0; c < COUNTERS; c++) begin
      counter_clear[c] = register_write && access_address == counter_address[c];
      low_sum[c]       = {1'b0, counter_value[c][3:0]} + {3'd0, counter_increment[c]};
      counter_next[c][3:0] = low_sum[c][3:0];
      carry_chain[c][0] = low_sum[c][4];
      for (int k = 1; k < NIBBLES; k++) begin
        counter_next[c][4*k +: 4] = counter_value[c][4*k +: 4] + {3'd0, carry_chain[c][k-1]};
        carry_chain[c][k] = carry_chain[c][k-1] && nibble_full[c][k];
      end
      counter_overflow[c] = carry_chain[c][NIBBLES-1];
    end
  end

  // Update counters; a write clears and wins over an increment
  always_ff @(posedge clk) begin
    if (reset_local_q) begin
      for (int c = 0; c < COUNTERS; c++) begin
        counter_value[c] <= '0;
        nibble_full[c]   <= '0;
      end
    end else begin
      for (int c = 0; c < COUNTERS; c++) begin
        if (counter_clear[c]) begin
          counter_value[c] <= '0;
          nibble_full[c]   <= '0;
        end else if (!counter_overflow[c]) begin
          counter_value[c] <= counter_next[c];
          for (int k = 0; k < NIBBLES; k++) begin
            nibble_full[c][k] <= &counter_next[c][4*k +: 4];
          end
        end else begin
          counter_value[c] <= '1;
          nibble_full[c]   <= '1;
        end
      end
    end
  end

  // Keep the least idle count of any batch
  always_ff @(posedge clk) begin
    if (reset_local_q) begin
      array_idle_min <= '1;
    end else if (register_write && access_address == ADDRESS_ARRAY_IDLE_MIN) begin
      array_idle_min <= '1;
    end else if (batch_done_q && {16'd0, batch_idle_q} < array_idle_min) begin
      array_idle_min <= {16'd0, batch_idle_q};
    end
  end

endmodule

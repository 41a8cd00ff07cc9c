// Decision tree walker

module tree_walker (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_enable,
  input  logic        tree_hold,
  input  logic        walk_start,
  input  logic [2:0]  walk_subband,
  input  logic [7:0]  walk_address,
  input  logic [11:0] walk_width,
  input  logic [15:0] walk_interval,
  input  logic [3:0]  walk_band,
  input  logic [15:0] walk_peak,
  input  logic        walk_not_judged,
  input  logic [20:0] walk_start_index,
  output logic        walk_done,
  input  logic        tree_request,
  input  logic        tree_write,
  input  logic [5:0]  tree_address,
  input  logic [27:0] tree_write_data,
  output logic        tree_done,
  output logic [27:0] tree_read_data,
  output logic        report_valid,
  input  logic        report_ready,
  output logic [63:0] report_data,
  input  logic [7:0]  report_mask,
  output logic        report_masked,
  output logic        label_valid,
  output logic [2:0]  label_subband,
  output logic [7:0]  label_address,
  output logic        label_keep
);

  localparam logic [4:0] VISIT_LIMIT = 5'd16;

  typedef enum logic [1:0] {
    IDLE,
    ISSUE,
    CAPTURE,
    SEND
  } state_t;

  state_t      state;
  logic [27:0] node;
  logic        node_loaded;
  logic [4:0]  visits;
  logic [7:0]  label;
  logic        keep;

  logic reset_local_q;

  // Register the local reset
  always_ff @(posedge clk) begin
    reset_local_q <= reset;
  end

  // Features of the pulse
  logic [12:0] feature [4];

  assign feature[0] = {1'b0, walk_width};
  assign feature[1] = walk_interval[15:3];
  assign feature[2] = {9'd0, walk_band};
  assign feature[3] = walk_peak[15:3];

  // Evaluate the captured node
  logic        leaf;
  logic        below;
  logic [5:0]  next_node;
  logic        finish;

  assign leaf = node[27];
  assign below = feature[node[26:25]] < node[24:12];
  assign next_node = !node_loaded ? 6'd0 : (below ? node[11:6] : node[5:0]);
  assign finish = node_loaded && (leaf || visits == VISIT_LIMIT);

  // Share the memory with the register port
  logic        walk_read;
  logic        register_pending;
  logic        register_write;
  logic [5:0]  register_address;
  logic [27:0] register_data;
  logic        request_previous;
  logic        register_issue;
  logic        register_issued;
  logic        memory_enable;
  logic [5:0]  memory_address;
  logic [27:0] memory_read_data;

  assign walk_read = state == ISSUE && !finish && !tree_hold;
  assign register_issue = register_pending && !walk_read;
  assign memory_enable = walk_read || register_issue;
  assign memory_address = walk_read ? next_node : register_address;

  sram_64x28 u_tree_ram (
    .clk         (clk),
    .test_enable (scan_enable),
    .enable      (memory_enable),
    .write       (register_issue && register_write),
    .address     (memory_address),
    .write_data  (register_data),
    .read_data   (memory_read_data)
  );

  always_ff @(posedge clk) begin
    if (reset_local_q) begin
      register_pending <= 1'b0;
      request_previous <= 1'b0;
      register_issued <= 1'b0;
      tree_done <= 1'b0;
    end else begin
      request_previous <= tree_request;
      if (tree_request && !request_previous) begin
        register_pending <= 1'b1;
      end else if (register_issue) begin
        register_pending <= 1'b0;
      end
      register_issued <= register_issue;
      tree_done <= register_issued;
    end
    if (tree_request && !request_previous) begin
      register_write <= tree_write;
      register_address <= tree_address;
      register_data <= tree_write_data;
    end
    if (register_issued) begin
      tree_read_data <= memory_read_data;
    end
  end

  // Walk one node every two cycles
  always_ff @(posedge clk) begin
    if (reset_local_q) begin
      state <= IDLE;
      node <= 28'd0;
      node_loaded <= 1'b0;
      visits <= 5'd0;
      label <= 8'd0;
      keep <= 1'b0;
      walk_done <= 1'b0;
    end else begin
      walk_done <= 1'b0;
      case (state)
        IDLE: begin
          if (walk_start) begin
            node_loaded <= 1'b0;
            visits <= 5'd0;
            state <= ISSUE;
          end
        end

        ISSUE: begin
          if (finish) begin
            if (leaf) begin
              label <= node[7:0];
              keep <= node[8];
            end else begin
              label <= 8'd255;
              keep <= 1'b0;
            end
            state <= SEND;
          end else if (!tree_hold) begin
            visits <= visits + 5'd1;
            state <= CAPTURE;
          end else begin
            // Restart from the root once the hold clears, because software may rewrite the tree
            // meanwhile and the walk must not mix old and new nodes.
            node_loaded <= 1'b0;
            visits <= 5'd0;
          end
        end

        CAPTURE: begin
          node <= memory_read_data;
          node_loaded <= 1'b1;
          state <= ISSUE;
        end

        SEND: begin
          if (!report_valid || report_ready) begin
            walk_done <= 1'b1;
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Report and label
  logic send;

  assign send = state == SEND && (!report_valid || report_ready);

  always_ff @(posedge clk) begin
    if (reset_local_q) begin
      report_valid <= 1'b0;
      label_valid <= 1'b0;
      report_data <= 64'd0;
      label_subband <= 3'd0;
      label_address <= 8'd0;
      label_keep <= 1'b0;
    end else begin
      label_valid <= send;
      if (send) begin
        report_valid <= 1'b1;
        report_data <= {label, walk_subband, walk_not_judged, walk_band[2:0] - 3'd1, walk_width,
                        walk_interval, walk_start_index};
        label_subband <= walk_subband;
        label_address <= walk_address;
        label_keep <= keep;
      end else if (report_ready) begin
        report_valid <= 1'b0;
      end
    end
  end

  // Look up the walk's sub-band in the mask, and keep the bit with the report
  // The walk's sub-band is stable for the whole walk, so the registered lookup is ready at the
  // send, and a metal change can make it with spare gates.
  logic walk_masked;

  always_ff @(posedge clk) begin
    walk_masked <= report_mask[walk_subband];
  end

  always_ff @(posedge clk) begin
    if (reset_local_q) begin
      report_masked <= 1'b0;
    end else if (send) begin
      report_masked <= walk_masked;
    end
  end

endmodule

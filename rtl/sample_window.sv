// Sync window and head registers

module sample_window #(
  parameter int LANES = 32
) (
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   scan_enable,
  input  logic                   stream_valid,
  input  logic                   stream_first_step,
  input  logic                   stream_new_subband,
  input  logic [63:0]            stream_data,
  input  logic                   head_valid,
  input  logic [2:0]             head_word,
  input  logic [63:0]            head_data,
  output logic [8*(LANES+7)-1:0] window
);

  localparam int WIDTH = 8 * (LANES + 8);
  localparam int HEAD_WORDS = (LANES + 8) / 8;

  logic             window_clk;
  logic             head_current_clk;
  logic             head_swap;
  logic [WIDTH-1:0] head_current_q;
  logic [WIDTH-1:0] head_next;
  logic [WIDTH-1:0] window_q;

  logic reset_local_q;

  // Register the local reset
  always_ff @(posedge clk) begin
    reset_local_q <= reset;
  end

  // Gate the wide registers instead of fanning their enables out
  clock_gate u_window_gate (
    .clk         (clk),
    .enable      (reset_local_q | stream_valid),
    .test_enable (scan_enable),
    .gated_clk   (window_clk)
  );

  assign head_swap = stream_valid && stream_first_step && stream_new_subband;

  clock_gate u_head_current_gate (
    .clk         (clk),
    .enable      (reset_local_q | head_swap),
    .test_enable (scan_enable),
    .gated_clk   (head_current_clk)
  );

  // Reload the window at a reference start, shift one word in otherwise
  always_ff @(posedge window_clk) begin
    if (reset_local_q) begin
      window_q <= '0;
    end else if (stream_first_step) begin
      window_q <= stream_new_subband ? head_next : head_current_q;
    end else begin
      window_q <= {stream_data, window_q[WIDTH-1:64]};
    end
  end

  // Leave out the last sample, because it only moves down and no lane reads it in place
  assign window = window_q[8*(LANES+7)-1:0];

  // Keep the head of the running sub-band
  always_ff @(posedge head_current_clk) begin
    if (reset_local_q) begin
      head_current_q <= '0;
    end else begin
      head_current_q <= head_next;
    end
  end

  // Fill the head of the next sub-band one word at a time
  for (genvar word = 0; word < HEAD_WORDS; word++) begin : g_head
    logic        head_word_clk;
    logic [63:0] head_word_q;

    clock_gate u_head_gate (
      .clk         (clk),
      .enable      (reset_local_q | (head_valid && head_word == 3'(word))),
      .test_enable (scan_enable),
      .gated_clk   (head_word_clk)
    );

    assign head_next[64*word +: 64] = head_word_q;

    always_ff @(posedge head_word_clk) begin
      if (reset_local_q) begin
        head_word_q <= '0;
      end else begin
        head_word_q <= head_data;
      end
    end
  end

endmodule

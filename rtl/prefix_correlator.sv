// Cyclic-prefix correlator with two engines and eight delay lines

module prefix_correlator (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_enable,
  input  logic        prefix_valid,
  input  logic [2:0]  prefix_subband,
  input  logic [23:0] prefix_index,
  input  logic [7:0]  prefix_sample,
  input  logic [7:0]  threshold,
  output logic        mark_valid,
  output logic [2:0]  mark_subband,
  output logic [23:0] mark_first,
  output logic [23:0] mark_last,
  output logic        judged_valid,
  output logic [2:0]  judged_subband,
  output logic [23:0] judged_index,
  output logic        detect_pulse,
  output logic        drop_pulse
);

  logic [1:0]               engine_mark_valid;
  logic [1:0][1:0]          engine_mark_subband;
  logic [1:0][23:0]         engine_mark_first;
  logic [1:0][23:0]         engine_mark_last;
  logic [1:0]               engine_judged_valid;
  logic [1:0][1:0]          engine_judged_subband;
  logic [1:0][23:0]         engine_judged_index;
  logic [1:0]               engine_drop;
  logic [1:0]               compare_valid;
  logic [1:0][2:0]          compare_tag;
  logic signed [13:0]       compare_real [2];
  logic signed [13:0]       compare_imag [2];
  logic [1:0][12:0]         compare_power;
  logic [1:0][12:0]         compare_lag_power;
  logic                     result_valid;
  logic                     result_engine;
  logic [2:0]               result_tag;
  logic                     result_pass;
  logic                     result_strong;
  logic [1:0][3:0]          ram_enable;
  logic [1:0]               ram_write;
  logic [1:0][7:0]          ram_address;
  logic [1:0][255:0]        ram_write_data;
  logic [1:0][255:0]        ram_read_data;

  logic reset_local_q;

  // Register the local reset
  always_ff @(posedge clk) begin
    reset_local_q <= reset;
  end

  // Engine 0 takes sub-bands 0 to 3, engine 1 takes 4 to 7
  for (genvar e = 0; e < 2; e++) begin : g_engine
    prefix_engine #(.ENGINE(e)) u_engine (
      .clk(clk),
      .reset(reset),
      .scan_enable(scan_enable),
      .sample_valid(prefix_valid && prefix_subband[2] == 1'(e)),
      .sample_subband(prefix_subband[1:0]),
      .sample_index(prefix_index),
      .sample(prefix_sample),
      .ram_enable(ram_enable[e]),
      .ram_write(ram_write[e]),
      .ram_address(ram_address[e]),
      .ram_write_data(ram_write_data[e]),
      .ram_read_data(ram_read_data[e]),
      .compare_valid(compare_valid[e]),
      .compare_tag(compare_tag[e]),
      .compare_real(compare_real[e]),
      .compare_imag(compare_imag[e]),
      .compare_power(compare_power[e]),
      .compare_lag_power(compare_lag_power[e]),
      .result_valid(result_valid),
      .result_engine(result_engine),
      .result_tag(result_tag),
      .result_pass(result_pass),
      .result_strong(result_strong),
      .mark_valid(engine_mark_valid[e]),
      .mark_subband(engine_mark_subband[e]),
      .mark_first(engine_mark_first[e]),
      .mark_last(engine_mark_last[e]),
      .judged_valid(engine_judged_valid[e]),
      .judged_subband(engine_judged_subband[e]),
      .judged_index(engine_judged_index[e]),
      .drop_pulse(engine_drop[e])
    );
  end

  // Delay lines, one per sub-band
  for (genvar i = 0; i < 8; i++) begin : g_line
    sram_256x64 u_delay_line (
      .clk(clk),
      .test_enable(scan_enable),
      .enable(ram_enable[i/4][i%4]),
      .write(ram_write[i/4]),
      .address(ram_address[i/4]),
      .write_data(ram_write_data[i/4][64*(i%4) +: 64]),
      .read_data(ram_read_data[i/4][64*(i%4) +: 64])
    );
  end

  // Shared compare; the engine frames are offset so requests never collide
  logic request_engine;

  assign request_engine = !compare_valid[0];

  prefix_compare u_compare (
    .clk(clk),
    .reset(reset),
    .request_valid(|compare_valid),
    .request_engine(request_engine),
    .request_tag(compare_tag[request_engine]),
    .request_real(compare_real[request_engine]),
    .request_imag(compare_imag[request_engine]),
    .request_power(compare_power[request_engine]),
    .request_lag_power(compare_lag_power[request_engine]),
    .threshold(threshold),
    .result_valid(result_valid),
    .result_engine(result_engine),
    .result_tag(result_tag),
    .result_pass(result_pass),
    .result_strong(result_strong)
  );

  // Merge the engine outputs
  logic mark_engine;
  logic judged_engine;

  assign mark_engine = !engine_mark_valid[0];
  assign judged_engine = !engine_judged_valid[0];

  always_ff @(posedge clk) begin
    mark_subband <= {mark_engine, engine_mark_subband[mark_engine]};
    mark_first <= engine_mark_first[mark_engine];
    mark_last <= engine_mark_last[mark_engine];
    judged_subband <= {judged_engine, engine_judged_subband[judged_engine]};
    judged_index <= engine_judged_index[judged_engine];
  end

  always_ff @(posedge clk) begin
    if (reset_local_q) begin
      mark_valid <= 1'b0;
      judged_valid <= 1'b0;
      detect_pulse <= 1'b0;
      drop_pulse <= 1'b0;
    end else begin
      mark_valid <= |engine_mark_valid;
      judged_valid <= |engine_judged_valid;
      detect_pulse <= |engine_mark_valid;
      drop_pulse <= |engine_drop;
    end
  end

endmodule

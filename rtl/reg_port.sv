// Register port, reg_clk side

module reg_port (
  input  logic        clk,
  input  logic        reset,

  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  output logic        core_request,
  output logic        core_write,
  output logic [15:0] core_address,
  output logic [31:0] core_write_data,
  input  logic        core_acknowledge,
  input  logic [31:0] core_read_data
);

  typedef enum logic [1:0] {
    IDLE,
    REQUEST,
    ACKNOWLEDGED,
    RELEASE
  } port_state_t;

  port_state_t state;
  logic        acknowledge_sync;

  logic reset_local_q;

  // Register the local reset
  always_ff @(posedge clk) begin
    reset_local_q <= reset;
  end

  // Synchronize the core acknowledge
  synchronizer #(.WIDTH(1)) u_acknowledge_sync (
    .clk      (clk),
    .reset    (reset),
    .async_in (core_acknowledge),
    .sync_out (acknowledge_sync)
  );

  // Hold the access for the core, with no reset
  // A register-port reset can meet the bank while it takes these buses, so they change only
  // with a new request and the bank takes the whole access or none of it.
  always_ff @(posedge clk) begin
    if (!reset_local_q && state == IDLE && reg_req && !acknowledge_sync) begin
      core_write      <= reg_write;
      core_address    <= reg_addr;
      core_write_data <= reg_wdata;
    end
  end

  // Run the four-phase handshake on both sides
  always_ff @(posedge clk) begin
    if (reset_local_q) begin
      state           <= IDLE;
      core_request    <= 1'b0;
      reg_ack         <= 1'b0;
      reg_rdata       <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (reg_req && !acknowledge_sync) begin
            core_request    <= 1'b1;
            state           <= REQUEST;
          end
        end

        REQUEST: begin
          if (acknowledge_sync) begin
            reg_rdata <= core_read_data;
            reg_ack   <= 1'b1;
            state     <= ACKNOWLEDGED;
          end
        end

        ACKNOWLEDGED: begin
          if (!reg_req) begin
            core_request <= 1'b0;
            state        <= RELEASE;
          end
        end

        default: begin
          if (!acknowledge_sync) begin
            reg_ack <= 1'b0;
            state   <= IDLE;
          end
        end
      endcase
    end
  end

endmodule

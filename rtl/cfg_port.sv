// ============================================================================
// cfg_port.sv    Control-clock side of the register handshake
// ============================================================================

module cfg_port (
  input  logic        cfg_clk,
  input  logic        cfg_rst,
  input  logic        core_rst,

  // Host
  input  logic        cfg_req,
  input  logic        cfg_we,
  input  logic [11:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,

  // Core side
  output logic        request,
  output logic        capture_write,
  output logic [11:0] capture_address,
  output logic [31:0] capture_data,
  input  logic        acknowledge,
  input  logic [31:0] core_rdata
);

  typedef enum logic [2:0] {
    IDLE,
    REQUEST,
    GRANTED,
    RELEASE,
    DRAIN
  } port_state_t;

  port_state_t state;
  logic        acknowledge_sync;
  logic        capture;

  // ==========================================================================
  // Acknowledge synchronizer
  // ==========================================================================

  sync_cell u_acknowledge_sync (
    .clk      (cfg_clk),
    .data_in  (acknowledge),
    .data_out (acknowledge_sync)
  );

  // ==========================================================================
  // Handshake
  // ==========================================================================

  // A core reset holds the request and cfg_ack low and returns the port to
  // IDLE, whatever state it starts from, so no stale capture is ever issued.
  // A request not yet acknowledged is captured again from the bus once the
  // reset ends. One that was acknowledged only waits in DRAIN for the host
  // to drop cfg_req, so cfg_ack never rises twice.
  assign capture = (state == IDLE) && cfg_req && !acknowledge_sync && !cfg_rst && !core_rst;

  always_ff @(posedge cfg_clk) begin
    if (cfg_rst) begin
      state     <= IDLE;
      request   <= 1'b0;
      cfg_ack   <= 1'b0;
      cfg_rdata <= 32'd0;
    end else if (core_rst) begin
      request   <= 1'b0;
      cfg_ack   <= 1'b0;
      cfg_rdata <= 32'd0;
      if (cfg_req && (state == GRANTED || state == DRAIN))
        state <= DRAIN;
      else
        state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (capture) begin
            state   <= REQUEST;
            request <= 1'b1;
          end
        end

        REQUEST: begin
          request <= 1'b1;
          if (acknowledge_sync && request) begin
            state     <= GRANTED;
            cfg_ack   <= 1'b1;
            cfg_rdata <= capture_write ? 32'd0 : core_rdata;
          end
        end

        GRANTED: begin
          if (!cfg_req) begin
            state   <= RELEASE;
            request <= 1'b0;
          end
        end

        RELEASE: begin
          if (!acknowledge_sync) begin
            state     <= IDLE;
            cfg_ack   <= 1'b0;
            cfg_rdata <= 32'd0;
          end
        end

        DRAIN: begin
          if (!cfg_req)
            state <= IDLE;
        end

        default: begin
          state   <= IDLE;
          request <= 1'b0;
          cfg_ack <= 1'b0;
        end
      endcase
    end
  end

  // Captured access, stable until the core has acknowledged it
  always_ff @(posedge cfg_clk) begin
    if (capture) begin
      capture_write   <= cfg_we;
      capture_address <= cfg_addr;
      capture_data    <= cfg_wdata;
    end
  end

endmodule

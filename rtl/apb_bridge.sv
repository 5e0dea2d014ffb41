module apb_bridge (
  input  logic        pclk,
  input  logic        presetn,
  input  logic        core_reset,
  input  logic        scan_en,
  input  logic [11:0] apb_addr,
  input  logic        apb_sel,
  input  logic        apb_enable,
  input  logic        apb_write,
  input  logic [31:0] apb_wdata,
  output logic [31:0] apb_rdata,
  output logic        apb_ready,
  output logic        apb_slverr,
  output logic        request,
  output logic [11:0] address,
  output logic        write,
  output logic [31:0] wdata,
  input  logic        acknowledge,
  input  logic [31:0] rdata,
  input  logic        error
);

  typedef enum logic [1:0] {
    IDLE,
    HOLD,
    REQUEST,
    COMPLETE
  } state_t;

  state_t state;
  logic   bridge_reset;
  logic   core_in_reset;
  logic   acknowledge_seen;
  logic   ready;
  logic   slverr;
  logic   take_access;
  logic   orphan;
  logic   refuse;
  logic   finish;
  logic   handshake_up;
  logic   raise;
  logic   field_clock;
  logic   read_clock;

  // resets and crossings
  reset_sync apb_reset_sync (
    .clk     (pclk),
    .reset_n (presetn),
    .reset   (bridge_reset)
  );

  sync_cell core_reset_sync (
    .clk (pclk),
    .d   (core_reset),
    .q   (core_in_reset)
  );

  sync_cell acknowledge_sync (
    .clk (pclk),
    .d   (acknowledge),
    .q   (acknowledge_seen)
  );

  // end an access phase found in idle at once with an error, because its setup fell in the bridge reset
  assign take_access = state == IDLE && apb_sel && !apb_enable;
  assign orphan = state == IDLE && apb_sel && apb_enable;
  assign refuse = orphan || (core_in_reset && (take_access || state == HOLD || state == REQUEST));
  assign finish = !bridge_reset && !core_in_reset && state == REQUEST && acknowledge_seen;

  // a new request waits until the last one is answered and its acknowledge has fallen
  assign handshake_up = request || acknowledge_seen;
  assign raise = !bridge_reset && !refuse && !handshake_up && (take_access || state == HOLD);

  always_ff @(posedge pclk) begin
    if (bridge_reset) begin
      state <= IDLE;
      ready <= 1'b0;
      slverr <= 1'b0;
    end else if (refuse) begin
      state <= COMPLETE;
      ready <= 1'b1;
      slverr <= 1'b1;
    end else begin
      case (state)
        IDLE: begin
          if (raise) begin
            state <= REQUEST;
          end else if (take_access) begin
            state <= HOLD;
          end
        end
        HOLD: begin
          if (raise) begin
            state <= REQUEST;
          end
        end
        REQUEST: begin
          if (acknowledge_seen) begin
            state <= COMPLETE;
            ready <= 1'b1;
            slverr <= error;
          end
        end
        default: begin
          state <= IDLE;
          ready <= 1'b0;
          slverr <= 1'b0;
        end
      endcase
    end
  end

  // the request falls only on its acknowledge or in a core reset. an APB reset leaves it up,
  // because the register file may already be performing the access that the reset ended.
  // both resets are applied at power-up, which clears it.
  always_ff @(posedge pclk) begin
    if (core_in_reset || acknowledge_seen) begin
      request <= 1'b0;
    end else if (raise) begin
      request <= 1'b1;
    end
  end

  clock_gate field_gate (
    .clk         (pclk),
    .enable      (raise),
    .reset       (bridge_reset),
    .test_enable (scan_en),
    .gated_clk   (field_clock)
  );

  // load the fields only with a new request. the gate opens in the bridge reset, and the
  // fields must then hold for a request that the reset left up.
  always_ff @(posedge field_clock) begin
    if (raise) begin
      address <= apb_addr;
      write <= apb_write;
      wdata <= apb_wdata;
    end
  end

  clock_gate read_gate (
    .clk         (pclk),
    .enable      (refuse | finish),
    .reset       (bridge_reset),
    .test_enable (scan_en),
    .gated_clk   (read_clock)
  );

  always_ff @(posedge read_clock) begin
    apb_rdata <= finish ? rdata : 32'd0;
  end

  assign apb_ready = ready & ~bridge_reset;
  assign apb_slverr = slverr & ~bridge_reset;

endmodule

module regfile (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         request,
  input  logic [11:0]  address,
  input  logic         write,
  input  logic [31:0]  wdata,
  output logic         acknowledge,
  output logic [31:0]  rdata,
  output logic         error,
  input  logic         busy,
  input  logic [1:0]   phase,
  input  logic [2:0]   profile,
  input  logic [3:0]   last_status,
  input  logic [7:0]   last_sequence,
  input  logic         count_ok,
  input  logic         count_framing,
  input  logic         count_refused,
  input  logic         count_trigger_error,
  input  logic         count_abort,
  output logic [255:0] profile_cfg,
  output logic [255:0] profile_noise,
  output logic [255:0] ltf_sign
);

  localparam logic [31:0] IDENTITY = 32'h4D55_4402;
  localparam logic [31:0] CFG_RESET = 32'h1040_FF11;
  localparam logic [31:0] CFG_WRITABLE = 32'hFFF1_FF77;

  logic        request_seen;
  logic        armed;
  logic        perform;

  logic        aligned;
  logic        select_id;
  logic        select_status;
  logic        select_responses;
  logic        select_errors;
  logic        select_sign;
  logic        select_cfg;
  logic        select_noise;
  logic        mapped;
  logic [31:0] read_value;
  logic        read_clock;
  logic        clear_responses;
  logic        clear_errors;
  logic [3:0]  clear_field;

  logic        counter_clock;
  logic [15:0] ok_count;
  logic [7:0]  framing_count;
  logic [7:0]  refused_count;
  logic [7:0]  trigger_error_count;
  logic [7:0]  abort_count;

  // request from the bridge
  sync_cell request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_seen)
  );

  // perform no request that was already up in the reset, since its access has ended.
  // such a request is still acknowledged, so that a bridge that saw no reset can lower it.
  always_ff @(posedge clk) begin
    if (reset) begin
      armed <= 1'b0;
    end else if (!request_seen) begin
      armed <= 1'b1;
    end
  end

  assign perform = armed & request_seen & ~acknowledge & ~reset;

  always_ff @(posedge clk) begin
    if (reset) begin
      acknowledge <= 1'b0;
    end else begin
      acknowledge <= request_seen;
    end
  end

  // address decode
  assign aligned = address[1:0] == 2'b00;
  assign select_id = address == 12'h000;
  assign select_status = address == 12'h004;
  assign select_responses = address == 12'h008;
  assign select_errors = address == 12'h00C;
  assign select_sign = aligned && address[11:5] == 7'b000_0001;
  assign select_cfg = aligned && address[11:6] == 6'b00_0100 && !address[2];
  assign select_noise = aligned && address[11:6] == 6'b00_0100 && address[2];
  assign mapped = select_id | select_status | select_responses | select_errors | select_sign | select_cfg | select_noise;

  // read
  always_comb begin
    read_value = 32'd0;
    if (select_id) begin
      read_value = IDENTITY;
    end
    if (select_status) begin
      read_value[0] = busy;
      read_value[2:1] = phase;
      read_value[6:4] = profile;
      read_value[11:8] = last_status;
      read_value[23:16] = last_sequence;
    end
    if (select_responses) begin
      read_value[15:0] = ok_count;
    end
    if (select_errors) begin
      read_value = {abort_count, trigger_error_count, refused_count, framing_count};
    end
    if (select_sign) begin
      read_value = ltf_sign[32*address[4:2] +: 32];
    end
    if (select_cfg) begin
      read_value = profile_cfg[32*address[5:3] +: 32];
    end
    if (select_noise) begin
      read_value = profile_noise[32*address[5:3] +: 32];
    end
  end

  clock_gate read_gate (
    .clk         (clk),
    .enable      (perform),
    .reset       (reset),
    .test_enable (scan_en),
    .gated_clk   (read_clock)
  );

  // hold the read data and error through a core reset, because an acknowledge seen late must still return them
  always_ff @(posedge read_clock) begin
    if (!reset) begin
      rdata <= read_value;
      error <= ~mapped;
    end
  end

  // sign table and profiles
  for (genvar w = 0; w < 8; w++) begin : sign_words
    logic word_clock;
    logic [31:0] word;

    clock_gate gate (
      .clk         (clk),
      .enable      (perform && write && select_sign && address[4:2] == w),
      .reset       (reset),
      .test_enable (scan_en),
      .gated_clk   (word_clock)
    );

    always_ff @(posedge word_clock) begin
      if (reset) begin
        word <= 32'd0;
      end else begin
        word <= wdata;
      end
    end

    assign ltf_sign[32*w +: 32] = word;
  end

  for (genvar p = 0; p < 8; p++) begin : profiles
    logic cfg_clock;
    logic noise_clock;
    logic [31:0] cfg;
    logic [31:0] noise;

    clock_gate cfg_gate (
      .clk         (clk),
      .enable      (perform && write && select_cfg && address[5:3] == p),
      .reset       (reset),
      .test_enable (scan_en),
      .gated_clk   (cfg_clock)
    );

    clock_gate noise_gate (
      .clk         (clk),
      .enable      (perform && write && select_noise && address[5:3] == p),
      .reset       (reset),
      .test_enable (scan_en),
      .gated_clk   (noise_clock)
    );

    always_ff @(posedge cfg_clock) begin
      if (reset) begin
        cfg <= CFG_RESET;
      end else begin
        cfg <= wdata & CFG_WRITABLE;
      end
    end

    always_ff @(posedge noise_clock) begin
      if (reset) begin
        noise <= 32'd0;
      end else begin
        noise <= wdata;
      end
    end

    assign profile_cfg[32*p +: 32] = cfg;
    assign profile_noise[32*p +: 32] = noise;
  end

  // counters
  assign clear_responses = perform & write & select_responses;
  assign clear_errors = perform & write & select_errors;

  // a write to ERRORS clears each field whose byte of the write data is not zero
  for (genvar k = 0; k < 4; k++) begin : error_fields
    assign clear_field[k] = clear_errors & (|wdata[8*k +: 8]);
  end

  clock_gate counter_gate (
    .clk         (clk),
    .enable      (count_ok | count_framing | count_refused | count_trigger_error | count_abort | clear_responses | clear_errors),
    .reset       (reset),
    .test_enable (scan_en),
    .gated_clk   (counter_clock)
  );

  // an event in the cycle of the clear is counted after it
  always_ff @(posedge counter_clock) begin
    if (reset) begin
      ok_count <= 16'd0;
      framing_count <= 8'd0;
      refused_count <= 8'd0;
      trigger_error_count <= 8'd0;
      abort_count <= 8'd0;
    end else begin
      if (clear_responses) begin
        ok_count <= {15'd0, count_ok};
      end else if (count_ok) begin
        ok_count <= ok_count + 16'd1;
      end

      if (clear_field[0]) begin
        framing_count <= {7'd0, count_framing};
      end else begin
        framing_count <= framing_count + {7'd0, count_framing};
      end

      if (clear_field[1]) begin
        refused_count <= {7'd0, count_refused};
      end else begin
        refused_count <= refused_count + {7'd0, count_refused};
      end

      if (clear_field[2]) begin
        trigger_error_count <= {7'd0, count_trigger_error};
      end else begin
        trigger_error_count <= trigger_error_count + {7'd0, count_trigger_error};
      end

      if (clear_field[3]) begin
        abort_count <= {7'd0, count_abort};
      end else begin
        abort_count <= abort_count + {7'd0, count_abort};
      end
    end
  end

endmodule

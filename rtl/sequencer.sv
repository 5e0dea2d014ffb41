module sequencer (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  input  logic         trig_start,
  input  logic [2:0]   trig_profile,
  input  logic         trig_abort,

  input  logic [255:0] profile_cfg,
  input  logic [255:0] profile_noise,
  input  logic [255:0] ltf_sign,

  output logic         capture_start,
  output logic         capture_abort,
  input  logic         capture_done,
  input  logic         framing_error,

  output logic [7:0]   read_enable,
  output logic [7:0]   read_address,

  output logic         resp_start,
  output logic         tok_valid,
  output logic [1:0]   tok_kind,
  output logic         tok_load,
  output logic [1:0]   tok_row,
  output logic [1:0]   tok_symbol,
  output logic         tok_spare,
  output logic [7:0]   tok_bin,
  output logic         tok_sign,
  output logic         tok_data,
  output logic         tok_pair,
  output logic         tok_last,
  input  logic         pipe_busy,
  input  logic         credit_return,

  output logic [2:0]   cfg_profile,
  output logic [2:0]   cfg_n_sts,
  output logic [2:0]   cfg_n_ltf,
  output logic [7:0]   cfg_mask,
  output logic         cfg_noise_source,
  output logic [3:0]   cfg_shift,
  output logic [7:0]   cfg_threshold,
  output logic [31:0]  cfg_noise,
  output logic [1:0]   last_symbol,

  output logic         start_full,
  output logic         start_header,
  output logic [3:0]   status,
  output logic [7:0]   sequence_number,
  input  logic         report_done,
  input  logic         report_active,
  input  logic         report_begun,

  output logic         active,
  output logic         busy,
  output logic [1:0]   phase,
  output logic [2:0]   status_profile,
  output logic [3:0]   last_status,
  output logic [7:0]   last_sequence,
  output logic         count_ok,
  output logic         count_framing,
  output logic         count_refused,
  output logic         count_trigger_error,
  output logic         count_abort
);

  localparam int EST_CREDITS = 8;

  localparam logic [2:0] IDLE    = 3'd0;
  localparam logic [2:0] CAPTURE = 3'd1;
  localparam logic [2:0] DECODE  = 3'd2;
  localparam logic [2:0] PILOT   = 3'd3;
  localparam logic [2:0] MARK    = 3'd4;
  localparam logic [2:0] DRAIN   = 3'd5;
  localparam logic [2:0] REPORT  = 3'd6;

  localparam logic [1:0] KIND_DECODE    = 2'd0;
  localparam logic [1:0] KIND_SIGNATURE = 2'd1;
  localparam logic [1:0] KIND_PROJECT   = 2'd2;
  localparam logic [1:0] KIND_MARK      = 2'd3;

  localparam logic [3:0] STATUS_OK      = 4'd0;
  localparam logic [3:0] STATUS_ABORTED = 4'd1;
  localparam logic [3:0] STATUS_REFUSED = 4'd2;
  localparam logic [3:0] STATUS_FRAMING = 4'd3;

  // tone tables
  function automatic logic is_pilot(input logic [7:0] bin);
    case (bin)
      8'd140, 8'd166, 8'd208, 8'd234, 8'd22, 8'd48, 8'd90, 8'd116: is_pilot = 1'b1;
      default: is_pilot = 1'b0;
    endcase
  endfunction

  function automatic logic is_data(input logic [7:0] bin);
    is_data = ((bin >= 8'd2 && bin <= 8'd122) || (bin >= 8'd134 && bin <= 8'd254)) && !is_pilot(bin);
  endfunction

  // bin of tone p + 1 for pilot p, in ascending order of p
  function automatic logic [7:0] signature_bin(input logic [2:0] index);
    case (index)
      3'd0: signature_bin = 8'd141;
      3'd1: signature_bin = 8'd167;
      3'd2: signature_bin = 8'd209;
      3'd3: signature_bin = 8'd235;
      3'd4: signature_bin = 8'd23;
      3'd5: signature_bin = 8'd49;
      3'd6: signature_bin = 8'd91;
      default: signature_bin = 8'd117;
    endcase
  endfunction

  logic [2:0]  state;
  logic [3:0]  status_register;
  logic        start_sampled;
  logic        abort_sampled;
  logic        report_finished;
  logic        beat_issued;
  logic        last_issued;
  logic [3:0]  credits;
  logic [7:0]  accepted_count;

  logic [7:0]  tone_bin;
  logic [1:0]  row;
  logic [1:0]  symbol;
  logic [2:0]  pilot_index;
  logic        projecting;

  logic        idle;
  logic        accept;
  logic        refused;
  logic        abort_act;
  logic        finishing;
  logic        free;
  logic        copy_enable;
  logic        drain_done;
  logic        est_done;
  logic        credit_available;
  logic [1:0]  last_row;
  logic [1:0]  last_decode_row;
  logic        stream_row;

  logic        issue;
  logic        spend;
  logic [1:0]  next_kind;
  logic        next_load;
  logic        next_spare;
  logic [7:0]  next_bin;
  logic        next_pair;
  logic        next_last;

  logic        main_clk;
  logic        copy_clk;
  logic        token_clk;
  logic        count_clk;

  assign idle = (state == IDLE);
  assign accept = start_sampled & idle;

  // trigger port registers
  always_ff @(posedge clk) begin
    if (reset) begin
      start_sampled <= 1'b0;
      abort_sampled <= 1'b0;
    end else begin
      start_sampled <= trig_start;
      abort_sampled <= trig_abort;
    end
  end

  // profile copy
  // take the copy at the edge that samples trig_start, one edge before the sequencer acts on it,
  // so that a profile write in that cycle applies only to later triggers
  assign free = (idle & ~start_sampled) | finishing;
  assign copy_enable = trig_start & free;

  clock_gate copy_gate (
    .clk         (clk),
    .enable      (copy_enable),
    .reset       (reset),
    .test_enable (scan_en),
    .gated_clk   (copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    if (reset) begin
      cfg_profile <= '0;
      cfg_n_sts <= '0;
      cfg_n_ltf <= '0;
      cfg_mask <= '0;
      cfg_noise_source <= 1'b0;
      cfg_shift <= '0;
      cfg_threshold <= '0;
      cfg_noise <= '0;
    end else begin
      cfg_profile <= trig_profile;
      cfg_n_sts <= profile_cfg[32*trig_profile +: 3];
      cfg_n_ltf <= profile_cfg[32*trig_profile + 4 +: 3];
      cfg_mask <= profile_cfg[32*trig_profile + 8 +: 8];
      cfg_noise_source <= profile_cfg[32*trig_profile + 16];
      cfg_shift <= profile_cfg[32*trig_profile + 20 +: 4];
      cfg_threshold <= profile_cfg[32*trig_profile + 24 +: 8];
      cfg_noise <= profile_noise[32*trig_profile +: 32];
    end
  end

  // profile rules
  always_comb begin
    refused = 1'b0;
    if (cfg_n_sts == 3'd0 || cfg_n_sts > 3'd4) begin
      refused = 1'b1;
    end
    if (cfg_n_ltf != 3'd1 && cfg_n_ltf != 3'd2 && cfg_n_ltf != 3'd4) begin
      refused = 1'b1;
    end
    if (cfg_n_ltf < cfg_n_sts) begin
      refused = 1'b1;
    end
    if (cfg_noise_source && cfg_n_ltf <= cfg_n_sts) begin
      refused = 1'b1;
    end
    if (cfg_mask == 8'd0 || cfg_shift > 4'd8) begin
      refused = 1'b1;
    end
  end

  assign last_row = cfg_n_sts[1:0] - 2'd1;
  assign last_decode_row = last_row + {1'b0, cfg_noise_source};
  assign last_symbol = cfg_n_ltf[1:0] - 2'd1;

  // abort and end of response
  assign abort_act = abort_sampled & (status_register == STATUS_OK) & ~idle & ~report_begun & (report_active | (state != REPORT));
  assign capture_start = accept & ~refused;

  // in capture the status is OK and the report is idle, so abort_act reduces to the sampled abort.
  // this keeps the report state off the capture's control paths
  assign capture_abort = abort_sampled & (state == CAPTURE);

  assign credit_available = (credits != 4'd0) | credit_return;
  assign est_done = ~beat_issued | (last_issued & (credits + {3'd0, credit_return} == 4'(EST_CREDITS)));
  assign drain_done = (state == DRAIN) & ~pipe_busy;
  assign finishing = (state == REPORT) & report_finished & est_done;

  // report start
  // an abort before the report has begun turns it into a header in the same cycle, so that an
  // OK header can never follow a counted abort
  assign start_full = drain_done & (status_register == STATUS_OK) & ~abort_act;
  assign start_header = (drain_done & ((status_register != STATUS_OK) | abort_act)) | ((state == REPORT) & abort_act);
  assign status = abort_act ? STATUS_ABORTED : status_register;

  // next token
  assign stream_row = (row <= last_row);

  always_comb begin
    issue = 1'b0;
    next_kind = KIND_DECODE;
    next_load = 1'b0;
    next_spare = 1'b0;
    next_bin = tone_bin;
    next_pair = 1'b0;
    next_last = 1'b0;

    case (state)
      DECODE: begin
        issue = ~abort_act & (~stream_row | credit_available);
        next_load = (row == 2'd0);
        next_spare = ~stream_row;
        next_pair = stream_row & is_data(tone_bin) & is_data(tone_bin - 8'd1);
        next_last = stream_row & (tone_bin == 8'd122) & (row == last_row);
      end
      PILOT: begin
        issue = ~abort_act;
        next_kind = projecting ? KIND_PROJECT : KIND_SIGNATURE;
        next_load = (row == 2'd0) & (symbol == 2'd0);
      end
      MARK: begin
        issue = credit_available;
        next_kind = KIND_MARK;
        next_bin = 8'd0;
        next_last = 1'b1;
      end
      default: begin
      end
    endcase
  end

  assign spend = issue & (((state == DECODE) & stream_row) | (state == MARK));

  // control registers
  assign active = start_sampled | ~idle;

  clock_gate main_gate (
    .clk         (clk),
    .enable      (active),
    .reset       (reset),
    .test_enable (scan_en),
    .gated_clk   (main_clk)
  );

  always_ff @(posedge main_clk) begin
    if (reset) begin
      state <= IDLE;
      status_register <= STATUS_OK;
      report_finished <= 1'b0;
      beat_issued <= 1'b0;
      last_issued <= 1'b0;
      credits <= 4'(EST_CREDITS);
      accepted_count <= '0;
      sequence_number <= '0;
      status_profile <= '0;
      last_status <= '0;
      last_sequence <= '0;
      resp_start <= 1'b0;
      tok_valid <= 1'b0;
      read_enable <= '0;
      tone_bin <= '0;
      row <= '0;
      symbol <= '0;
      pilot_index <= '0;
      projecting <= 1'b0;
    end else begin
      resp_start <= 1'b0;
      tok_valid <= issue;
      read_enable <= (issue & next_load) ? cfg_mask : 8'd0;
      credits <= credits + {3'd0, credit_return} - {3'd0, spend};

      if (report_done) begin
        report_finished <= 1'b1;
      end

      if (spend) begin
        beat_issued <= 1'b1;
      end

      if (issue & next_last) begin
        last_issued <= 1'b1;
      end

      if (abort_act) begin
        status_register <= STATUS_ABORTED;
      end

      case (state)
        IDLE: begin
          if (accept) begin
            accepted_count <= accepted_count + 8'd1;
            sequence_number <= accepted_count;
            status_profile <= cfg_profile;
            report_finished <= 1'b0;
            beat_issued <= 1'b0;
            last_issued <= 1'b0;
            if (refused) begin
              status_register <= STATUS_REFUSED;
              state <= DRAIN;
            end else begin
              status_register <= STATUS_OK;
              state <= CAPTURE;
            end
          end
        end

        CAPTURE: begin
          if (abort_act) begin
            state <= DRAIN;
          end else if (framing_error) begin
            status_register <= STATUS_FRAMING;
            state <= DRAIN;
          end else if (capture_done) begin
            state <= DECODE;
            resp_start <= 1'b1;
            tone_bin <= 8'd134;
            row <= '0;
            symbol <= '0;
            projecting <= 1'b0;
          end
        end

        DECODE: begin
          if (abort_act) begin
            state <= (beat_issued & ~last_issued) ? MARK : DRAIN;
          end else if (issue) begin
            if (row != last_decode_row) begin
              row <= row + 2'd1;
            end else if (tone_bin != 8'd122) begin
              row <= '0;
              tone_bin <= (tone_bin == 8'd254) ? 8'd2 : tone_bin + 8'd1;
            end else begin
              state <= PILOT;
              row <= '0;
              symbol <= '0;
              pilot_index <= '0;
              projecting <= 1'b0;
              tone_bin <= signature_bin(3'd0);
            end
          end
        end

        PILOT: begin
          if (abort_act) begin
            state <= DRAIN;
          end else if (!projecting) begin
            if (row != last_row) begin
              row <= row + 2'd1;
            end else begin
              row <= '0;
              projecting <= 1'b1;
              tone_bin <= tone_bin - 8'd1;
            end
          end else if (symbol != last_symbol) begin
            symbol <= symbol + 2'd1;
          end else if (row != last_row) begin
            symbol <= '0;
            row <= row + 2'd1;
          end else if (pilot_index != 3'd7) begin
            symbol <= '0;
            row <= '0;
            projecting <= 1'b0;
            pilot_index <= pilot_index + 3'd1;
            tone_bin <= signature_bin(pilot_index + 3'd1);
          end else begin
            state <= DRAIN;
          end
        end

        MARK: begin
          if (issue) begin
            state <= DRAIN;
          end
        end

        DRAIN: begin
          if (drain_done) begin
            state <= REPORT;
          end
        end

        REPORT: begin
          if (finishing) begin
            state <= IDLE;
            last_status <= status_register;
            last_sequence <= sequence_number;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // token fields
  clock_gate token_gate (
    .clk         (clk),
    .enable      (issue),
    .reset       (reset),
    .test_enable (scan_en),
    .gated_clk   (token_clk)
  );

  always_ff @(posedge token_clk) begin
    tok_kind <= next_kind;
    tok_load <= next_load;
    tok_row <= (state == MARK) ? 2'd0 : row;
    tok_symbol <= projecting ? symbol : 2'd0;
    tok_spare <= next_spare;
    tok_bin <= next_bin;
    tok_sign <= (state == MARK) ? 1'b0 : ltf_sign[tone_bin];
    tok_data <= (state == MARK) ? 1'b0 : is_data(tone_bin);
    tok_pair <= next_pair;
    tok_last <= next_last;
    read_address <= tone_bin;
  end

  // status and counts
  assign busy = ~idle;

  always_comb begin
    case (state)
      IDLE: phase = 2'd0;
      CAPTURE: phase = 2'd1;
      REPORT: phase = 2'd3;
      default: phase = 2'd2;
    endcase
  end

  assign count_trigger_error = start_sampled & ~idle;

  // response events
  // the counters see the end of a response one cycle late, from flops, to keep the status
  // decode off the counter paths
  clock_gate count_gate (
    .clk         (clk),
    .enable      (finishing | count_ok | count_abort | count_refused | count_framing),
    .reset       (reset),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  always_ff @(posedge count_clk) begin
    if (reset) begin
      count_ok <= 1'b0;
      count_abort <= 1'b0;
      count_refused <= 1'b0;
      count_framing <= 1'b0;
    end else begin
      count_ok <= finishing & (status_register == STATUS_OK);
      count_abort <= finishing & (status_register == STATUS_ABORTED);
      count_refused <= finishing & (status_register == STATUS_REFUSED);
      count_framing <= finishing & (status_register == STATUS_FRAMING);
    end
  end

endmodule

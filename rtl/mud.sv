module mud (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         presetn,

  input  logic         ltf_tvalid,
  output logic         ltf_tready,
  input  logic [255:0] ltf_tdata,
  input  logic         ltf_tlast,

  output logic         est_tvalid,
  input  logic         est_tready,
  output logic [255:0] est_tdata,
  output logic         est_tlast,
  output logic [9:0]   est_tuser,

  output logic         rpt_valid,
  input  logic         rpt_ready,
  output logic [63:0]  rpt_data,
  output logic         rpt_last,

  input  logic         trig_start,
  input  logic [2:0]   trig_profile,
  input  logic         trig_abort,

  input  logic [11:0]  apb_addr,
  input  logic         apb_sel,
  input  logic         apb_enable,
  input  logic         apb_write,
  input  logic [31:0]  apb_wdata,
  output logic [31:0]  apb_rdata,
  output logic         apb_ready,
  output logic         apb_slverr,

  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  logic          synchronized_reset;
  logic [4:0]    stretch;
  logic          reset;
  logic          control_reset;
  logic          capture_reset;
  logic          register_reset;
  logic          combine_reset;
  logic          multiply_reset;
  logic          accumulate_reset;
  logic          estimate_reset;
  logic          summary_reset;
  logic          branch_reset;

  logic          active;
  logic          north_clk;
  logic          east_clk;
  logic          datapath_clk;

  logic          capture_start;
  logic          capture_abort;
  logic          capture_done;
  logic          framing_error;
  logic [7:0]    capture_enable;
  logic          capture_write;
  logic [7:0]    capture_address;
  logic [1023:0] write_data;
  logic [1023:0] read_data;
  logic [7:0]    read_enable;
  logic [7:0]    read_address;

  logic          resp_start;
  logic          tok_valid;
  logic [1:0]    tok_kind;
  logic          tok_load;
  logic [1:0]    tok_row;
  logic [1:0]    tok_symbol;
  logic          tok_spare;
  logic [7:0]    tok_bin;
  logic          tok_sign;
  logic          tok_data;
  logic          tok_pair;
  logic          tok_last;
  logic          pipe_busy;
  logic          credit_return;

  logic [2:0]    cfg_profile;
  logic [2:0]    cfg_n_sts;
  logic [2:0]    cfg_n_ltf;
  logic [7:0]    cfg_mask;
  logic          cfg_noise_source;
  logic [3:0]    cfg_shift;
  logic [7:0]    cfg_threshold;
  logic [31:0]   cfg_noise;
  logic [1:0]    last_symbol;

  logic          est_beat_valid;
  logic [255:0]  est_beat_data;
  logic [9:0]    est_beat_user;
  logic          est_beat_last;

  logic          decoded_valid;
  logic [1:0]    decoded_kind;
  logic [1:0]    decoded_row;
  logic [1:0]    decoded_symbol;
  logic          decoded_spare;
  logic          decoded_sign;
  logic          decoded_data;
  logic          decoded_pair;
  logic [255:0]  decoded_estimate;
  logic          bank_busy;
  logic          power_busy;

  logic [127:0]  operand;
  logic          operand_power;
  logic          operand_spare;
  logic [1:0]    operand_row;
  logic [127:0]  power;
  logic [31:0]   noise;
  logic [127:0]  timing_i;
  logic [127:0]  timing_q;
  logic [127:0]  cfo_i;
  logic [127:0]  cfo_q;

  logic          start_full;
  logic          start_header;
  logic [3:0]    status;
  logic [7:0]    sequence_number;
  logic          report_valid;
  logic          report_done;
  logic          report_active;
  logic          report_begun;

  logic          busy;
  logic [1:0]    phase;
  logic [2:0]    status_profile;
  logic [3:0]    last_status;
  logic [7:0]    last_sequence;
  logic          count_ok;
  logic          count_framing;
  logic          count_refused;
  logic          count_trigger_error;
  logic          count_abort;
  logic [255:0]  profile_cfg;
  logic [255:0]  profile_noise;
  logic [255:0]  ltf_sign;

  logic          request;
  logic [11:0]   request_address;
  logic          request_write;
  logic [31:0]   request_wdata;
  logic          acknowledge;
  logic [31:0]   acknowledge_rdata;
  logic          acknowledge_error;

  // core reset
  reset_sync core_reset_sync (
    .clk     (clk),
    .reset_n (rst_n),
    .reset   (synchronized_reset)
  );

  // hold the core in reset for 32 cycles after release, longer than three pclk periods
  always_ff @(posedge clk) begin
    if (synchronized_reset) begin
      stretch <= '0;
      reset <= 1'b1;
    end else begin
      if (stretch != 5'd31) begin
        stretch <= stretch + 5'd1;
      end
      reset <= (stretch != 5'd31);
    end
  end

  // each unit takes its own copy of the reset, so that no single flop drives every synchronous
  // reset. a copy tests the count bits of its mask only while the reset is high. the count is 31
  // whenever the reset is low, so every copy follows the reset exactly, but synthesis cannot
  // merge them
  function automatic logic reset_copy(input logic [4:0] mask);
    reset_copy = synchronized_reset | (|(~stretch & ~mask)) | (reset & |(~stretch & mask));
  endfunction

  always_ff @(posedge clk) begin
    control_reset <= reset_copy(5'd1);
    capture_reset <= reset_copy(5'd2);
    register_reset <= reset_copy(5'd3);
    combine_reset <= reset_copy(5'd4);
    multiply_reset <= reset_copy(5'd5);
    accumulate_reset <= reset_copy(5'd6);
    estimate_reset <= reset_copy(5'd7);
    summary_reset <= reset_copy(5'd8);
    branch_reset <= reset_copy(5'd9);
  end

  // branch gates
  clock_gate north_gate (
    .clk         (clk),
    .enable      (active),
    .reset       (branch_reset),
    .test_enable (scan_en),
    .gated_clk   (north_clk)
  );

  clock_gate east_gate (
    .clk         (clk),
    .enable      (active),
    .reset       (branch_reset),
    .test_enable (scan_en),
    .gated_clk   (east_clk)
  );

  clock_gate datapath_gate (
    .clk         (clk),
    .enable      (active),
    .reset       (branch_reset),
    .test_enable (scan_en),
    .gated_clk   (datapath_clk)
  );

  // control
  sequencer control (
    .clk                 (clk),
    .reset               (control_reset),
    .scan_en             (scan_en),
    .trig_start          (trig_start),
    .trig_profile        (trig_profile),
    .trig_abort          (trig_abort),
    .profile_cfg         (profile_cfg),
    .profile_noise       (profile_noise),
    .ltf_sign            (ltf_sign),
    .capture_start       (capture_start),
    .capture_abort       (capture_abort),
    .capture_done        (capture_done),
    .framing_error       (framing_error),
    .read_enable         (read_enable),
    .read_address        (read_address),
    .resp_start          (resp_start),
    .tok_valid           (tok_valid),
    .tok_kind            (tok_kind),
    .tok_load            (tok_load),
    .tok_row             (tok_row),
    .tok_symbol          (tok_symbol),
    .tok_spare           (tok_spare),
    .tok_bin             (tok_bin),
    .tok_sign            (tok_sign),
    .tok_data            (tok_data),
    .tok_pair            (tok_pair),
    .tok_last            (tok_last),
    .pipe_busy           (pipe_busy),
    .credit_return       (credit_return),
    .cfg_profile         (cfg_profile),
    .cfg_n_sts           (cfg_n_sts),
    .cfg_n_ltf           (cfg_n_ltf),
    .cfg_mask            (cfg_mask),
    .cfg_noise_source    (cfg_noise_source),
    .cfg_shift           (cfg_shift),
    .cfg_threshold       (cfg_threshold),
    .cfg_noise           (cfg_noise),
    .last_symbol         (last_symbol),
    .start_full          (start_full),
    .start_header        (start_header),
    .status              (status),
    .sequence_number     (sequence_number),
    .report_done         (report_done),
    .report_active       (report_active),
    .report_begun        (report_begun),
    .active              (active),
    .busy                (busy),
    .status_profile      (status_profile),
    .phase               (phase),
    .last_status         (last_status),
    .last_sequence       (last_sequence),
    .count_ok            (count_ok),
    .count_framing       (count_framing),
    .count_refused       (count_refused),
    .count_trigger_error (count_trigger_error),
    .count_abort         (count_abort)
  );

  ltf_capture capture (
    .clk               (clk),
    .reset             (capture_reset),
    .scan_en           (scan_en),
    .ltf_tvalid        (ltf_tvalid),
    .ltf_tready        (ltf_tready),
    .ltf_tdata         (ltf_tdata),
    .ltf_tlast         (ltf_tlast),
    .capture_start     (capture_start),
    .capture_abort     (capture_abort),
    .cfg_mask          (cfg_mask),
    .last_symbol       (last_symbol),
    .capture_done      (capture_done),
    .framing_error     (framing_error),
    .buffer_enable     (capture_enable),
    .buffer_write      (capture_write),
    .buffer_address    (capture_address),
    .buffer_write_data (write_data),
    .buffer_read_data  (read_data)
  );

  // buffers, bank N for antennas 0 to 3 and bank E for 4 to 7
  for (genvar a = 0; a < 8; a++) begin : antenna
    ltf_buffer buffer (
      .clk        ((a < 4) ? north_clk : east_clk),
      .scan_en    (scan_en),
      .enable     (capture_enable[a] | read_enable[a]),
      .write      (capture_write),
      .address    (capture_enable[a] ? capture_address : read_address),
      .write_data (write_data[128*a +: 128]),
      .read_data  (read_data[128*a +: 128])
    );
  end

  // datapath
  combiner combine (
    .clk              (datapath_clk),
    .reset            (combine_reset),
    .scan_en          (scan_en),
    .tok_valid        (tok_valid),
    .tok_kind         (tok_kind),
    .tok_load         (tok_load),
    .tok_row          (tok_row),
    .tok_symbol       (tok_symbol),
    .tok_spare        (tok_spare),
    .tok_bin          (tok_bin),
    .tok_sign         (tok_sign),
    .tok_data         (tok_data),
    .tok_pair         (tok_pair),
    .tok_last         (tok_last),
    .cfg_n_ltf        (cfg_n_ltf),
    .cfg_mask         (cfg_mask),
    .read_data        (read_data),
    .est_beat_valid   (est_beat_valid),
    .est_beat_data    (est_beat_data),
    .est_beat_user    (est_beat_user),
    .est_beat_last    (est_beat_last),
    .decoded_valid    (decoded_valid),
    .decoded_kind     (decoded_kind),
    .decoded_row      (decoded_row),
    .decoded_symbol   (decoded_symbol),
    .decoded_spare    (decoded_spare),
    .decoded_sign     (decoded_sign),
    .decoded_data     (decoded_data),
    .decoded_pair     (decoded_pair),
    .decoded_estimate (decoded_estimate),
    .bank_busy        (bank_busy),
    .power_busy       (power_busy),
    .pipe_busy        (pipe_busy)
  );

  mult_bank multiply (
    .clk              (datapath_clk),
    .reset            (multiply_reset),
    .scan_en          (scan_en),
    .resp_start       (resp_start),
    .cfg_mask         (cfg_mask),
    .cfg_shift        (cfg_shift),
    .decoded_valid    (decoded_valid),
    .decoded_kind     (decoded_kind),
    .decoded_row      (decoded_row),
    .decoded_symbol   (decoded_symbol),
    .decoded_spare    (decoded_spare),
    .decoded_sign     (decoded_sign),
    .decoded_data     (decoded_data),
    .decoded_pair     (decoded_pair),
    .decoded_estimate (decoded_estimate),
    .power            (power),
    .operand          (operand),
    .operand_power    (operand_power),
    .operand_spare    (operand_spare),
    .operand_row      (operand_row),
    .timing_i         (timing_i),
    .timing_q         (timing_q),
    .cfo_i            (cfo_i),
    .cfo_q            (cfo_q),
    .bank_busy        (bank_busy)
  );

  power_acc accumulate (
    .clk           (datapath_clk),
    .reset         (accumulate_reset),
    .scan_en       (scan_en),
    .resp_start    (resp_start),
    .operand       (operand),
    .operand_power (operand_power),
    .operand_spare (operand_spare),
    .operand_row   (operand_row),
    .power         (power),
    .noise         (noise),
    .power_busy    (power_busy)
  );

  // estimate stream
  est_output estimate (
    .clk           (datapath_clk),
    .reset         (estimate_reset),
    .scan_en       (scan_en),
    .beat_valid    (est_beat_valid),
    .beat_data     (est_beat_data),
    .beat_user     (est_beat_user),
    .beat_last     (est_beat_last),
    .est_tvalid    (est_tvalid),
    .est_tready    (est_tready),
    .est_tdata     (est_tdata),
    .est_tuser     (est_tuser),
    .est_tlast     (est_tlast),
    .credit_return (credit_return)
  );

  // report
  report summary (
    .clk             (datapath_clk),
    .reset           (summary_reset),
    .scan_en         (scan_en),
    .start_full      (start_full),
    .start_header    (start_header),
    .status          (status),
    .profile         (cfg_profile),
    .n_sts           (cfg_n_sts),
    .n_ltf           (cfg_n_ltf),
    .sequence_number (sequence_number),
    .noise_source    (cfg_noise_source),
    .noise_register  (cfg_noise),
    .threshold       (cfg_threshold),
    .power           (power),
    .noise           (noise),
    .timing_i        (timing_i),
    .timing_q        (timing_q),
    .cfo_i           (cfo_i),
    .cfo_q           (cfo_q),
    .rpt_ready       (rpt_ready),
    .rpt_valid       (report_valid),
    .rpt_data        (rpt_data),
    .rpt_last        (rpt_last),
    .report_done     (report_done),
    .report_active   (report_active),
    .report_begun    (report_begun)
  );

  assign rpt_valid = report_valid & ~summary_reset;

  // registers
  regfile registers (
    .clk                 (clk),
    .reset               (register_reset),
    .scan_en             (scan_en),
    .request             (request),
    .address             (request_address),
    .write               (request_write),
    .wdata               (request_wdata),
    .acknowledge         (acknowledge),
    .rdata               (acknowledge_rdata),
    .error               (acknowledge_error),
    .busy                (busy),
    .phase               (phase),
    .profile             (status_profile),
    .last_status         (last_status),
    .last_sequence       (last_sequence),
    .count_ok            (count_ok),
    .count_framing       (count_framing),
    .count_refused       (count_refused),
    .count_trigger_error (count_trigger_error),
    .count_abort         (count_abort),
    .profile_cfg         (profile_cfg),
    .profile_noise       (profile_noise),
    .ltf_sign            (ltf_sign)
  );

  apb_bridge bridge (
    .pclk        (pclk),
    .presetn     (presetn),
    .core_reset  (reset),
    .scan_en     (scan_en),
    .apb_addr    (apb_addr),
    .apb_sel     (apb_sel),
    .apb_enable  (apb_enable),
    .apb_write   (apb_write),
    .apb_wdata   (apb_wdata),
    .apb_rdata   (apb_rdata),
    .apb_ready   (apb_ready),
    .apb_slverr  (apb_slverr),
    .request     (request),
    .address     (request_address),
    .write       (request_write),
    .wdata       (request_wdata),
    .acknowledge (acknowledge),
    .rdata       (acknowledge_rdata),
    .error       (acknowledge_error)
  );

  // scan is stitched in layout
  assign scan_out = '0;

endmodule

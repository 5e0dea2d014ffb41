--- a/tb/mud_tb.sv
+++ b/tb/mud_tb.sv
@@ -15,8 +15,10 @@
   localparam int APB_CLEAR_EDGES = 4;
   localparam int APB_WAIT_STATES = 3;
   localparam int GATE_SETTLE = 8;
+  localparam int MEET_ERRORS = 3;
+  localparam int END_COUNT_LAG = 1;
 
-  localparam logic [31:0] ID_VALUE = 32'h4D55_4401;
+  localparam logic [31:0] ID_VALUE = 32'h4D55_4402;
   localparam logic [31:0] CFG_RESET = 32'h1040_FF11;
   localparam logic [31:0] CFG_WRITABLE = 32'hFFF1_FF77;
 
@@ -485,10 +487,10 @@
   task automatic model_write(input logic [11:0] address, input logic [31:0] data);
     if (address == 12'h008) count_ok = '0;
     else if (address == 12'h00C) begin
-      count_framing = '0;
-      count_refused = '0;
-      count_trigger = '0;
-      count_abort = '0;
+      if (data[7:0] != 8'd0) count_framing = '0;
+      if (data[15:8] != 8'd0) count_refused = '0;
+      if (data[23:16] != 8'd0) count_trigger = '0;
+      if (data[31:24] != 8'd0) count_abort = '0;
     end
     else if (address >= 12'h020 && address <= 12'h03C && address[1:0] == 2'd0) model_sign[address[4:2]] = data;
     else if (address >= 12'h100 && address <= 12'h13C && address[1:0] == 2'd0) begin
@@ -2000,6 +2002,365 @@
     check_all_registers();
   endtask
 
+  // error fields
+
+  function automatic logic [31:0] errors_value();
+    return {count_abort, count_trigger, count_refused, count_framing};
+  endfunction
+
+  function automatic void take_errors(input logic [31:0] value);
+    count_framing = value[7:0];
+    count_refused = value[15:8];
+    count_trigger = value[23:16];
+    count_abort = value[31:24];
+  endfunction
+
+  task automatic read_errors(input string after);
+    logic [31:0] data;
+    bit          error;
+    register_read(12'h00C, data, error);
+    if (error || data != errors_value())
+      fail($sformatf("ERRORS after %s: 0x%08h, slverr %0d, expected 0x%08h", after, data, error, errors_value()));
+  endtask
+
+  // profile 3 is refused, and its header waits on rpt_ready until the run lets it go
+  task automatic start_refusal();
+    int count;
+    count = responses_accepted;
+    describe(-1);
+    next_send_ltf = 1'b0;
+    rpt_ready_mode = READY_LOW;
+    trigger_in(1, 3);
+    wait_accepted(count + 1);
+    while (!rpt_valid) sync_clk();
+  endtask
+
+  // an abort in capture and a framing error also end with a header alone, held the same way
+  task automatic start_abort();
+    int count;
+    count = responses_accepted;
+    describe(-1);
+    next_send_ltf = 1'b0;
+    rpt_ready_mode = READY_LOW;
+    trigger_in(1, 0);
+    wait_accepted(count + 1);
+    abort_at_edge = clock_edge + 4;
+    while (!rpt_valid) sync_clk();
+  endtask
+
+  // no beat follows the framing error, so that the trigger errors may come as soon as the header is up
+  task automatic start_framing(input int slot);
+    int count;
+    count = responses_accepted;
+    describe(slot);
+    next_ltf_beats = 31;
+    next_framing_beat = 30;
+    next_framing_set = 1'b1;
+    rpt_ready_mode = READY_LOW;
+    trigger_in(1, case_profile[slot]);
+    wait_accepted(count + 1);
+    while (!rpt_valid || ltf_queue.size() > 0) sync_clk();
+  endtask
+
+  task automatic held_refusal(input int errors, input bit write, input logic [31:0] data);
+    start_refusal();
+    if (errors > 0) begin
+      trigger_length = errors;
+      trigger_at_edge = clock_edge + 1;
+    end
+    if (write) write_ok(12'h00C, data);
+    while (trigger_at_edge >= 0) sync_clk();
+    rpt_ready_mode = READY_HIGH;
+    wait_idle();
+    expect_status(STATUS_REFUSED);
+  endtask
+
+  task automatic aborted_response();
+    int count;
+    count = responses_accepted;
+    describe(-1);
+    next_send_ltf = 1'b0;
+    trigger_in(1, 0);
+    wait_accepted(count + 1);
+    abort_at_edge = clock_edge + 4;
+    wait_idle();
+    expect_status(STATUS_ABORTED);
+  endtask
+
+  task automatic framing_response(input int slot);
+    int count;
+    count = responses_accepted;
+    describe(slot);
+    next_framing_beat = 30;
+    next_framing_set = 1'b1;
+    trigger_in(1, case_profile[slot]);
+    wait_accepted(count + 1);
+    wait_idle();
+    expect_status(STATUS_FRAMING);
+  endtask
+
+  // every field is made nonzero before a clear, so that a field cleared by mistake shows
+  task automatic fill_errors(input int slot);
+    if (count_framing == 8'd0) framing_response(slot);
+    if (count_refused == 8'd0 || count_trigger == 8'd0) held_refusal(3, 1'b0, '0);
+    if (count_abort == 8'd0) aborted_response();
+  endtask
+
+  task automatic clear_fields(input int slot, input logic [31:0] data);
+    fill_errors(slot);
+    write_ok(12'h00C, data);
+    read_errors($sformatf("a write of 0x%08h", data));
+  endtask
+
+  // the bench cannot see the cycle of the clear, so the end of a held response and its last trigger error,
+  // both at the edge that takes the header, are moved a cycle at a time against a write started at a fixed pclk edge
+  task automatic clear_across_events(input int slot, input logic [3:0] status, input logic [31:0] data, input int offset,
+                                     output logic [31:0] value);
+    logic [31:0] unused;
+    bit          error;
+    bit          ended;
+    longint      last_edge;
+    if (status == STATUS_ABORTED) start_abort();
+    else if (status == STATUS_FRAMING) start_framing(slot);
+    else start_refusal();
+    sync_pclk();
+    fork
+      apb_transfer(12'h00C, 1'b1, data, unused, error, ended);
+      begin
+        sync_clk();
+        trigger_length = MEET_ERRORS;
+        trigger_at_edge = clock_edge + 1 + offset;
+        last_edge = trigger_at_edge + MEET_ERRORS - 1;
+
+        // rpt_ready is set one edge ahead, so the header is taken at the edge of the last trigger error
+        while (clock_edge < last_edge - 1) sync_clk();
+        rpt_ready_mode = READY_HIGH;
+      end
+    join
+    if (!ended || error) fail($sformatf("write of 0x%08h to ERRORS at offset %0d failed", data, offset));
+    wait_idle();
+    expect_status(status);
+    register_read(12'h00C, value, error);
+    if (error) fail("read of ERRORS ended with apb_slverr");
+  endtask
+
+  // the cleared field must step from 0 (clear after its events) up to its full count, one event at a time,
+  // while every other field counts every event
+  task automatic sweep_clear(input int slot, input int field, input int full);
+    logic [31:0] data;
+    logic [31:0] value;
+    logic [31:0] expected;
+    int          previous;
+    int          reading;
+    int          met;
+    data = 32'h0000_00FF << (8 * field);
+    previous = -1;
+    met = -1;
+    fill_errors(slot);
+    for (int offset = 0; offset < 64 && previous < full; offset++) begin
+      clear_across_events(slot, STATUS_REFUSED, data, offset, value);
+      expected = errors_value();
+      reading = int'(value[8 * field +: 8]);
+      if ((value & ~data) != (expected & ~data))
+        fail($sformatf("ERRORS 0x%08h after a write of 0x%08h at offset %0d, expected 0x%08h outside field %0d",
+                       value, data, offset, expected, field));
+      if (reading > full || (previous < 0 && reading != 0) || (previous >= 0 && reading != previous && reading != previous + 1))
+        fail($sformatf("field %0d read %0d after a clear at offset %0d, and %0d at the offset before", field, reading, offset, previous));
+      if (reading == 1 && met < 0) met = offset;
+      take_errors((value & data) | (expected & ~data));
+      previous = reading;
+    end
+    if (previous != full || met < 0) fail($sformatf("the clear of field %0d never landed before its events in the sweep", field));
+    else $display("error_fields: field %0d reads 1 after a clear at offset %0d, where it meets its last event", field, met);
+  endtask
+
+  function automatic string field_name(input int field);
+    string names [4] = '{"framing", "refused", "trigger error", "abort"};
+    return names[field];
+  endfunction
+
+  // one write clears the trigger errors and the field of the response's end. the end reaches the counters
+  // END_COUNT_LAG edges after the last trigger error, never at the same edge, so the end's field must rise
+  // exactly that many offsets before the trigger errors do; a field that drops the event of its own cycle rises late
+  task automatic sweep_pair(input int slot, input logic [3:0] status, input int field);
+    logic [31:0] data;
+    logic [31:0] value;
+    logic [31:0] expected;
+    int          ending [64];
+    int          errors;
+    int          previous;
+    int          met;
+    data = (32'h0000_00FF << (8 * field)) | 32'h00FF_0000;
+    previous = -1;
+    met = -1;
+    fill_errors(slot);
+    for (int offset = 0; offset < 64 && previous < MEET_ERRORS; offset++) begin
+      clear_across_events(slot, status, data, offset, value);
+      expected = errors_value();
+      ending[offset] = int'(value[8 * field +: 8]);
+      errors = int'(value[23:16]);
+      if ((value & ~data) != (expected & ~data))
+        fail($sformatf("ERRORS 0x%08h after a write of 0x%08h at offset %0d, expected 0x%08h outside fields %0d and 2",
+                       value, data, offset, expected, field));
+
+      // each field alone
+      if (ending[offset] > 1 || (offset == 0 && ending[offset] != 0) || (offset > 0 && ending[offset] < ending[offset - 1]))
+        fail($sformatf("%s field read %0d after a clear at offset %0d, and %0d at the offset before", field_name(field),
+                       ending[offset], offset, (offset > 0) ? ending[offset - 1] : -1));
+      if (errors > MEET_ERRORS || (previous < 0 && errors != 0) || (previous >= 0 && errors != previous && errors != previous + 1))
+        fail($sformatf("trigger error field read %0d after a clear at offset %0d, and %0d at the offset before", errors, offset,
+                       previous));
+
+      // the two fields against each other
+      if (offset >= END_COUNT_LAG && (ending[offset - END_COUNT_LAG] == 1) != (errors > 0))
+        fail($sformatf("%s field read %0d after a clear at offset %0d and trigger error field %0d at offset %0d, one write of 0x%08h clearing both",
+                       field_name(field), ending[offset - END_COUNT_LAG], offset - END_COUNT_LAG, errors, offset, data));
+      if (errors > 0 && met < 0) met = offset;
+      take_errors((value & data) | (expected & ~data));
+      previous = errors;
+    end
+    if (previous != MEET_ERRORS || met < END_COUNT_LAG)
+      fail($sformatf("the clear of the %s and trigger error fields never landed before their events in the sweep", field_name(field)));
+    else $display("error_fields: one clear of fields %0d and 2 meets the end at offset %0d and the last trigger error at offset %0d",
+                  field, met - END_COUNT_LAG, met);
+  endtask
+
+  // either the whole write takes effect or none of it, and the APB reset itself keeps the counts
+  task automatic clear_across_apb_reset();
+    logic [31:0] data;
+    logic [31:0] kept;
+    logic [31:0] cleared;
+    bit          error;
+    bit          ended;
+    longint      released;
+    int          whole;
+    int          untouched;
+    whole = 0;
+    untouched = 0;
+    for (int k = 0; k < 12; k++) begin
+      if (count_refused == 8'd0 || count_trigger == 8'd0) held_refusal(2 + k % 3, 1'b0, '0);
+      kept = errors_value();
+      cleared = kept & 32'hFF00_00FF;
+      sync_pclk();
+      fork
+        begin
+          repeat (4) sync_pclk();
+          apb_transfer(12'h00C, 1'b1, 32'h0001_8000, data, error, ended);
+        end
+        begin
+          repeat (k) sync_pclk();
+          presetn <= 1'b0;
+          repeat (3) sync_pclk();
+          presetn <= 1'b1;
+          released = pclk_edge;
+        end
+      join
+      while (pclk_edge < released + 2) sync_pclk();
+      register_read(12'h00C, data, error);
+      if (error) fail("read of ERRORS after an APB reset ended with apb_slverr");
+      else if (data == cleared) begin
+        whole++;
+        take_errors(cleared);
+      end
+      else if (data == kept) untouched++;
+      else fail($sformatf("ERRORS 0x%08h after a write of 0x00018000 cut by an APB reset at offset %0d, expected 0x%08h or 0x%08h",
+                          data, k - 4, cleared, kept));
+    end
+    if (whole == 0 || untouched == 0)
+      fail($sformatf("the APB reset sweep left the clear whole %0d times and undone %0d times, expected both", whole, untouched));
+    else $display("error_fields: a clear cut by an APB reset took effect %0d times and none %0d times", whole, untouched);
+  endtask
+
+  task automatic run_error_fields();
+    logic [31:0] single_fields [8] = '{32'h0000_0080, 32'h0000_8000, 32'h0080_0000, 32'h8000_0000,
+                                       32'h0000_0001, 32'h0000_0100, 32'h0001_0000, 32'h0100_0000};
+    logic [31:0] combinations [5] = '{32'h00FF_0000, 32'h0100_0100, 32'h0042_0024, 32'hFF00_00FF, 32'h1020_4080};
+    logic [31:0] data;
+    bit          error;
+    bit          stretch_error;
+    bit          ended;
+    int          single;
+    int          count;
+    longint      released;
+    single = use_case("single_1x1");
+    startup();
+    read_expect(12'h000, ID_VALUE);
+
+    // profile 3 has a zero antenna mask, so its triggers are refused
+    write_ok(12'h118, 32'h1040_0044);
+    program_profile(single, case_profile[single]);
+    program_sign(single);
+
+    // RESPONSES clears whatever the data
+    respond(single);
+    write_ok(12'h008, 32'hFFFF_0000);
+    read_model(12'h008);
+
+    // a write of zero clears nothing, even in the middle of a run of trigger errors
+    fill_errors(single);
+    write_ok(12'h00C, 32'h0000_0000);
+    read_errors("a write of zero");
+    held_refusal(120, 1'b1, 32'h0000_0000);
+    read_errors("a write of zero during trigger errors");
+
+    // one field at a time, by its top bit and by its bottom bit, then several
+    foreach (single_fields[i]) clear_fields(single, single_fields[i]);
+    foreach (combinations[i]) clear_fields(single, combinations[i]);
+    clear_fields(single, 32'hFFFF_FFFF);
+
+    // a clear that meets its own field's event and another field's
+    sweep_clear(single, 2, MEET_ERRORS);
+    sweep_clear(single, 1, 1);
+
+    // one clear of two fields whose events are an edge apart
+    sweep_pair(single, STATUS_FRAMING, 0);
+    sweep_pair(single, STATUS_REFUSED, 1);
+    sweep_pair(single, STATUS_ABORTED, 3);
+
+    clear_across_apb_reset();
+    read_errors("the APB reset sweep");
+
+    // writes in a core reset, in the first cycle after rst_n rises, and at the first access served after it
+    fill_errors(single);
+    sync_clk();
+    rst_n <= 1'b0;
+    wait_cycles(6);
+    register_write(12'h00C, 32'hFFFF_FFFF, error);
+    if (!error) fail("write of ERRORS in a core reset completed without apb_slverr");
+    sync_clk();
+    rst_n <= 1'b1;
+    released = clock_edge;
+
+    // trig_start from release edge 34 starts a response and then counts 11 trigger errors before the first served write
+    describe(-1);
+    next_send_ltf = 1'b0;
+    count = responses_accepted;
+    trigger_profile_value = 3'd0;
+    trigger_length = 12;
+    trigger_at_edge = released + 34;
+    fork
+      begin
+        apb_transfer(12'h00C, 1'b1, 32'hFFFF_FFFF, data, stretch_error, ended);
+        if (!stretch_error) fail("write of ERRORS in the first cycle after rst_n rose completed without apb_slverr");
+      end
+      begin
+        @(core_released);
+        repeat (APB_CLEAR_EDGES - 1) sync_pclk();
+      end
+    join
+    apb_transfer(12'h00C, 1'b1, 32'h00FF_0000, data, error, ended);
+    if (!ended || error) fail("first write of ERRORS after the core reset failed");
+    else model_write(12'h00C, 32'h00FF_0000);
+    wait_accepted(count + 1);
+    trigger_length = 5;
+    trigger_at_edge = clock_edge + 1;
+    while (trigger_at_edge >= 0) sync_clk();
+    abort_at_edge = clock_edge + 2;
+    wait_idle();
+    expect_status(STATUS_ABORTED);
+    read_errors("the core reset and the first write after it");
+  endtask
+
   // a silent response has zero sums, so its angles take two cycles each and end before the presence test,
   // and it follows a present stream so that a flag left from that response would show
   task automatic run_silent();
@@ -2110,7 +2471,10 @@
     else if (test_name == "core_reset") run_core_reset();
     else if (test_name == "apb_reset") run_apb_reset();
     else if (test_name == "abort") run_abort();
-    else if (test_name == "registers") run_registers();
+    else if (test_name == "registers") begin
+      run_registers();
+      run_error_fields();
+    end
     else if (test_name == "cfo") begin
       names = '{"cfo_n2", "cfo_n4", "cfo_10db", "cfo_20db", "cfo_correlated", "sign_flat_1x1", "sign_flat_4x4"};
       run_cases(names);

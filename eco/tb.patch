diff --git a/tb/aldan_scp_tb.sv b/tb/aldan_scp_tb.sv
index 2f01d4b..2a8a718 100644
--- a/tb/aldan_scp_tb.sv
+++ b/tb/aldan_scp_tb.sv
@@ -304,7 +304,8 @@ module aldan_scp_tb;
     SOURCE_TAG,
     SOURCE_SAMPLES,
     SOURCE_PATTERN,
-    SOURCE_PRBS
+    SOURCE_PRBS,
+    SOURCE_PROBE
   } source_mode_t;
 
   source_mode_t source_mode;
@@ -335,6 +336,9 @@ module aldan_scp_tb;
   int           pattern_pairs;
   logic [11:0]  pattern [2048];
   int           tag_since;
+  logic [95:0]  probe_words [int];
+  bit           probe_random;
+  int           probe_range;
 
   logic [103:0] case_stream [MAX_PAIRS];
   logic [27:0]  case_expect [MAX_PAIRS];
@@ -458,6 +462,11 @@ module aldan_scp_tb;
               launch_data[lane][slot] = 24'($urandom);
             end
           end
+          SOURCE_PROBE: begin
+            if (probe_words.exists(index)) launch_data[lane][slot] = probe_words[index][24 * lane +: 24];
+            else if (probe_random) launch_data[lane][slot] = random_pair(probe_range);
+            else launch_data[lane][slot] = '0;
+          end
           default: begin
             launch_data[lane][slot] = '0;
           end
@@ -663,7 +672,9 @@ module aldan_scp_tb;
   task automatic reg_write_word(logic [9:0] address, logic [31:0] data);
     logic [31:0] result;
     bit          acknowledged;
+    if (address == ADDR_CONTROL) format_request(data);
     host_transfer(1'b1, address, data, result, acknowledged);
+    if (address == ADDR_CONTROL) format_landed(acknowledged ? last_ack_cycle + 4 : cycle);
     if (!acknowledged) return;
     model_write(address, data);
     // the block returns the value written; we accept the port value or the stored bits
@@ -750,22 +761,72 @@ module aldan_scp_tb;
   // ---------------------------------------------------------------------------
   // DAC checks
 
-  typedef enum int {DAC_OFF, DAC_CASE, DAC_TAG, DAC_MODEL, DAC_PATH, DAC_LEVEL} dac_mode_t;
+  typedef enum int {DAC_OFF, DAC_CASE, DAC_TAG, DAC_MODEL, DAC_PATH, DAC_LEVEL, DAC_PROBE} dac_mode_t;
 
   dac_mode_t   dac_mode;
   logic [27:0] dac_history [HISTORY];
   int          dac_zero_from;
   int          dac_zero_to;
+  logic [27:0] dac_word;
+
+  // DAC format. A core reset selects offset binary with the DAC disabled, and a CONTROL write
+  // may land from its request until 4 cycles after its acknowledgement. In that window a word
+  // that is the old setting's zero is taken as zero, and any other word is read in the new format.
+  bit format_offset;
+  bit format_enable;
+  bit format_old_offset;
+  bit format_old_enable;
+  bit format_pending;
+  int format_from;
+  int format_to;
+
+  function automatic logic [27:0] dac_flip(bit offset);
+    return offset ? DAC_OFFSET_FLIP : '0;
+  endfunction
+
+  function automatic void format_request(logic [31:0] control);
+    format_old_offset = format_offset;
+    format_old_enable = format_enable;
+    format_offset = control[CONTROL_OFFSET];
+    format_enable = control[CONTROL_DAC];
+    format_pending = 1'b1;
+    format_from = cycle;
+    format_to = FAR;
+  endfunction
+
+  function automatic void format_landed(int by_cycle);
+    format_pending = 1'b0;
+    format_to = by_cycle;
+  endfunction
+
+  // a CONTROL write still waiting for its acknowledgement is served after the reset
+  always @(negedge core_rst_n) begin
+    format_old_offset = 1'b1;
+    format_old_enable = 1'b0;
+    if (!format_pending) begin
+      format_offset = 1'b1;
+      format_enable = 1'b0;
+      format_from = FAR;
+      format_to = FAR;
+    end
+  end
+
+  // the bus as the two's complement word that the checks compare
+  function automatic logic [27:0] dac_view(logic [27:0] bus, int now);
+    if (now >= format_from && now <= format_to && !format_old_enable && bus === dac_flip(format_old_offset)) return '0;
+    return bus ^ dac_flip(format_offset);
+  endfunction
 
   always @(negedge core_clk) begin
     if (settings_ready && $realtime > 1.0 && cycle >= 0) begin
-      dac_history[cycle % HISTORY] = dac_data;
+      dac_word = dac_view(dac_data, cycle);
+      dac_history[cycle % HISTORY] = dac_word;
       if (core_rst_n === 1'b0) begin
-        if (dac_data !== '0) fail($sformatf("dac_data %07h during core_rst_n", dac_data));
+        if (dac_data !== DAC_OFFSET_FLIP) fail($sformatf("dac_data %07h during core_rst_n", dac_data));
         if (reg_ack !== 1'b0) fail("reg_ack high during core_rst_n");
         if (reg_rdata !== '0) fail($sformatf("reg_rdata %08h during core_rst_n", reg_rdata));
       end
-      if (cycle >= dac_zero_from && cycle <= dac_zero_to && dac_data !== '0) begin
+      if (cycle >= dac_zero_from && cycle <= dac_zero_to && dac_word !== '0) begin
         fail($sformatf("dac_data %07h where it must be zero", dac_data));
       end
       if (dac_mode != DAC_OFF && $isunknown(dac_data)) begin
@@ -777,6 +838,7 @@ module aldan_scp_tb;
           DAC_MODEL: check_model(cycle);
           DAC_PATH:  check_path(cycle);
           DAC_LEVEL: check_level(cycle);
+          DAC_PROBE: check_probe(cycle);
           default: ;
         endcase
       end
@@ -797,10 +859,10 @@ module aldan_scp_tb;
 
     if (index >= case_first_active) begin
       samples_expected += 2;
-      if (dac_data[13:0] === case_expect[index][13:0]) samples_delivered++;
-      if (dac_data[27:14] === case_expect[index][27:14]) samples_delivered++;
+      if (dac_word[13:0] === case_expect[index][13:0]) samples_delivered++;
+      if (dac_word[27:14] === case_expect[index][27:14]) samples_delivered++;
     end
-    if (dac_data !== case_expect[index]) begin
+    if (dac_word !== case_expect[index]) begin
       case_mismatches++;
       if (case_mismatches <= 10) begin
         fail($sformatf("pair %0d: dac_data %07h, expected %07h", index, dac_data, case_expect[index]));
@@ -867,8 +929,8 @@ module aldan_scp_tb;
     int          latency;
     int          expected_latency;
     int          slot;
-    low = dac_data[13:0];
-    high = dac_data[27:14];
+    low = dac_word[13:0];
+    high = dac_word[27:14];
     if (now < tag_since + 64) return;
 
     if (low[13:12] != {2{low[11]}} || high[13:12] != {2{high[11]}}) begin
@@ -1039,14 +1101,14 @@ module aldan_scp_tb;
     with_middle = 1'b0;
     with_next = 1'b0;
     foreach (model_candidates[position]) begin
-      if (dac_data === model_word(launch, model_taps, model_candidates[position])) begin
+      if (dac_word === model_word(launch, model_taps, model_candidates[position])) begin
         with_current = 1'b1;
         kept.push_back(model_candidates[position]);
       end
     end
     if (!with_current && model_taps_pending && model_taps_has_middle) begin
       foreach (model_candidates[position]) begin
-        if (dac_data === model_word(launch, model_taps_middle, model_candidates[position])) begin
+        if (dac_word === model_word(launch, model_taps_middle, model_candidates[position])) begin
           with_middle = 1'b1;
           kept.push_back(model_candidates[position]);
         end
@@ -1054,7 +1116,7 @@ module aldan_scp_tb;
     end
     if (!with_current && !with_middle && model_taps_pending) begin
       foreach (model_candidates[position]) begin
-        if (dac_data === model_word(launch, model_taps_next, model_candidates[position])) begin
+        if (dac_word === model_word(launch, model_taps_next, model_candidates[position])) begin
           with_next = 1'b1;
           kept.push_back(model_candidates[position]);
         end
@@ -1693,7 +1755,7 @@ module aldan_scp_tb;
       for (int h = 0; h < hyp_count; h++) begin
         word = path_word(h, launch);
         if (h == 0) first_word = word;
-        if (word === dac_data && !skip) begin
+        if (word === dac_word && !skip) begin
           if (kept != h) begin
             hyp_taps[kept] = hyp_taps[h];
             hyp_before[kept] = hyp_before[h];
@@ -1716,7 +1778,7 @@ module aldan_scp_tb;
         path_y = view_y[view];
         word = path_word(0, launch);
         if (view == 0) first_word = word;
-        if (word === dac_data || skip) begin
+        if (word === dac_word || skip) begin
           if (kept != view) view_copy(view, kept);
           kept++;
         end
@@ -1767,8 +1829,8 @@ module aldan_scp_tb;
     bit found;
     if (now < level_from) return;
     level_words++;
-    early = int'($signed(dac_data[13:0]));
-    late = int'($signed(dac_data[27:14]));
+    early = int'($signed(dac_word[13:0]));
+    late = int'($signed(dac_word[27:14]));
     found = 1'b0;
     for (int count = level_count; count <= level_count + 3; count++) begin
       if (!found && early == level_output(count) && late == level_output(count)) begin
@@ -3987,6 +4049,480 @@ module aldan_scp_tb;
     end
   endtask
 
+  // ---------------------------------------------------------------------------
+  // DAC format and clip runs
+
+  // The DAC runs drive the unity path with all four lanes and GAIN_FIXED 65, so each DAC sample
+  // is round_6(65 x) of its lane sum x. Sums of 8065, 8066, -8066 and -8067 then round to 8191,
+  // 8192, -8192 and -8193. Every word is compared with the lane sums of its launch in the setting
+  // (format and enable) of the cycle in which the DAC register takes it.
+  localparam int PROBE_GAIN = 65;
+  localparam int FULL_SCALE = 8065;
+  localparam int ABOVE_FULL = 8066;
+  localparam int LOW_SCALE  = -8066;
+  localparam int BELOW_LOW  = -8067;
+
+  logic [1:0]  probe_setting;
+  logic [1:0]  probe_next;
+  int          probe_change_from;
+  int          probe_change_by;
+  int          probe_ack;
+  int          probe_landed;
+  int          probe_changes;
+  int          probe_landing_min;
+  int          probe_landing_max;
+  int          probe_check_from;
+  int          probe_data_from;
+  int          probe_words_checked;
+  int          probe_clip_at;
+  logic [27:0] probe_bus [HISTORY];
+  int          rdata_cycle;
+
+  always @(reg_rdata) rdata_cycle = cycle;
+
+  // settings are {offset binary, enable}; a core reset gives offset binary with the DAC disabled
+  always @(negedge core_rst_n) begin
+    probe_setting = 2'b10;
+    probe_change_from = NONE;
+  end
+
+  // lane words whose sums are `low` and `high`
+  function automatic logic [95:0] probe_pair(int low, int high);
+    logic [95:0] words;
+    int          sums [2];
+    int          part [2];
+    sums = '{low, high};
+    for (int lane = 0; lane < 4; lane++) begin
+      for (int half = 0; half < 2; half++) begin
+        part[half] = sums[half] / 4;
+        if (lane == 0) part[half] += sums[half] - 4 * (sums[half] / 4);
+      end
+      words[24 * lane +: 24] = {12'(part[1]), 12'(part[0])};
+    end
+    return words;
+  endfunction
+
+  function automatic longint probe_rounded(int launch, int half);
+    int total;
+    int slot;
+    slot = launch % HISTORY;
+    total = 0;
+    for (int lane = 0; lane < 4; lane++) total += signed12(launch_data[lane][slot][12 * half +: 12]);
+    return round_shift(longint'(total) * PROBE_GAIN, 6);
+  endfunction
+
+  function automatic bit probe_limited(int launch);
+    longint rounded;
+    for (int half = 0; half < 2; half++) begin
+      rounded = probe_rounded(launch, half);
+      if (rounded > 8191 || rounded < -8192) return 1'b1;
+    end
+    return 1'b0;
+  endfunction
+
+  function automatic logic [27:0] probe_word(int launch, logic [1:0] setting);
+    logic [13:0] sample [2];
+    if (!setting[0]) return dac_flip(setting[1]);
+    for (int half = 0; half < 2; half++) sample[half] = 14'(saturate(probe_rounded(launch, half), 14));
+    return {sample[1], sample[0]} ^ dac_flip(setting[1]);
+  endfunction
+
+  function automatic string setting_name(logic [1:0] setting);
+    return {setting[1] ? "offset binary" : "two's complement", setting[0] ? ", enabled" : ", disabled"};
+  endfunction
+
+  // A CONTROL write may show from its request on and must show from 5 cycles after its
+  // acknowledgement, and once a word has shown the new setting no later word may show the old one.
+  function automatic void check_probe(int now);
+    int          launch;
+    logic [27:0] expected;
+    logic [27:0] old_word;
+    logic [27:0] new_word;
+    logic [1:0]  setting;
+    bit          changing;
+    launch = now - LATENCY;
+    probe_bus[now % HISTORY] = dac_data;
+    if (now < probe_check_from) return;
+
+    if (probe_change_from != NONE && now > probe_change_by) begin
+      if (probe_landed != NONE) begin
+        if (probe_landed - probe_ack < probe_landing_min) probe_landing_min = probe_landed - probe_ack;
+        if (probe_landed - probe_ack > probe_landing_max) probe_landing_max = probe_landed - probe_ack;
+      end
+      probe_setting = probe_next;
+      probe_change_from = NONE;
+    end
+    changing = probe_change_from != NONE && now >= probe_change_from;
+    if (launch < probe_data_from && (probe_setting[0] || (changing && probe_next[0]))) return;
+
+    setting = probe_setting;
+    old_word = probe_word(launch, probe_setting);
+    expected = old_word;
+    if (changing) begin
+      new_word = probe_word(launch, probe_next);
+      if (probe_landed == NONE && new_word !== old_word && dac_data === new_word) begin
+        probe_landed = now;
+        probe_changes++;
+      end
+      if (probe_landed != NONE) begin
+        expected = new_word;
+        setting = probe_next;
+      end
+    end
+    probe_words_checked++;
+
+    if (dac_data !== expected) begin
+      if (changing && ((dac_data[13:0] === old_word[13:0] && dac_data[27:14] === new_word[27:14]) ||
+                       (dac_data[13:0] === new_word[13:0] && dac_data[27:14] === old_word[27:14]))) begin
+        fail($sformatf("dac_data %07h mixes two settings in one word (%07h in %s, %07h in %s)", dac_data, old_word,
+                       setting_name(probe_setting), new_word, setting_name(probe_next)));
+      end else begin
+        fail($sformatf("dac_data %07h for launch %0d, expected %07h in %s", dac_data, launch, expected,
+                       setting_name(setting)));
+      end
+    end else if (setting[0] && probe_limited(launch)) begin
+      probe_clip_at = now;
+    end
+  endfunction
+
+  // a CONTROL write checked at the DAC, and read back
+  task automatic probe_control(logic [31:0] value);
+    int limit;
+    limit = cycle + 40;
+    while (probe_change_from != NONE && cycle < limit) @(posedge core_clk);
+    if (probe_change_from != NONE) fail("bench: a CONTROL change was not settled");
+    probe_next = {value[CONTROL_OFFSET], value[CONTROL_DAC]};
+    probe_landed = NONE;
+    probe_change_by = FAR;
+    probe_change_from = cycle;
+    reg_write_word(ADDR_CONTROL, value);
+    probe_ack = last_ack_cycle;
+    probe_change_by = last_ack_cycle + 4;
+    reg_expect_model(ADDR_CONTROL, "CONTROL read back after a write");
+  endtask
+
+  function automatic logic [31:0] probe_control_word(bit offset, bit enable);
+    return 32'hF | (32'(enable) << CONTROL_DAC) | (32'(offset) << CONTROL_OFFSET);
+  endfunction
+
+  // Lanes are back at the DAC by 256 + 3 turns + 40 cycles after a reset (the trim line fills,
+  // then the lane aligns at a marker), and their sums are known there from then on.
+  task automatic probe_lanes_released(string what);
+    logic [31:0] status;
+    probe_data_from = core_reset_release_cycle + 256 + 3 * turn_length + 40;
+    wait_until_cycle(probe_data_from + LATENCY);
+    reg_read_word(ADDR_STATUS, status);
+    if (status[3:0] !== 4'hF) fail($sformatf("%s: STATUS.released %b", what, status[3:0]));
+  endtask
+
+  // The DAC runs may follow another run in the same simulation, so they set up all they use.
+  task automatic probe_start();
+    dac_mode = DAC_OFF;
+    dac_zero_from = FAR;
+    dac_zero_to = FAR;
+    test_mode = 1'b0;
+    lanes_in_step = 1'b0;
+    rev_skip = 0;
+    stray_marker_permille = 0;
+    case_start = NONE;
+    tag_since = FAR;
+    host_delay_ns = 6;
+    for (int lane = 0; lane < 4; lane++) begin
+      lane_stopped[lane] = 1'b0;
+      lane_extra_edges[lane] = 0;
+      marked_invalid[lane] = 0;
+      valid_low_permille[lane] = 0;
+      tag_enabled[lane] = 1'b0;
+    end
+    tag_reset_state();
+    probe_words.delete();
+    probe_random = 1'b0;
+    probe_range = 1900;
+    probe_check_from = FAR;
+    probe_data_from = FAR;
+    probe_clip_at = NONE;
+    probe_changes = 0;
+    probe_landing_min = FAR;
+    probe_landing_max = -FAR;
+    probe_words_checked = 0;
+    port_checks = 1'b0;
+    if (round_shift(FULL_SCALE * PROBE_GAIN, 6) != 8191 || round_shift(ABOVE_FULL * PROBE_GAIN, 6) != 8192 ||
+        round_shift(LOW_SCALE * PROBE_GAIN, 6) != -8192 || round_shift(BELOW_LOW * PROBE_GAIN, 6) != -8193) begin
+      fail("bench: the probe sums do not round to the limits");
+    end
+
+    random_start();
+    probe_check_from = cycle;
+    dac_mode = DAC_PROBE;
+    source_mode = SOURCE_PROBE;
+    start_turns(100);
+    reg_expect(ADDR_ID, BLOCK_ID, '1, "ID");
+    reg_expect(ADDR_CONTROL, 32'h0000_2000, '1, "CONTROL after reset");
+    reg_expect(ADDR_STATUS, 0, 32'h1 << STATUS_DAC_CLIP, "dac_clip after reset");
+    for (int lane = 0; lane < 4; lane++) reg_write_word(ADDR_LANE_TRIM + 10'(lane), 0);
+    reg_write_word(ADDR_GAIN_FIXED, PROBE_GAIN);
+    probe_control(probe_control_word(1'b1, 1'b0));
+    probe_lanes_released("lanes after reset");
+  endtask
+
+  task automatic probe_finish(int words);
+    dac_mode = DAC_OFF;
+    if (probe_words_checked < words) fail($sformatf("bench: only %0d DAC words were checked", probe_words_checked));
+    $display("%0d DAC words checked, %0d setting changes seen at the DAC, %0d to %0d cycles after reg_ack",
+             probe_words_checked, probe_changes, probe_landing_min, probe_landing_max);
+  endtask
+
+  // sample on the bus for the sums FULL_SCALE, LOW_SCALE and 0, as the specification gives it
+  function automatic logic [13:0] bus_sample(int sum, bit offset, bit enable);
+    if (!enable || sum == 0) return offset ? 14'h2000 : 14'h0000;
+    if (sum == FULL_SCALE) return offset ? 14'h3FFF : 14'h1FFF;
+    return offset ? 14'h0000 : 14'h2000;
+  endfunction
+
+  // full scale both ways and zero in each sample, against the bus values of the specification
+  task automatic probe_levels(bit offset, bit enable);
+    int          launch;
+    int          sums [5][2];
+    logic [27:0] expected;
+    logic [27:0] seen;
+    sums = '{'{FULL_SCALE, LOW_SCALE}, '{LOW_SCALE, FULL_SCALE}, '{0, 0}, '{FULL_SCALE, FULL_SCALE},
+             '{LOW_SCALE, LOW_SCALE}};
+    launch = cycle + 8;
+    for (int pair = 0; pair < 5; pair++) probe_words[launch + pair] = probe_pair(sums[pair][0], sums[pair][1]);
+    wait_until_cycle(launch + 5 + LATENCY + 2);
+    for (int pair = 0; pair < 5; pair++) begin
+      expected = {bus_sample(sums[pair][1], offset, enable), bus_sample(sums[pair][0], offset, enable)};
+      seen = probe_bus[(launch + pair + LATENCY) % HISTORY];
+      if (seen !== expected) begin
+        fail($sformatf("sums %0d and %0d in %s: dac_data %07h, expected %07h", sums[pair][0], sums[pair][1],
+                       setting_name({offset, enable}), seen, expected));
+      end
+    end
+  endtask
+
+  // ID, reset values, CONTROL bit 13 read back, both formats at full scale, zero and disabled,
+  // and format changes in mid-traffic
+  task automatic run_dac_format();
+    logic [31:0] value;
+    bit          offset;
+    int          changes;
+    probe_start();
+
+    progress("full scale, zero and the disabled output in both formats");
+    for (int round = 0; round < 3; round++) begin
+      offset = (round != 1);
+      probe_control(probe_control_word(offset, 1'b1));
+      probe_levels(offset, 1'b1);
+      probe_control(probe_control_word(offset, 1'b0));
+      probe_levels(offset, 1'b0);
+    end
+
+    progress("format changes in mid-traffic");
+    probe_control(probe_control_word(1'b0, 1'b1));
+    probe_random = 1'b1;
+    wait_cycles(LATENCY + 10);
+    changes = probe_changes;
+    for (int change = 0; change < 20; change++) begin
+      host_delay_ns = $urandom_range(0, 25);
+      wait_cycles($urandom_range(0, 30));
+      // a change of format alone, of format and enable together, or neither
+      case (change % 5)
+        3: value = probe_control_word(!probe_setting[1], !probe_setting[0]);
+        4: value = probe_control_word(probe_setting[1], 1'b1);
+        default: value = probe_control_word(!probe_setting[1], 1'b1);
+      endcase
+      value |= $urandom & 32'hFFFF_C000;
+      probe_control(value);
+      wait_cycles(8);
+    end
+    host_delay_ns = 6;
+    if (probe_changes - changes != 20) fail($sformatf("bench: %0d of 20 changes in mid-traffic were seen at the DAC", probe_changes - changes));
+    probe_random = 1'b0;
+    wait_cycles(LATENCY + 10);
+
+    // full scale is not limited, so the flag stays clear
+    reg_expect(ADDR_STATUS, 0, 32'h1 << STATUS_DAC_CLIP, "dac_clip after full scale without a limited sample");
+    reg_expect(ADDR_ID, BLOCK_ID, '1, "ID");
+    probe_finish(1500);
+  endtask
+
+  task automatic clip_clear();
+    reg_write_word(ADDR_STATUS_CLEAR, 32'h1 << STATUS_DAC_CLIP);
+    reg_expect(ADDR_STATUS, 0, 32'h1 << STATUS_DAC_CLIP, "dac_clip after STATUS_CLEAR");
+  endtask
+
+  // one pair with sums `low` and `high`, which sets dac_clip if `limited`
+  task automatic clip_case(int low, int high, bit limited);
+    int launch;
+    clip_clear();
+    launch = cycle + 8;
+    probe_words[launch] = probe_pair(low, high);
+    probe_clip_at = NONE;
+    wait_until_cycle(launch + LATENCY + 2);
+    reg_expect(ADDR_STATUS, 32'(limited) << STATUS_DAC_CLIP, 32'h1 << STATUS_DAC_CLIP,
+               $sformatf("dac_clip after sums %0d and %0d in %s", low, high, setting_name(probe_setting)));
+    if (limited != (probe_clip_at == launch + LATENCY)) fail("bench: the clipped word was not where it was planned");
+  endtask
+
+  // Reads and STATUS_CLEAR writes around a clip. An access acts on the edge on which reg_rdata
+  // takes its value, which the bench sees because an ID read comes first. The DAC register takes
+  // the clipped sample on edge C, so a read taken on C + 2 or later must see the flag, and a clear
+  // taken on C + 1 meets the setting and must leave it set.
+  task automatic clip_sweep(bit clear);
+    logic [31:0] value;
+    int          launch;
+    int          clip_cycle;
+    int          taken;
+    bit          expected;
+    bit          covered [2];
+    covered = '{1'b0, 1'b0};
+    host_delay_ns = 0;
+    for (int offset = -6; offset <= -1; offset++) begin
+      clip_clear();
+      launch = cycle + 20;
+      case ((offset + 6) % 4)
+        0: probe_words[launch] = probe_pair(ABOVE_FULL, 0);
+        1: probe_words[launch] = probe_pair(0, ABOVE_FULL);
+        2: probe_words[launch] = probe_pair(BELOW_LOW, 0);
+        default: probe_words[launch] = probe_pair(0, BELOW_LOW);
+      endcase
+      clip_cycle = launch + LATENCY;
+      probe_clip_at = NONE;
+      reg_read_word(ADDR_ID, value);
+      wait_until_cycle(clip_cycle + offset);
+      #1.0;
+      if (clear) begin
+        reg_write_word(ADDR_STATUS_CLEAR, 32'h1 << STATUS_DAC_CLIP);
+        taken = rdata_cycle;
+        reg_read_word(ADDR_STATUS, value);
+        expected = (taken <= clip_cycle + 1);
+      end else begin
+        reg_read_word(ADDR_STATUS, value);
+        taken = rdata_cycle;
+        expected = (taken >= clip_cycle + 2);
+      end
+      if (probe_clip_at != clip_cycle) fail("bench: the clipped word was not where it was planned");
+      if (taken <= clip_cycle + offset) fail("bench: reg_rdata did not change at the access");
+      if (value[STATUS_DAC_CLIP] !== expected) begin
+        fail($sformatf("%s taken %0d cycles after the DAC register took a clipped sample: dac_clip %b, expected %b",
+                       clear ? "STATUS_CLEAR" : "STATUS read", taken - clip_cycle, value[STATUS_DAC_CLIP], expected));
+      end
+      if (taken == clip_cycle + 1) covered[0] = 1'b1;
+      if (taken == clip_cycle + 2) covered[1] = 1'b1;
+    end
+    if (!covered[0] || !covered[1]) fail("bench: no access was taken on C + 1 or on C + 2");
+    host_delay_ns = 6;
+  endtask
+
+  // the clip flag on both sides of both limits, with the DAC disabled, cleared and cycle by cycle
+  task automatic run_dac_clip();
+    int launch;
+    probe_start();
+    for (int offset = 0; offset < 2; offset++) begin
+      progress($sformatf("both sides of both limits in %s", offset ? "offset binary" : "two's complement"));
+      probe_control(probe_control_word(offset, 1'b1));
+      clip_case(FULL_SCALE, 0, 1'b0);
+      clip_case(ABOVE_FULL, 0, 1'b1);
+      clip_case(0, FULL_SCALE, 1'b0);
+      clip_case(0, ABOVE_FULL, 1'b1);
+      clip_case(LOW_SCALE, 0, 1'b0);
+      clip_case(BELOW_LOW, 0, 1'b1);
+      clip_case(0, LOW_SCALE, 1'b0);
+      clip_case(0, BELOW_LOW, 1'b1);
+      clip_case(FULL_SCALE, LOW_SCALE, 1'b0);
+      clip_case(8188, -8192, 1'b1);
+
+      // only bit 19 of STATUS_CLEAR clears the flag
+      reg_write_word(ADDR_STATUS_CLEAR, ~(32'h1 << STATUS_DAC_CLIP));
+      reg_expect(ADDR_STATUS, 32'h1 << STATUS_DAC_CLIP, 32'h1 << STATUS_DAC_CLIP, "dac_clip after STATUS_CLEAR without bit 19");
+      clip_clear();
+
+      progress("saturation with the DAC disabled");
+      probe_control(probe_control_word(offset, 1'b0));
+      launch = cycle + 8;
+      for (int pair = 0; pair < 40; pair++) begin
+        probe_words[launch + pair] = (pair % 2) ? probe_pair(8188, -8192) : probe_pair(-8192, 8188);
+      end
+      wait_until_cycle(launch + 40 + LATENCY + 4);
+      reg_expect(ADDR_STATUS, 0, 32'h1 << STATUS_DAC_CLIP, "dac_clip after limited samples with the DAC disabled");
+      probe_control(probe_control_word(offset, 1'b1));
+
+      progress("STATUS reads and clears cycle by cycle");
+      clip_sweep(1'b0);
+      clip_sweep(1'b1);
+    end
+    probe_finish(1500);
+  endtask
+
+  // core reset of `length_ns` that starts inside a core cycle, clear of both edges
+  task automatic probe_core_reset(real length_ns);
+    @(posedge core_clk);
+    #(1.0 + real'($urandom_range(0, 4000)) / 1000.0 + (($urandom_range(0, 1) == 1) ? period / 2.0 : 0.0));
+    core_rst_n = 1'b0;
+    #(length_ns);
+    core_rst_n = 1'b1;
+    core_reset_release_cycle = cycle;
+    core_reset_release_ns = $realtime;
+    reset_register_model();
+    probe_data_from = FAR;
+    wait_until_time(core_reset_release_ns + 3.0 * period);
+  endtask
+
+  // core resets in mid-traffic in three settings, then lane resets in offset binary
+  task automatic run_dac_resets();
+    logic [1:0] settings [3];
+    int         launch;
+    int         lane;
+    probe_start();
+    probe_random = 1'b1;
+    settings = '{2'b01, 2'b11, 2'b00};
+    foreach (settings[round]) begin
+      progress($sformatf("core reset in mid-traffic in %s", setting_name(settings[round])));
+      probe_control(probe_control_word(settings[round][1], settings[round][0]));
+      if (settings[round][0]) begin
+        launch = cycle + 8;
+        probe_words[launch] = probe_pair(8188, 0);
+        wait_until_cycle(launch + LATENCY + 2);
+        reg_expect(ADDR_STATUS, 32'h1 << STATUS_DAC_CLIP, 32'h1 << STATUS_DAC_CLIP, "dac_clip before a core reset");
+      end
+      wait_cycles($urandom_range(LATENCY, 80));
+
+      // the bus is checked at 0x2000 in each sample through the reset and until CONTROL is written
+      probe_core_reset(50.0 + real'($urandom_range(0, 60000)) / 1000.0);
+      reg_expect(ADDR_ID, BLOCK_ID, '1, "ID after a core reset");
+      reg_expect(ADDR_CONTROL, 32'h0000_2000, '1, "CONTROL after a core reset");
+      reg_expect(ADDR_STATUS, 0, 32'h1 << STATUS_DAC_CLIP, "dac_clip after a core reset");
+      wait_cycles(300);
+      reg_write_word(ADDR_GAIN_FIXED, PROBE_GAIN);
+      probe_control(probe_control_word(1'b1, 1'b0));
+      probe_lanes_released("lanes after a core reset");
+    end
+    probe_control(probe_control_word(1'b0, 1'b1));
+    wait_cycles(2 * LATENCY);
+    probe_random = 1'b0;
+    wait_cycles(LATENCY + 4);
+    probe_finish(1500);
+
+    // tagged lanes in offset binary, read through the bench's format model
+    progress("lane resets in mid-traffic in offset binary");
+    reg_write_word(ADDR_GAIN_FIXED, 64);
+    reg_write_word(ADDR_CONTROL, unity_control(4'hF) | (32'h1 << CONTROL_OFFSET));
+    for (int lane = 0; lane < 4; lane++) tag_enabled[lane] = 1'b1;
+    source_mode = SOURCE_TAG;
+    tag_since = cycle;
+    tag_words = 0;
+    dac_mode = DAC_TAG;
+    wait_lanes_active(4'hF, 200, "tagged lanes in offset binary");
+    lane = $urandom_range(0, 3);
+    latency_lane_reset(4'(1 << lane));
+    latency_lane_reset(4'(1 << ((lane + $urandom_range(1, 3)) % 4)));
+    check_status_clean(4'hF, "lane resets in offset binary");
+    reg_expect(ADDR_STATUS, 0, 32'h1 << STATUS_DAC_CLIP, "dac_clip after lane resets");
+    reg_expect_model(ADDR_CONTROL, "CONTROL after lane resets");
+    dac_mode = DAC_OFF;
+    if (tag_words < 1000) fail($sformatf("only %0d lane words were measured", tag_words));
+  endtask
+
   // ---------------------------------------------------------------------------
   // main
 
@@ -4011,6 +4547,13 @@ module aldan_scp_tb;
     dac_mode = DAC_OFF;
     dac_zero_from = FAR;
     dac_zero_to = FAR;
+    format_offset = 1'b1;
+    format_enable = 1'b0;
+    format_old_offset = 1'b1;
+    format_old_enable = 1'b0;
+    format_pending = 1'b0;
+    format_from = FAR;
+    format_to = FAR;
     source_mode = SOURCE_RANDOM;
     turns_on = 1'b0;
     turn_length = 100;
@@ -4105,23 +4648,19 @@ module aldan_scp_tb;
 
   end
 
-  initial begin : main
-    if (!$value$plusargs("period_ns=%f", period)) period = 12.5;
-    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
-    if (test_name == "capture") period = 40.0;
-    period_ps = int'(period * 1000.0);
-    case (test_name)
-      "workload", "notch_half_sample", "trims": watchdog_ns = 400_000.0;
-      "notch_max_k", "notch_delay_history", "eq_lms", "gain_tracker", "notch_delay_random": watchdog_ns = 800_000.0;
-      "resets":   watchdog_ns = 2_000_000.0;
-      "prbs":     watchdog_ns = 1_500_000.0;
-      default:    watchdog_ns = 600_000.0;
+  function automatic real run_budget_ns(string name);
+    case (name)
+      "workload", "notch_half_sample", "trims": return 400_000.0;
+      "notch_max_k", "notch_delay_history", "eq_lms", "gain_tracker", "notch_delay_random": return 800_000.0;
+      "resets":   return 2_000_000.0;
+      "prbs":     return 1_500_000.0;
+      "dac_format", "dac_clip", "dac_resets": return 400_000.0;
+      default:    return 600_000.0;
     endcase
-    $display("run %s, core_clk period %0.3f ns", test_name, period);
-    #1;
-    settings_ready = 1'b1;
+  endfunction
 
-    case (test_name)
+  task automatic run_named(string name);
+    case (name)
       "workload":   run_case("workload", 1'b1);
       "latency":    run_latency();
       "resets":     run_resets();
@@ -4130,7 +4669,7 @@ module aldan_scp_tb;
       "lane_valid": run_lane_valid();
       "capture":    run_capture();
       "notch_max_k": begin
-        run_case(test_name, 1'b0);
+        run_case(name, 1'b0);
         run_notch_path(1'b0);
       end
       "notch_delay_history": begin
@@ -4142,17 +4681,42 @@ module aldan_scp_tb;
         run_notch_random();
       end
       "eq_lms": begin
-        run_case(test_name, 1'b0);
+        run_case(name, 1'b0);
         run_lms();
         lms_active_loads();
       end
       "gain_tracker": begin
-        run_case(test_name, 1'b0);
+        run_case(name, 1'b0);
         run_tracker();
       end
-      "notch_half_sample", "trims": run_case(test_name, 1'b0);
-      default:      fail($sformatf("unknown run %s", test_name));
+      "notch_half_sample", "trims": run_case(name, 1'b0);
+      "dac_format": run_dac_format();
+      "dac_clip":   run_dac_clip();
+      "dac_resets": run_dac_resets();
+      default:      fail($sformatf("unknown run %s", name));
     endcase
+  endtask
+
+  // +then=NAME makes a second run after the first in the same simulation, which keeps the
+  // number of sign-off runs within its limit
+  initial begin : main
+    string then_name;
+    if (!$value$plusargs("period_ns=%f", period)) period = 12.5;
+    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
+    if (!$value$plusargs("then=%s", then_name)) then_name = "";
+    if (test_name == "capture") period = 40.0;
+    period_ps = int'(period * 1000.0);
+    watchdog_ns = run_budget_ns(test_name);
+    if (then_name != "") watchdog_ns += run_budget_ns(then_name);
+    $display("run %s%s, core_clk period %0.3f ns", test_name, then_name != "" ? {" then ", then_name} : "", period);
+    #1;
+    settings_ready = 1'b1;
+
+    // one call site, so that the simulator builds the runs once
+    for (int index = 0; index < ((then_name != "") ? 2 : 1); index++) begin
+      if (index == 1) progress($sformatf("run %s", then_name));
+      run_named((index == 0) ? test_name : then_name);
+    end
 
     if (ack_timeouts > 0) fail($sformatf("%0d register transfers got no acknowledge", ack_timeouts));
     $display("%0d register transfers, %0d core cycles", access_count, cycle);
diff --git a/tb/aldan_tb_pkg.sv b/tb/aldan_tb_pkg.sv
index c8db1d7..e665833 100644
--- a/tb/aldan_tb_pkg.sv
+++ b/tb/aldan_tb_pkg.sv
@@ -30,9 +30,11 @@ package aldan_tb_pkg;
   localparam int CONTROL_TRACKER = 10;
   localparam int CONTROL_GAIN    = 11;
   localparam int CONTROL_DAC     = 12;
+  localparam int CONTROL_OFFSET  = 13;
 
   // STATUS and NOTCH_DELAY_APPLIED fields
   localparam int STATUS_NOTCH_RESTART = 18;
+  localparam int STATUS_DAC_CLIP      = 19;
   localparam int APPLIED_LEAD         = 16;
 
   // notch delay and line read
@@ -42,7 +44,7 @@ package aldan_tb_pkg;
   localparam int NOTCH_LEAD_MAX      = 5;
   localparam int NOTCH_RESTART_PAIRS = 8;
 
-  localparam logic [31:0] BLOCK_ID = 32'h414C_4401;
+  localparam logic [31:0] BLOCK_ID = 32'h414C_4402;
 
   typedef enum int {REG_NONE, REG_RW, REG_RO, REG_WO, REG_MEMORY} register_kind_t;
 
@@ -71,6 +73,7 @@ package aldan_tb_pkg;
   function automatic logic [31:0] register_reset(logic [9:0] address);
     case (address)
       ADDR_ID:                  return BLOCK_ID;
+      ADDR_CONTROL:             return 32'h0000_2000;
       ADDR_NOTCH_DELAY:         return 32'h0000_FA00;
       ADDR_NOTCH_DELAY_APPLIED: return 32'h0005_FA00;
       ADDR_LMS_CONTROL:         return 32'h0000_0003;
@@ -82,7 +85,7 @@ package aldan_tb_pkg;
 
   function automatic logic [31:0] register_mask(logic [9:0] address);
     case (address)
-      ADDR_CONTROL:         return 32'h0000_1FFF;
+      ADDR_CONTROL:         return 32'h0000_3FFF;
       ADDR_PRBS_CONTROL:    return 32'h0000_000F;
       ADDR_NOTCH_DELAY:     return 32'h0000_FFFF;
       ADDR_NOTCH_K:         return 32'h0000_FFFF;
@@ -101,6 +104,9 @@ package aldan_tb_pkg;
     endcase
   endfunction
 
+  // DAC bus: offset binary inverts the top bit of each sample
+  localparam logic [27:0] DAC_OFFSET_FLIP = 28'h800_2000;
+
   // number formats
   function automatic longint round_shift(longint value, int bits);
     return (value + (64'sd1 <<< (bits - 1))) >>> bits;
diff --git a/tb/clock_gating_tb.sv b/tb/clock_gating_tb.sv
index 814438a..86b5697 100644
--- a/tb/clock_gating_tb.sv
+++ b/tb/clock_gating_tb.sv
@@ -493,6 +493,24 @@ module clock_gating_tb;
   bit dac_checks = 1'b0;
   int dac_from = FAR;
 
+  // DAC format, offset binary from every core reset. A CONTROL write may land from its request
+  // until 4 cycles after its acknowledgement, and in that window either format is taken.
+  bit format_offset = 1'b1;
+  bit format_before = 1'b1;
+  int format_from = FAR;
+  int format_to = FAR;
+
+  always @(negedge core_rst_n) begin
+    format_offset = 1'b1;
+    format_from = FAR;
+    format_to = FAR;
+  end
+
+  function automatic bit dac_matches(logic [27:0] word, int now);
+    if (dac_data === (word ^ (format_offset ? DAC_OFFSET_FLIP : '0))) return 1'b1;
+    return now >= format_from && now <= format_to && dac_data === (word ^ (format_before ? DAC_OFFSET_FLIP : '0));
+  endfunction
+
   function automatic void check_dac(int now);
     int          launch;
     int          slot;
@@ -505,7 +523,7 @@ module clock_gating_tb;
     slot = launch % HISTORY;
     seen = '0;
     expected = word_at(launch, 4'h0, seen);
-    match = (dac_data === expected);
+    match = dac_matches(expected, now);
     if (seen != '0) begin
       // a lane that may or may not take part is tried both ways on the unity path only
       if (taps_of[slot] != 0 || control_of[slot][CONTROL_NOTCH]) begin
@@ -515,7 +533,7 @@ module clock_gating_tb;
       for (int choice = 1; choice < 16; choice++) begin
         if ((4'(choice) & ~seen) != '0) continue;
         unused = '0;
-        if (dac_data === word_at(launch, 4'(choice), unused)) match = 1'b1;
+        if (dac_matches(word_at(launch, 4'(choice), unused), now)) match = 1'b1;
       end
     end
     words_checked++;
@@ -532,7 +550,7 @@ module clock_gating_tb;
   always @(negedge core_clk) begin
     if (ready && cycle >= 3) begin
       if (core_rst_n === 1'b0) begin
-        if (dac_data !== '0) fail($sformatf("dac_data %07h during core_rst_n", dac_data));
+        if (dac_data !== DAC_OFFSET_FLIP) fail($sformatf("dac_data %07h during core_rst_n", dac_data));
         if (reg_ack !== 1'b0) fail("reg_ack high during core_rst_n");
         if (reg_rdata !== '0) fail($sformatf("reg_rdata %08h during core_rst_n", reg_rdata));
       end
@@ -608,7 +626,14 @@ module clock_gating_tb;
     logic [31:0] result;
     logic [31:0] mask;
     int          word;
+    if (address == ADDR_CONTROL) begin
+      format_before = format_offset;
+      format_offset = data[CONTROL_OFFSET];
+      format_from = cycle;
+      format_to = FAR;
+    end
     transfer(1'b1, address, data, result);
+    if (address == ADDR_CONTROL) format_to = last_ack_cycle + 4;
     mask = register_mask(address);
     case (register_kind(address))
       REG_RW: begin
diff --git a/tb/xcheck_tb.sv b/tb/xcheck_tb.sv
index 7cfef3b..e102d56 100644
--- a/tb/xcheck_tb.sv
+++ b/tb/xcheck_tb.sv
@@ -25,6 +25,9 @@ module xcheck_tb;
   // lanes 0 to 3 enabled, notch and DAC on
   localparam logic [31:0] CONTROL_RUN = 32'h0000_110F;
 
+  // offset binary zero, which the DAC bus holds from reset until CONTROL is written
+  localparam logic [27:0] DAC_RESET = 28'h800_2000;
+
   // one turn of 200 samples, k = 0.875
   localparam logic [31:0] NOTCH_DELAY_TURN = 32'd200 << 6;
   localparam logic [31:0] NOTCH_K_RUN = 32'h0000_E000;
@@ -171,6 +174,7 @@ module xcheck_tb;
   int  dac_nonzero = 0;
   logic [3:0] released_seen = '0;
   logic       filled_seen = 1'b0;
+  bit         control_written = 1'b0;
 
   task automatic flag(input string name, input logic [63:0] value);
     failures++;
@@ -191,8 +195,9 @@ module xcheck_tb;
     if (core_rst_n === 1'b0 && $realtime > start_time) begin
       if (reg_ack !== 1'b0) flag("reg_ack in reset", 64'(reg_ack));
       if (reg_rdata !== 32'h0) flag("reg_rdata in reset", 64'(reg_rdata));
-      if (dac_data !== 28'h0) flag("dac_data in reset", 64'(dac_data));
+      if (dac_data !== DAC_RESET) flag("dac_data in reset", 64'(dac_data));
     end
+    if (core_rst_n === 1'b1 && !control_written && dac_data !== DAC_RESET) flag("dac_data before CONTROL is written", 64'(dac_data));
     if (cycles_after_reset >= SETTLE_CYCLES) begin
       if ($isunknown(reg_ack)) flag("reg_ack", 64'(reg_ack));
       if ($isunknown(reg_rdata)) flag("reg_rdata", 64'(reg_rdata));
@@ -265,6 +270,7 @@ module xcheck_tb;
     wait (cycles_after_reset >= 10);
     host_access(1'b1, ADDR_NOTCH_DELAY, NOTCH_DELAY_TURN);
     host_access(1'b1, ADDR_NOTCH_K, NOTCH_K_RUN);
+    control_written = 1'b1;
     host_access(1'b1, ADDR_CONTROL, CONTROL_RUN);
 
     // one word of each host memory, written and read back

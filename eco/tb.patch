--- a/tb/rf_model.sv
+++ b/tb/rf_model.sv
@@ -460,6 +460,169 @@
   endclass
 
   // --------------------------------------------------------------------------
+  // Write buffer occupancy of the ECO revision
+  // --------------------------------------------------------------------------
+
+  typedef struct packed {
+    bit         valid;
+    bit [7:0]   index;
+  } entry_t;
+
+  // The four banks of one partition, which every partition repeats. A bank
+  // raises its flag at BUFFER_DEPTH - 3 entries, and while the flag is high
+  // its head takes the write port and every new result enters the buffer.
+  class rf_bank_model;
+    int        depth;
+    int        entries;
+    int        threshold;
+    entry_t    buffer [4][$];
+    bit [3:0]  flag;
+    bit        clearing;
+    int        clear_row;
+    bit [2:0]  rr_valid;
+    bit [23:0] rr_index;
+    int        peak;
+    int        lost_total;
+
+    function new(int buffer_depth);
+      depth      = buffer_depth;
+      entries    = buffer_depth + 5;
+      threshold  = buffer_depth - 3;
+      peak       = 0;
+      lost_total = 0;
+      reset();
+    endfunction
+
+    function void reset();
+      foreach (buffer[b])
+        buffer[b].delete();
+      flag      = 4'hF;
+      clearing  = 1'b1;
+      clear_row = 0;
+      rr_valid  = '0;
+      rr_index  = '0;
+    endfunction
+
+    // rows cleared and buffers empty, as after a settled reset
+    function void idle();
+      reset();
+      flag     = '0;
+      clearing = 1'b0;
+    endfunction
+
+    // One cycle of a bank on the results in RR. Returns the buses whose
+    // results find no free entry. With commit set the bank moves to the end
+    // of the cycle, and flag_next is its flag for the next cycle.
+    function bit [2:0] bank_cycle(int b, bit commit, output bit flag_next);
+      bit [2:0] for_bank;
+      bit [2:0] push;
+      bit [2:0] lost;
+      int       direct;
+      int       pushed;
+      int       count;
+      bit       drain;
+      bit       pop;
+      entry_t   e;
+
+      for_bank = '0;
+      for (int bus = 0; bus < 3; bus++)
+        if (rr_valid[bus] && rr_index[8*bus +: 2] == b[1:0])
+          for_bank[bus] = 1'b1;
+
+      // write port: row clear, head ahead of results while flagged, lowest
+      // result, head
+      push   = for_bank;
+      direct = -1;
+      drain  = 1'b0;
+      count  = buffer[b].size();
+      if (clearing)
+        drain = 1'b0;
+      else if (flag[b])
+        drain = count > 0 && buffer[b][0].valid;
+      else if (for_bank != 0) begin
+        direct       = for_bank[0] ? 0 : for_bank[1] ? 1 : 2;
+        push[direct] = 1'b0;
+      end else
+        drain = count > 0 && buffer[b][0].valid;
+
+      // free entries go to the lower buses, and an invalid head leaves
+      // without the port
+      lost   = '0;
+      pushed = 0;
+      for (int bus = 0; bus < 3; bus++)
+        if (push[bus]) begin
+          if (entries - count > pushed)
+            pushed++;
+          else
+            lost[bus] = 1'b1;
+        end
+      pop       = count > 0 && (drain || !buffer[b][0].valid);
+      flag_next = (clearing && clear_row != 63) || count - int'(pop) + pushed >= threshold;
+
+      if (commit) begin
+        if (pop)
+          void'(buffer[b].pop_front());
+        if (direct >= 0)
+          foreach (buffer[b][n])
+            if (buffer[b][n].index == rr_index[8*direct +: 8])
+              buffer[b][n].valid = 1'b0;
+        for (int bus = 0; bus < 3; bus++)
+          if (push[bus] && !lost[bus]) begin
+            e.valid = 1'b1;
+            e.index = rr_index[8*bus +: 8];
+            buffer[b].push_back(e);
+          end
+        if (buffer[b].size() > peak)
+          peak = buffer[b].size();
+        for (int bus = 0; bus < 3; bus++)
+          if (lost[bus])
+            lost_total++;
+      end
+      return lost;
+    endfunction
+
+    // A cycle in which the banks take RR and RR takes the results presented
+    // in it. Returns those of them that will find no free entry in the next
+    // cycle. In reset the banks and RR are cleared and every result is
+    // dropped.
+    function bit [2:0] cycle(bit [2:0] valid, bit [23:0] index, bit in_reset);
+      bit [3:0] flag_next;
+      bit       next;
+      bit [2:0] lost;
+      bit [7:0] one;
+      if (in_reset) begin
+        reset();
+        return '0;
+      end
+
+      for (int b = 0; b < 4; b++) begin
+        void'(bank_cycle(b, 1'b1, next));
+        flag_next[b] = next;
+      end
+      flag = flag_next;
+      if (clearing) begin
+        clearing = clear_row != 63;
+        clear_row++;
+      end
+
+      // RR drops constants and a lower bus's result on the index of a higher one
+      rr_valid = valid;
+      rr_index = index;
+      for (int bus = 0; bus < 3; bus++) begin
+        one = index[8*bus +: 8];
+        if (is_constant(one) || (bus < 2 && valid[2] && one == index[23:16])
+            || (bus == 0 && valid[1] && one == index[15:8]))
+          rr_valid[bus] = 1'b0;
+      end
+
+      lost = '0;
+      for (int b = 0; b < 4; b++)
+        lost |= bank_cycle(b, 1'b0, next);
+      return lost;
+    endfunction
+  endclass
+
+  // --------------------------------------------------------------------------
   // APB registers
   // --------------------------------------------------------------------------
 
--- a/tb/rf_tb.sv
+++ b/tb/rf_tb.sv
@@ -80,6 +80,9 @@
     rf_model     model;
     rf_registers regs;
     rf_random    rng;
+    rf_bank_model banks;
+    int          buffer_depth = 4;
+    string       then_name = "";
 
     // core side
     int          cycle = 0;
@@ -100,6 +103,9 @@
     core_in_t    forced [$];
     bit [2:0]    forced_lost [$];
     bit [2:0]    lost_now = '0;
+    bit          forced_now = 1'b0;
+    bit          stall_exact = 1'b0;
+    int          flag_results = 0;
     int          clear_extra = 0;
 
     // traffic profile
@@ -469,11 +475,13 @@
 
     function core_in_t next_stimulus(bit held, bit stall_now);
       core_in_t s;
-      s        = '0;
-      lost_now = '0;
+      s          = '0;
+      lost_now   = '0;
+      forced_now = 1'b0;
       if (forced.size() > 0) begin
-        s        = forced.pop_front();
-        lost_now = forced_lost.pop_front();
+        s          = forced.pop_front();
+        lost_now   = forced_lost.pop_front();
+        forced_now = 1'b1;
         return s;
       end
       if (held) begin
@@ -615,6 +623,13 @@
         compare_core();
       else if (pins.opr_valid !== 6'd0)
         fail($sformatf("opr_valid %b right after the core reset", pins.opr_valid));
+
+      // Bank flags from the occupancy model. Nothing else lowers req_stall,
+      // and in exact runs nothing else raises it.
+      if (banks.flag != 0 && !stall_now)
+        fail($sformatf("req_stall low with bank flags %b", banks.flag));
+      if (stall_exact && banks.flag == 0 && stall_now)
+        fail("req_stall high with no bank flag");
     endfunction
 
     function void core_cycle();
@@ -622,6 +637,7 @@
       core_in_t taken;
       bit       held;
       bit       stall_now;
+      bit [2:0] lost;
 
       cycle++;
       stall_now = pins.req_stall;
@@ -636,6 +652,7 @@
         end
         model.reset();
         regs.core_reset();
+        void'(banks.cycle('0, '0, 1'b1));
         post_run = 0;
       end else begin
         if (in_reset) begin
@@ -647,8 +664,19 @@
           first_advance = 1;
         end
         s = next_stimulus(held, stall_now);
+        lost = banks.cycle(s.res_valid, s.res_index, cycle <= release_cycle + 1);
+        if (forced_now && lost != lost_now)
+          fail($sformatf("bench: forced results on buses %b lost, the occupancy model loses %b", lost_now, lost));
+        if (!forced_now && lost != 0 && !(held && hold_mode && hold_breach))
+          fail($sformatf("results on buses %b lost under the stall contract", lost));
+        for (int b = 0; b < 3; b++)
+          if (lost[b])
+            for (int p = 0; p < 6; p++)
+              regs.overflow[4 * p + s.res_index[8*b +: 2]] = 1'b1;
+        if (stall_now && !held)
+          flag_results += $countones(s.res_valid);
         taken           = s;
-        taken.res_valid = s.res_valid & ~lost_now;
+        taken.res_valid = s.res_valid & ~lost;
         model.step(taken, held, cycle);
         if (!held) begin
           advance_count++;
@@ -1845,21 +1873,24 @@
     // enters its bank's buffer, bus 0 included, and nothing drains until the
     // clear ends. Shape 0 gives each bank nine results on bus 0 alone, so bus
     // 0 loads every entry. Shape 1 mixes the buses, in a different order in
-    // each bank. Shape 2 sends banks 0 to 2 more than nine results, where the
-    // lower buses take the free entries and the others are lost.
+    // each bank. Shape 2 sends banks 0 to 2 more results than their buffers
+    // hold, where the lower buses take the free entries and the others are
+    // lost, as the occupancy model finds.
     task clear_breach(int shape);
       core_in_t  s;
       int        written [$];
       int        row;
       int        buses [$];
-      int        losses [$];
       bit [31:0] flags;
+      bit [2:0]  lost;
+      rf_bank_model forecast;
 
       settle(10);
       @(posedge pins.clk);
       #(period_ns * 0.17);
       rst_n = 1'b0;
       flags = '0;
+      forecast = new(buffer_depth);
       for (int n = 0; n < 5; n++)
         force_cycle('0);
       for (int bank = 0; bank < 4; bank++) begin
@@ -1878,19 +1909,11 @@
               3: buses = '{7, 7, 7};
             endcase
         endcase
-        losses = '{};
-        foreach (buses[k])
-          losses.push_back(0);
+        // shape 2 sized for nine entries, one more cycle of three for every
+        // two entries of a deeper buffer
         if (shape == 2)
-          case (bank)
-            0: losses[4] = 3'b110;
-            1: losses[3] = 3'b100;
-            2: begin
-              losses[3] = 3'b001;
-              losses[4] = 3'b110;
-            end
-            default: ;
-          endcase
+          repeat ((buffer_depth - 4) / 2)
+            buses.push_front(7);
 
         row = 0;
         foreach (buses[k]) begin
@@ -1901,12 +1924,15 @@
               written.push_back(bank_row(bank, row));
               row++;
             end
-          if (losses[k] != 0)
+          lost = forecast.cycle(s.res_valid, s.res_index, 1'b0);
+          if (lost != 0)
             for (int p = 0; p < 6; p++)
               flags[4 * p + bank] = 1'b1;
-          force_cycle(s, 3'(losses[k]));
+          force_cycle(s, lost);
         end
       end
+      if ((shape == 2) != (flags != 0))
+        fail($sformatf("bench: row-clear shape %0d loses results in banks %b", shape, flags[3:0]));
 
       // reads from the first advance cycle on, first from the buffers
       foreach (written[n])
@@ -2549,14 +2575,15 @@
       debug_clear();
     endtask
 
-    // A bank overflowed by one or two results in one cycle. From an empty
-    // buffer, each cycle with a result on bus 0 for the bank gives the port
-    // to that result, so the head never drains and the occupancy is exact.
-    // Shape 0 fills eight entries and then sends three results (bus 2 is
-    // lost), shape 1 fills nine (buses 1 and 2 are lost), shape 2 fills nine
-    // and lets one drain before the three results (bus 2 is lost), and shape
-    // 3 fills nine and sends results on buses 1 and 2 alone (bus 1 takes the
-    // port, bus 2 is lost).
+    // A bank overflowed from an empty buffer by results in every cycle,
+    // held ones included. From the first buffered entry the flag is up, so
+    // the head drains in every cycle and each cycle gains one entry less
+    // than it brings. Shape 0 sends five cycles of three results, shape 1
+    // four and then buses 0 and 1 and three more, shape 2 lets one entry
+    // drain before the last three, and shape 3 ends with buses 1 and 2
+    // alone. Each deeper buffer gets one more cycle of three results for
+    // every two entries. The lost results are those of the occupancy model,
+    // which starts from the settled bank.
     task overflow_exact(int bank, int shape, bit clear_flags = 1'b1);
       core_in_t  s;
       bit [2:0]  lost;
@@ -2565,6 +2592,7 @@
       int        gone [$];
       int        row;
       core_in_t  seq [$];
+      rf_bank_model forecast;
 
       traffic_off();
       settle(12);
@@ -2574,15 +2602,19 @@
         2: patterns = '{7, 7, 7, 7, 3, 0, 7};
         default: patterns = '{7, 7, 7, 7, 3, 6};
       endcase
+      repeat ((buffer_depth - 4) / 2)
+        patterns.push_front(7);
       row = 20;
+      forecast = new(buffer_depth);
+      forecast.idle();
       foreach (patterns[k]) begin
-        s    = '0;
-        lost = '0;
-        if (k == patterns.size() - 1)
-          lost = (shape == 1) ? 3'b110 : 3'b100;
+        s = '0;
+        for (int b = 0; b < 3; b++)
+          if (patterns[k][b])
+            s = with_result(s, b, bank_row(bank, row + $countones(patterns[k] & ((1 << b) - 1))), rng.value());
+        lost = forecast.cycle(s.res_valid, s.res_index, 1'b0);
         for (int b = 0; b < 3; b++)
           if (patterns[k][b]) begin
-            s = with_result(s, b, bank_row(bank, row), rng.value());
             if (lost[b])
               gone.push_back(bank_row(bank, row));
             else
@@ -2593,6 +2625,8 @@
       end
       wait_forced();
       settle(20);
+      if (gone.size() == 0)
+        fail($sformatf("bench: overflow shape %0d loses no result in bank %0d", shape, bank));
 
       foreach (gone[n])
         seq.push_back(with_read_all('0, gone[n]));
@@ -2610,6 +2644,183 @@
         debug_clear();
     endtask
 
+    // ========================================================================
+    // Stall of the ECO revision
+    // ========================================================================
+
+    // Three results a cycle into one bank in every advance cycle from empty
+    // buffers, so that results still arrive in the cycle in which the flag
+    // rises and in the one after, until the stall takes effect. The flag
+    // must follow the occupancy model exactly, no result may be lost, and the
+    // buffer must stay within BUFFER_DEPTH + 2 entries.
+    task test_eco_rise();
+      int first_rise;
+      int first_results;
+      set_frame(0, 96, 0, 0);
+      debug_clear();
+      for (int bank = 0; bank < 4; bank++) begin
+        settle(10);
+        banks.peak    = 0;
+        first_rise    = rise_count;
+        first_results = flag_results;
+        stall_exact   = 1'b1;
+        burst_start(bank);
+        wait_advance(12 + 4 * bank);
+        burst_stop();
+        stall_exact = 1'b0;
+        $display("eco_rise bank %0d: %0d stall runs, %0d results presented in a flag's rise cycle, peak %0d entries",
+                 bank, rise_count - first_rise, flag_results - first_results, banks.peak);
+        if (rise_count == first_rise || flag_results == first_results)
+          fail($sformatf("bench: bank %0d took no results in the cycle in which its flag rose", bank));
+        if (banks.peak > buffer_depth + 2)
+          fail($sformatf("bank %0d held %0d entries, over BUFFER_DEPTH + 2", bank, banks.peak));
+      end
+      if (banks.lost_total != 0)
+        fail($sformatf("%0d results lost", banks.lost_total));
+      settle(10);
+      check_register(RF_OVERFLOW);
+      read_everything();
+    endtask
+
+    // A bank is filled to one entry below its threshold, and results A and
+    // B for it in one cycle put B in the buffer and raise the flag. Then
+    // one result a cycle for the bank, held cycles included, keeps new
+    // results on its write port for 70 cycles. With the flag up the head
+    // must take the port ahead of them, so B reaches its macros within a
+    // few cycles.
+    // Injection is switched on in one partition while the results flow and
+    // off after they have drained, so on that partition's port B must read
+    // with correct parity and the stream's last register with wrong parity.
+    // Had B waited behind the new results, it would have been written with
+    // injection on.
+    task test_eco_head();
+      int        part;
+      int        a;
+      int        b;
+      int        stream;
+      bit [81:0] value;
+      bit        bad;
+      set_frame(0, 96, 0, 0);
+      debug_clear();
+      for (int bank = 0; bank < 4; bank++) begin
+        part   = (2 * bank + 1) % 6;
+        a      = bank_row(bank, 0);
+        b      = bank_row(bank, 1);
+        stream = bank_row(bank, 2);
+        settle(10);
+        stall_exact = 1'b1;
+        for (int n = 0; n < buffer_depth - 4; n++)
+          force_cycle(with_result(with_result('0, 0, bank_row(bank, 3 + 2 * n), rng.value()),
+                                  1, bank_row(bank, 4 + 2 * n), rng.value()));
+        force_cycle(with_result(with_result('0, 0, a, rng.value()), 1, b, rng.value()));
+        for (int n = 0; n < 70; n++)
+          force_cycle(with_result('0, 0, stream, rng.value()));
+        while (forced.size() > 50)
+          @(posedge pins.clk);
+        apb_write(RF_INJECT, 32'(1 << part));
+        wait_cycles(8);
+        model.result_inject = 6'(1 << part);
+        if (forced.size() < 15)
+          fail("bench: injection switched on too late in the stream");
+        wait_forced();
+        settle(12);
+        stall_exact = 1'b0;
+        apb_write(RF_INJECT, 32'h0);
+        apb_idle(2);
+        model.result_inject = '0;
+
+        model.row_value(b, part, value, bad);
+        if (bad)
+          fail("bench: the model writes B with injection on");
+        model.row_value(stream, part, value, bad);
+        if (!bad)
+          fail("bench: the model writes the stream's last result with injection off");
+        run_script('{with_read_all('0, b), with_read_all('0, stream), with_read_all('0, a)});
+        settle(8);
+        check_log();
+        debug_read(part, 0, b, 1'b1);
+        debug_read(part, 1, stream, 1'b1);
+        debug_clear();
+      end
+      head_slots();
+    endtask
+
+    // Two results for one register in a bank's buffer at once, the older
+    // behind the head, with the tail at each of the nine slots. A round
+    // buffers two results, then three behind the head while the flag is up
+    // (one of them a newer result for the register), then three more, so
+    // the tail moves back one slot a round. Every port reads the register
+    // around those cycles and must get the newer value.
+    task head_slots();
+      core_in_t seq [$];
+      int       rows [8];
+      set_frame(0, 96, 0, 0);
+      for (int bank = 0; bank < 4; bank++)
+        for (int round = 0; round < 9; round++) begin
+          settle(6);
+          for (int n = 0; n < 8; n++)
+            rows[n] = bank_row(bank, 8 * (round % 4) + n);
+          seq.delete();
+          seq.push_back(with_result(with_result(with_result('0, 0, rows[0], rng.value()),
+                                                1, rows[1], rng.value()), 2, rows[2], rng.value()));
+          seq.push_back(with_result(with_result(with_result('0, 0, rows[2], rng.value()),
+                                                1, rows[3], rng.value()), 2, rows[4], rng.value()));
+          seq.push_back(with_result(with_result(with_result('0, 0, rows[5], rng.value()),
+                                                1, rows[6], rng.value()), 2, rows[7], rng.value()));
+          repeat (3)
+            seq.push_back('0);
+          foreach (seq[k])
+            seq[k] = with_read_all(seq[k], rows[2]);
+          stall_exact = 1'b1;
+          run_script(seq);
+          stall_exact = 1'b0;
+        end
+      settle(10);
+    endtask
+
+    // A bank gains one entry a cycle from a result on bus 0, which takes the
+    // write port, and one on bus 1, which enters the buffer. Below the
+    // threshold the head never drains. The bank is filled to
+    // BUFFER_DEPTH - 4 entries and kept there for six cycles with bus 0
+    // alone, and one more pair must raise the flag. The cycles run back to
+    // back, since an idle cycle would drain the head, and req_stall is
+    // compared with the occupancy model in each of them.
+    task test_eco_threshold();
+      core_in_t seq [$];
+      int       row;
+      int       first_rise;
+      set_frame(0, 96, 0, 0);
+      for (int bank = 0; bank < 4; bank++) begin
+        settle(10);
+        seq.delete();
+        row = 0;
+        for (int n = 0; n < buffer_depth - 3; n++) begin
+          if (n == buffer_depth - 4)
+            for (int k = 0; k < 6; k++) begin
+              seq.push_back(with_result('0, 0, bank_row(bank, row), rng.value()));
+              row++;
+            end
+          seq.push_back(with_result(with_result('0, 0, bank_row(bank, row), rng.value()),
+                                    1, bank_row(bank, row + 1), rng.value()));
+          row += 2;
+        end
+        repeat (2)
+          seq.push_back('0);
+        stall_exact = 1'b1;
+        first_rise  = rise_count;
+        run_script(seq);
+        if (rise_count != first_rise + 1)
+          fail($sformatf("bank %0d: %0d stall runs where the flag should rise once, at %0d entries",
+                         bank, rise_count - first_rise, buffer_depth - 3));
+        settle(12);
+        stall_exact = 1'b0;
+        seq.delete();
+        for (int n = 0; n < row; n++)
+          seq.push_back(with_read_all('0, bank_row(bank, n)));
+        run_script(seq);
+      end
+    endtask
+
     task random_core(int cycles);
       int end_cycle;
       end_cycle = cycle + cycles;
@@ -2709,7 +2920,10 @@
 
     task run();
       void'($value$plusargs("test=%s", test_name));
+      void'($value$plusargs("then=%s", then_name));
       void'($value$plusargs("seed=%d", seed));
+      void'($value$plusargs("buffer_depth=%d", buffer_depth));
+      banks = new(buffer_depth);
       model = new();
       regs  = new();
       rng   = new(64'(seed) * 64'd1000003 + 64'(test_name.len()));
@@ -2729,7 +2943,18 @@
       ordering_rules();
       debug_rules();
 
-      case (test_name)
+      run_test(test_name);
+      if (then_name != "")
+        run_test(then_name);
+
+      settle(20);
+      check_register(RF_OVERFLOW);
+      check_register(RF_STATUS);
+      finish_run();
+    endtask
+
+    task run_test(string name);
+      case (name)
         "workload":   test_workload();
         "conflict":   test_conflict();
         "forward":    test_forward();
@@ -2741,13 +2966,11 @@
         "apb_reset":  test_apb_reset();
         "hold":       test_hold();
         "random":     test_random();
-        default:      fail($sformatf("unknown test %s", test_name));
+        "eco_rise":      test_eco_rise();
+        "eco_head":      test_eco_head();
+        "eco_threshold": test_eco_threshold();
+        default:      fail($sformatf("unknown test %s", name));
       endcase
-
-      settle(20);
-      check_register(RF_OVERFLOW);
-      check_register(RF_STATUS);
-      finish_run();
     endtask
 
   endclass

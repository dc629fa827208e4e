diff -ruN a/tb/atc_tb.sv b/tb/atc_tb.sv
--- a/tb/atc_tb.sv
+++ b/tb/atc_tb.sv
@@ -46,6 +46,7 @@
     logic [36:0]  scan_out;
 
     string test_name;
+    int max_errors;
     int seed;
 
     atc_top dut (
@@ -141,6 +142,8 @@
         if (!$value$plusargs("test=%s", test_name))
             test_name = "workload";
         m.trace = $test$plusargs("trace");
+        if ($value$plusargs("max_errors=%d", max_errors))
+            m.max_errors = max_errors;
         if ($value$plusargs("seed=%d", seed))
             void'($urandom(seed));
         if (!$value$plusargs("period_ns=%f", period_ns))
@@ -231,6 +234,15 @@
             m.fail($sformatf("%s (%h) reads %h, expected %h", what, addr, data, expected));
     endtask
 
+    // Compare STATUS with the model, apart from bits that a race left open
+    task automatic status_expect(input string what);
+        logic [31:0] data;
+        reg_read(REG_STATUS, data);
+        if ((data & ~m.status_may) !== (m.status_must & ~m.status_may))
+            m.fail($sformatf("%s (%h) reads %h, expected %h (open bits %h)", what, REG_STATUS, data,
+                             m.status_must, m.status_may));
+    endtask
+
     // Write a register and move the model with it
     task automatic reg_write(input logic [31:0] addr, input logic [31:0] data);
         logic [31:0] unused;
@@ -426,7 +438,7 @@
         wait_ready(40);
         cycles(2);
         reg_expect(REG_ID, ID_VALUE, "ID");
-        reg_expect(REG_STATUS, 32'h0, "STATUS after reset");
+        status_expect("STATUS after reset");
     endtask
 
     task automatic wait_ready(input int limit);
@@ -460,7 +472,7 @@
         reg_expect(REG_FAULTS, 32'(m.faults_seen), "FAULTS");
         reg_expect(REG_MISSES, 32'(m.requests_seen), "MISSES");
         reg_expect(REG_INVALIDATIONS, 32'(m.completions_seen), "INVALIDATIONS");
-        reg_expect(REG_STATUS, m.status_must, "STATUS");
+        status_expect("STATUS");
         progress($sformatf("%0d lookups, %0d faults, %0d translation requests, %0d invalidation completions",
                            m.lookups_accepted, m.faults_seen, m.requests_seen, m.completions_seen));
     endtask
@@ -483,6 +495,7 @@
     `include "atc_tb_tests.svh"
     `include "atc_tb_tests_slice.svh"
     `include "atc_tb_tests_invalidate.svh"
+    `include "atc_tb_stepping_tests.svh"
 
     // Start the next test of a list from both resets, with a new model
     task automatic next_test();
@@ -540,6 +553,9 @@
             "long_retire":           test_long_retire();
             "directed_all_contexts": test_all_contexts();
             "directed_drain":        test_drain();
+            "directed_write":        test_write();
+            "directed_no_context":   test_no_context();
+            "directed_write_refill_race": test_write_refill_race();
             default:               m.fail($sformatf("unknown test %s", name));
         endcase
     endtask
diff -ruN a/tb/atc_tb_pkg.sv b/tb/atc_tb_pkg.sv
--- a/tb/atc_tb_pkg.sv
+++ b/tb/atc_tb_pkg.sv
@@ -23,15 +23,19 @@
     localparam logic [31:0] REG_MISSES        = 32'h028;
     localparam logic [31:0] REG_INVALIDATIONS = 32'h02C;
     localparam logic [31:0] REG_CONTEXT       = 32'h100;
-    localparam logic [31:0] ID_VALUE          = 32'h4154_4301;
+    localparam logic [31:0] ID_VALUE          = 32'h4154_4302;
 
     // STATUS bits
     localparam int ST_UNKNOWN_COMPLETION = 0;
     localparam int ST_UNKNOWN_RETIREMENT = 1;
     localparam int ST_FAILED_TRANSLATION = 2;
     localparam int ST_CONTEXT_REFUSED    = 3;
+    localparam int ST_NO_CONTEXT         = 4;
     localparam int ST_BAD_DESCRIPTOR     = 5;
-    localparam logic [31:0] STATUS_BITS  = 32'h0000_002F;
+    localparam logic [31:0] STATUS_BITS  = 32'h0000_003F;
+
+    // Grants sent this many cycles before a write was accepted may still be filling when it reaches its slice
+    localparam longint FILL_WINDOW = 32;
 
     typedef bit [71:0] key_t;
 
@@ -94,6 +98,9 @@
         longint accepted;
         int expect_fault = -1;
         bit check_latency;
+        longint answered = NEVER;
+        bit answered_fault;
+        bit [51:0] answered_ppn;
     endclass
 
     class access;
@@ -250,6 +257,7 @@
 
         // Translation requests by PASID and page, cleared by the tests
         int requested [key_t];
+        int write_requested [key_t];
 
         // Counters since the last core reset
         longint lookups_accepted;
@@ -257,6 +265,7 @@
         longint requests_seen;
         longint completions_seen;
         bit [31:0] status_must;
+        bit [31:0] status_may;
         longint window_first = NEVER;
         longint window_last = NEVER;
         longint window_lookups;
@@ -436,6 +445,7 @@
             requests_seen = 0;
             completions_seen = 0;
             status_must = 32'h0;
+            status_may = 32'h0;
         endfunction
 
         // Lookups
@@ -473,7 +483,11 @@
                     if (g.sent >= l.accepted)
                         return 1;
                 end else if (g.version.dead > l.accepted) begin
-                    if (g.u || (l.write ? !g.w : !g.r))
+                    if (g.u || (!l.write && !g.r))
+                        return 1;
+
+                    // A write that finds a read-only entry fetches again, so only a later grant can refuse it
+                    if (l.write && !g.w && g.sent >= l.accepted - FILL_WINDOW)
                         return 1;
                 end
             end
@@ -538,6 +552,9 @@
                 return null;
             end
             pending[port][tag] = null;
+            l.answered = t;
+            l.answered_fault = fault;
+            l.answered_ppn = ppn;
             latency = int'(t - l.accepted);
             if (latency < 3)
                 fail($sformatf("port %0d tag %0d answered after only %0d cycles", port, tag, latency));
@@ -655,6 +672,8 @@
             page = d[99:48];
             requests_seen++;
             requested[make_key(pasid, page)]++;
+            if (!d[47])
+                write_requested[make_key(pasid, page)]++;
             if (trace)
                 $display("[%0d] request tag %h pasid %h page %h nowrite %0d", t, tag, pasid, page, d[47]);
             if (d[46:0] != 47'h0)
@@ -680,6 +699,20 @@
                                pasid, page));
         endfunction
 
+        // A flushing context of the PASID with no live access left to wait for
+        function bit flush_may_have_ended(input bit [19:0] pasid);
+            bit flushing;
+            for (int c = 0; c < 32; c++)
+                if (ctx_flushing[c] && ctx_pasid[c] == pasid)
+                    flushing = 1'b1;
+            if (!flushing)
+                return 0;
+            foreach (live[i])
+                if (live[i].pasid == pasid)
+                    return 0;
+            return 1;
+        endfunction
+
         function bit waiting_for(input bit [19:0] pasid, input bit [51:0] page);
             for (int p = 0; p < 8; p++)
                 for (int g = 0; g < 8; g++)
@@ -705,6 +738,15 @@
             n = contexts_matching(inv.pasid);
             inv.all_ctx = !inv.pasid_present || inv.global_flag || n > 1;
             inv.no_context = !inv.all_ctx && n == 0;
+
+            // A context write of the PASID around the request leaves the status bit open, and so does a
+            // flush that may have ended unseen, since the bench learns of its end only by polling
+            if (pasid_unsettled(inv.pasid, t - 4, t + 4))
+                status_may[ST_NO_CONTEXT] = 1'b1;
+            else if (!inv.all_ctx && flush_may_have_ended(inv.pasid))
+                status_may[ST_NO_CONTEXT] = 1'b1;
+            else if (inv.no_context)
+                status_must[ST_NO_CONTEXT] = 1'b1;
             for (int c = 31; c >= 0; c--)
                 if ((ctx_valid[c] || ctx_flushing[c]) && ctx_pasid[c] == inv.pasid)
                     inv.ctx = c;
diff -ruN a/tb/atc_tb_stepping_tests.svh b/tb/atc_tb_stepping_tests.svh
--- a/tb/atc_tb_stepping_tests.svh
+++ b/tb/atc_tb_stepping_tests.svh
@@ -0,0 +1,488 @@
+    // B stepping runs
+
+    // Give a page a present, read-only translation in the host's table
+    function automatic translation readonly_page(input key_t k);
+        translation v;
+        v = m.current(k[71:52], k[51:0]);
+        if (!v.present)
+            m.fail($sformatf("bench: pasid %h page %h has no translation", k[71:52], k[51:0]));
+        v.r = 1'b1;
+        v.w = 1'b0;
+        v.u = 1'b0;
+        return v;
+    endfunction
+
+    // Cache a read-only translation of a page with one read
+    task automatic cache_readonly(input int port, input key_t k, output translation v);
+        v = readonly_page(k);
+        void'(direct(port, k, 1'b0, 0, 1'b0));
+        wait_quiet(500, "read-only fill");
+        m.requested.delete();
+        m.write_requested.delete();
+    endtask
+
+    // Compare the translation requests of a page with the expected numbers
+    task automatic expect_requests(input key_t k, input int total, input int writable, input string what);
+        int sent;
+        int sent_writable;
+        sent = m.requested.exists(k) ? m.requested[k] : 0;
+        sent_writable = m.write_requested.exists(k) ? m.write_requested[k] : 0;
+        if (sent != total || sent_writable != writable)
+            m.fail($sformatf("%s: pasid %h page %h sent %0d translation requests (%0d for write), expected %0d (%0d)",
+                             what, k[71:52], k[51:0], sent, sent_writable, total, writable));
+    endtask
+
+    // Check that a write was answered from the given translation
+    task automatic expect_ppn(input lookup l, input translation v, input string what);
+        if (l.answered == NEVER)
+            m.fail($sformatf("%s: lookup of page %h was never answered", what, l.page));
+        else if (l.answered_fault)
+            m.fail($sformatf("%s: lookup of page %h faulted", what, l.page));
+        else if (l.answered_ppn != v.ppn)
+            m.fail($sformatf("%s: lookup of page %h got ppn %h, expected %h", what, l.page, l.answered_ppn, v.ppn));
+    endtask
+
+    // A write that finds a read-only translation fetches a writable one
+    task automatic test_write();
+        key_t x;
+        translation v;
+        translation next;
+        lookup l;
+        lookup other;
+        invalidation inv;
+        grant g;
+        int n;
+        int faults;
+        bring_up();
+        program_contexts(2);
+        m.tl_delay_min = 8;
+        m.tl_delay_max = 16;
+
+        progress("write to a read-only page that the host then makes writable");
+        for (int s = 0; s < 4; s++) begin
+            x = page_in(s % 2, 8'h10 + 8'(s), 2'(s));
+            cache_readonly(s, x, v);
+            v.w = 1'b1;
+            l = direct(s + 4, x, 1'b1, 0, 1'b0);
+            wait_quiet(500, "write to a read-only page");
+            expect_requests(x, 1, 1, "write to a read-only page");
+            expect_ppn(l, v, "write to a read-only page");
+
+            // The entry is writable now, so a write and a read both hit
+            void'(direct(s, x, 1'b1, 0, 1'b1));
+            wait_quiet(200, "write hit after the writable fill");
+            void'(direct(s + 4, x, 1'b0, 0, 1'b1));
+            wait_quiet(200, "read hit after the writable fill");
+            expect_requests(x, 1, 1, "hits after the writable fill");
+        end
+
+        progress("write to a read-only page that the host keeps read-only");
+        for (int s = 0; s < 4; s++) begin
+            x = page_in(s % 2, 8'h20 + 8'(s), 2'(s));
+            cache_readonly(s, x, v);
+            void'(direct(s + 4, x, 1'b1, 1, 1'b0));
+            wait_quiet(500, "write kept read-only");
+
+            // A lookup loop would keep sending requests
+            cycles(200);
+            expect_requests(x, 1, 1, "write kept read-only");
+
+            // Reads keep hitting the read-only entry, and another write fetches once more
+            void'(direct(s, x, 1'b0, 0, 1'b1));
+            wait_quiet(200, "read of a read-only page");
+            void'(direct(s + 4, x, 1'b1, 1, 1'b0));
+            wait_quiet(500, "second write kept read-only");
+            cycles(200);
+            expect_requests(x, 2, 2, "second write kept read-only");
+        end
+
+        progress("write to a read-only page whose request fails");
+        x = page_in(1, 8'h30, 2'd2);
+        cache_readonly(2, x, v);
+        v.present = 1'b0;
+        void'(direct(3, x, 1'b1, 1, 1'b0));
+        wait_quiet(500, "failed write request");
+        expect_requests(x, 1, 1, "failed write request");
+        void'(direct(2, x, 1'b0, 0, 1'b1));
+        wait_quiet(200, "read after a failed write request");
+        status_expect("STATUS after a failed write request");
+        reg_write(REG_STATUS, 32'h1 << ST_FAILED_TRANSLATION);
+        m.status_must[ST_FAILED_TRANSLATION] = 1'b0;
+        v.present = 1'b1;
+
+        progress("two writes and a read of one read-only page together");
+        for (int s = 0; s < 4; s++) begin
+            x = page_in(s % 2, 8'h38 + 8'(s), 2'(s));
+            cache_readonly(s, x, v);
+            v.w = 1'b1;
+            l = direct(2 * s, x, 1'b1, 0, 1'b0);
+            other = direct(2 * s + 1, x, 1'b1, 0, 1'b0);
+            void'(direct((2 * s + 2) % 8, x, 1'b0, 0, 1'b0));
+            wait_quiet(500, "two writes and a read");
+            expect_ppn(l, v, "first of two writes");
+            expect_ppn(other, v, "second of two writes");
+            n = m.write_requested.exists(x) ? m.write_requested[x] : 0;
+            if (n < 1 || n > 2 || m.requested[x] != n)
+                m.fail($sformatf("two writes and a read: %0d translation requests, %0d for write, expected 1 or 2 for write only",
+                                 m.requested.exists(x) ? m.requested[x] : 0, n));
+        end
+
+        // Hold the write's request, then let its completion meet an invalidation that remaps the page
+        progress("write to a read-only page against an invalidation, completion 1 to 12 cycles behind it");
+        faults = 0;
+        for (int offset = 1; offset <= 12; offset++) begin
+            x = page_in(offset % 2, 8'h50 + 8'(offset), 2'(offset % 4));
+            cache_readonly(offset % 8, x, v);
+            m.tl_hold = 1'b1;
+            l = direct((offset + 3) % 8, x, 1'b1, -1, 1'b0);
+            wait_held_requests(1, 200);
+            m.change_page(x, cycle);
+            next = m.page_table[x];
+            next.r = 1'b1;
+            next.w = 1'b1;
+            next.u = 1'b0;
+            inv = m.send_invalidation(x[71:52], x[51:0], 6'd0, 1'b1, 1'b0);
+            for (n = 0; n < 200 && inv.received == NEVER; n++)
+                @(posedge clk);
+            m.tl_hold = 1'b0;
+            if (m.tl_held.size() != 0) begin
+                g = m.tl_held.pop_front();
+                g.due = inv.received + offset;
+                m.tl_sched.push_back(g);
+            end
+            wait_quiet(1000, "write against an invalidation");
+            wait_invalidations(1000, "invalidation against a write");
+
+            // A fault comes only from the read-only grant, and a translation only from the new page
+            if (l.answered != NEVER && l.answered_fault)
+                faults++;
+            else
+                expect_ppn(l, next, $sformatf("write against an invalidation, offset %0d", offset));
+            l = direct(offset % 8, x, 1'b1, 0, 1'b0);
+            wait_quiet(500, "write after the invalidation");
+            expect_ppn(l, next, "write after the invalidation");
+        end
+        progress($sformatf("%0d of 12 writes faulted on the read-only grant", faults));
+
+        // Remap the page and invalidate it, then write 0 to 10 cycles after the block takes the request
+        progress("write to a read-only page 0 to 10 cycles after an invalidation that makes it writable");
+        for (int delay = 0; delay <= 10; delay++) begin
+            x = page_in(delay % 2, 8'h70 + 8'(delay), 2'(delay % 4));
+            cache_readonly(delay % 8, x, v);
+            m.change_page(x, cycle);
+            next = m.page_table[x];
+            next.r = 1'b1;
+            next.w = 1'b1;
+            next.u = 1'b0;
+            inv = m.send_invalidation(x[71:52], x[51:0], 6'd0, 1'b1, 1'b0);
+            for (n = 0; n < 200 && inv.received == NEVER; n++)
+                @(posedge clk);
+            cycles(delay);
+            l = direct((delay + 5) % 8, x, 1'b1, 0, 1'b0);
+            wait_quiet(1000, "write behind an invalidation");
+            expect_ppn(l, next, $sformatf("write %0d cycles behind an invalidation", delay));
+            wait_invalidations(1000, "invalidation ahead of a write");
+        end
+
+        // Fill the slice's request buffer with a read miss, so that the write's request waits in the slice
+        progress("write to a read-only page whose request waits in its slice during an invalidation");
+        for (int s = 0; s < 4; s++) begin
+            x = page_in(s % 2, 8'h90 + 8'(s), 2'(s));
+            cache_readonly(s, x, v);
+            v.w = 1'b1;
+            m.tx_np_ready_pct = 0;
+            void'(direct((s + 1) % 8, page_in((s + 1) % 2, 8'h98 + 8'(s), 2'(s)), 1'b0, -1, 1'b0));
+            cycles(20);
+            l = direct(s + 4, x, 1'b1, 0, 1'b0);
+            cycles(20);
+            void'(m.send_invalidation(x[71:52], x[51:0], 6'd0, 1'b1, 1'b0));
+            wait_invalidations(500, "invalidation while a write's request waits in its slice");
+            m.tx_np_ready_pct = 100;
+            wait_quiet(500, "write whose request waited in its slice");
+            expect_requests(x, 1, 1, "write whose request waited in its slice");
+            expect_ppn(l, v, "write whose request waited in its slice");
+
+            // The fill was cached, so another write hits it
+            void'(direct(s, x, 1'b1, 0, 1'b1));
+            wait_quiet(200, "write hit after a request that waited in its slice");
+            expect_requests(x, 1, 1, "write hit after a request that waited in its slice");
+        end
+
+        // Hold the write's completion until an invalidation has marked its request
+        progress("write to a page kept read-only, with an invalidation between its request and its fill");
+        for (int s = 0; s < 4; s++) begin
+            x = page_in(s % 2, 8'hA0 + 8'(s), 2'(s));
+            cache_readonly(s, x, v);
+            m.tl_hold = 1'b1;
+            l = direct(s + 4, x, 1'b1, 1, 1'b0);
+            wait_held_requests(1, 200);
+            inv = m.send_invalidation(x[71:52], x[51:0], 6'd0, 1'b1, 1'b0);
+            for (n = 0; n < 200 && inv.received == NEVER; n++)
+                @(posedge clk);
+            cycles(40);
+            m.tl_hold = 1'b0;
+            release_completions(1);
+            wait_quiet(500, "write re-sent after an invalidation");
+            wait_invalidations(500, "invalidation of a page kept read-only");
+            cycles(200);
+            expect_requests(x, 2, 2, "write re-sent after an invalidation");
+        end
+
+        // Remap the page to a write-only translation in the upgrade's completion, and read before the invalidation
+        progress("upgrade answered with another ppn, R = 0 and W = 1, and a read before the invalidation");
+        x = page_in(0, 8'hB0, 2'd1);
+        cache_readonly(1, x, v);
+        m.tl_hold = 1'b1;
+        l = direct(5, x, 1'b1, 0, 1'b0);
+        wait_held_requests(1, 200);
+        m.change_page(x, cycle);
+        next = m.page_table[x];
+        next.r = 1'b0;
+        next.w = 1'b1;
+        next.u = 1'b0;
+        if (m.tl_held.size() != 0) begin
+            g = m.tl_held[0];
+            g.version = next;
+            g.success = 1'b1;
+            g.ppn = next.ppn;
+            g.r = 1'b0;
+            g.w = 1'b1;
+            g.u = 1'b0;
+        end
+        m.tl_hold = 1'b0;
+        release_completions(1);
+        wait_quiet(500, "upgrade to a write-only translation");
+        expect_ppn(l, next, "upgrade to a write-only translation");
+        other = direct(1, x, 1'b0, 0, 1'b1);
+        wait_quiet(200, "read of the remapped page before its invalidation");
+        expect_ppn(other, next, "read of the remapped page before its invalidation");
+        void'(m.send_invalidation(x[71:52], x[51:0], 6'd0, 1'b1, 1'b0));
+        wait_invalidations(500, "invalidation of the remapped page");
+
+        // The host refuses reads of the new translation, and the entry is gone
+        void'(direct(1, x, 1'b0, 1, 1'b0));
+        wait_quiet(500, "read of the remapped page after its invalidation");
+        drain_and_check();
+    endtask
+
+    // A parked write whose fill is evicted, and whose page a read request then fills read-only, faults
+    task automatic test_write_refill_race();
+        key_t x;
+        key_t filler [4];
+        key_t busy [4];
+        key_t spare;
+        translation v;
+        lookup read;
+        lookup write;
+        grant write_grant;
+        grant read_grant;
+        grant spare_grant;
+        grant other [$];
+        bit [7:0] set;
+        bit [1:0] slice;
+        bring_up();
+        program_contexts(2);
+        m.nowrite_reduce_pct = 100;
+        set = 8'hC4;
+        slice = 2'd2;
+
+        // Fill three ways of the set, and cache four pages of other sets to answer while handles run out
+        progress("three ways of the set cached, the page itself not");
+        x = page_in(0, set, slice);
+        v = m.current(x[71:52], x[51:0]);
+        v.r = 1'b1;
+        v.w = 1'b1;
+        v.u = 1'b0;
+        for (int i = 0; i < 3; i++)
+            void'(direct(i, page_in(1, set, slice), 1'b0, 0, 1'b0));
+        for (int i = 0; i < 4; i++) begin
+            busy[i] = page_in(i % 2, set + 8'd1 + 8'(i), slice);
+            void'(direct(i + 4, busy[i], 1'b0, 0, 1'b0));
+        end
+        wait_quiet(500, "set and other pages cached");
+
+        // A miss in another set, a read and a write of the page, then four reads that will evict the write's fill
+        progress("a spare miss, read, write and four evicting misses, completions held");
+        m.tl_hold = 1'b1;
+        spare = page_in(1, set + 8'd8, slice);
+        void'(direct(7, spare, 1'b0, 0, 1'b0));
+        wait_held_requests(1, 200);
+        spare_grant = m.tl_held.pop_front();
+        read = direct(0, x, 1'b0, 0, 1'b0);
+        wait_held_requests(1, 200);
+        write = direct(1, x, 1'b1, -1, 1'b0);
+        wait_held_requests(2, 200);
+        for (int i = 0; i < 4; i++) begin
+            filler[i] = page_in(1, set, slice);
+            void'(direct(2 + i, filler[i], 1'b0, 0, 1'b0));
+        end
+        wait_held_requests(6, 200);
+        foreach (m.tl_held[i]) begin
+            if (m.tl_held[i].version == v && m.tl_held[i].w)
+                write_grant = m.tl_held[i];
+            else if (m.tl_held[i].version == v)
+                read_grant = m.tl_held[i];
+            else
+                other.push_back(m.tl_held[i]);
+        end
+        if (write_grant == null || read_grant == null || other.size() != 4) begin
+            m.fail("refill race: the held completions are not one writable, one read-only and four others");
+            m.tl_hold = 1'b0;
+            release_completions(1);
+            drain_and_check();
+            return;
+        end
+        m.tl_held.delete();
+
+        // Hold every retirement and keep the slice busy until its responses stop. Lookups leave one output
+        // place for replays, so the spare miss's replay takes it and the write's replay then waits.
+        progress("retirements held until the slice's responses stop");
+        m.hold_retire = 1'b1;
+        for (int i = 0; i < 160; i++)
+            void'(direct(i % 8, busy[i % 4], 1'b0, 0, 1'b0));
+        cycles(400);
+
+        // Fill the spare miss and the write's way, evict the write's fill with four fills, then fill the read
+        progress("spare fill, write's fill, four evicting fills, then the read's read-only fill");
+        m.tl_hold = 1'b0;
+        spare_grant.due = cycle + 1;
+        m.tl_sched.push_back(spare_grant);
+        write_grant.due = cycle + 30;
+        m.tl_sched.push_back(write_grant);
+        foreach (other[i]) begin
+            other[i].due = cycle + 50 + 10 * i;
+            m.tl_sched.push_back(other[i]);
+        end
+        read_grant.due = cycle + 150;
+        m.tl_sched.push_back(read_grant);
+        cycles(300);
+
+        // Let the responses go; the write's replay now finds the read-only entry
+        progress("retirements released");
+        m.hold_retire = 1'b0;
+        m.release_held(cycle, 20);
+        wait_quiet(3000, "refill race");
+        if (write.answered == NEVER)
+            m.fail("refill race: the write was never answered");
+        else if (!write.answered_fault)
+            m.fail($sformatf("refill race: the write got ppn %h, expected a fault from the read-only refill",
+                             write.answered_ppn));
+        expect_ppn(read, v, "read of the refilled page");
+        drain_and_check();
+    endtask
+
+    // Send an invalidation whose PASID has no context, and check STATUS and irq once it completes
+    task automatic no_context_invalidation(input bit [19:0] pasid, input bit masked, input string what);
+        invalidation inv;
+        if (m.contexts_matching(pasid) != 0)
+            m.fail($sformatf("bench: pasid %h has a context", pasid));
+        inv = m.send_invalidation(pasid, random_page(), 6'd0, 1'b1, 1'b0);
+        wait_invalidations(500, what);
+        if (inv == null || !inv.no_context)
+            m.fail($sformatf("%s: the model sees a context for pasid %h", what, pasid));
+        cycles(2);
+        if (irq !== masked)
+            m.fail($sformatf("%s: irq is %b two cycles after the completion, expected %b", what, irq, masked));
+        status_expect(what);
+    endtask
+
+    // Send an invalidation that must leave STATUS alone
+    task automatic quiet_invalidation(input bit [19:0] pasid, input bit pasid_present, input bit global_flag,
+                                      input string what);
+        void'(m.send_invalidation(pasid, random_page(), 6'd0, pasid_present, global_flag));
+        wait_invalidations(500, what);
+        status_expect(what);
+    endtask
+
+    // STATUS.NO_CONTEXT_INVALIDATION and its mask bit
+    task automatic test_no_context();
+        longint flush_start;
+        invalidation inv;
+        int c;
+        bring_up();
+        irq_expect(1'b0, "after reset");
+        program_contexts(2);
+
+        progress("IRQ_MASK bit 4");
+        reg_write(REG_IRQ_MASK, 32'h1 << ST_NO_CONTEXT);
+        reg_expect(REG_IRQ_MASK, 32'h1 << ST_NO_CONTEXT, "IRQ_MASK with bit 4 alone");
+        irq_expect(1'b0, "with STATUS clear");
+
+        progress("invalidation without a context, mask set");
+        no_context_invalidation(20'hC0C01, 1'b1, "first invalidation without a context");
+
+        progress("mask cleared and set again");
+        reg_write(REG_IRQ_MASK, 32'h0);
+        irq_expect(1'b0, "with the mask clear");
+        status_expect("STATUS with the mask clear");
+        reg_write(REG_IRQ_MASK, 32'h1 << ST_NO_CONTEXT);
+        irq_expect(1'b1, "with the mask set again");
+
+        progress("cleared by software, then requests that must leave it clear");
+        reg_write(REG_STATUS, 32'h1 << ST_NO_CONTEXT);
+        m.status_must[ST_NO_CONTEXT] = 1'b0;
+        status_expect("STATUS after clearing bit 4");
+        irq_expect(1'b0, "after clearing bit 4");
+        quiet_invalidation(pasids[0], 1'b1, 1'b0, "invalidation of a valid context");
+        quiet_invalidation(20'hC0C02, 1'b1, 1'b1, "global invalidation naming a PASID without a context");
+        quiet_invalidation(20'hC0C03, 1'b0, 1'b0, "invalidation without a PASID");
+        irq_expect(1'b0, "after invalidations that cover a context");
+
+        // Hold an access of context 1 so that its flush stays busy while its PASID is invalidated
+        progress("invalidation of a flushing context's PASID");
+        c = contexts[1];
+        m.hold_retire = 1'b1;
+        void'(direct(0, page_in(1, 8'h44, 2'd1), 1'b0, 0, 1'b0));
+        wait_quiet(300, "held access");
+        m.hold_retire = 1'b0;
+        flush_start = cycle;
+        reg_write(REG_CONTEXT + 32'(4 * c), 32'h0);
+        reg_expect(REG_FLUSH_BUSY, 32'h1 << c, "FLUSH_BUSY while context 1 flushes");
+        cycles(20);
+
+        // The flush may hold the queue, so release the access once the block has taken the request
+        inv = m.send_invalidation(pasids[1], random_page(), 6'd0, 1'b1, 1'b0);
+        for (int n = 0; n < 200 && inv.received == NEVER; n++)
+            @(posedge clk);
+        if (inv.no_context)
+            m.fail("bench: the model sees no context for the flushing context's PASID");
+        m.release_held(cycle, 2);
+        wait_flush(c, flush_start, pasids[1]);
+        wait_invalidations(500, "invalidation of a flushing context");
+        status_expect("STATUS after an invalidation of a flushing context");
+        cycles(20);
+        no_context_invalidation(pasids[1], 1'b1, "invalidation after the flush has finished");
+
+        progress("set again with the mask clear");
+        reg_write(REG_STATUS, 32'h1 << ST_NO_CONTEXT);
+        m.status_must[ST_NO_CONTEXT] = 1'b0;
+        reg_write(REG_IRQ_MASK, 32'h0);
+        no_context_invalidation(20'hC0C04, 1'b0, "invalidation without a context, mask clear");
+
+        progress("core reset clears the bit and the mask");
+        reg_write(REG_IRQ_MASK, 32'h1 << ST_NO_CONTEXT);
+        irq_expect(1'b1, "before the core reset");
+        quiet_core_reset();
+        status_expect("STATUS after a core reset");
+        reg_expect(REG_IRQ_MASK, 32'h0, "IRQ_MASK after a core reset");
+        irq_expect(1'b0, "after a core reset");
+        program_contexts(2);
+        reg_write(REG_IRQ_MASK, 32'h1 << ST_NO_CONTEXT);
+        no_context_invalidation(20'hC0C05, 1'b1, "invalidation without a context after a core reset");
+
+        progress("fabric reset leaves the bit and the mask");
+        @(negedge hclk);
+        hresetn = 1'b0;
+        repeat (6) @(posedge hclk);
+        hresetn <= 1'b1;
+        repeat (2) @(posedge hclk);
+        status_expect("STATUS after a fabric reset");
+        reg_expect(REG_IRQ_MASK, 32'h1 << ST_NO_CONTEXT, "IRQ_MASK after a fabric reset");
+        irq_expect(1'b1, "after a fabric reset");
+
+        reg_write(REG_STATUS, 32'h1 << ST_NO_CONTEXT);
+        m.status_must[ST_NO_CONTEXT] = 1'b0;
+        reg_write(REG_IRQ_MASK, 32'h0);
+        irq_expect(1'b0, "at the end");
+        drain_and_check();
+    endtask
diff -ruN a/tb/atc_tb_tests.svh b/tb/atc_tb_tests.svh
--- a/tb/atc_tb_tests.svh
+++ b/tb/atc_tb_tests.svh
@@ -223,7 +223,7 @@
             reg_expect(REG_CTRL, 32'h0, "CTRL after core reset");
             reg_expect(REG_IRQ_MASK, 32'h0, "IRQ_MASK after core reset");
             cycles(20);
-            reg_expect(REG_STATUS, m.status_must, "STATUS after core reset");
+            status_expect("STATUS after core reset");
             program_contexts(4);
             cycles(600);
         end
@@ -713,7 +713,7 @@
         for (n = 0; n < 200 && m.rx_inject.size() != 0; n++)
             @(posedge clk);
         cycles(40);
-        reg_expect(REG_STATUS, m.status_must, "STATUS after completions from before the reset");
+        status_expect("STATUS after completions from before the reset");
         m.tl_hold = 1'b0;
         for (int k = 0; k < 16; k++)
             void'(direct(k % 8, pages[k], 1'b0, -1, 1'b0));
@@ -794,7 +794,7 @@
         cycles(200);
         if (m.outstanding_invalidations() == 0)
             m.fail("R5: the invalidation completed while three covered accesses were unretired");
-        reg_expect(REG_STATUS, m.status_must, "STATUS after stray retirements");
+        status_expect("STATUS after stray retirements");
         m.hold_retire = 1'b0;
         m.release_held(cycle, 10);
         wait_invalidations(500, "R5");
@@ -1073,19 +1073,19 @@
         m.rx_inject.push_back(stray_completion({2'd2, 4'd9}, 1'b1, 52'hF_0000_0000_0001));
         m.status_must[ST_UNKNOWN_COMPLETION] = 1'b1;
         cycles(40);
-        reg_expect(REG_STATUS, m.status_must, "STATUS after an unknown completion");
+        status_expect("STATUS after an unknown completion");
         irq_expect(1'b1, "after an unknown completion");
 
         m.stray_retire[3].push_back(8'hFF);
         m.status_must[ST_UNKNOWN_RETIREMENT] = 1'b1;
         cycles(20);
-        reg_expect(REG_STATUS, m.status_must, "STATUS after an unknown retirement");
+        status_expect("STATUS after an unknown retirement");
 
         m.absent_pct = 100;
         void'(direct(4, page_in(1, 8'h44, 2'd3), 1'b0, 1, 1'b0));
         wait_quiet(300, "failed translation");
         m.absent_pct = 0;
-        reg_expect(REG_STATUS, m.status_must, "STATUS after a failed translation");
+        status_expect("STATUS after a failed translation");
 
         d = stray_completion(6'h0, 1'b1, 52'h0);
         d[255:254] = 2'b00;
@@ -1094,7 +1094,13 @@
         m.rx_inject.push_back(d);
         m.status_must[ST_BAD_DESCRIPTOR] = 1'b1;
         cycles(40);
-        reg_expect(REG_STATUS, m.status_must, "STATUS after descriptors of unknown kinds");
+        status_expect("STATUS after descriptors of unknown kinds");
+
+        if (m.contexts_matching(20'hD0D0D) != 0)
+            m.fail("bench: PASID D0D0D has a context");
+        void'(m.send_invalidation(20'hD0D0D, random_page(), 6'd0, 1'b1, 1'b0));
+        wait_invalidations(500, "invalidation without a context");
+        status_expect("STATUS after an invalidation without a context");
 
         // Hold an access of context 2 so that its flush stays busy for a refused write
         m.hold_retire = 1'b1;
@@ -1106,7 +1112,7 @@
         reg_expect(REG_FLUSH_BUSY, 32'h4, "FLUSH_BUSY while context 2 flushes");
         reg_write(REG_CONTEXT + 32'h8, {1'b1, 11'h0, pasid_of(2)});
         reg_expect(REG_CONTEXT + 32'h8, {12'h000, pasid_of(2)}, "CONTEXT[2] after a refused write");
-        reg_expect(REG_STATUS, m.status_must, "STATUS after a refused context write");
+        status_expect("STATUS after a refused context write");
         m.release_held(cycle, 2);
         wait_flush(2, flush_start, pasid_of(2));
         reg_write(REG_CONTEXT + 32'h8, {1'b1, 11'h0, pasid_of(2)});
@@ -1124,13 +1130,13 @@
         progress("STATUS write-one-to-clear");
         reg_write(REG_IRQ_MASK, STATUS_BITS);
         reg_write(REG_STATUS, 32'h0);
-        reg_expect(REG_STATUS, m.status_must, "STATUS after writing 0");
+        status_expect("STATUS after writing 0");
         for (b = 0; b < 6; b++) begin
             if (!STATUS_BITS[b])
                 continue;
             reg_write(REG_STATUS, 32'h1 << b);
             m.status_must[b] = 1'b0;
-            reg_expect(REG_STATUS, m.status_must, $sformatf("STATUS after clearing bit %0d", b));
+            status_expect($sformatf("STATUS after clearing bit %0d", b));
             irq_expect(m.status_must != 32'h0, $sformatf("after clearing STATUS bit %0d", b));
         end
         drain_and_check();
diff -ruN a/tb/atc_tb_tests_slice.svh b/tb/atc_tb_tests_slice.svh
--- a/tb/atc_tb_tests_slice.svh
+++ b/tb/atc_tb_tests_slice.svh
@@ -34,11 +34,13 @@
                 wait_quiet(500, "way fill");
             end
 
-            // Read and write every way, one lookup in each slice at a time
+            // Read and write every way, one lookup in each slice at a time. A write to a way without W
+            // fetches the translation again before it faults, so it has no latency bound.
             for (int w = 0; w < 4; w++)
                 for (int write = 0; write < 2; write++) begin
                     for (int s = 0; s < 4; s++)
-                        void'(direct(2 * s + write, z[s][w], write == 1, fault_expected(given[s][w], write == 1), 1'b1));
+                        void'(direct(2 * s + write, z[s][w], write == 1, fault_expected(given[s][w], write == 1),
+                                     write == 0 || given[s][w][1]));
                     wait_quiet(500, "way hits");
                 end
         end
diff -ruN a/tb/bench.mk b/tb/bench.mk
--- a/tb/bench.mk
+++ b/tb/bench.mk
@@ -8,7 +8,8 @@
 BENCH_DIR   ?= build/bench
 BENCH_TOP   := atc_tb
 BENCH_FILES := tb/atc_tb_pkg.sv tb/atc_dma_engine.sv tb/atc_tl_model.sv tb/atc_ahb_master.sv tb/atc_tb.sv
-BENCH_DEPS  := $(BENCH_FILES) tb/atc_tb_tests.svh tb/atc_tb_tests_slice.svh tb/atc_tb_tests_invalidate.svh
+BENCH_DEPS  := $(BENCH_FILES) tb/atc_tb_tests.svh tb/atc_tb_tests_slice.svh tb/atc_tb_tests_invalidate.svh \
+               tb/atc_tb_stepping_tests.svh
 BENCH_RTL   := $(wildcard rtl/*.v) $(wildcard sim/models/*.v) $(wildcard sim/cells/*.v)
 BENCH_BIN   := $(BENCH_DIR)/obj/V$(BENCH_TOP)
 BENCH_CYCLE := +period_ns=1
@@ -17,7 +18,7 @@
 BENCH_RUNS := workload random stress core_reset fabric_reset registers directed_fill directed_storm \
               directed_completion directed_retire directed_link directed_context \
               directed_input_flush directed_hits directed_flush_queue directed_bound long_retire \
-              directed_all_contexts directed_drain
+              directed_all_contexts directed_drain directed_write directed_no_context directed_write_refill_race
 
 $(foreach run,$(BENCH_RUNS),$(eval PLUSARGS_$(run) := +test=$(run)))
 

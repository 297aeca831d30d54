diff -ruN a/designs/groyne-base.json b/designs/groyne-base.json
--- a/designs/groyne-base.json
+++ b/designs/groyne-base.json
@@ -77,7 +77,8 @@
       "+test=framing",
       "+test=core_reset +seed=5",
       "+test=apb_reset +seed=7",
-      "+test=both_resets +seed=11"
+      "+test=both_resets +seed=11",
+      "+test=worst_count +seed=13"
     ]
   },
   "spec": "doc/spec.rst",
diff -ruN a/designs/groyne-bins.json b/designs/groyne-bins.json
--- a/designs/groyne-bins.json
+++ b/designs/groyne-bins.json
@@ -77,7 +77,8 @@
       "+test=framing",
       "+test=core_reset +seed=5",
       "+test=apb_reset +seed=7",
-      "+test=both_resets +seed=11"
+      "+test=both_resets +seed=11",
+      "+test=worst_count +seed=13"
     ]
   },
   "spec": "doc/spec.rst",
diff -ruN a/rtl/grader.v b/rtl/grader.v
--- a/rtl/grader.v
+++ b/rtl/grader.v
@@ -23,7 +23,8 @@
     output wire [47:0]  snapshot_lba,
     output wire [15:0]  snapshot_flips,
     output wire [7:0]   snapshot_iterations,
-    output wire         snapshot_limit
+    output wire         snapshot_limit,
+    output wire [7:0]   worst_valid
 );
 
     wire data_clk;
@@ -77,7 +78,8 @@
         .snapshot_lba        (snapshot_lba),
         .snapshot_flips      (snapshot_flips),
         .snapshot_iterations (snapshot_iterations),
-        .snapshot_limit      (snapshot_limit)
+        .snapshot_limit      (snapshot_limit),
+        .valid_flags         (worst_valid)
     );
 
     assign grd_valid = valid_q;
diff -ruN a/rtl/groyne.v b/rtl/groyne.v
--- a/rtl/groyne.v
+++ b/rtl/groyne.v
@@ -72,6 +72,7 @@
     wire [15:0]   snapshot_flips;
     wire [7:0]    snapshot_iterations;
     wire          snapshot_limit;
+    wire [7:0]    worst_valid;
 
     wire          code_req;
     wire          code_write;
@@ -196,6 +197,7 @@
         .snapshot_flips      (snapshot_flips),
         .snapshot_iterations (snapshot_iterations),
         .snapshot_limit      (snapshot_limit),
+        .worst_valid         (worst_valid),
         .code_req            (code_req),
         .code_write          (code_write),
         .code_addr           (code_addr),
@@ -355,7 +357,8 @@
         .snapshot_lba        (snapshot_lba),
         .snapshot_flips      (snapshot_flips),
         .snapshot_iterations (snapshot_iterations),
-        .snapshot_limit      (snapshot_limit)
+        .snapshot_limit      (snapshot_limit),
+        .worst_valid         (worst_valid)
     );
 
     // The layout flow stitches the scan chains and rewires these outputs.
diff -ruN a/rtl/reg_file.v b/rtl/reg_file.v
--- a/rtl/reg_file.v
+++ b/rtl/reg_file.v
@@ -42,6 +42,7 @@
     input  wire [15:0]  snapshot_flips,
     input  wire [7:0]   snapshot_iterations,
     input  wire         snapshot_limit,
+    input  wire [7:0]   worst_valid,
 
     output wire         code_req,
     output wire         code_write,
@@ -127,6 +128,11 @@
     wire [1:0]  worst_word;
     wire        code_high;
 
+    wire [3:0]  worst_count;
+    wire        status_read;
+    wire        id_read;
+    wire [31:0] late_fields;
+
     reg [31:0]  read_value;
     integer     entry;
 
@@ -203,11 +209,11 @@
 
     always @(posedge rdata_clk) begin
         if (state == RESPOND)
-            rdata_q <= read_value;
+            rdata_q <= read_value | late_fields;
         else if (~write_q)
-            rdata_q <= code_high ? {16'd0, code_rdata[47:32]} : code_rdata[31:0];
+            rdata_q <= (code_high ? {16'd0, code_rdata[47:32]} : code_rdata[31:0]) | late_fields;
         else
-            rdata_q <= 32'd0;
+            rdata_q <= late_fields;
     end
 
     // captured request
@@ -441,6 +447,21 @@
             read_value = 32'd0;
     end
 
+    // worst count and change level
+    // The valid flags fill from entry 0 up, so the count is encoded from where
+    // they end. These fields join the read data at the flops' inputs, outside
+    // read_value, because that is where the metal fix on the spare cells adds
+    // them.
+    assign worst_count[3] = worst_valid[7];
+    assign worst_count[2] = worst_valid[3] & ~worst_valid[7];
+    assign worst_count[1] = (worst_valid[1] & ~worst_valid[3]) | (worst_valid[5] & ~worst_valid[7]);
+    assign worst_count[0] = (worst_valid[0] & ~worst_valid[1]) | (worst_valid[2] & ~worst_valid[3])
+                          | (worst_valid[4] & ~worst_valid[5]) | (worst_valid[6] & ~worst_valid[7]);
+
+    assign status_read = is_status & ~write_q;
+    assign id_read = is_id & ~write_q;
+    assign late_fields = {23'd0, {4{status_read}} & worst_count, id_read, 4'd0};
+
     assign ack = ack_q;
     assign ack_rdata = rdata_q;
     assign ack_error = error_q;
diff -ruN a/rtl/worst_table.v b/rtl/worst_table.v
--- a/rtl/worst_table.v
+++ b/rtl/worst_table.v
@@ -23,7 +23,9 @@
     output wire [47:0] snapshot_lba,
     output wire [15:0] snapshot_flips,
     output wire [7:0]  snapshot_iterations,
-    output wire        snapshot_limit
+    output wire        snapshot_limit,
+
+    output wire [7:0]  valid_flags
 );
 
     wire [72:0] record;
@@ -137,4 +139,6 @@
     assign snapshot_iterations = snapshot_q[71:64];
     assign snapshot_limit = snapshot_q[72];
 
+    assign valid_flags = valid;
+
 endmodule
diff -ruN a/tb/groyne_tb.sv b/tb/groyne_tb.sv
--- a/tb/groyne_tb.sv
+++ b/tb/groyne_tb.sv
@@ -30,6 +30,9 @@
     localparam logic [31:0] BUSY = 32'h04;
     localparam logic [31:0] BUFFER_FULL = 32'h08;
     localparam logic [31:0] RECORD_PENDING = 32'h10;
+    localparam logic [31:0] WORST_COUNT = 32'h1E0;
+
+    localparam logic [3:0] CHANGE_LEVEL = 4'd1;
 
     // OFFSET, ITER_LIMIT, LLR_SCALE, T0, T1, T2, a byte each
     localparam logic [47:0] DEFAULT_SETTINGS = 48'h01_10_02_08_10_18;
@@ -317,6 +320,10 @@
         return {record[49], record[79:72], record[71:56]};
     endfunction
 
+    function automatic logic [31:0] count_field(input int count);
+        return {23'd0, 4'(count), 5'd0};
+    endfunction
+
     // Bits that read 0 at each address. WORST_CLEAR is write-only and has no read value to hold.
     function automatic logic [31:0] unused_bits(input logic [11:0] address);
         logic [11:0] word;
@@ -329,7 +336,7 @@
             return 32'hFFFF_FFC0;
         case (word)
             CTRL_ADDRESS: return 32'hFFFF_FFFE;
-            STATUS_ADDRESS: return 32'hFFFF_FFE0;
+            STATUS_ADDRESS: return 32'hFFFF_FE00;
             OFFSET_ADDRESS: return 32'hFFFF_FFE0;
             ITER_LIMIT_ADDRESS: return 32'hFFFF_FF00;
             LLR_SCALE_ADDRESS: return 32'hFFFF_FFF0;
@@ -741,6 +748,7 @@
     bit measure_load = 1'b0;
     longint load_cycles_worst = 0;
     bit detector_abort = 1'b0;
+    bit hold_last_beat = 1'b0;
 
     task automatic close_sector();
         expected_t expected;
@@ -784,7 +792,8 @@
             job_beat = 0;
         end
         // between beats every other input is noise, and det_lba counts only with the first beat
-        if (!job_active || (current_job.pause > 0 && random_below(100) < current_job.pause)) begin
+        if (!job_active || (current_job.pause > 0 && random_below(100) < current_job.pause)
+            || (hold_last_beat && job_beat == current_job.beats - 1)) begin
             det_valid = 1'b0;
             det_last = random32() % 2 == 0;
             det_llr = random32();
@@ -1201,9 +1210,11 @@
             fail($sformatf("ID reads %h", id));
         if (id[15:8] !== 8'd64)
             fail($sformatf("ROWS_PER_CYCLE reads %0d, not 64", id[15:8]));
-        if (id[7:0] !== 8'd0 && id[7:0] !== 8'd1)
-            fail($sformatf("revision %0d", id[7:0]));
-        revision = int'(id[7:0]);
+        if (id[7:4] !== CHANGE_LEVEL)
+            fail($sformatf("change level %0d, not %0d", id[7:4], CHANGE_LEVEL));
+        if (id[3:0] !== 4'd0 && id[3:0] !== 4'd1)
+            fail($sformatf("revision %0d", id[3:0]));
+        revision = int'(id[3:0]);
         revision_known = 1'b1;
         $display("revision %0d (%s)", revision, revision == 1 ? "bins" : "base");
     endtask
@@ -1225,7 +1236,7 @@
                 expect_register(WORST_ADDRESS + 12'(16 * k + 4 * w), '1, 32'h0,
                                 $sformatf("WORST[%0d] word %0d reset", k, w));
         read_register(ID_ADDRESS, id);
-        if (id !== {16'h6C64, 8'd64, 8'(revision)})
+        if (id !== {16'h6C64, 8'd64, CHANGE_LEVEL, 4'(revision)})
             fail($sformatf("ID reads %h after reset", id));
     endtask
 
@@ -1241,7 +1252,8 @@
         if (value !== stall_expected)
             fail($sformatf("STALL_COUNT is %0d at the end, expected %0d", value, stall_expected));
         check_table();
-        expect_register(STATUS_ADDRESS, BUSY | BUFFER_FULL | RECORD_PENDING, 32'h0, "STATUS when idle");
+        expect_register(STATUS_ADDRESS, BUSY | BUFFER_FULL | RECORD_PENDING | WORST_COUNT, count_field(table_count),
+                        "STATUS when idle");
         $display("%0d records, %0d decoded, stall count %0d (%0d checked after their record, %0d skipped)",
                  records_done, decoded_done, stall_expected, stall_exact, stall_skipped);
         $display("PRDATA held in %0d pclk cycles between transfers", prdata_cycles_checked);
@@ -1416,7 +1428,7 @@
                 fail("a first beat was taken while the buffer holds a sector not taken");
             if (c == 100) begin
                 read_register(STATUS_ADDRESS, status);
-                if (status !== (ENABLED | BUFFER_FULL | RECORD_PENDING))
+                if (status !== (ENABLED | BUFFER_FULL | RECORD_PENDING | count_field(table_count)))
                     fail($sformatf("STATUS reads %h during a grade stall", status));
             end
         end
@@ -1623,7 +1635,8 @@
         wait_core(3000);
         if (records_done != seq_first + 1)
             fail("a sector was taken while disabled");
-        expect_register(STATUS_ADDRESS, '1, BUFFER_FULL, "STATUS disabled with a sector in the buffer");
+        expect_register(STATUS_ADDRESS, '1, BUFFER_FULL | count_field(table_count),
+                        "STATUS disabled with a sector in the buffer");
         enable_decoder(1'b1);
         wait_drained();
 
@@ -2041,6 +2054,220 @@
         final_checks();
     endtask
 
+    // WORST_COUNT and the change level
+
+    task automatic expect_count(input string what);
+        logic [31:0] status;
+        int version;
+        version = table_version;
+        read_register(STATUS_ADDRESS, status);
+        if (table_version != version)
+            fail($sformatf("bench: the table changed during the STATUS read of %s", what));
+        else if ((status & WORST_COUNT) !== count_field(table_count))
+            fail($sformatf("%s: STATUS reads %h, WORST_COUNT %0d, expected %0d", what, status, status[8:5],
+                           table_count));
+    endtask
+
+    // A phase of the two clocks, away from both edges, that every trial of the clear below starts from, so that
+    // the APB write meets the core at the same core cycle each time.
+    int anchor_phase_ps = -1;
+
+    task automatic wait_anchor();
+        realtime pclk_edge;
+        int phase;
+        int period;
+        int tries;
+        period = int'(core_period_ns * 1000.0);
+        tries = 0;
+        forever begin
+            @(posedge pclk);
+            pclk_edge = $realtime;
+            @(posedge core_clk);
+            phase = int'(($realtime - pclk_edge) * 1000.0);
+            if (anchor_phase_ps < 0 && 4 * phase > period && 4 * phase < 3 * period)
+                anchor_phase_ps = phase;
+            if (phase == anchor_phase_ps)
+                return;
+            tries++;
+            if (tries > 4000)
+                fatal("bench: the clocks never return to the anchor phase");
+        end
+    endtask
+
+    // One sector whose last beat is held until release_cycle core cycles after the anchor, and, unless
+    // clear_pclk is 0, a WORST_CLEAR write whose setup phase is sampled clear_pclk pclk cycles after it.
+    // Returns the cycles from the last beat to the record's entry, and WORST_COUNT once the record has left.
+    task automatic clear_trial(input int slot, input int release_cycle, input int clear_pclk, output int latency,
+                               output int count);
+        logic [31:0] status;
+        int offered;
+        int done;
+        offered = entries_offered;
+        done = records_done;
+        hold_last_beat = 1'b1;
+        queue_job(slot, BEATS, 0, 1'b1, fresh_lba());
+        wait (dut_beats == BEATS - 1 && job_active);
+        wait_anchor();
+        fork
+            begin
+                repeat (release_cycle) @(posedge core_clk);
+                hold_last_beat = 1'b0;
+            end
+            begin
+                if (clear_pclk > 0) begin
+                    repeat (clear_pclk - 1) @(posedge pclk);
+                    write_register(WORST_CLEAR_ADDRESS, 32'h0);
+                end
+            end
+        join
+        wait (entries_offered != offered);
+        latency = int'(core_cycle - last_beat_cycle);
+        wait_drained();
+        if (records_done != done + 1)
+            fail("bench: the clear trial's sector gave no record");
+        read_register(STATUS_ADDRESS, status);
+        count = int'(status[8:5]);
+
+        // The bench's table took the record on its way out. Where the clear came first, the record is all
+        // that the table holds.
+        if (clear_pclk > 0 && count <= 1) begin
+            table_clear();
+            if (count == 1)
+                table_insert(last_record);
+        end
+    endtask
+
+    task automatic test_worst_count();
+        int workload;
+        int count;
+        int smallest;
+        int largest;
+        int version;
+        int offered;
+        int latency;
+        int clear_pclk;
+        int early;
+        int late;
+        int result;
+        int period;
+        load_scenario("workload", workload);
+        count = scenario_count[workload];
+        power_up();
+
+        // ID and an empty table after reset
+        expect_register(ID_ADDRESS, '1, {16'h6C64, 8'd64, CHANGE_LEVEL, 4'(revision)}, "ID");
+        expect_count("reset");
+
+        // filling, one read after each record enters
+        smallest = slot_of(workload, 0);
+        largest = smallest;
+        for (int i = 0; i < count; i++) begin
+            if (record_key(model_record(slot_of(workload, i), '0)) < record_key(model_record(smallest, '0)))
+                smallest = slot_of(workload, i);
+            if (record_key(model_record(slot_of(workload, i), '0)) > record_key(model_record(largest, '0)))
+                largest = slot_of(workload, i);
+        end
+        if (record_key(model_record(smallest, '0)) == record_key(model_record(largest, '0)))
+            fatal("bench: the workload's records all have one key");
+        start_decoding(workload, 0);
+        offered = entries_offered;
+        for (int i = 0; i < table_size; i++)
+            queue_sector(workload, i % count, 0, 1'b1);
+        for (int n = 1; n <= table_size; n++) begin
+            wait (entries_offered >= offered + n);
+            if (table_count != n)
+                fail($sformatf("bench: %0d entries after %0d records", table_count, n));
+            expect_count($sformatf("record %0d", n));
+        end
+        wait_drained();
+
+        // a full table: one record displaces the last entry, one does not enter
+        version = table_version;
+        queue_job(largest, BEATS, 0, 1'b1, fresh_lba());
+        wait (entries_offered == offered + table_size + 1);
+        if (table_version == version)
+            fail("bench: the record of the largest key did not enter the full table");
+        expect_count("a record displacing an entry");
+        version = table_version;
+        queue_job(smallest, BEATS, 0, 1'b1, fresh_lba());
+        wait (entries_offered == offered + table_size + 2);
+        if (table_version != version)
+            fail("bench: the record of the smallest key entered the full table");
+        expect_count("a record kept out of a full table");
+        wait_drained();
+        check_table();
+
+        // writes to ID and STATUS return 0 and change nothing
+        write_register(ID_ADDRESS, 32'hFFFF_FFFF);
+        write_register(STATUS_ADDRESS, 32'hFFFF_FFFF);
+        expect_register(ID_ADDRESS, '1, {16'h6C64, 8'd64, CHANGE_LEVEL, 4'(revision)}, "ID after a write");
+        expect_count("a write to STATUS");
+
+        // WORST_CLEAR while idle
+        write_register(WORST_CLEAR_ADDRESS, 32'h0);
+        table_clear();
+        expect_count("WORST_CLEAR");
+
+        // A clear in the cycle in which a record enters. The core cycle of the clear can't be seen at the ports,
+        // so the trials release the last beat at different core cycles, from one phase of the clocks, to find the
+        // earliest release at which the record enters after the clear. One cycle earlier the two meet, and the
+        // table must end empty.
+        clear_trial(smallest, 0, 0, latency, result);
+        if (result != 1 || table_count != 1)
+            fail($sformatf("a record into the cleared table: WORST_COUNT %0d", result));
+        @(posedge core_clk);
+        begin
+            realtime start;
+            start = $realtime;
+            @(posedge core_clk);
+            period = int'(($realtime - start) * 1000.0);
+        end
+        clear_pclk = ((latency + 1) * period + anchor_phase_ps + 9999) / 10000;
+        early = 0;
+        late = 80;
+        while (late - early > 1) begin
+            int middle;
+            middle = (early + late) / 2;
+            clear_trial(smallest, middle, clear_pclk, latency, result);
+            if (result > 1)
+                fail($sformatf("release %0d: WORST_COUNT %0d after a clear as the record entered", middle, result));
+            if (result == 1)
+                late = middle;
+            else
+                early = middle;
+        end
+
+        // the record after the clear, twice so that the table holds one entry, then the cycle in which they meet
+        for (int k = 0; k < two; k++) begin
+            clear_trial(smallest, late, clear_pclk, latency, result);
+            if (result != 1)
+                fail($sformatf("release %0d: WORST_COUNT %0d, expected 1 for a record after the clear", late, result));
+        end
+        read_worst_entry(0, 1'b0, 1'b1);
+        clear_trial(smallest, late - 1, clear_pclk, latency, result);
+        if (result != 0)
+            fail($sformatf("release %0d: WORST_COUNT %0d for a clear in the cycle of an entry, expected 0", late - 1,
+                           result));
+        $display("clear and entry meet at release %0d of the last beat (clear sampled %0d pclk cycles on)", late - 1,
+                 clear_pclk);
+
+        // core reset with entries in the table
+        queue_sector(workload, 1 % count, 0, 1'b1);
+        queue_sector(workload, 2 % count, 0, 1'b1);
+        wait_drained();
+        if (table_count != 2)
+            fail($sformatf("bench: %0d entries before the core reset, expected 2", table_count));
+        expect_count("two records before a core reset");
+        core_reset_pulse(50.0);
+        wait_core_active();
+        check_reset_values(1'b0);
+        reenable(workload, 3 % count);
+        queue_sector(workload, 3 % count, 0, 1'b1);
+        wait_drained();
+        expect_count("a record after the core reset");
+        final_checks();
+    endtask
+
     // Watchdog and run selection
 
     initial begin : watchdog
@@ -2152,5 +2379,14 @@
             finish_bench();
         end
     end
+
+    initial begin : run_worst_count
+        wait (started);
+        if (test_name == "worst_count") begin
+            known_test = 1'b1;
+            test_worst_count();
+            finish_bench();
+        end
+    end
 
 endmodule

--- a/tb/kfd_tb.sv
+++ b/tb/kfd_tb.sv
@@ -279,13 +279,16 @@
   // test cases
   // Tile 0 lies just below a 1 MiB boundary, so the tile address carries from bit 19 into bit 20 between a job's
   // first two tiles, while bits 27:20 read 0xFE.
+  // the clamp ECO's cases are generated beside its patched sources, and +cases names another folder
   logic [AXI_ADDR_BITS-1:0] image_base = 40'hA5_3FEF_F000;
+  string case_root = "build/eco/src/tests/cases";
   string case_dir;
   logic [31:0] job_table [1 + JOB_WORDS * MAX_JOBS];
   logic [47:0] model_writes [MAX_WRITES];
 
   task automatic open_case(input string name);
-    case_dir = {"tests/cases/", name};
+    void'($value$plusargs("cases=%s", case_root));
+    case_dir = {case_root, "/", name};
     foreach (job_table[i])
       job_table[i] = '0;
     $readmemh({case_dir, "/job.hex"}, job_table);
@@ -490,7 +493,11 @@
     $display("run %s, clock period %0.3f ns", test_name, period_ns);
     case (test_name)
       "workload": run_workload();
-      "faces": run_plain("faces", 400000);
+      "faces": begin
+        run_plain("faces", 400000);
+        run_case("margins", 400000);
+      end
+      "margins": run_plain("margins", 400000);
       "allpass": run_plain("allpass", 400000);
       "evict": begin
         run_plain("evict", 400000);
@@ -514,6 +521,10 @@
   task automatic run_plain(input string name, input longint limit);
     watchdog_cycles = limit;
     power_up();
+    run_case(name, limit);
+  endtask
+
+  task automatic run_case(input string name, input longint limit);
     open_case(name);
     u_sink.ready_percent = 60;
     for (int job = 0; job < int'(job_table[0]); job++) begin

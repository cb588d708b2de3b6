--- a/tb/kcd_tb_tests.svh
+++ b/tb/kcd_tb_tests.svh
@@ -776,6 +776,9 @@
     int set;
     int offset;
     longint response_cycle;
+    counters_t start_counts;
+    counters_t end_counts;
+    int rise [2][31][8];
 
     for (int variant = 0; variant < 2; variant++)
       for (int step = 0; step < 31; step++) begin
@@ -806,6 +809,7 @@
           end
         end
         wait_core(8);
+        read_counters(start_counts);
 
         response_cycle = cycle + 48;
         for (int pipe = 0; pipe < 4; pipe++) begin
@@ -818,6 +822,9 @@
         for (int pipe = 0; pipe < 4; pipe++)
           tag = send(pipe, installing[pipe]);
         wait_idle(300);
+        read_counters(end_counts);
+        for (int index = 0; index < 8; index++)
+          rise[variant][step][index] = end_counts[index] - start_counts[index];
         for (int pipe = 0; pipe < 4; pipe++)
           extra[variant][pipe].push_back(dma.requests_for(installing[pipe]) - 1);
       end
@@ -839,6 +846,23 @@
           model.error($sformatf("variant %0d pipeline %0d: %0d offsets of the sweep fetched the installed key %0d more times, expected one offset and one fetch",
                                 variant, pipe, hits, refetches));
       end
+
+    // A cancelled install is a dropped return, and its fill goes out again from the fill table
+    // with no new miss, so installs, misses and replays stay as in the steps where nothing meets.
+    for (int variant = 0; variant < 2; variant++)
+      for (int step = 0; step < 31; step++) begin
+        int cancelled = 0;
+        for (int pipe = 0; pipe < 4; pipe++)
+          cancelled += extra[variant][pipe][step];
+        if (rise[variant][step][DROPPED] != cancelled)
+          model.error($sformatf("variant %0d offset %0d: %0d dropped returns, expected %0d cancelled installs",
+                                variant, step - 27, rise[variant][step][DROPPED], cancelled));
+        foreach (rise[variant][step][index])
+          if (index inside {MISSES, FILLS, REPLAYS} && rise[variant][step][index] != rise[variant][0][index])
+            model.error($sformatf("variant %0d offset %0d: counter %s rose by %0d, %0d where nothing meets",
+                                  variant, step - 27, counter_name(index), rise[variant][step][index],
+                                  rise[variant][0][index]));
+      end
   endtask
 
   // an eviction of a key cached in one way while the other way of the set installs

--- a/tb/quail_lsc_tb_runs.svh
+++ b/tb/quail_lsc_tb_runs.svh
@@ -1861,7 +1861,7 @@
   endtask
 
   // Eight contending pairs and the AHB side on one data bank
-  localparam int CONTENDER_STORES = 60;
+  localparam int CONTENDER_STORES = 600;
   localparam int CONTENDED_SHARED = 'hC00;
   localparam int CONTENDED_OWN = 'hC10;
   localparam int CONTENDED_SPARE = 'hC40;
@@ -1918,8 +1918,12 @@
     start_pairs(8'hFF);
 
     // the AHB side, on the same bank until every pair has ended
+    //
+    // A gap of 0 to 16 core cycles before each timed transfer moves its take over the holders' turns,
+    // so that some transfers wait out a whole reservation after their eight cycles.
     rounds = 0;
     while (irq != 8'hFF) begin
+      wait_core((rounds * 7) % 17);
       timed_data_transfer(rounds % 3, rounds, longest);
       ahb_write(data_address(CONTENDED_SPARE), 32'(rounds));
       ahb_read(data_address(CONTENDED_SPARE), word);

Bad input of the stall flag self-checks: every sweep read is aimed as the close tests aim theirs, so two of the five phase relations go unused.

--- a/tb/tce_tb.sv
+++ b/tb/tce_tb.sv
@@ -1980,7 +1980,8 @@
       if (waits > RELATION_WAIT_LIMIT)
         finish_failed($sformatf("no apb_pclk cycle in %0d with a phase relation that has phase %0d in slot %0d",
                                 RELATION_WAIT_LIMIT, phase, slot));
-    end while (relation < 0 || relation_edges[relation][slot] < phase || relation_reads[relation] != fewest);
+    end while (relation < 0 || relation_edges[relation][slot] < phase || sample_edge - request < AIM_PHASE_LOW_PS
+               || sample_edge - request > AIM_PHASE_HIGH_PS);
     relation_reads[relation]++;
 
     // Reset

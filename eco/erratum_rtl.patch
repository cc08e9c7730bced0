Metal change of revision B: an ACK written while the unit is idle also
clears STATUS.ERROR (register block). Applied by make to a copy of rtl/.

--- a/rtl/top/refit_control.sv
+++ b/rtl/top/refit_control.sv
@@ -287,6 +287,9 @@
       if (request_data[2]) begin
         done_next = 1'b0;
         if (pass_next == PASS_DISCARD) pass_next = PASS_DRAIN;
+        // ACK clears ERROR too, but only while no pass runs or starts with
+        // it, so that ERROR never falls during a pass and never pulses.
+        if (!busy && !request_data[0]) error_next = 1'b0;
       end
     end
   end

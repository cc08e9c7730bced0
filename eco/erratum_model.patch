Metal change of revision B: the reference model gives the STATUS that a CTRL
write leaves in an idle unit, where ACK also clears ERROR. Applied by make
to a copy of model/.

--- a/model/refit_model.sv
+++ b/model/refit_model.sv
@@ -81,6 +81,14 @@
     return {triangle, 19'd0, pass_tag, child, box};
   endfunction
 
+  // STATUS after a CTRL write that finds the unit idle and starts no pass.
+  // STOP does nothing there, and ACK clears ERROR as well as DONE.
+  function automatic logic [31:0] idle_status_after(logic [31:0] status, logic [31:0] command);
+    logic [31:0] result = status;
+    if (command[2]) result[2:1] = 2'b00;
+    return result;
+  endfunction
+
   class refit_model;
 
     // inputs

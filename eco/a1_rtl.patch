Stepping A1: CAR_GAIN and DLL_GAIN reset to the tuned loop gains

--- a/rtl/tpcc_ring_regs.sv
+++ b/rtl/tpcc_ring_regs.sv
@@ -163,10 +163,10 @@
             cfg_rls_en <= 1'b0;
             cfg_delay <= 16'd0;
             cfg_car_freq <= 32'd0;
-            cfg_car_kp <= 5'd6;
-            cfg_car_ki <= 5'd12;
-            cfg_dll_kp <= 5'd8;
-            cfg_dll_ki <= 5'd14;
+            cfg_car_kp <= 5'd10;
+            cfg_car_ki <= 5'd19;
+            cfg_dll_kp <= 5'd5;
+            cfg_dll_ki <= 5'd18;
             cfg_rls_interval <= MIN_INTERVAL;
             cfg_rls_lambda <= 4'd7;
             cfg_rls_pinit <= 4'd0;

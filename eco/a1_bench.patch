Stepping A1: the bench checks the tuned loop gains as reset values

--- a/tb/tpcc_tb.sv
+++ b/tb/tpcc_tb.sv
@@ -24,6 +24,12 @@
   localparam int LAND_CYCLE = 4000;
   localparam int LAND_AFTER = 3000;
 
+  // Case that runs on the reset gains, and the levels of its link from the reference model
+  localparam string RESET_GAIN_CASE = "workload";
+  localparam real LINK_OWN_RMS = 360.0;
+  localparam real LINK_DISTANT_DB = -6.0;
+  localparam real LINK_SNR_DB = 25.0;
+
   // Bench limits
   localparam int RING_TIMEOUT = 20000;
   localparam real RESET_MIN_NS = 120.0;
@@ -911,6 +917,12 @@
     release_reset(kind);
   endtask
 
+  // Read both loop gains, which a core reset sets to the tuned values
+  task automatic expect_reset_gains(input string context_text);
+    expect_read(REG_CAR_GAIN, reg_reset(REG_CAR_GAIN, min_interval), context_text);
+    expect_read(REG_DLL_GAIN, reg_reset(REG_DLL_GAIN, min_interval), context_text);
+  endtask
+
   // Reset both domains and wait until the registers can be read
   task automatic restart(input string context_text);
     pulse_reset(RESET_BOTH, 200.0);
@@ -918,6 +930,7 @@
     wait_refresh(context_text, -1);
     learn_min_interval();
     shadow_reset();
+    expect_reset_gains({context_text, " reset gains"});
   endtask
 
   // Vector cases
@@ -1096,6 +1109,18 @@
     case_seen.delete();
     last_write = edge_count;
     foreach (ring_address[index]) begin
+
+      // Leave the loop gains at their reset values, which must be the ones that the case writes
+      if (name == RESET_GAIN_CASE && ring_address[index] inside {REG_CAR_GAIN, REG_DLL_GAIN}) begin
+        if ((ring_data[index] & reg_mask(ring_address[index])) !==
+            reg_reset(ring_address[index], min_interval))
+          fail($sformatf("case %s writes %h to %s, not its reset value", name, ring_data[index],
+                         reg_name(ring_address[index])));
+        else
+          note($sformatf("case %s: %s left at its reset value %h", name,
+                         reg_name(ring_address[index]), ring_data[index]));
+        continue;
+      end
       expect_write(ring_address[index], ring_data[index], {"case ", name});
       last_write = edge_count;
       if (ring_address[index] == REG_CTRL)
@@ -1151,6 +1176,64 @@
     end
   endtask
 
+  function automatic real sample_power(logic [23:0] word);
+    real in_phase;
+    real quadrature;
+    in_phase = real'($signed(word[11:0]));
+    quadrature = real'($signed(word[23:12]));
+    return in_phase * in_phase + quadrature * quadrature;
+  endfunction
+
+  // Own-carrier power over the power of what is left of it, from output first on. The case
+  // holds only the composite, so the distant carrier and the noise are taken off the output
+  // at the link's levels. The link scales the own and distant carriers to those levels over
+  // the whole case, so the figure over every output is the close one.
+  function automatic real depth_db(int first);
+    real own;
+    real others;
+    real total;
+    real left;
+    own = LINK_OWN_RMS * LINK_OWN_RMS;
+    others = own * ($pow(10.0, LINK_DISTANT_DB / 10.0) + $pow(10.0, -LINK_SNR_DB / 10.0));
+    total = 0.0;
+    for (int index = first; index < case_record.size(); index++)
+      total += sample_power(case_record[index]);
+    left = total / real'(case_record.size() - first) - others;
+    if (left <= 0.0)
+      return -1.0;
+    return 10.0 * $log10(own / left);
+  endfunction
+
+  task automatic report_depth(input string name);
+    real whole;
+    real quarter;
+    int first;
+    int last;
+    string text;
+    last = case_record.size();
+    first = last * 3 / 4;
+    if (last < 4) begin
+      fail($sformatf("case %s: %0d outputs, too few for a depth", name, last));
+      return;
+    end
+    whole = depth_db(0);
+    quarter = depth_db(first);
+    if (whole < 0.0 || quarter < 0.0) begin
+      fail($sformatf("case %s: output power below the distant carrier and noise, no depth", name));
+      return;
+    end
+    pass();
+    text = $sformatf("case %s: cancellation depth %.2f dB over all %0d outputs", name, whole, last);
+    text = {text, $sformatf(" and %.2f dB over the last %0d", quarter, last - first)};
+    text = {text, ", with the distant carrier and noise at the link's levels"};
+
+    // Equal outputs carry the model's own figure, which knows the distant carrier and the noise
+    if (case_mismatches == 0 && case_outputs == can_vector.size() && meta.exists("depth_centi_db"))
+      text = {text, $sformatf("; the model gives %.2f dB over the last %0d for these outputs",
+                              real'(meta["depth_centi_db"]) / 100.0, last - first)};
+    note(text);
+  endtask
+
   task automatic run_case(input string name, output real msps);
     bit ok;
     int status;
@@ -1193,6 +1276,8 @@
       msps = real'(case_outputs - 1) * 1000.0 / (case_last_output - case_first_output);
     note($sformatf("case %s: %0d outputs, %0d mismatches, %.3f Msample/s", name, case_outputs,
                    case_mismatches, msps));
+    if (name == RESET_GAIN_CASE && beat_delay == 0)
+      report_depth(name);
 
     // Check the sample count and show the status registers
     wait_sweeps();
@@ -1637,6 +1722,7 @@
       old_value = rand32() & mask;
       new_value = ~old_value & mask;
       config_write(address, old_value, text);
+      config_write(REG_CAR_GAIN, rand32(), text);
       config_write(REG_DLL_GAIN, rand32(), text);
       wait_ring(12);
 
@@ -1666,7 +1752,7 @@
       if (kind != RESET_RING) begin
         shadow_reset();
         expect_read(address, reg_reset(address, min_interval), {text, ", core reset"});
-        expect_read(REG_DLL_GAIN, reg_reset(REG_DLL_GAIN, min_interval), {text, ", core reset"});
+        expect_reset_gains({text, ", core reset"});
         counts[0]++;
       end else begin
         reg_read(address, status, value);
@@ -2183,6 +2269,11 @@
     #(RESET_MIN_NS);
     release_reset(RESET_BOTH);
 
+    // Read the gains after the power-on reset too, before any test resets again
+    wait_clk(4);
+    wait_refresh("power-on reset", -1);
+    expect_reset_gains("power-on reset gains");
+
     case (test_name)
       "ring": test_ring();
       "reset": test_reset();
--- a/tb/tpcc_tb_pkg.sv
+++ b/tb/tpcc_tb_pkg.sv
@@ -87,12 +87,13 @@
     endcase
   endfunction
 
-  // Reset values, with RLS_INTERVAL at the minimum that the bench reads after reset
+  // Reset values of stepping A1, with RLS_INTERVAL at the minimum that the bench reads after
+  // reset. A1 resets both loop gains to the tuned values that the vector cases program.
   function automatic logic [31:0] reg_reset(logic [7:0] addr, logic [31:0] min_interval);
     case (addr)
       REG_ID: return ID_VALUE;
-      REG_CAR_GAIN: return 32'h0000_0C06;
-      REG_DLL_GAIN: return 32'h0000_0E08;
+      REG_CAR_GAIN: return 32'h0000_130A;
+      REG_DLL_GAIN: return 32'h0000_1205;
       REG_RLS_INTERVAL: return min_interval;
       REG_RLS_LAMBDA: return 32'd7;
       default: return 32'h0;

Updated kit views for the ECO: Liberty and layer RC from the derived kit that KIT_UPDATE names.

--- a/flow/common.tcl
+++ b/flow/common.tcl
@@ -1,6 +1,7 @@
 # Kit views, corners and parasitics for every stage
 
 set platform $::env(FLOW_HOME)/platforms/asap7
+set kit_update $::env(KIT_UPDATE)
 set vt_suffixes {R L SL}
 set macro_masters {fakeram_256x128 fakeregfile_128x64 fakeram7_64x28}
 
@@ -31,9 +32,9 @@
 dict for {corner tag} $corner_files {
     foreach vt {RVT LVT SLVT} {
         foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
-            read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_$release.lib.gz
+            read_liberty -corner $corner $kit_update/lib/asap7sc7p5t_${group}_${vt}_${tag}_nldm_$release.lib.gz
         }
-        read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
+        read_liberty -corner $corner $kit_update/lib/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
     }
     foreach master $macro_masters {
         read_liberty -corner $corner $platform/lib/NLDM/$master.lib
@@ -66,7 +67,7 @@
 
 # Settings that need a design, once it is read
 proc setup_design {} {
-    source $::platform/setRC.tcl
+    source $::kit_update/setRC.tcl
     set_routing_layers -signal M2-M6 -clock M4-M6
     run_hook after_read
 }
--- a/flow/top/config.tcl
+++ b/flow/top/config.tcl
@@ -135,7 +135,7 @@
 # Settings that need a design, once it is read. The top routes signals up to
 # M7, the only layer that crosses the slices.
 proc setup_top {} {
-    source $::platform/setRC.tcl
+    source $::kit_update/setRC.tcl
     set_routing_layers -signal $::signal_layers -clock M4-M7
     run_hook after_read
 }

diff -ruN a/constraints/ecf_top_func.sdc b/constraints/ecf_top_func.sdc
--- a/constraints/ecf_top_func.sdc
+++ b/constraints/ecf_top_func.sdc
@@ -84,7 +84,7 @@
 }
 set core_reset_first [data_pins u_core_reset_sync.stage1*]
 set run_first [data_pins u_config.u_run_sync.stage1*]
-set capture [data_pins {u_config.threshold* u_config.factor*}]
+set capture [data_pins {u_config.threshold* u_config.factor* u_config.tile_mask*}]
 set status_first [data_pins {u_status_sync.u_error_sync.stage1* u_status_sync.u_lock_lost_sync.stage1*
     u_status_sync.u_locked_sync.stage1* u_status_sync.u_idle_sync.stage1*}]
 
@@ -106,7 +106,7 @@
 set_max_delay -ignore_clock_latency -from [get_clocks hclk] -to $run_first $period
 set_false_path -hold -from [get_clocks hclk] -to $run_first
 
-# threshold and factor into the core
+# threshold, factor and tile mask into the core
 # The captured bits are written at least one fabric cycle before RUN rises and
 # are loaded only in the cycle after the synchronized RUN rises, so they are
 # stable when taken. One core period bounds their skew against RUN.
diff -ruN a/constraints/ecf_top_shift.sdc b/constraints/ecf_top_shift.sdc
--- a/constraints/ecf_top_shift.sdc
+++ b/constraints/ecf_top_shift.sdc
@@ -59,7 +59,7 @@
     get_pins -of_objects [get_cells $pattern] -filter "name == D"
 }
 set run_first [data_pins u_config.u_run_sync.stage1*]
-set capture [data_pins {u_config.threshold* u_config.factor*}]
+set capture [data_pins {u_config.threshold* u_config.factor* u_config.tile_mask*}]
 set status_first [data_pins {u_status_sync.u_error_sync.stage1* u_status_sync.u_lock_lost_sync.stage1*
     u_status_sync.u_locked_sync.stage1* u_status_sync.u_idle_sync.stage1*}]
 
@@ -69,7 +69,7 @@
 set_max_delay -ignore_clock_latency -from [get_clocks hclk] -to $run_first $period
 set_false_path -hold -from [get_clocks hclk] -to $run_first
 
-# threshold and factor into the core
+# threshold, factor and tile mask into the core
 # Captured only behind the synchronized RUN, as in functional mode.
 set_max_delay -ignore_clock_latency -from [get_clocks hclk] -to $capture $period
 set_false_path -hold -from [get_clocks hclk] -to $capture

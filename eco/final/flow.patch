--- a/flow/llr_part/eco.tcl
+++ b/flow/llr_part/eco.tcl
@@ -53,6 +53,9 @@
 
 set snapshot [placement_snapshot]
 global_route -start_incremental
+# final revision: sign-off's port references and the hold buffers that the
+# routed wires no longer need (eco/final/part_eco.tcl)
+source $::env(PART_ECO)
 set slow [slow_nets $eco_slew_limit]
 puts [format "eco: %d nets over %.0f ps of slew on the routed wires" [llength $slow] $eco_slew_limit]
 foreach net $slow {
@@ -70,7 +73,7 @@
 # A detailed route of the changed nets alone stopped with DRT-1231 and then
 # kept 394 spacing violations over 64 iterations on the base partition of
 # c8842cd, so every signal net is routed again on its global route.
-set changed 0
+set changed $part_eco_changed
 foreach inst [[ord::get_db_block] getInsts] { if {![unchanged $snapshot $inst]} { incr changed } }
 puts "eco: $changed cells new or changed in the slew and hold round"
 if {$changed} {
@@ -89,3 +92,5 @@
     route_with_retries $out/eco.drc.rpt
     if {![design_is_routed]} { error "eco: the design has unrouted nets" }
 }
+# final revision: the routed result timed from sign-off's registers (eco/final/part_eco.tcl)
+part_eco_routed
--- a/flow/peniche_llr/clock.tcl
+++ b/flow/peniche_llr/clock.tcl
@@ -46,3 +46,15 @@
 set hold_margin 10
 set route_setup_margin 40
 set route_slew_margin 10
+
+# Final revision: the rebuild engine's gated group stands 50 ps after the
+# others. Its FIFO and rb_data registers, held beside their ports at the
+# south edge, capture the rebuild sums that the engine forms in the north
+# strip from u_rs.u_rebuild.capture_index. In the final top of b26e5f9 those
+# paths missed setup by 88.6 ps after routing, with the capture clock 78 ps
+# before the launch clock; in a trial of the tree and global route stages
+# on that placement the offset took them from -84.1 to -53.4 ps at global
+# route (SS setup TNS -46.7 to -20.5 ns). The rb_data registers are port
+# registers, which must stand within 44.4 ps of the mean, so the offset is
+# not larger.
+set clock_group_late {u_rs.u_rebuild.u_gate.u_icg/CLK 50.0}
--- a/flow/peniche_llr/clock_balance.tcl
+++ b/flow/peniche_llr/clock_balance.tcl
@@ -71,8 +71,11 @@
     for {set round 0} {$round < 30} {incr round} {
         set early {}
         dict for {name mean} $means {
-            puts [format "clock: group %s at %.1f ps, target %.1f ps" $name $mean $target]
-            if {$target - $mean > $::clk_delay_step} { lappend early $name }
+            # a group listed in clock_group_late stands that much after the rest
+            set late [expr {[info exists ::clock_group_late] && [dict exists $::clock_group_late $name]
+                ? [dict get $::clock_group_late $name] : 0.0}]
+            puts [format "clock: group %s at %.1f ps, target %.1f ps" $name $mean [expr {$target + $late}]]
+            if {$target + $late - $mean > $::clk_delay_step} { lappend early $name }
         }
         if {![llength $early]} break
         foreach name $early {

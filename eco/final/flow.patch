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

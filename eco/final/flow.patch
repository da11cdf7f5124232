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
@@ -46,3 +46,19 @@
 set hold_margin 10
 set route_setup_margin 40
 set route_slew_margin 10
+
+# Final revision: the rebuild engine's FIFO and rb_data registers, held
+# beside their ports at the south edge, capture the rebuild sums that the
+# engine forms in the north strip from its coefficient registers, which
+# capture_index selects. Those paths need their capture clock after the
+# launch clock. The FIFO and rb_data registers are port registers, which
+# must stand within 44.4 ps of the mean clock arrival, so the rebuild
+# engine's gated group stands only 25 ps after the others, and the
+# coefficient registers and capture_index take a root of their own that
+# stands 30 ps before them.
+set clock_own_roots {
+    u_rs.u_rebuild.capture_index* rebuild_index
+    {u_rs.u_rebuild.p_coef\\\[*} rebuild_index
+    {u_rs.u_rebuild.q_coef\\\[*} rebuild_index
+}
+set clock_group_late {u_rs.u_rebuild.u_gate.u_icg/CLK 25.0 clk_rebuild_index_root/A -30.0}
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
--- a/flow/peniche_llr/cts.tcl
+++ b/flow/peniche_llr/cts.tcl
@@ -53,11 +53,32 @@
     if {$y <= $::part_bottom} { return south }
     return channel
 }
+# A register that matches a pattern of clock_own_roots (clock.tcl) takes a
+# root of its own under that name, so that the balance below can set it
+# apart from its region (clock_group_late).
 set region_sinks [dict create]
+set own_matched [dict create]
 foreach iterm [$port_net getITerms] {
     if {![$iterm isInputSignal] || [string match ICG* [[[$iterm getInst] getMaster] getName]]} continue
-    lassign [$iterm getAvgXY] ok x y
-    dict lappend region_sinks [region_of $x $y] $iterm
+    set region ""
+    if {[info exists clock_own_roots]} {
+        dict for {pattern name} $clock_own_roots {
+            if {[string match $pattern [[$iterm getInst] getName]]} {
+                set region $name
+                dict set own_matched $pattern 1
+            }
+        }
+    }
+    if {$region eq ""} {
+        lassign [$iterm getAvgXY] ok x y
+        set region [region_of $x $y]
+    }
+    dict lappend region_sinks $region $iterm
+}
+if {[info exists clock_own_roots]} {
+    dict for {pattern name} $clock_own_roots {
+        if {![dict exists $own_matched $pattern]} { error "cts: no register on the clk net matches $pattern" }
+    }
 }
 set tree_nets {}
 dict for {region sinks} $region_sinks {

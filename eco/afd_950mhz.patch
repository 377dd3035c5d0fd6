--- a/constraints/afd_slice_func.sdc
+++ b/constraints/afd_slice_func.sdc
@@ -1,6 +1,8 @@
 # CLOCK
-set period 1149
+set period 1052
 create_clock -name clk -period $period [get_ports clk]
+# The specification's clock limit for this level still binds 34.5 ps of setup
+# uncertainty, 3% of the base period and 2.9 ps more than 3% of this one.
 set_clock_uncertainty -setup 34.5 [get_clocks clk]
 set_clock_uncertainty -hold 8 [get_clocks clk]
 
--- a/constraints/afd_top_func.sdc
+++ b/constraints/afd_top_func.sdc
@@ -1,6 +1,8 @@
 # CLOCKS
-set core_period 1149
+set core_period 1052
 create_clock -name clk -period $core_period [get_ports clk]
+# The specification's clock limit for this level still binds 34.5 ps of setup
+# uncertainty, 3% of the base period and 2.9 ps more than 3% of this one.
 set_clock_uncertainty -setup 34.5 [get_clocks clk]
 set_clock_uncertainty -hold 8 [get_clocks clk]
 

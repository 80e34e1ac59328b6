diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -1,6 +1,6 @@
 {
   "top": "gimlet_vd",
-  "files": ["rtl/*.sv", "rtl/kit/sky130/*.sv"],
+  "files": ["build/eco1/src/rtl/*.sv", "build/eco1/src/rtl/kit/sky130/*.sv"],
   "inc": [],
   "clocks": [
     {"port": "clk_det", "period_ns": 13.157, "target_ns": 13.157},
diff -ruN a/designs/gimlet_vd_84.json b/designs/gimlet_vd_84.json
--- a/designs/gimlet_vd_84.json
+++ b/designs/gimlet_vd_84.json
@@ -1,6 +1,6 @@
 {
   "top": "gimlet_vd",
-  "files": ["rtl/*.sv", "rtl/kit/sky130/*.sv"],
+  "files": ["build/eco1/src/rtl/*.sv", "build/eco1/src/rtl/kit/sky130/*.sv"],
   "inc": [],
   "clocks": [
     {"port": "clk_det", "period_ns": 11.904, "target_ns": 11.904},
diff -ruN a/designs/gimlet_vd_c.json b/designs/gimlet_vd_c.json
--- a/designs/gimlet_vd_c.json
+++ b/designs/gimlet_vd_c.json
@@ -1,6 +1,6 @@
 {
   "top": "gimlet_vd",
-  "files": ["rtl/*.sv", "rtl/kit/sky130/*.sv"],
+  "files": ["build/eco1/src/rtl/*.sv", "build/eco1/src/rtl/kit/sky130/*.sv"],
   "inc": [],
   "clocks": [
     {"port": "clk_det", "period_ns": 13.157, "target_ns": 13.157},

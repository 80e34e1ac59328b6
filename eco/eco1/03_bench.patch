diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -27,8 +27,8 @@
       "+test=reset_renumber +directed",
       "+test=reset_cross",
       "+test=reset_order",
-      "+test=extremes",
-      "+test=idle_start"
+      "+test=extremes_eco1",
+      "+test=no_neighbor_training_eco1"
     ]
   },
   "spec": "doc/specification.rst",
diff -ruN a/designs/gimlet_vd_84.json b/designs/gimlet_vd_84.json
--- a/designs/gimlet_vd_84.json
+++ b/designs/gimlet_vd_84.json
@@ -27,8 +27,8 @@
       "+test=reset_renumber +directed",
       "+test=reset_cross",
       "+test=reset_order",
-      "+test=extremes",
-      "+test=idle_start"
+      "+test=extremes_eco1",
+      "+test=no_neighbor_training_eco1"
     ]
   },
   "spec": "doc/specification.rst",
diff -ruN a/designs/gimlet_vd_c.json b/designs/gimlet_vd_c.json
--- a/designs/gimlet_vd_c.json
+++ b/designs/gimlet_vd_c.json
@@ -27,8 +27,8 @@
       "+test=reset_renumber +directed",
       "+test=reset_cross",
       "+test=reset_order",
-      "+test=extremes",
-      "+test=idle_start"
+      "+test=extremes_eco1",
+      "+test=no_neighbor_training_eco1"
     ]
   },
   "spec": "doc/specification.rst",

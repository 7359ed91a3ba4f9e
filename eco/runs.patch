diff -ru a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -72,7 +72,9 @@
       "+test=core_reset",
       "+test=met_reset",
       "+test=lost_beat",
-      "+test=line_step"
+      "+test=line_step",
+      "+test=dark_rows",
+      "+test=dark_writes"
     ],
     "timescale": "1ns/1ps"
   },
diff -ru a/designs/tdi_partition.json b/designs/tdi_partition.json
--- a/designs/tdi_partition.json
+++ b/designs/tdi_partition.json
@@ -61,7 +61,9 @@
       "+test=core_reset",
       "+test=met_reset",
       "+test=lost_beat",
-      "+test=line_step"
+      "+test=line_step",
+      "+test=dark_rows",
+      "+test=dark_writes"
     ],
     "timescale": "1ns/1ps"
   },

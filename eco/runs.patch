diff -ru a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -73,7 +73,9 @@
       "+test=met_reset",
       "+test=lost_beat",
       "+test=line_step",
-      "+test=back_to_back"
+      "+test=back_to_back",
+      "+test=dark_rows",
+      "+test=dark_writes"
     ],
     "timescale": "1ns/1ps"
   },
diff -ru a/designs/tdi_partition.json b/designs/tdi_partition.json
--- a/designs/tdi_partition.json
+++ b/designs/tdi_partition.json
@@ -62,7 +62,9 @@
       "+test=met_reset",
       "+test=lost_beat",
       "+test=line_step",
-      "+test=back_to_back"
+      "+test=back_to_back",
+      "+test=dark_rows",
+      "+test=dark_writes"
     ],
     "timescale": "1ns/1ps"
   },

diff --git a/design.json b/design.json
index 6ee1a30..b85145b 100644
--- a/design.json
+++ b/design.json
@@ -73,7 +73,8 @@
       "+test=met_reset",
       "+test=lost_beat",
       "+test=line_step",
-      "+test=back_to_back"
+      "+test=back_to_back",
+      "+test=dark_level"
     ],
     "timescale": "1ns/1ps"
   },
diff --git a/designs/tdi_partition.json b/designs/tdi_partition.json
index 4b2406e..46f3a45 100644
--- a/designs/tdi_partition.json
+++ b/designs/tdi_partition.json
@@ -62,7 +62,8 @@
       "+test=met_reset",
       "+test=lost_beat",
       "+test=line_step",
-      "+test=back_to_back"
+      "+test=back_to_back",
+      "+test=dark_level"
     ],
     "timescale": "1ns/1ps"
   },

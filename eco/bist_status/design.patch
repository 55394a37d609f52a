--- a/design.json
+++ b/design.json
@@ -84,7 +84,8 @@
       "+test=stream",
       "+test=fold",
       "+test=ignored",
-      "+test=assertion"
+      "+test=assertion",
+      "+test=bist_status"
     ]
   },
   "spec": "doc/specification.rst",

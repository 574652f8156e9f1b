diff --git a/model/sdd_model.py b/model/sdd_model.py
index 208521d..38ab9b3 100644
--- a/model/sdd_model.py
+++ b/model/sdd_model.py
@@ -120,6 +120,14 @@ EVENT_TILE_DONE = 1
 EVENT_MALFORMED = 2
 EVENT_LABEL_OVERFLOW = 4
 EVENT_FIT_FALLBACK = 8
+EVENT_DEFECT_FOUND = 16
+
+VERSION = 2
+
+
+def id_register(lanes):
+    """Value of the ID register for a lane count."""
+    return (0x5344 << 16) | (VERSION << 8) | lanes
 
 
 def process_stream(beats_with_tlast, config):
@@ -150,6 +158,8 @@ def process_stream(beats_with_tlast, config):
                     result.events |= EVENT_LABEL_OVERFLOW
                 if tile.fallback:
                     result.events |= EVENT_FIT_FALLBACK
+                if tile.records:
+                    result.events |= EVENT_DEFECT_FOUND
             else:
                 result.tiles_dropped += 1
                 result.events |= EVENT_MALFORMED

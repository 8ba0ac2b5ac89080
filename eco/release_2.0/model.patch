--- a/model/eet_model.py
+++ b/model/eet_model.py
@@ -123,7 +123,7 @@
 
     def legal(self):
         width, period, lines = self.read(LINE_WIDTH), self.read(LINE_PERIOD), self.read(PAGE_LINES)
-        return width % 8 == 0 and 8 <= width <= 10240 and period >= width // 2 + 16 and lines >= 1
+        return width % 8 == 0 and 8 <= width <= 16376 and period >= width // 2 + 16 and lines >= 1
 
     def setting(self, templates):
         planes = []

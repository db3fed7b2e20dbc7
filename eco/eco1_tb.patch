diff --git a/tb/dcn_tb.sv b/tb/dcn_tb.sv
index 4d5e272..f20b7bd 100644
--- a/tb/dcn_tb.sv
+++ b/tb/dcn_tb.sv
@@ -167,19 +167,19 @@ module dcn_tb;
     $readmemh("tests/cases/workload_feat.hex", workload_feat);
     $readmemh("tests/cases/edges_feat.hex", edges_feat);
     $readmemh("tests/cases/single_feat.hex", single_feat);
-    $readmemh("tests/cases/workload_res.hex", workload_res);
-    $readmemh("tests/cases/edges_res.hex", edges_res);
-    $readmemh("tests/cases/single_res.hex", single_res);
+    $readmemh("tests/cases/workload_res_eco1.hex", workload_res);
+    $readmemh("tests/cases/edges_res_eco1.hex", edges_res);
+    $readmemh("tests/cases/single_res_eco1.hex", single_res);
     $readmemh("tests/cases/workload_meta.hex", workload_meta);
     $readmemh("tests/cases/edges_meta.hex", edges_meta);
     $readmemh("tests/cases/single_meta.hex", single_meta);
     $readmemh("tests/cases/tall_param.hex", tall_param);
     $readmemh("tests/cases/tall_feat.hex", tall_feat);
-    $readmemh("tests/cases/tall_res.hex", tall_res);
+    $readmemh("tests/cases/tall_res_eco1.hex", tall_res);
     $readmemh("tests/cases/tall_meta.hex", tall_meta);
     $readmemh("tests/cases/inner_param.hex", inner_param);
     $readmemh("tests/cases/inner_feat.hex", inner_feat);
-    $readmemh("tests/cases/inner_res.hex", inner_res);
+    $readmemh("tests/cases/inner_res_eco1.hex", inner_res);
     $readmemh("tests/cases/inner_meta.hex", inner_meta);
     if (workload_meta[2] != 3 || edges_meta[2] != 4 || single_meta[2] != 2 || tall_meta[2] != 3 ||
         inner_meta[2] != 5) begin

+test=reset_core_ratio +pclk_ns=20
+test=reset_core_ratio +pclk_ns=50
+test=reset_core_ratio +pclk_ns=200
+test=reset_apb_ratio +pclk_ns=20
+test=reset_apb_ratio +pclk_ns=50
+test=reset_apb_ratio +pclk_ns=200

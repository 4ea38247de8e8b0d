--timescale 1ps/1ps
-y ../../../rtl
-y ../../../rtl/macros
-y ../../../tb/models
+libext+.v
tb_release_order.sv

--timescale 1ns/1ps
rtl/ptw_pkg.sv
-y rtl/c0
-y rtl/b0
-y rtl
-y tb/models
+libext+.sv
tb/korat_ptw_xcheck_tb.sv

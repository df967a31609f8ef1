rtl/irl_pkg.sv
-y rtl
-y tb/models
+libext+.sv
model/irl_hash_pkg.sv
model/irl_model_pkg.sv
tb/irl_tb_pkg.sv
tb/irl_tb_tests.sv
tb/irl_tb_core.sv
tb/irl_tb_ring.sv
tb/irl_tb_tap.sv
tb/irl_tb.sv

model/sheave_ren_model_pkg.sv
tb/sheave_ren_random_pkg.sv
tb/sheave_ren_decode_pkg.sv
tb/sheave_ren_dispatch_pkg.sv
tb/sheave_ren_reorder_buffer_pkg.sv
tb/sheave_ren_tb.sv

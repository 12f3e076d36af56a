tb/jdu_tb_pkg.sv
tb/jdu_lane_engine.sv
tb/jdu_ref_model.sv
tb/jdu_tb.sv

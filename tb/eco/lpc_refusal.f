model/lpc_model_pkg.sv
tb/lpc_tb_pkg.sv
tb/eco/lpc_refusal_tb.sv

-y rtl
-y models
+libext+.v+.sv
tb/unit/pfc_viterbi_one_lane_tb.sv

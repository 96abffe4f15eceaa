include = "signoff/eoc_partition.limits.toml"
design = "designs/eoc_partition.json"
patience = 4

[files]
synth = "build/eoc_partition/1_synth.v"
odb = "build/eoc_partition/9_final.odb"
gds = "build/eoc_partition/9_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/eoc_partition_func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/eoc_partition_scan_shift.sdc"]

[timing]
max_fanout = 8

[[timing.port]]
name = "clk"
driver = "sg13g2_buf_8"

[[timing.port]]
name = ["col_data_i*", "col_fast_or_i*"]
modes = ["func"]
input_ns = [0.0, 4.2]

[[timing.port]]
name = ["col_select_o*", "ts_query_o*", "ts_tag_o*"]
modes = ["func"]
output_ns = [0.0, 3.6]

[[timing.port]]
name = ["window_close_i", "window_ts_i*", "column_mask_i*", "stream_credit_i"]
modes = ["func"]
input_ns = [0.0, 2.7]

[[timing.port]]
name = ["stream_data_o*", "stream_valid_o", "hit_words_o*", "hold_o"]
modes = ["func"]
output_ns = [0.0, 2.7]

[[timing.port]]
name = ["rst_n", "scan_in_i*", "scan_en_i", "test_mode_i"]
modes = ["func"]
input_ns = [0.0, 3.4]

[[timing.port]]
name = "scan_out_o*"
modes = ["func"]
output_ns = [0.0, 3.1]

[[timing.port]]
name = "*"
modes = ["scan_shift"]
input_ns = [0.0, 25.0]
output_ns = [0.0, 25.0]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20

[[inserted]]
hold = { scan_en_i = 0, test_mode_i = 0 }
ports = ["scan_in_i*", "scan_out_o*"]
stage = "layout"
reason = "scan chains are stitched by the flow after placement; the RTL declares the ports and ties the outputs low"

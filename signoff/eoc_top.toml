include = "signoff/eoc_top.limits.toml"
design = "designs/eoc_top.json"
patience = 6

[files]
synth = "build/eoc_top/1_synth.v"
odb = "build/eoc_top/9_final.odb"
gds = "build/eoc_top/9_final.gds"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "eoc_partition"
lef = "build/eoc_partition/abstract/eoc_partition.lef"
gds = "build/eoc_partition/9_final.gds"
lib = { slow = "build/eoc_partition/abstract/eoc_partition_slow.lib", typical = "build/eoc_partition/abstract/eoc_partition_typ.lib", fast = "build/eoc_partition/abstract/eoc_partition_fast.lib" }

# feed points: the supply pad pairs of the pad ring, on the southernmost TopMetal2 straps (integration notes)
[power]
sources.VDD = [
  ["TopMetal2", 250.0, 56.91],
  ["TopMetal2", 750.0, 56.91],
  ["TopMetal2", 1250.0, 56.91],
  ["TopMetal2", 1750.0, 56.91],
  ["TopMetal2", 2250.0, 56.91],
  ["TopMetal2", 2750.0, 56.91],
  ["TopMetal2", 3250.0, 56.91],
  ["TopMetal2", 3750.0, 56.91],
  ["TopMetal2", 4250.0, 56.91],
  ["TopMetal2", 4750.0, 56.91],
  ["TopMetal2", 5250.0, 56.91],
  ["TopMetal2", 5750.0, 56.91],
  ["TopMetal2", 6250.0, 56.91],
  ["TopMetal2", 6750.0, 56.91],
  ["TopMetal2", 7250.0, 56.91],
  ["TopMetal2", 7750.0, 56.91],
  ["TopMetal2", 8250.0, 56.91],
  ["TopMetal2", 8750.0, 56.91],
  ["TopMetal2", 9250.0, 56.91],
  ["TopMetal2", 9750.0, 56.91],
]
sources.VSS = [
  ["TopMetal2", 250.0, 52.71],
  ["TopMetal2", 750.0, 52.71],
  ["TopMetal2", 1250.0, 52.71],
  ["TopMetal2", 1750.0, 52.71],
  ["TopMetal2", 2250.0, 52.71],
  ["TopMetal2", 2750.0, 52.71],
  ["TopMetal2", 3250.0, 52.71],
  ["TopMetal2", 3750.0, 52.71],
  ["TopMetal2", 4250.0, 52.71],
  ["TopMetal2", 4750.0, 52.71],
  ["TopMetal2", 5250.0, 52.71],
  ["TopMetal2", 5750.0, 52.71],
  ["TopMetal2", 6250.0, 52.71],
  ["TopMetal2", 6750.0, 52.71],
  ["TopMetal2", 7250.0, 52.71],
  ["TopMetal2", 7750.0, 52.71],
  ["TopMetal2", 8250.0, 52.71],
  ["TopMetal2", 8750.0, 52.71],
  ["TopMetal2", 9250.0, 52.71],
  ["TopMetal2", 9750.0, 52.71],
]

[[mode]]
name = "func"
sdc = ["constraints/eoc_top_func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/eoc_top_scan_shift.sdc"]

[timing]
max_fanout = 8

[[timing.port]]
name = ["clk", "pclk"]
driver = "sg13g2_buf_8"

[[timing.port]]
name = ["scan_in_i*", "scan_en_i", "test_mode_i"]
modes = ["func"]
input_ns = [0.0, 0.5]

[[timing.port]]
name = "scan_out_o*"
modes = ["func"]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "*"
modes = ["scan_shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

[[timing.port]]
name = ["col_select_o*", "ts_query_o*", "ts_tag_o*"]
load_ff = 25

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

[[inserted]]
hold = { scan_en_i = 0, test_mode_i = 0 }
ports = ["scan_in_i*", "scan_out_o*"]
stage = "layout"
reason = "scan chains are stitched by the flow after placement; the RTL declares the ports and ties the outputs low"

[[allow]]
what = "constant_output"
names = ["pready"]
reason = "the APB slave answers every access in its first access cycle, so pready is tied high (Interface specification, APB protocol)"

# clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_config_crossing.acknowledge_q", "u_config_crossing.request_q", "u_snapshot_crossing.acknowledge_q", "u_snapshot_crossing.request_q"]
reason = "request and acknowledge of the configuration load and the counter snapshot, each through a two-stage synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_readout_reset_sync.meta_q", "u_readout_reset_sync.sync_q"]
modes = ["func"]
reason = "readout reset pin, asserted asynchronously and released through reset synchronizers"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_apb_reset_sync.meta_q", "u_apb_reset_sync.sync_q", "u_holding_reset_sync.meta_q", "u_holding_reset_sync.sync_q"]
modes = ["func"]
reason = "APB reset pin, asserted asynchronously and released through reset synchronizers"

[[crossing]]
scheme = "reset"
from = ["u_readout_reset_sync.sync_q"]
modes = ["func"]
reason = "the synchronized readout reset sets the readout-reset status synchronizer in pclk asynchronously"

[[crossing]]
scheme = "qualified"
from = ["u_config_crossing.length_transfer_q", "u_config_crossing.control_transfer_q", "u_config_crossing.g_mask[*].mask_transfer_q"]
reason = "configuration transfer registers, held from the load until the acknowledge has fallen; the shadow registers take them under the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_snapshot_crossing.g_partition[*].hit_holding_q", "u_snapshot_crossing.g_partition[*].overflow_holding_q"]
reason = "counter holding registers, held from the copy until the request has fallen; the readable registers take them under the synchronized acknowledge"

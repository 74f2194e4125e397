# Glasgow-TL1 slice partition: settings that every revision shares

# Partition budgets: of the 688 ps left after uncertainty the launching side
# takes 140, the top's wire 398 and the capturing side 150. The minimum
# delays are the fastest launch and shortest top wire at FF, less 5 ps, and
# every output leaves at least 6 ps after the mean clock (doc/budgets.rst).
[[timing.port]]
name = "lk_valid*"
modes = ["func"]
input_ns = [0.015, 0.538]
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "lk_set*"
modes = ["func"]
input_ns = [0.015, 0.538]
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "lk_tag*"
modes = ["func"]
input_ns = [0.015, 0.538]
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "lk_lane_*"
modes = ["func"]
input_ns = [0.015, 0.538]
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "inv_*"
modes = ["func"]
input_ns = [0.015, 0.538]
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "dw_*"
modes = ["func"]
input_ns = [0.003, 0.538]
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "tw_*"
modes = ["func"]
input_ns = [0.005, 0.538]
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.076, 0.538]
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.020, 0.538]
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.538]
output_ns = [0.002, 0.548]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

# the tester in shift mode, with the functional minimum delays
[[timing.port]]
name = "lk_valid*"
modes = ["shift"]
input_ns = [0.015, 4.0]
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "lk_set*"
modes = ["shift"]
input_ns = [0.015, 4.0]
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "lk_tag*"
modes = ["shift"]
input_ns = [0.015, 4.0]
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "lk_lane_*"
modes = ["shift"]
input_ns = [0.015, 4.0]
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "inv_*"
modes = ["shift"]
input_ns = [0.015, 4.0]
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "dw_*"
modes = ["shift"]
input_ns = [0.003, 4.0]
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "tw_*"
modes = ["shift"]
input_ns = [0.005, 4.0]
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "rst_n"
modes = ["shift"]
input_ns = [0.076, 4.0]
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.020, 4.0]
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.002, 4.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

# data and check macros at 8 ways
[[macro]]
name = "fakeram7_64x256"
model = ["tb/macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_64x21"
model = ["tb/macros/fakeram7_64x21.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first global placement"

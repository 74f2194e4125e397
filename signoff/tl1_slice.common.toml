# Glasgow-TL1 slice partition: settings that every revision shares

# Partition budgets: of the 688 ps left after uncertainty the launching side
# takes 140, the top's wire 398 and the capturing side 150.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.538]
output_ns = [0.0, 0.548]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

# the tester in shift mode
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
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

# Glasgow-TL1 sequencer partition: settings that every revision shares

# Partition budgets: of the 688 ps left after uncertainty the launching side
# takes 140, the top's wire 398 and the capturing side 150. The request
# register stands right above the sequencer, so its wire takes 60, and the
# slices' result pins face the sequencer, so theirs takes 200.
[[timing.port]]
name = "rq_*"
modes = ["func"]
input_ns = [0.013, 0.200]
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "sl_*"
modes = ["func"]
input_ns = [0.010, 0.340]
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "fill_done"
modes = ["func"]
input_ns = [0.054, 0.538]
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.014, 0.538]
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.207, 0.538]
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.538]
output_ns = [0.0, 0.548]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

# the tester in shift mode, with the functional minimum delays
[[timing.port]]
name = "rq_*"
modes = ["shift"]
input_ns = [0.013, 4.0]
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "sl_*"
modes = ["shift"]
input_ns = [0.010, 4.0]
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "fill_done"
modes = ["shift"]
input_ns = [0.054, 4.0]
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "rst_n"
modes = ["shift"]
input_ns = [0.014, 4.0]
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.207, 4.0]
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

# retry-queue macros
[[macro]]
name = "fakeregfile_32x46"
model = ["tb/macros/fakeregfile_32x46.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first global placement"

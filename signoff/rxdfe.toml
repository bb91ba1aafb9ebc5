include = "signoff/rxdfe.limits.toml"
name = "rxdfe"
design = "design.json"

[files]
synth = "build/rxdfe/synth.v"
odb = "build/rxdfe/place.odb"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# port drivers and loads of the specification, and the budgets of the ports that the locked
# limits leave open
[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = ["rx0_rst_n", "rx1_rst_n", "rx2_rst_n", "rx3_rst_n"]
modes = ["func"]
input_ns = [0.30, 1.32]

[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.3]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.3]

[[timing.port]]
name = ["scan_in*"]
modes = ["shift"]
input_ns = [0.0, 3.0]

[[timing.port]]
name = ["scan_out*"]
modes = ["shift"]
output_ns = [0.0, 3.0]

[[timing.port]]
name = ["rx0_data*", "rx0_frame", "rx1_data*", "rx1_frame", "rx2_data*", "rx2_frame", "rx3_data*", "rx3_frame"]
modes = ["shift"]
input_ns = [0.30, 1.32]

[[timing.port]]
name = ["m_axis_tdata*", "m_axis_tlast", "m_axis_tvalid"]
modes = ["shift"]
output_ns = [0.0, 0.45]

[[timing.port]]
name = ["m_axis_tready"]
modes = ["shift"]
input_ns = [0.0, 0.45]

[[timing.port]]
name = ["rf_gain_*"]
modes = ["shift"]
output_ns = [0.0, 0.50]

[[timing.port]]
name = ["slot_strobe"]
modes = ["shift"]
input_ns = [0.0, 0.40]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[power]
workload = "test=workload"
mode = "func"
# 16 um bumps at 50 um for each rail, VDD and VSS interleaved; feed points on the M9 straps under each pad
sources.VDD = [["M9", 18.096, 19], ["M9", 18.096, 23], ["M9", 18.096, 27], ["M9", 18.096, 31], ["M9", 30.896, 19], ["M9", 30.896, 23], ["M9", 30.896, 27], ["M9", 30.896, 31], ["M9", 18.096, 69], ["M9", 18.096, 73], ["M9", 18.096, 77], ["M9", 18.096, 81], ["M9", 30.896, 69], ["M9", 30.896, 73], ["M9", 30.896, 77], ["M9", 30.896, 81], ["M9", 18.096, 119], ["M9", 18.096, 123], ["M9", 18.096, 127], ["M9", 18.096, 131], ["M9", 30.896, 119], ["M9", 30.896, 123], ["M9", 30.896, 127], ["M9", 30.896, 131], ["M9", 18.096, 169], ["M9", 18.096, 173], ["M9", 18.096, 177], ["M9", 18.096, 181], ["M9", 30.896, 169], ["M9", 30.896, 173], ["M9", 30.896, 177], ["M9", 30.896, 181], ["M9", 18.096, 219], ["M9", 18.096, 223], ["M9", 18.096, 227], ["M9", 18.096, 231], ["M9", 30.896, 219], ["M9", 30.896, 223], ["M9", 30.896, 227], ["M9", 30.896, 231], ["M9", 69.296, 19], ["M9", 69.296, 23], ["M9", 69.296, 27], ["M9", 69.296, 31], ["M9", 82.096, 19], ["M9", 82.096, 23], ["M9", 82.096, 27], ["M9", 82.096, 31], ["M9", 69.296, 69], ["M9", 69.296, 73], ["M9", 69.296, 77], ["M9", 69.296, 81], ["M9", 82.096, 69], ["M9", 82.096, 73], ["M9", 82.096, 77], ["M9", 82.096, 81], ["M9", 69.296, 119], ["M9", 69.296, 123], ["M9", 69.296, 127], ["M9", 69.296, 131], ["M9", 82.096, 119], ["M9", 82.096, 123], ["M9", 82.096, 127], ["M9", 82.096, 131], ["M9", 69.296, 169], ["M9", 69.296, 173], ["M9", 69.296, 177], ["M9", 69.296, 181], ["M9", 82.096, 169], ["M9", 82.096, 173], ["M9", 82.096, 177], ["M9", 82.096, 181], ["M9", 69.296, 219], ["M9", 69.296, 223], ["M9", 69.296, 227], ["M9", 69.296, 231], ["M9", 82.096, 219], ["M9", 82.096, 223], ["M9", 82.096, 227], ["M9", 82.096, 231], ["M9", 120.496, 19], ["M9", 120.496, 23], ["M9", 120.496, 27], ["M9", 120.496, 31], ["M9", 120.496, 69], ["M9", 120.496, 73], ["M9", 120.496, 77], ["M9", 120.496, 81], ["M9", 120.496, 119], ["M9", 120.496, 123], ["M9", 120.496, 127], ["M9", 120.496, 131], ["M9", 120.496, 169], ["M9", 120.496, 173], ["M9", 120.496, 177], ["M9", 120.496, 181], ["M9", 120.496, 219], ["M9", 120.496, 223], ["M9", 120.496, 227], ["M9", 120.496, 231], ["M9", 171.696, 19], ["M9", 171.696, 23], ["M9", 171.696, 27], ["M9", 171.696, 31], ["M9", 171.696, 69], ["M9", 171.696, 73], ["M9", 171.696, 77], ["M9", 171.696, 81], ["M9", 171.696, 119], ["M9", 171.696, 123], ["M9", 171.696, 127], ["M9", 171.696, 131], ["M9", 171.696, 169], ["M9", 171.696, 173], ["M9", 171.696, 177], ["M9", 171.696, 181], ["M9", 171.696, 219], ["M9", 171.696, 223], ["M9", 171.696, 227], ["M9", 171.696, 231]]
sources.VSS = [["M9", 46.896, 19], ["M9", 46.896, 23], ["M9", 46.896, 27], ["M9", 46.896, 31], ["M9", 46.896, 69], ["M9", 46.896, 73], ["M9", 46.896, 77], ["M9", 46.896, 81], ["M9", 46.896, 119], ["M9", 46.896, 123], ["M9", 46.896, 127], ["M9", 46.896, 131], ["M9", 46.896, 169], ["M9", 46.896, 173], ["M9", 46.896, 177], ["M9", 46.896, 181], ["M9", 46.896, 219], ["M9", 46.896, 223], ["M9", 46.896, 227], ["M9", 46.896, 231], ["M9", 98.096, 19], ["M9", 98.096, 23], ["M9", 98.096, 27], ["M9", 98.096, 31], ["M9", 98.096, 69], ["M9", 98.096, 73], ["M9", 98.096, 77], ["M9", 98.096, 81], ["M9", 98.096, 119], ["M9", 98.096, 123], ["M9", 98.096, 127], ["M9", 98.096, 131], ["M9", 98.096, 169], ["M9", 98.096, 173], ["M9", 98.096, 177], ["M9", 98.096, 181], ["M9", 98.096, 219], ["M9", 98.096, 223], ["M9", 98.096, 227], ["M9", 98.096, 231], ["M9", 149.296, 19], ["M9", 149.296, 23], ["M9", 149.296, 27], ["M9", 149.296, 31], ["M9", 149.296, 69], ["M9", 149.296, 73], ["M9", 149.296, 77], ["M9", 149.296, 81], ["M9", 149.296, 119], ["M9", 149.296, 123], ["M9", 149.296, 127], ["M9", 149.296, 131], ["M9", 149.296, 169], ["M9", 149.296, 173], ["M9", 149.296, 177], ["M9", 149.296, 181], ["M9", 149.296, 219], ["M9", 149.296, 223], ["M9", 149.296, 227], ["M9", 149.296, 231], ["M9", 200.496, 19], ["M9", 200.496, 23], ["M9", 200.496, 27], ["M9", 200.496, 31], ["M9", 200.496, 69], ["M9", 200.496, 73], ["M9", 200.496, 77], ["M9", 200.496, 81], ["M9", 200.496, 119], ["M9", 200.496, 123], ["M9", 200.496, 127], ["M9", 200.496, 131], ["M9", 200.496, 169], ["M9", 200.496, 173], ["M9", 200.496, 177], ["M9", 200.496, 181], ["M9", 200.496, 219], ["M9", 200.496, 223], ["M9", 200.496, 227], ["M9", 200.496, 231]]

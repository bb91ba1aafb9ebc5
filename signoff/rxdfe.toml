include = "signoff/rxdfe.limits.toml"
name = "rxdfe"
design = "design.json"

# the database of one flow stage, for example -D stage=place before routing
[vars]
stage = "6_final"

[files]
synth = "build/rxdfe/synth.v"
odb = "build/rxdfe/$stage.odb"
gds = "build/rxdfe/$stage.gds"

# scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops become SDFHx1 after the floorplan and the sixteen chains are stitched after global placement, so the RTL leaves scan_in unread and ties scan_out low. test_mode and scan_en are 0 in operation"

# structure
[[allow]]
what = "unread_input"
names = ["cfg_wdata[24]", "cfg_wdata[25]", "cfg_wdata[26]", "cfg_wdata[27]", "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]"]
reason = "no register field lies in bits 31:24 of a register word, and fields not listed read 0 and ignore writes (Interface, Registers)"

# registers that synthesis regroups
[[retimed]]
registers = ["loop_filter.integral", "loop_filter.integrator", "loop_filter.offset", "loop_filter.proportional", "loop_filter.proportional_used"]
reason = "synthesis packs each of these eight-stream arrays into two words of four streams, so a flop's name in the netlist gives its stream under another index than the RTL's"

[[retimed]]
registers = ["lanes[1].block_store.entries[54]", "lanes[1].block_store.entries[119]", "lanes[1].block_store.entries[184]", "lanes[1].block_store.entries[249]"]
reason = "bit 54 of a read entry is the top bit of the stream number, which in lane 1 is always 1, so synthesis keeps no flop for it, while the RTL register is unknown until its first load"

# resets
# Held inactive by case analysis in shift, where test_mode passes each reset pin straight
# through its reset_sync, so the entries cover func alone.
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["core_reset_sync.first_stage", "core_reset_sync.second_stage", "antenna[*].core_reset_sync.first_stage", "antenna[*].core_reset_sync.second_stage"]
modes = ["func"]
reason = "the core reset asserts asynchronously and is released through a two-flop reset_sync in core_clk and in each rxclk domain (Clocking, Resets)"

[[crossing]]
scheme = "reset"
from = ["rx0_rst_n", "rx1_rst_n", "rx2_rst_n", "rx3_rst_n"]
to = ["antenna[*].port_reset_sync.first_stage", "antenna[*].port_reset_sync.second_stage"]
modes = ["func"]
reason = "a port reset asserts asynchronously and is released through the port's reset_sync in rxclkP, where its release is also timed against the pin like the data (Interface, Resets)"

[[crossing]]
scheme = "synchroniser"
from = ["antenna[*].port_reset_sync.second_stage"]
to = ["antenna[*].port_reset_sync_core.first_stage"]
reason = "the port reset as released in rxclkP enters core_clk through a two-flop sync_cell, so the core side is asserted and released synchronously (Clocking, Resets)"

# port fifos
[[crossing]]
scheme = "synchroniser"
from = ["antenna[*].fifo.write_gray", "antenna[*].fifo.write_binary[3]"]
to = ["antenna[*].fifo.write_pointer_sync.first_stage"]
reason = "the 4-bit Gray write pointer crosses to core_clk through a two-flop sync_cell. Its top bit equals the binary count's, and synthesis keeps one register for both"

[[crossing]]
scheme = "synchroniser"
from = ["antenna[*].fifo.read_gray", "antenna[*].fifo.read_binary[3]"]
to = ["antenna[*].fifo.read_pointer_sync.first_stage"]
reason = "the 4-bit Gray read pointer crosses back to rxclkP through a two-flop sync_cell. Its top bit equals the binary count's, and synthesis keeps one register for both"

[[crossing]]
scheme = "qualified"
from = ["antenna[*].fifo.storage"]
to = ["antenna[*].fifo.rd_data"]
reason = "a storage word is written at the rxclkP edge that steps the write pointer, and rd_data loads it only once the synchronized write pointer shows it, two core edges later"

# register port
[[crossing]]
scheme = "synchroniser"
from = ["cfg_req"]
to = ["registers.request_sync.first_stage"]
reason = "the requester is asynchronous, and cfg_req passes a two-flop sync_cell (Interface, Register port)"

[[crossing]]
scheme = "qualified"
from = ["cfg_write", "cfg_addr", "cfg_wdata"]
reason = "the requester holds these stable while cfg_req is high, and the core uses them only at the edge that raises cfg_ack, after cfg_req has passed its synchronizer (Interface, Register port)"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# port drivers and loads of the specification, and the budgets of the ports that the locked
# limits leave open (scan ports, and every port in shift)
[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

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

# release 2.0 goals (Specification, Release 2.0)
[[goal]]
figure = "cell_area_um2"
max = 15350

[[goal]]
figure = "power_mw"
max = 69.2

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[power]
workload = "test=workload"
mode = "func"
# 16 um bumps at 50 um for each rail, VDD and VSS interleaved, fed on the M9 straps under
# each pad; the two lines below are written by scripts/power_sources.tcl from the floorplan database
sources.VDD = [["M9", 20.496, 19.0], ["M9", 20.496, 23.0], ["M9", 20.496, 27.0], ["M9", 20.496, 31.0], ["M9", 20.496, 69.0], ["M9", 20.496, 73.0], ["M9", 20.496, 77.0], ["M9", 20.496, 81.0], ["M9", 20.496, 119.0], ["M9", 20.496, 123.0], ["M9", 20.496, 127.0], ["M9", 20.496, 131.0], ["M9", 20.496, 169.0], ["M9", 20.496, 173.0], ["M9", 20.496, 177.0], ["M9", 20.496, 181.0], ["M9", 20.496, 219.0], ["M9", 20.496, 223.0], ["M9", 71.696, 19.0], ["M9", 71.696, 23.0], ["M9", 71.696, 27.0], ["M9", 71.696, 31.0], ["M9", 71.696, 69.0], ["M9", 71.696, 73.0], ["M9", 71.696, 77.0], ["M9", 71.696, 81.0], ["M9", 71.696, 119.0], ["M9", 71.696, 123.0], ["M9", 71.696, 127.0], ["M9", 71.696, 131.0], ["M9", 71.696, 169.0], ["M9", 71.696, 173.0], ["M9", 71.696, 177.0], ["M9", 71.696, 181.0], ["M9", 71.696, 219.0], ["M9", 71.696, 223.0], ["M9", 122.896, 19.0], ["M9", 122.896, 23.0], ["M9", 122.896, 27.0], ["M9", 122.896, 31.0], ["M9", 122.896, 69.0], ["M9", 122.896, 73.0], ["M9", 122.896, 77.0], ["M9", 122.896, 81.0], ["M9", 122.896, 119.0], ["M9", 122.896, 123.0], ["M9", 122.896, 127.0], ["M9", 122.896, 131.0], ["M9", 122.896, 169.0], ["M9", 122.896, 173.0], ["M9", 122.896, 177.0], ["M9", 122.896, 181.0], ["M9", 122.896, 219.0], ["M9", 122.896, 223.0], ["M9", 174.096, 19.0], ["M9", 174.096, 23.0], ["M9", 174.096, 27.0], ["M9", 174.096, 31.0], ["M9", 174.096, 69.0], ["M9", 174.096, 73.0], ["M9", 174.096, 77.0], ["M9", 174.096, 81.0], ["M9", 174.096, 119.0], ["M9", 174.096, 123.0], ["M9", 174.096, 127.0], ["M9", 174.096, 131.0], ["M9", 174.096, 169.0], ["M9", 174.096, 173.0], ["M9", 174.096, 177.0], ["M9", 174.096, 181.0], ["M9", 174.096, 219.0], ["M9", 174.096, 223.0]]
sources.VSS = [["M9", 55.696, 19.0], ["M9", 55.696, 23.0], ["M9", 55.696, 27.0], ["M9", 55.696, 31.0], ["M9", 42.896, 19.0], ["M9", 42.896, 23.0], ["M9", 42.896, 27.0], ["M9", 42.896, 31.0], ["M9", 55.696, 69.0], ["M9", 55.696, 73.0], ["M9", 55.696, 77.0], ["M9", 55.696, 81.0], ["M9", 42.896, 69.0], ["M9", 42.896, 73.0], ["M9", 42.896, 77.0], ["M9", 42.896, 81.0], ["M9", 55.696, 119.0], ["M9", 55.696, 123.0], ["M9", 55.696, 127.0], ["M9", 55.696, 131.0], ["M9", 42.896, 119.0], ["M9", 42.896, 123.0], ["M9", 42.896, 127.0], ["M9", 42.896, 131.0], ["M9", 55.696, 169.0], ["M9", 55.696, 173.0], ["M9", 55.696, 177.0], ["M9", 55.696, 181.0], ["M9", 42.896, 169.0], ["M9", 42.896, 173.0], ["M9", 42.896, 177.0], ["M9", 42.896, 181.0], ["M9", 55.696, 219.0], ["M9", 55.696, 223.0], ["M9", 42.896, 219.0], ["M9", 42.896, 223.0], ["M9", 106.896, 19.0], ["M9", 106.896, 23.0], ["M9", 106.896, 27.0], ["M9", 106.896, 31.0], ["M9", 94.096, 19.0], ["M9", 94.096, 23.0], ["M9", 94.096, 27.0], ["M9", 94.096, 31.0], ["M9", 106.896, 69.0], ["M9", 106.896, 73.0], ["M9", 106.896, 77.0], ["M9", 106.896, 81.0], ["M9", 94.096, 69.0], ["M9", 94.096, 73.0], ["M9", 94.096, 77.0], ["M9", 94.096, 81.0], ["M9", 106.896, 119.0], ["M9", 106.896, 123.0], ["M9", 106.896, 127.0], ["M9", 106.896, 131.0], ["M9", 94.096, 119.0], ["M9", 94.096, 123.0], ["M9", 94.096, 127.0], ["M9", 94.096, 131.0], ["M9", 106.896, 169.0], ["M9", 106.896, 173.0], ["M9", 106.896, 177.0], ["M9", 106.896, 181.0], ["M9", 94.096, 169.0], ["M9", 94.096, 173.0], ["M9", 94.096, 177.0], ["M9", 94.096, 181.0], ["M9", 106.896, 219.0], ["M9", 106.896, 223.0], ["M9", 94.096, 219.0], ["M9", 94.096, 223.0], ["M9", 145.296, 19.0], ["M9", 145.296, 23.0], ["M9", 145.296, 27.0], ["M9", 145.296, 31.0], ["M9", 145.296, 69.0], ["M9", 145.296, 73.0], ["M9", 145.296, 77.0], ["M9", 145.296, 81.0], ["M9", 145.296, 119.0], ["M9", 145.296, 123.0], ["M9", 145.296, 127.0], ["M9", 145.296, 131.0], ["M9", 145.296, 169.0], ["M9", 145.296, 173.0], ["M9", 145.296, 177.0], ["M9", 145.296, 181.0], ["M9", 145.296, 219.0], ["M9", 145.296, 223.0], ["M9", 196.496, 19.0], ["M9", 196.496, 23.0], ["M9", 196.496, 27.0], ["M9", 196.496, 31.0], ["M9", 196.496, 69.0], ["M9", 196.496, 73.0], ["M9", 196.496, 77.0], ["M9", 196.496, 81.0], ["M9", 196.496, 119.0], ["M9", 196.496, 123.0], ["M9", 196.496, 127.0], ["M9", 196.496, 131.0], ["M9", 196.496, 169.0], ["M9", 196.496, 173.0], ["M9", 196.496, 177.0], ["M9", 196.496, 181.0], ["M9", 196.496, 219.0], ["M9", 196.496, 223.0]]

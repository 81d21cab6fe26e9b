include = "signoff/tea_lane.limits.toml"
design = "designs/tea_lane.json"

[files]
synth = "build/tea_lane/synth/tea_lane.v"
def = "build/tea_lane/final/tea_lane.def"
gds = "build/tea_lane/final/tea_lane.gds"

[[mode]]
name = "func"
sdc = ["constraints/tea_lane.func.sdc"]
vars = { SPEED_GRADE = "1g0" }

[[mode]]
name = "shift"
sdc = ["constraints/tea_lane.shift.sdc"]
vars = { SPEED_GRADE = "1g0" }

# Budgets of the lane ports, shared with the top
[[timing.port]]
name = "cond*"
modes = ["func"]
input_ns = [0.0, 0.62]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Scan flops are swapped in after the floorplan and stitched after global placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the layout flow, after synthesis"

# Crossings into lclk and back, each through its own synchronizer
[[crossing]]
scheme = "synchroniser"
from = ["tb_gray", "sync_toggle"]
to = ["u_event_former.u_timebase_sync.stage", "u_write_control.u_toggle_sync.stage"]
stages = 3
reason = "Gray timebase and marker toggle: one bit changes at a time, sampled by three stages, the same in every lane"

[[crossing]]
scheme = "synchroniser"
from = ["u_fifo.write_gray", "u_fifo.read_gray"]
reason = "FIFO pointers in Gray code, two stages each way"

[[crossing]]
scheme = "synchroniser"
from = ["u_registers.enable", "u_core_control.request"]
reason = "lane enable and the held clear request, levels that stay until acknowledged"

[[crossing]]
scheme = "synchroniser"
from = ["u_write_control.acknowledge", "u_write_control.active", "u_write_control.activity", "u_write_control.busy", "u_write_control.sync_seen"]
reason = "lclk-side status levels and toggles reported to the core side"

[[crossing]]
scheme = "reset"
from = ["lrst_n"]
reason = "raw lane reset, synchronized separately into lclk and into clk_core"

# Qualified data
[[crossing]]
scheme = "qualified"
from = ["u_fifo.entry_slot[*].u_bank.part[*].bits"]
reason = "FIFO words, read only below the synchronized write pointer"

[[crossing]]
scheme = "qualified"
from = ["u_event_former.hold_stamp", "u_event_former.hold_recorded", "u_event_former.hold_position"]
reason = "recorded marker, held until the core side echoes the synchronized toggle"

[[crossing]]
scheme = "qualified"
from = ["u_registers.capture_mask_low", "u_registers.capture_mask_high", "u_registers.filter_mask", "u_registers.qualifier_bank[*].mask_low", "u_registers.qualifier_bank[*].mask_high", "u_registers.qualifier_bank[*].match_low", "u_registers.qualifier_bank[*].match_high"]
reason = "lane configuration, changed only while the lane is disabled and used in lclk only under the synchronized enable"

# Structure
[[allow]]
what = "unread_input"
names = ["reg_addr[0]", "reg_addr[1]"]
reason = "registers are word aligned, so the byte offset within a word is ignored"

include = "signoff/ofe.limits.toml"
design = "$design"

[vars]
design = "design.json"
work = "build/flow/results/asap7/ofe/base"

[files]
synth = "$work/1_2_yosys.v"
odb = "$work/6_final.odb"
gds = "$work/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ofe_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ofe_shift.sdc"]

# Every corner is read from the aged copies that scripts/grade_liberty.py writes.
[[corner]]
name = "SS"
lib = ["build/grade/SS/asap7sc7p5t_*"]

[[corner]]
name = "TT"
lib = ["build/grade/TT/asap7sc7p5t_*"]

[[corner]]
name = "FF"
lib = ["build/grade/FF/asap7sc7p5t_*"]

[[macro]]
name = "fakeram_256x64"
lib = { SS = "build/grade/SS/fakeram_256x64.lib", TT = "build/grade/TT/fakeram_256x64.lib", FF = "build/grade/FF/fakeram_256x64.lib" }
model = ["models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x256"
lib = { SS = "build/grade/SS/fakeram7_64x256.lib", TT = "build/grade/TT/fakeram7_64x256.lib", FF = "build/grade/FF/fakeram7_64x256.lib" }
model = ["models/fakeram7_64x256.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps flops for scan flops after the floorplan and stitches the chains after global placement; until then scan_out is tied low"

# STRUCTURE
[[allow]]
what = "constant_output"
names = ["m_axis_tdata[53]", "m_axis_tdata[54]", "m_axis_tdata[55]", "m_axis_tdata[61]", "m_axis_tdata[62]", "m_axis_tdata[63]"]
reason = "bits 55:53 and 63:61 of an output beat are 0 by the beat format"

[[allow]]
what = "unread_input"
names = ["haddr[0]", "haddr[1]", "htrans[0]", "hburst", "hprot"]
reason = "the registers are 32-bit words, so haddr[1:0] is not decoded; htrans[1] alone tells NONSEQ and SEQ from IDLE and BUSY; the register block ignores burst and protection attributes"

# CROSSINGS
# Names are the flat netlist's registers. The resets reach only their own chains in mode func; shift mode holds
# test_mode at 1, which bypasses them.
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset_sync.stage1"]
modes = ["func"]
reason = "core reset pin: two flops without asynchronous clear, then a register, on clk"

[[crossing]]
scheme = "reset"
from = ["hresetn"]
to = ["u_bus_reset_sync.stage1"]
modes = ["func"]
reason = "bus reset pin: the same chain on hclk"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset_sync.stage1"]
modes = ["shift"]
reason = "core reset pin in the shift mode, where scan_en is free so that capture is timed: the same two flops without asynchronous clear, and test_mode keeps the chain's output off the core"

[[crossing]]
scheme = "reset"
from = ["hresetn"]
to = ["u_bus_reset_sync.stage1"]
modes = ["shift"]
reason = "bus reset pin in the shift mode: the same chain on hclk, gated by test_mode"

[[crossing]]
scheme = "synchroniser"
from = ["hresetn"]
to = ["u_bus_down_sync.stage1"]
reason = "hresetn seen on clk: the core raises its fence on both bridges as soon as it sees the pin low, and takes no bundle or command until the register block's reset is over, the request's fall has been seen and the reset handshake has ended"

[[crossing]]
scheme = "other"
from = ["hresetn"]
to = ["u_registers.phase_valid", "u_registers.response_state"]
reason = "the AHB address-phase flops take the bus reset pin as a synchronous clear, so that a transfer in the first hclk cycle after reset is caught and held, for a pulse of any length, until the block is out of reset; AHB releases HRESETn synchronously to HCLK, and its assertion only clears them"

[[crossing]]
scheme = "synchroniser"
from = ["u_config_bridge.request", "u_config_bridge.acknowledge", "u_config_bridge.config_valid", "u_coef_bridge.request", "u_coef_bridge.core_state", "u_config_bridge.u_fence.notice", "u_config_bridge.u_fence.ask", "u_config_bridge.u_fence.acknowledge", "u_coef_bridge.u_fence.notice", "u_coef_bridge.u_fence.ask", "u_coef_bridge.u_fence.acknowledge", "u_status_bridge.levels", "u_status_bridge.done_toggle", "u_status_bridge.dropped_gray"]
reason = "handshake levels of the configuration and coefficient bridges and of their reset fences, the coefficient port's two-bit state (one bit changes at a time), the status levels, the tile-done toggle and the Gray count of dropped tiles; each leaves a flop of its own domain into a two-flop synchronizer; the status levels are single bits except ACTIVE_VALID with ACTIVE_SET, whose bits change at least two clk cycles apart (more than the 1 ns bound on the crossing), the set only while the valid bit is 0, so that a sample with the valid bit at 1 holds a set that the back end had"

[[crossing]]
scheme = "qualified"
from = ["u_config_bridge.bundle"]
to = ["u_config_bridge.config_threshold", "u_config_bridge.config_coef_set"]
reason = "the configuration bundle changes only while its handshake and the reset fence are idle, so it is held from the request until the acknowledge returns or the core's fence is up; clk loads it on the synchronized request and never while fenced"

[[crossing]]
scheme = "qualified"
from = ["u_registers.coef_write", "u_registers.coef_words", "u_registers.coef_address"]
to = ["u_coef_bridge.coef_command_write", "u_coef_bridge.coef_command_data", "u_coef_bridge.coef_command_address"]
reason = "a coefficient command's address, data and write flag are held from the post until the core acknowledges it or, for a request that a register-block reset drops, until the core's fence is seen (COEF_PENDING stays 1 and no reset clears them); clk loads them on the synchronized request and never while fenced"

[[crossing]]
scheme = "qualified"
from = ["u_coef_bridge.read_data"]
to = ["u_registers.coef_words"]
reason = "coefficient read-back is held in the core until the command's state returns to idle, and hclk loads it on the synchronized state"

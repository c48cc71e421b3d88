design = "design.json"

# Scan ports have a fifth of their clock's period outside, in both modes, and
# shift mode keeps the functional budgets of the other ports.
[[timing.port]]
name = "scan_*"
modes = ["func", "shift"]
input_pct = [0.0, 20.0]
output_pct = [0.0, 20.0]

[[timing.port]]
name = "adc_*"
modes = ["shift"]
input_ns = [0.0, 0.45]

[[timing.port]]
name = "tx_*"
modes = ["shift"]
input_ns = [0.0, 0.45]

[[timing.port]]
name = "err_*"
modes = ["shift"]
input_ns = [0.0, 0.55]

[[timing.port]]
name = "out_*"
modes = ["shift"]
output_ns = [0.0, 0.50]

[[timing.port]]
name = "h*"
modes = ["shift"]
input_ns = [0.0, 1.6]
output_ns = [0.0, 1.6]

# The registers hold at most 17 bits, and the upper read-data bits read 0 as
# the interface's register map gives them.
[[allow]]
what = "constant_output"
names = ["hrdata[17]", "hrdata[18]", "hrdata[19]", "hrdata[20]", "hrdata[21]", "hrdata[22]", "hrdata[23]", "hrdata[24]", "hrdata[25]", "hrdata[26]", "hrdata[27]", "hrdata[28]", "hrdata[29]", "hrdata[30]", "hrdata[31]"]
reason = "MB_CMD is the widest register, at 17 bits; hrdata above bit 16 reads 0"

[[allow]]
what = "unread_input"
names = ["htrans[0]", "hwdata[17]", "hwdata[18]", "hwdata[19]", "hwdata[20]", "hwdata[21]", "hwdata[22]", "hwdata[23]", "hwdata[24]", "hwdata[25]", "hwdata[26]", "hwdata[27]", "hwdata[28]", "hwdata[29]", "hwdata[30]", "hwdata[31]"]
reason = "the slave treats NONSEQ and SEQ alike and ignores BUSY as IDLE, and no register stores hwdata above bit 16"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops become scan flops after the floorplan and are stitched into chains after global placement"

# mailbox and reset crossings (specification, section Clocks, resets and modes)
[[crossing]]
scheme = "synchroniser"
from = ["u_north_control.ack", "u_north_control.ready", "u_north_mailbox.request"]
reason = "the mailbox's four-phase handshake levels, each into its own synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_north_mailbox.u_reset_sync.sync_stage", "u_reset.u_sync.sync_stage"]
reason = "rst_n is asynchronous and enters a three-flop synchronizer in clk and a two-flop copy in hclk"

[[crossing]]
scheme = "qualified"
from = ["u_north_mailbox.hold_command", "u_north_mailbox.hold_wdata"]
reason = "the holding registers stay stable while the request is high, and the core captures them on its synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_north_control.core_rdata"]
reason = "the core holds its read data while the acknowledge is high, and the fabric loads MB_RDATA on its synchronized acknowledge"

[files]
synth = "$layout/synth/synth.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

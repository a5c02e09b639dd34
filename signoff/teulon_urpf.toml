include = ["signoff/teulon_urpf.limits.toml", "signoff/rev_$rev.toml", "signoff/power_sources.toml"]
name = "teulon_urpf-$rev"
design = "$design"
patience = 4

[vars]
rev = "base"

[files]
synth = "build/$rev/synth/teulon_urpf.v"
odb = "build/$rev/final/teulon_urpf.odb"
gds = "build/$rev/final/teulon_urpf.gds"

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[mode]]
name = "func"
sdc = ["flow/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/shift.sdc"]

# Scan port budgets, which the specification leaves to the block. Chain 15
# shifts on pclk, so its ports take the APB budget; the other chains shift on
# clk and take half a cycle in func. In shift both clocks run at 100 MHz.
[[timing.port]]
name = ["scan_in[15]", "scan_out[15]"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Functional ports in shift mode keep the budgets of func, since the same
# pins are driven by the same neighbours during test.
[[timing.port]]
name = ["req_*", "res_*"]
modes = ["shift"]
input_ns = [0.0, 0.65]
output_ns = [0.0, 0.65]

[[timing.port]]
name = "upd_*"
modes = ["shift"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "apb_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched after placement; functional mode holds scan_en low"

# Resets and the register crossing
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "asynchronous reset inputs, each synchronized by two flip-flops in the domain it resets"

# unread input
[[allow]]
what = "unread_input"
names = ["apb_penable"]
reason = "the APB slave starts an access on psel and ends it with pready; penable carries nothing it needs"

# Read-as-zero and write-ignored bits of the register map. Only the ID register
# has an upper half, and these bits of it are 0, so they read 0 in every register;
# no register has a writable field above bit 1.
[[allow]]
what = "constant_output"
names = ["apb_prdata[17]", "apb_prdata[19]", "apb_prdata[21]", "apb_prdata[23]", "apb_prdata[24]", "apb_prdata[25]", "apb_prdata[27]", "apb_prdata[29]", "apb_prdata[31]"]
reason = "bits 31:16 read the ID register's upper half (0x5455) or 0, and these bits are 0 in it"

[[allow]]
what = "unread_input"
names = ["apb_pwdata[2]", "apb_pwdata[3]", "apb_pwdata[4]", "apb_pwdata[5]", "apb_pwdata[6]", "apb_pwdata[7]", "apb_pwdata[8]", "apb_pwdata[9]", "apb_pwdata[10]", "apb_pwdata[11]", "apb_pwdata[12]", "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "no register has a writable field above bit 1; writes ignore the upper bits"

[[crossing]]
scheme = "reset"
from = ["u_apb_reset.u_sync.q"]
modes = ["func"]
reason = "the APB slave's synchronized reset, synchronized again by two flip-flops of clk for the core half of the register crossing, so that the core half enters reset after the slave"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.cross_request", "u_core_regs.cross_ack"]
reason = "request and acknowledge toggles of the register crossing"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.cross_address", "u_apb_regs.cross_write", "u_apb_regs.cross_wdata", "u_core_regs.cross_rdata", "u_core_regs.cross_rdata_id", "u_core_regs.cross_error"]
reason = "held stable from before the toggle is sent until the other side has answered"

# The feed points follow the die, so the committed copy must equal the one
# that the power grid stage writes.
[[rebuilt]]
committed = "signoff/power_sources.toml"
built = "build/$rev/pdn/power_sources.toml"

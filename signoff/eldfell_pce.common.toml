# eldfell-pce sign-off settings of both speed grades

# Modes, each with the grade's own SDC
[[mode]]
name = "func"
sdc = ["constraints/$grade.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/$grade.shift.sdc"]

# Delay-line memory, with the project's model of the LEF's pins
[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.v"]

# Scan chains
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched after global placement; the RTL ties scan_out low and leaves scan_in unread"

# Scan port budgets
# In functional mode the scan ports carry no data and keep the sample ports' budgets. In
# shift mode the tester's channel and the chip's scan pads take 4 ns of the 10 ns period
# each way.
[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.355]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.400]

[[timing.port]]
name = ["scan_in*"]
modes = ["shift"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = ["scan_out*"]
modes = ["shift"]
output_ns = [0.0, 4.0]

# Functional ports keep their functional budgets during shift
[[timing.port]]
name = ["din_*"]
modes = ["shift"]
input_ns = [0.0, 0.355]

[[timing.port]]
name = ["dout_*"]
modes = ["shift"]
output_ns = [0.0, 0.400]

[[timing.port]]
name = ["apb_p*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# Resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "apb_rst_n"]
modes = ["func"]
reason = "asserted asynchronously, released by two-stage reset synchronizers on core_clk and on apb_clk"

[[crossing]]
scheme = "static"
from = ["core_rst_n", "apb_rst_n"]
modes = ["shift"]
reason = "the tester holds both resets inactive for the whole shift"

# Commit handshake and status
[[crossing]]
scheme = "synchroniser"
from = ["regfile.commit_request"]
reason = "commit request, a level held until the synchronized acknowledge is seen"

[[crossing]]
scheme = "synchroniser"
from = ["acknowledge*"]
reason = "commit acknowledge, a level held until the synchronized request falls"

[[crossing]]
scheme = "synchroniser"
from = ["defaults*"]
reason = "DEFAULTS status, a level that changes only at a commit or a core reset"

# Data qualified by the handshake
[[crossing]]
scheme = "qualified"
from = ["regfile.delay_x*", "regfile.delay_y*", "regfile.phase_inc*", "regfile.phase_walk*", "regfile.phase_seed*",
        "regfile.drift_step*", "regfile.drift_seed*", "regfile.tap_shadow*"]
reason = "shadow registers, written only while no commit is pending, loaded into the working configuration by the gate that the synchronized request opens"

[[crossing]]
scheme = "qualified"
from = ["commit_index*"]
reason = "COMMIT_INDEX, stable before the acknowledge rises, captured by the gate that the synchronized acknowledge opens"

# Structure
[[allow]]
what = "unread_input"
names = ["apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]",
         "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]",
         "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "no register field is wider than 16 bits, and bits above a field are ignored"

# Faults of the bench's own checks: in the variant files, since each plants its fault in the
# variant's own RTL

include = "signoff/wdb_top_freeze.limits.toml"
design = "designs/wdb_top_freeze.json"
patience = 4

# The change is compared with the patched copy's synthesis. Its layout is the released top's with
# spare cells joined in metal.
[files]
synth = "build/wdb_top_freeze/1_synth.v"
def = "build/wdb_top_freeze/final.def"
gds = "build/wdb_top_freeze/final.gds"

[frozen]
start = "build/wdb_top/final.def"
keep = ["base_layers", "pins", "outline"]
layers = ["V7", "M8", "V8", "M9"]
reason = "a metal-only change: spare cells take the new logic, and only the nets that gain or lose a pin are routed again"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"

[[mode]]
name = "func"
sdc = ["constraints/wdb_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/wdb_top.shift.sdc"]

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.v"]

[[macro]]
name = "wdb_bank"
lef = "build/wdb_bank/wdb_bank.lef"
gds = "build/wdb_bank/final.gds"
lib = { slow = "build/wdb_bank/wdb_bank_ss.lib", typical = "build/wdb_bank/wdb_bank_tt.lib", fast = "build/wdb_bank/wdb_bank_ff.lib" }
report = "build/signoff/wdb_bank/report.json"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes between clock branches, clocked by the launching branch and transparent while it is low; they feed only SI pins, so scan_en at 0 leaves them unobserved"

# port budgets beyond the locked ones
# Scan data has a nominal outside budget in functional mode, where scan_en is held low.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]

# Shift mode keeps the functional budgets of the host and link ports and gives the chains 2 ns.
[[timing.port]]
name = "host_*"
modes = ["shift"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]

[[timing.port]]
name = "link_*"
modes = ["shift"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_cmp_fifo.read_gray", "u_cmp_fifo.write_gray", "u_req_fifo.taken_gray", "u_req_fifo.write_gray", "u_rwd_fifo.taken_gray", "u_rwd_fifo.write_gray"]
reason = "Gray pointers of the three crossing FIFOs: one bit moves per step, and each bit has its own two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_fifo_reset.core_clear_request", "u_fifo_reset.core_freeze_request", "u_fifo_reset.link_clean_run", "u_fifo_reset.link_cleared", "u_fifo_reset.link_frozen"]
reason = "levels of the FIFO reset handshake and the link_clean gate, each held until the other side has answered, through two-flop synchronizers"

[[crossing]]
scheme = "reset"
from = ["lrst_n", "rst_n"]
to = ["u_reset_sync.u_sync_core.stage1", "u_reset_sync.u_sync_link.stage1"]
reason = "pin resets, asserted at any time and released in each domain through its own two-flop reset synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_req_fifo.g_entry[*].word_q"]
to = ["u_req_fifo.link_req_addr", "u_req_fifo.link_req_tag"]
reason = "Req FIFO words, written on clk and read on lclk only at entries that the synchronized write pointer shows written; a word does not change until the link has taken it"

[[crossing]]
scheme = "qualified"
from = ["u_cmp_fifo.memory"]
to = ["u_cmp_fifo.cmp_entry", "u_cmp_fifo.cmp_gen", "u_cmp_fifo.cmp_valid"]
reason = "completion FIFO words, written on lclk and read on clk only at entries that the synchronized write pointer shows written"

# power sources
# The chip's bumps are 16 um pads, 50 um apart on each rail. Each M9 strap of a pad's own net under
# the pad is fed at three points along it, as the grid script finds them.
[power]
sources.VDD = [
  ["M9", 22.080, 19.000], ["M9", 22.080, 25.000], ["M9", 22.080, 31.000], ["M9", 30.080, 19.000],
  ["M9", 30.080, 25.000], ["M9", 30.080, 31.000], ["M9", 70.080, 19.000], ["M9", 70.080, 25.000],
  ["M9", 70.080, 31.000], ["M9", 78.080, 19.000], ["M9", 78.080, 25.000], ["M9", 78.080, 31.000],
  ["M9", 118.080, 19.000], ["M9", 118.080, 25.000], ["M9", 118.080, 31.000], ["M9", 126.080, 19.000],
  ["M9", 126.080, 25.000], ["M9", 126.080, 31.000], ["M9", 174.080, 19.000], ["M9", 174.080, 25.000],
  ["M9", 174.080, 31.000], ["M9", 182.080, 19.000], ["M9", 182.080, 25.000], ["M9", 182.080, 31.000],
  ["M9", 222.080, 19.000], ["M9", 222.080, 25.000], ["M9", 222.080, 31.000], ["M9", 230.080, 19.000],
  ["M9", 230.080, 25.000], ["M9", 230.080, 31.000], ["M9", 270.080, 19.000], ["M9", 270.080, 25.000],
  ["M9", 270.080, 31.000], ["M9", 278.080, 19.000], ["M9", 278.080, 25.000], ["M9", 278.080, 31.000],
  ["M9", 318.080, 19.000], ["M9", 318.080, 25.000], ["M9", 318.080, 31.000], ["M9", 326.080, 19.000],
  ["M9", 326.080, 25.000], ["M9", 326.080, 31.000], ["M9", 374.080, 19.000], ["M9", 374.080, 25.000],
  ["M9", 374.080, 31.000], ["M9", 382.080, 19.000], ["M9", 382.080, 25.000], ["M9", 382.080, 31.000],
  ["M9", 422.080, 19.000], ["M9", 422.080, 25.000], ["M9", 422.080, 31.000], ["M9", 430.080, 19.000],
  ["M9", 430.080, 25.000], ["M9", 430.080, 31.000], ["M9", 470.080, 19.000], ["M9", 470.080, 25.000],
  ["M9", 470.080, 31.000], ["M9", 478.080, 19.000], ["M9", 478.080, 25.000], ["M9", 478.080, 31.000],
  ["M9", 518.080, 19.000], ["M9", 518.080, 25.000], ["M9", 518.080, 31.000], ["M9", 526.080, 19.000],
  ["M9", 526.080, 25.000], ["M9", 526.080, 31.000], ["M9", 574.080, 19.000], ["M9", 574.080, 25.000],
  ["M9", 574.080, 31.000], ["M9", 582.080, 19.000], ["M9", 582.080, 25.000], ["M9", 582.080, 31.000],
  ["M9", 622.080, 19.000], ["M9", 622.080, 25.000], ["M9", 622.080, 31.000], ["M9", 630.080, 19.000],
  ["M9", 630.080, 25.000], ["M9", 630.080, 31.000], ["M9", 670.080, 19.000], ["M9", 670.080, 25.000],
  ["M9", 670.080, 31.000], ["M9", 678.080, 19.000], ["M9", 678.080, 25.000], ["M9", 678.080, 31.000],
  ["M9", 718.080, 19.000], ["M9", 718.080, 25.000], ["M9", 718.080, 31.000], ["M9", 726.080, 19.000],
  ["M9", 726.080, 25.000], ["M9", 726.080, 31.000], ["M9", 774.080, 19.000], ["M9", 774.080, 25.000],
  ["M9", 774.080, 31.000], ["M9", 782.080, 19.000], ["M9", 782.080, 25.000], ["M9", 782.080, 31.000],
  ["M9", 822.080, 19.000], ["M9", 822.080, 25.000], ["M9", 822.080, 31.000], ["M9", 830.080, 19.000],
  ["M9", 830.080, 25.000], ["M9", 830.080, 31.000], ["M9", 870.080, 19.000], ["M9", 870.080, 25.000],
  ["M9", 870.080, 31.000], ["M9", 878.080, 19.000], ["M9", 878.080, 25.000], ["M9", 878.080, 31.000],
  ["M9", 918.080, 19.000], ["M9", 918.080, 25.000], ["M9", 918.080, 31.000], ["M9", 926.080, 19.000],
  ["M9", 926.080, 25.000], ["M9", 926.080, 31.000], ["M9", 974.080, 19.000], ["M9", 974.080, 25.000],
  ["M9", 974.080, 31.000], ["M9", 982.080, 19.000], ["M9", 982.080, 25.000], ["M9", 982.080, 31.000],
  ["M9", 22.080, 69.000], ["M9", 22.080, 75.000], ["M9", 22.080, 81.000], ["M9", 30.080, 69.000],
  ["M9", 30.080, 75.000], ["M9", 30.080, 81.000], ["M9", 70.080, 69.000], ["M9", 70.080, 75.000],
  ["M9", 70.080, 81.000], ["M9", 78.080, 69.000], ["M9", 78.080, 75.000], ["M9", 78.080, 81.000],
  ["M9", 118.080, 69.000], ["M9", 118.080, 75.000], ["M9", 118.080, 81.000], ["M9", 126.080, 69.000],
  ["M9", 126.080, 75.000], ["M9", 126.080, 81.000], ["M9", 174.080, 69.000], ["M9", 174.080, 75.000],
  ["M9", 174.080, 81.000], ["M9", 182.080, 69.000], ["M9", 182.080, 75.000], ["M9", 182.080, 81.000],
  ["M9", 222.080, 69.000], ["M9", 222.080, 75.000], ["M9", 222.080, 81.000], ["M9", 230.080, 69.000],
  ["M9", 230.080, 75.000], ["M9", 230.080, 81.000], ["M9", 270.080, 69.000], ["M9", 270.080, 75.000],
  ["M9", 270.080, 81.000], ["M9", 278.080, 69.000], ["M9", 278.080, 75.000], ["M9", 278.080, 81.000],
  ["M9", 318.080, 69.000], ["M9", 318.080, 75.000], ["M9", 318.080, 81.000], ["M9", 326.080, 69.000],
  ["M9", 326.080, 75.000], ["M9", 326.080, 81.000], ["M9", 374.080, 69.000], ["M9", 374.080, 75.000],
  ["M9", 374.080, 81.000], ["M9", 382.080, 69.000], ["M9", 382.080, 75.000], ["M9", 382.080, 81.000],
  ["M9", 422.080, 69.000], ["M9", 422.080, 75.000], ["M9", 422.080, 81.000], ["M9", 430.080, 69.000],
  ["M9", 430.080, 75.000], ["M9", 430.080, 81.000], ["M9", 470.080, 69.000], ["M9", 470.080, 75.000],
  ["M9", 470.080, 81.000], ["M9", 478.080, 69.000], ["M9", 478.080, 75.000], ["M9", 478.080, 81.000],
  ["M9", 518.080, 69.000], ["M9", 518.080, 75.000], ["M9", 518.080, 81.000], ["M9", 526.080, 69.000],
  ["M9", 526.080, 75.000], ["M9", 526.080, 81.000], ["M9", 574.080, 69.000], ["M9", 574.080, 75.000],
  ["M9", 574.080, 81.000], ["M9", 582.080, 69.000], ["M9", 582.080, 75.000], ["M9", 582.080, 81.000],
  ["M9", 622.080, 69.000], ["M9", 622.080, 75.000], ["M9", 622.080, 81.000], ["M9", 630.080, 69.000],
  ["M9", 630.080, 75.000], ["M9", 630.080, 81.000], ["M9", 670.080, 69.000], ["M9", 670.080, 75.000],
  ["M9", 670.080, 81.000], ["M9", 678.080, 69.000], ["M9", 678.080, 75.000], ["M9", 678.080, 81.000],
  ["M9", 718.080, 69.000], ["M9", 718.080, 75.000], ["M9", 718.080, 81.000], ["M9", 726.080, 69.000],
  ["M9", 726.080, 75.000], ["M9", 726.080, 81.000], ["M9", 774.080, 69.000], ["M9", 774.080, 75.000],
  ["M9", 774.080, 81.000], ["M9", 782.080, 69.000], ["M9", 782.080, 75.000], ["M9", 782.080, 81.000],
  ["M9", 822.080, 69.000], ["M9", 822.080, 75.000], ["M9", 822.080, 81.000], ["M9", 830.080, 69.000],
  ["M9", 830.080, 75.000], ["M9", 830.080, 81.000], ["M9", 870.080, 69.000], ["M9", 870.080, 75.000],
  ["M9", 870.080, 81.000], ["M9", 878.080, 69.000], ["M9", 878.080, 75.000], ["M9", 878.080, 81.000],
  ["M9", 918.080, 69.000], ["M9", 918.080, 75.000], ["M9", 918.080, 81.000], ["M9", 926.080, 69.000],
  ["M9", 926.080, 75.000], ["M9", 926.080, 81.000], ["M9", 974.080, 69.000], ["M9", 974.080, 75.000],
  ["M9", 974.080, 81.000], ["M9", 982.080, 69.000], ["M9", 982.080, 75.000], ["M9", 982.080, 81.000],
  ["M9", 22.080, 119.000], ["M9", 22.080, 125.000], ["M9", 22.080, 131.000], ["M9", 30.080, 119.000],
  ["M9", 30.080, 125.000], ["M9", 30.080, 131.000], ["M9", 70.080, 119.000], ["M9", 70.080, 125.000],
  ["M9", 70.080, 131.000], ["M9", 78.080, 119.000], ["M9", 78.080, 125.000], ["M9", 78.080, 131.000],
  ["M9", 118.080, 119.000], ["M9", 118.080, 125.000], ["M9", 118.080, 131.000], ["M9", 126.080, 119.000],
  ["M9", 126.080, 125.000], ["M9", 126.080, 131.000], ["M9", 174.080, 119.000], ["M9", 174.080, 125.000],
  ["M9", 174.080, 131.000], ["M9", 182.080, 119.000], ["M9", 182.080, 125.000], ["M9", 182.080, 131.000],
  ["M9", 222.080, 119.000], ["M9", 222.080, 125.000], ["M9", 222.080, 131.000], ["M9", 230.080, 119.000],
  ["M9", 230.080, 125.000], ["M9", 230.080, 131.000], ["M9", 270.080, 119.000], ["M9", 270.080, 125.000],
  ["M9", 270.080, 131.000], ["M9", 278.080, 119.000], ["M9", 278.080, 125.000], ["M9", 278.080, 131.000],
  ["M9", 318.080, 119.000], ["M9", 318.080, 125.000], ["M9", 318.080, 131.000], ["M9", 326.080, 119.000],
  ["M9", 326.080, 125.000], ["M9", 326.080, 131.000], ["M9", 374.080, 119.000], ["M9", 374.080, 125.000],
  ["M9", 374.080, 131.000], ["M9", 382.080, 119.000], ["M9", 382.080, 125.000], ["M9", 382.080, 131.000],
  ["M9", 422.080, 119.000], ["M9", 422.080, 125.000], ["M9", 422.080, 131.000], ["M9", 430.080, 119.000],
  ["M9", 430.080, 125.000], ["M9", 430.080, 131.000], ["M9", 470.080, 119.000], ["M9", 470.080, 125.000],
  ["M9", 470.080, 131.000], ["M9", 478.080, 119.000], ["M9", 478.080, 125.000], ["M9", 478.080, 131.000],
  ["M9", 518.080, 119.000], ["M9", 518.080, 125.000], ["M9", 518.080, 131.000], ["M9", 526.080, 119.000],
  ["M9", 526.080, 125.000], ["M9", 526.080, 131.000], ["M9", 574.080, 119.000], ["M9", 574.080, 125.000],
  ["M9", 574.080, 131.000], ["M9", 582.080, 119.000], ["M9", 582.080, 125.000], ["M9", 582.080, 131.000],
  ["M9", 622.080, 119.000], ["M9", 622.080, 125.000], ["M9", 622.080, 131.000], ["M9", 630.080, 119.000],
  ["M9", 630.080, 125.000], ["M9", 630.080, 131.000], ["M9", 670.080, 119.000], ["M9", 670.080, 125.000],
  ["M9", 670.080, 131.000], ["M9", 678.080, 119.000], ["M9", 678.080, 125.000], ["M9", 678.080, 131.000],
  ["M9", 718.080, 119.000], ["M9", 718.080, 125.000], ["M9", 718.080, 131.000], ["M9", 726.080, 119.000],
  ["M9", 726.080, 125.000], ["M9", 726.080, 131.000], ["M9", 774.080, 119.000], ["M9", 774.080, 125.000],
  ["M9", 774.080, 131.000], ["M9", 782.080, 119.000], ["M9", 782.080, 125.000], ["M9", 782.080, 131.000],
  ["M9", 822.080, 119.000], ["M9", 822.080, 125.000], ["M9", 822.080, 131.000], ["M9", 830.080, 119.000],
  ["M9", 830.080, 125.000], ["M9", 830.080, 131.000], ["M9", 870.080, 119.000], ["M9", 870.080, 125.000],
  ["M9", 870.080, 131.000], ["M9", 878.080, 119.000], ["M9", 878.080, 125.000], ["M9", 878.080, 131.000],
  ["M9", 918.080, 119.000], ["M9", 918.080, 125.000], ["M9", 918.080, 131.000], ["M9", 926.080, 119.000],
  ["M9", 926.080, 125.000], ["M9", 926.080, 131.000], ["M9", 974.080, 119.000], ["M9", 974.080, 125.000],
  ["M9", 974.080, 131.000], ["M9", 982.080, 119.000], ["M9", 982.080, 125.000], ["M9", 982.080, 131.000],
  ["M9", 22.080, 169.000], ["M9", 22.080, 175.000], ["M9", 22.080, 181.000], ["M9", 30.080, 169.000],
  ["M9", 30.080, 175.000], ["M9", 30.080, 181.000], ["M9", 70.080, 169.000], ["M9", 70.080, 175.000],
  ["M9", 70.080, 181.000], ["M9", 78.080, 169.000], ["M9", 78.080, 175.000], ["M9", 78.080, 181.000],
  ["M9", 118.080, 169.000], ["M9", 118.080, 175.000], ["M9", 118.080, 181.000], ["M9", 126.080, 169.000],
  ["M9", 126.080, 175.000], ["M9", 126.080, 181.000], ["M9", 174.080, 169.000], ["M9", 174.080, 175.000],
  ["M9", 174.080, 181.000], ["M9", 182.080, 169.000], ["M9", 182.080, 175.000], ["M9", 182.080, 181.000],
  ["M9", 222.080, 169.000], ["M9", 222.080, 175.000], ["M9", 222.080, 181.000], ["M9", 230.080, 169.000],
  ["M9", 230.080, 175.000], ["M9", 230.080, 181.000], ["M9", 270.080, 169.000], ["M9", 270.080, 175.000],
  ["M9", 270.080, 181.000], ["M9", 278.080, 169.000], ["M9", 278.080, 175.000], ["M9", 278.080, 181.000],
  ["M9", 318.080, 169.000], ["M9", 318.080, 175.000], ["M9", 318.080, 181.000], ["M9", 326.080, 169.000],
  ["M9", 326.080, 175.000], ["M9", 326.080, 181.000], ["M9", 374.080, 169.000], ["M9", 374.080, 175.000],
  ["M9", 374.080, 181.000], ["M9", 382.080, 169.000], ["M9", 382.080, 175.000], ["M9", 382.080, 181.000],
  ["M9", 422.080, 169.000], ["M9", 422.080, 175.000], ["M9", 422.080, 181.000], ["M9", 430.080, 169.000],
  ["M9", 430.080, 175.000], ["M9", 430.080, 181.000], ["M9", 470.080, 169.000], ["M9", 470.080, 175.000],
  ["M9", 470.080, 181.000], ["M9", 478.080, 169.000], ["M9", 478.080, 175.000], ["M9", 478.080, 181.000],
  ["M9", 518.080, 169.000], ["M9", 518.080, 175.000], ["M9", 518.080, 181.000], ["M9", 526.080, 169.000],
  ["M9", 526.080, 175.000], ["M9", 526.080, 181.000], ["M9", 574.080, 169.000], ["M9", 574.080, 175.000],
  ["M9", 574.080, 181.000], ["M9", 582.080, 169.000], ["M9", 582.080, 175.000], ["M9", 582.080, 181.000],
  ["M9", 622.080, 169.000], ["M9", 622.080, 175.000], ["M9", 622.080, 181.000], ["M9", 630.080, 169.000],
  ["M9", 630.080, 175.000], ["M9", 630.080, 181.000], ["M9", 670.080, 169.000], ["M9", 670.080, 175.000],
  ["M9", 670.080, 181.000], ["M9", 678.080, 169.000], ["M9", 678.080, 175.000], ["M9", 678.080, 181.000],
  ["M9", 718.080, 169.000], ["M9", 718.080, 175.000], ["M9", 718.080, 181.000], ["M9", 726.080, 169.000],
  ["M9", 726.080, 175.000], ["M9", 726.080, 181.000], ["M9", 774.080, 169.000], ["M9", 774.080, 175.000],
  ["M9", 774.080, 181.000], ["M9", 782.080, 169.000], ["M9", 782.080, 175.000], ["M9", 782.080, 181.000],
  ["M9", 822.080, 169.000], ["M9", 822.080, 175.000], ["M9", 822.080, 181.000], ["M9", 830.080, 169.000],
  ["M9", 830.080, 175.000], ["M9", 830.080, 181.000], ["M9", 870.080, 169.000], ["M9", 870.080, 175.000],
  ["M9", 870.080, 181.000], ["M9", 878.080, 169.000], ["M9", 878.080, 175.000], ["M9", 878.080, 181.000],
  ["M9", 918.080, 169.000], ["M9", 918.080, 175.000], ["M9", 918.080, 181.000], ["M9", 926.080, 169.000],
  ["M9", 926.080, 175.000], ["M9", 926.080, 181.000], ["M9", 974.080, 169.000], ["M9", 974.080, 175.000],
  ["M9", 974.080, 181.000], ["M9", 982.080, 169.000], ["M9", 982.080, 175.000], ["M9", 982.080, 181.000],
]
sources.VSS = [
  ["M9", 42.080, 19.000], ["M9", 42.080, 25.000], ["M9", 42.080, 31.000], ["M9", 50.080, 19.000],
  ["M9", 50.080, 25.000], ["M9", 50.080, 31.000], ["M9", 98.080, 19.000], ["M9", 98.080, 25.000],
  ["M9", 98.080, 31.000], ["M9", 106.080, 19.000], ["M9", 106.080, 25.000], ["M9", 106.080, 31.000],
  ["M9", 146.080, 19.000], ["M9", 146.080, 25.000], ["M9", 146.080, 31.000], ["M9", 154.080, 19.000],
  ["M9", 154.080, 25.000], ["M9", 154.080, 31.000], ["M9", 194.080, 19.000], ["M9", 194.080, 25.000],
  ["M9", 194.080, 31.000], ["M9", 202.080, 19.000], ["M9", 202.080, 25.000], ["M9", 202.080, 31.000],
  ["M9", 242.080, 19.000], ["M9", 242.080, 25.000], ["M9", 242.080, 31.000], ["M9", 250.080, 19.000],
  ["M9", 250.080, 25.000], ["M9", 250.080, 31.000], ["M9", 298.080, 19.000], ["M9", 298.080, 25.000],
  ["M9", 298.080, 31.000], ["M9", 306.080, 19.000], ["M9", 306.080, 25.000], ["M9", 306.080, 31.000],
  ["M9", 346.080, 19.000], ["M9", 346.080, 25.000], ["M9", 346.080, 31.000], ["M9", 354.080, 19.000],
  ["M9", 354.080, 25.000], ["M9", 354.080, 31.000], ["M9", 394.080, 19.000], ["M9", 394.080, 25.000],
  ["M9", 394.080, 31.000], ["M9", 402.080, 19.000], ["M9", 402.080, 25.000], ["M9", 402.080, 31.000],
  ["M9", 442.080, 19.000], ["M9", 442.080, 25.000], ["M9", 442.080, 31.000], ["M9", 450.080, 19.000],
  ["M9", 450.080, 25.000], ["M9", 450.080, 31.000], ["M9", 498.080, 19.000], ["M9", 498.080, 25.000],
  ["M9", 498.080, 31.000], ["M9", 506.080, 19.000], ["M9", 506.080, 25.000], ["M9", 506.080, 31.000],
  ["M9", 546.080, 19.000], ["M9", 546.080, 25.000], ["M9", 546.080, 31.000], ["M9", 554.080, 19.000],
  ["M9", 554.080, 25.000], ["M9", 554.080, 31.000], ["M9", 594.080, 19.000], ["M9", 594.080, 25.000],
  ["M9", 594.080, 31.000], ["M9", 602.080, 19.000], ["M9", 602.080, 25.000], ["M9", 602.080, 31.000],
  ["M9", 642.080, 19.000], ["M9", 642.080, 25.000], ["M9", 642.080, 31.000], ["M9", 650.080, 19.000],
  ["M9", 650.080, 25.000], ["M9", 650.080, 31.000], ["M9", 698.080, 19.000], ["M9", 698.080, 25.000],
  ["M9", 698.080, 31.000], ["M9", 706.080, 19.000], ["M9", 706.080, 25.000], ["M9", 706.080, 31.000],
  ["M9", 746.080, 19.000], ["M9", 746.080, 25.000], ["M9", 746.080, 31.000], ["M9", 754.080, 19.000],
  ["M9", 754.080, 25.000], ["M9", 754.080, 31.000], ["M9", 794.080, 19.000], ["M9", 794.080, 25.000],
  ["M9", 794.080, 31.000], ["M9", 802.080, 19.000], ["M9", 802.080, 25.000], ["M9", 802.080, 31.000],
  ["M9", 842.080, 19.000], ["M9", 842.080, 25.000], ["M9", 842.080, 31.000], ["M9", 850.080, 19.000],
  ["M9", 850.080, 25.000], ["M9", 850.080, 31.000], ["M9", 898.080, 19.000], ["M9", 898.080, 25.000],
  ["M9", 898.080, 31.000], ["M9", 906.080, 19.000], ["M9", 906.080, 25.000], ["M9", 906.080, 31.000],
  ["M9", 946.080, 19.000], ["M9", 946.080, 25.000], ["M9", 946.080, 31.000], ["M9", 954.080, 19.000],
  ["M9", 954.080, 25.000], ["M9", 954.080, 31.000], ["M9", 994.080, 19.000], ["M9", 994.080, 25.000],
  ["M9", 994.080, 31.000], ["M9", 42.080, 69.000], ["M9", 42.080, 75.000], ["M9", 42.080, 81.000],
  ["M9", 50.080, 69.000], ["M9", 50.080, 75.000], ["M9", 50.080, 81.000], ["M9", 98.080, 69.000],
  ["M9", 98.080, 75.000], ["M9", 98.080, 81.000], ["M9", 106.080, 69.000], ["M9", 106.080, 75.000],
  ["M9", 106.080, 81.000], ["M9", 146.080, 69.000], ["M9", 146.080, 75.000], ["M9", 146.080, 81.000],
  ["M9", 154.080, 69.000], ["M9", 154.080, 75.000], ["M9", 154.080, 81.000], ["M9", 194.080, 69.000],
  ["M9", 194.080, 75.000], ["M9", 194.080, 81.000], ["M9", 202.080, 69.000], ["M9", 202.080, 75.000],
  ["M9", 202.080, 81.000], ["M9", 242.080, 69.000], ["M9", 242.080, 75.000], ["M9", 242.080, 81.000],
  ["M9", 250.080, 69.000], ["M9", 250.080, 75.000], ["M9", 250.080, 81.000], ["M9", 298.080, 69.000],
  ["M9", 298.080, 75.000], ["M9", 298.080, 81.000], ["M9", 306.080, 69.000], ["M9", 306.080, 75.000],
  ["M9", 306.080, 81.000], ["M9", 346.080, 69.000], ["M9", 346.080, 75.000], ["M9", 346.080, 81.000],
  ["M9", 354.080, 69.000], ["M9", 354.080, 75.000], ["M9", 354.080, 81.000], ["M9", 394.080, 69.000],
  ["M9", 394.080, 75.000], ["M9", 394.080, 81.000], ["M9", 402.080, 69.000], ["M9", 402.080, 75.000],
  ["M9", 402.080, 81.000], ["M9", 442.080, 69.000], ["M9", 442.080, 75.000], ["M9", 442.080, 81.000],
  ["M9", 450.080, 69.000], ["M9", 450.080, 75.000], ["M9", 450.080, 81.000], ["M9", 498.080, 69.000],
  ["M9", 498.080, 75.000], ["M9", 498.080, 81.000], ["M9", 506.080, 69.000], ["M9", 506.080, 75.000],
  ["M9", 506.080, 81.000], ["M9", 546.080, 69.000], ["M9", 546.080, 75.000], ["M9", 546.080, 81.000],
  ["M9", 554.080, 69.000], ["M9", 554.080, 75.000], ["M9", 554.080, 81.000], ["M9", 594.080, 69.000],
  ["M9", 594.080, 75.000], ["M9", 594.080, 81.000], ["M9", 602.080, 69.000], ["M9", 602.080, 75.000],
  ["M9", 602.080, 81.000], ["M9", 642.080, 69.000], ["M9", 642.080, 75.000], ["M9", 642.080, 81.000],
  ["M9", 650.080, 69.000], ["M9", 650.080, 75.000], ["M9", 650.080, 81.000], ["M9", 698.080, 69.000],
  ["M9", 698.080, 75.000], ["M9", 698.080, 81.000], ["M9", 706.080, 69.000], ["M9", 706.080, 75.000],
  ["M9", 706.080, 81.000], ["M9", 746.080, 69.000], ["M9", 746.080, 75.000], ["M9", 746.080, 81.000],
  ["M9", 754.080, 69.000], ["M9", 754.080, 75.000], ["M9", 754.080, 81.000], ["M9", 794.080, 69.000],
  ["M9", 794.080, 75.000], ["M9", 794.080, 81.000], ["M9", 802.080, 69.000], ["M9", 802.080, 75.000],
  ["M9", 802.080, 81.000], ["M9", 842.080, 69.000], ["M9", 842.080, 75.000], ["M9", 842.080, 81.000],
  ["M9", 850.080, 69.000], ["M9", 850.080, 75.000], ["M9", 850.080, 81.000], ["M9", 898.080, 69.000],
  ["M9", 898.080, 75.000], ["M9", 898.080, 81.000], ["M9", 906.080, 69.000], ["M9", 906.080, 75.000],
  ["M9", 906.080, 81.000], ["M9", 946.080, 69.000], ["M9", 946.080, 75.000], ["M9", 946.080, 81.000],
  ["M9", 954.080, 69.000], ["M9", 954.080, 75.000], ["M9", 954.080, 81.000], ["M9", 994.080, 69.000],
  ["M9", 994.080, 75.000], ["M9", 994.080, 81.000], ["M9", 42.080, 119.000], ["M9", 42.080, 125.000],
  ["M9", 42.080, 131.000], ["M9", 50.080, 119.000], ["M9", 50.080, 125.000], ["M9", 50.080, 131.000],
  ["M9", 98.080, 119.000], ["M9", 98.080, 125.000], ["M9", 98.080, 131.000], ["M9", 106.080, 119.000],
  ["M9", 106.080, 125.000], ["M9", 106.080, 131.000], ["M9", 146.080, 119.000], ["M9", 146.080, 125.000],
  ["M9", 146.080, 131.000], ["M9", 154.080, 119.000], ["M9", 154.080, 125.000], ["M9", 154.080, 131.000],
  ["M9", 194.080, 119.000], ["M9", 194.080, 125.000], ["M9", 194.080, 131.000], ["M9", 202.080, 119.000],
  ["M9", 202.080, 125.000], ["M9", 202.080, 131.000], ["M9", 242.080, 119.000], ["M9", 242.080, 125.000],
  ["M9", 242.080, 131.000], ["M9", 250.080, 119.000], ["M9", 250.080, 125.000], ["M9", 250.080, 131.000],
  ["M9", 298.080, 119.000], ["M9", 298.080, 125.000], ["M9", 298.080, 131.000], ["M9", 306.080, 119.000],
  ["M9", 306.080, 125.000], ["M9", 306.080, 131.000], ["M9", 346.080, 119.000], ["M9", 346.080, 125.000],
  ["M9", 346.080, 131.000], ["M9", 354.080, 119.000], ["M9", 354.080, 125.000], ["M9", 354.080, 131.000],
  ["M9", 394.080, 119.000], ["M9", 394.080, 125.000], ["M9", 394.080, 131.000], ["M9", 402.080, 119.000],
  ["M9", 402.080, 125.000], ["M9", 402.080, 131.000], ["M9", 442.080, 119.000], ["M9", 442.080, 125.000],
  ["M9", 442.080, 131.000], ["M9", 450.080, 119.000], ["M9", 450.080, 125.000], ["M9", 450.080, 131.000],
  ["M9", 498.080, 119.000], ["M9", 498.080, 125.000], ["M9", 498.080, 131.000], ["M9", 506.080, 119.000],
  ["M9", 506.080, 125.000], ["M9", 506.080, 131.000], ["M9", 546.080, 119.000], ["M9", 546.080, 125.000],
  ["M9", 546.080, 131.000], ["M9", 554.080, 119.000], ["M9", 554.080, 125.000], ["M9", 554.080, 131.000],
  ["M9", 594.080, 119.000], ["M9", 594.080, 125.000], ["M9", 594.080, 131.000], ["M9", 602.080, 119.000],
  ["M9", 602.080, 125.000], ["M9", 602.080, 131.000], ["M9", 642.080, 119.000], ["M9", 642.080, 125.000],
  ["M9", 642.080, 131.000], ["M9", 650.080, 119.000], ["M9", 650.080, 125.000], ["M9", 650.080, 131.000],
  ["M9", 698.080, 119.000], ["M9", 698.080, 125.000], ["M9", 698.080, 131.000], ["M9", 706.080, 119.000],
  ["M9", 706.080, 125.000], ["M9", 706.080, 131.000], ["M9", 746.080, 119.000], ["M9", 746.080, 125.000],
  ["M9", 746.080, 131.000], ["M9", 754.080, 119.000], ["M9", 754.080, 125.000], ["M9", 754.080, 131.000],
  ["M9", 794.080, 119.000], ["M9", 794.080, 125.000], ["M9", 794.080, 131.000], ["M9", 802.080, 119.000],
  ["M9", 802.080, 125.000], ["M9", 802.080, 131.000], ["M9", 842.080, 119.000], ["M9", 842.080, 125.000],
  ["M9", 842.080, 131.000], ["M9", 850.080, 119.000], ["M9", 850.080, 125.000], ["M9", 850.080, 131.000],
  ["M9", 898.080, 119.000], ["M9", 898.080, 125.000], ["M9", 898.080, 131.000], ["M9", 906.080, 119.000],
  ["M9", 906.080, 125.000], ["M9", 906.080, 131.000], ["M9", 946.080, 119.000], ["M9", 946.080, 125.000],
  ["M9", 946.080, 131.000], ["M9", 954.080, 119.000], ["M9", 954.080, 125.000], ["M9", 954.080, 131.000],
  ["M9", 994.080, 119.000], ["M9", 994.080, 125.000], ["M9", 994.080, 131.000], ["M9", 42.080, 169.000],
  ["M9", 42.080, 175.000], ["M9", 42.080, 181.000], ["M9", 50.080, 169.000], ["M9", 50.080, 175.000],
  ["M9", 50.080, 181.000], ["M9", 98.080, 169.000], ["M9", 98.080, 175.000], ["M9", 98.080, 181.000],
  ["M9", 106.080, 169.000], ["M9", 106.080, 175.000], ["M9", 106.080, 181.000], ["M9", 146.080, 169.000],
  ["M9", 146.080, 175.000], ["M9", 146.080, 181.000], ["M9", 154.080, 169.000], ["M9", 154.080, 175.000],
  ["M9", 154.080, 181.000], ["M9", 194.080, 169.000], ["M9", 194.080, 175.000], ["M9", 194.080, 181.000],
  ["M9", 202.080, 169.000], ["M9", 202.080, 175.000], ["M9", 202.080, 181.000], ["M9", 242.080, 169.000],
  ["M9", 242.080, 175.000], ["M9", 242.080, 181.000], ["M9", 250.080, 169.000], ["M9", 250.080, 175.000],
  ["M9", 250.080, 181.000], ["M9", 298.080, 169.000], ["M9", 298.080, 175.000], ["M9", 298.080, 181.000],
  ["M9", 306.080, 169.000], ["M9", 306.080, 175.000], ["M9", 306.080, 181.000], ["M9", 346.080, 169.000],
  ["M9", 346.080, 175.000], ["M9", 346.080, 181.000], ["M9", 354.080, 169.000], ["M9", 354.080, 175.000],
  ["M9", 354.080, 181.000], ["M9", 394.080, 169.000], ["M9", 394.080, 175.000], ["M9", 394.080, 181.000],
  ["M9", 402.080, 169.000], ["M9", 402.080, 175.000], ["M9", 402.080, 181.000], ["M9", 442.080, 169.000],
  ["M9", 442.080, 175.000], ["M9", 442.080, 181.000], ["M9", 450.080, 169.000], ["M9", 450.080, 175.000],
  ["M9", 450.080, 181.000], ["M9", 498.080, 169.000], ["M9", 498.080, 175.000], ["M9", 498.080, 181.000],
  ["M9", 506.080, 169.000], ["M9", 506.080, 175.000], ["M9", 506.080, 181.000], ["M9", 546.080, 169.000],
  ["M9", 546.080, 175.000], ["M9", 546.080, 181.000], ["M9", 554.080, 169.000], ["M9", 554.080, 175.000],
  ["M9", 554.080, 181.000], ["M9", 594.080, 169.000], ["M9", 594.080, 175.000], ["M9", 594.080, 181.000],
  ["M9", 602.080, 169.000], ["M9", 602.080, 175.000], ["M9", 602.080, 181.000], ["M9", 642.080, 169.000],
  ["M9", 642.080, 175.000], ["M9", 642.080, 181.000], ["M9", 650.080, 169.000], ["M9", 650.080, 175.000],
  ["M9", 650.080, 181.000], ["M9", 698.080, 169.000], ["M9", 698.080, 175.000], ["M9", 698.080, 181.000],
  ["M9", 706.080, 169.000], ["M9", 706.080, 175.000], ["M9", 706.080, 181.000], ["M9", 746.080, 169.000],
  ["M9", 746.080, 175.000], ["M9", 746.080, 181.000], ["M9", 754.080, 169.000], ["M9", 754.080, 175.000],
  ["M9", 754.080, 181.000], ["M9", 794.080, 169.000], ["M9", 794.080, 175.000], ["M9", 794.080, 181.000],
  ["M9", 802.080, 169.000], ["M9", 802.080, 175.000], ["M9", 802.080, 181.000], ["M9", 842.080, 169.000],
  ["M9", 842.080, 175.000], ["M9", 842.080, 181.000], ["M9", 850.080, 169.000], ["M9", 850.080, 175.000],
  ["M9", 850.080, 181.000], ["M9", 898.080, 169.000], ["M9", 898.080, 175.000], ["M9", 898.080, 181.000],
  ["M9", 906.080, 169.000], ["M9", 906.080, 175.000], ["M9", 906.080, 181.000], ["M9", 946.080, 169.000],
  ["M9", 946.080, 175.000], ["M9", 946.080, 181.000], ["M9", 954.080, 169.000], ["M9", 954.080, 175.000],
  ["M9", 954.080, 181.000], ["M9", 994.080, 169.000], ["M9", 994.080, 175.000], ["M9", 994.080, 181.000],
]

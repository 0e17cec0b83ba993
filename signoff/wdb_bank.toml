include = "signoff/wdb_bank.limits.toml"
design = "designs/wdb_bank.json"

[files]
synth = "build/wdb_bank/1_synth.v"
def = "build/wdb_bank/final.def"
gds = "build/wdb_bank/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/wdb_bank.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/wdb_bank.shift.sdc"]

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes between clock branches, clocked by the launching branch and transparent while it is low; they feed only SI pins, so scan_en at 0 leaves them unobserved"

# The bank's pins are flops, so the top's buses take 60% of the period outside them.
[[timing.port]]
name = "*"
input_pct = [5, 60]
output_pct = [0, 60]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

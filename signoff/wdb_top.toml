include = "signoff/wdb_top.limits.toml"
design = "designs/wdb_top.json"
patience = 4

[files]
synth = "build/wdb_top/1_synth.v"
def = "build/wdb_top/final.def"
gds = "build/wdb_top/final.gds"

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

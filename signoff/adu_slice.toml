include = "signoff/adu_slice.limits.toml"
design = "designs/adu_slice.json"

[files]
synth = "build/adu_slice/1_synth.v"
odb = "build/adu_slice/6_final.odb"
gds = "build/adu_slice/6_final.gds"

[[macro]]
name = "fakeregfile_32x46"
model = ["macros/fakeregfile_32x46.v"]

# port budgets: every pin is registered next to it on both sides, so 70% of the period lies outside
[[timing.port]]
name = "*"
input_pct = [0.0, 70.0]
output_pct = [0.0, 70.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[[mode]]
name = "func"
sdc = ["constraints/adu_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/adu_slice.shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "every flop is swapped for its scan twin after synthesis and the chains are stitched by placement"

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

# the return tag's slice field is filled in by the queue partition, and bits 115 to 112 are zero by
# the command format
[[allow]]
what = "constant_output"
names = ["iss_data[127]", "iss_data[126]", "iss_data[115]", "iss_data[114]", "iss_data[113]", "iss_data[112]"]
reason = "the tag's slice field and its four zero bits are not the slice's to drive"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "a pin of the fixed partition boundary; the slice's clock gates take scan_en as their test enable"

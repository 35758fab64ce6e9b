include = "signoff/adu_queue.limits.toml"
design = "designs/adu_queue.json"

[files]
synth = "build/adu_queue/1_synth.v"
odb = "build/adu_queue/6_final.odb"
gds = "build/adu_queue/6_final.gds"

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.v"]

# port budgets: every pin is registered next to it on both sides, so 70% of the period lies outside
[[timing.port]]
name = "*"
input_pct = [0.0, 70.0]
output_pct = [0.0, 70.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[[mode]]
name = "func"
sdc = ["constraints/adu_queue.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/adu_queue.shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "every flop is swapped for its scan twin after synthesis and the chains are stitched by placement"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "a pin of the fixed partition boundary; the clock gates take scan_en as their test enable"

# The return tag's slice field is filled in here from the input buffer that a command arrives
# on, and its bits 115 to 112 are zero by the command format; the accelerators and the
# configuration path return the tag as received.
[[allow]]
what = "unread_input"
names = ["slice*_iss_data[127]", "slice*_iss_data[126]", "slice*_iss_data[115]", "slice*_iss_data[114]",
         "slice*_iss_data[113]", "slice*_iss_data[112]"]
reason = "the tag's slice field and its four zero bits, which the slices leave at zero"

[[allow]]
what = "unread_input"
names = ["acc*_res_data[67]", "acc*_res_data[66]", "acc*_res_data[65]", "acc*_res_data[64]", "cfg_rep_tag[3]",
         "cfg_rep_tag[2]", "cfg_rep_tag[1]", "cfg_rep_tag[0]"]
reason = "the returned tag's four zero bits"

[[allow]]
what = "constant_output"
names = ["cfg_req_data[115]", "cfg_req_data[114]", "cfg_req_data[113]", "cfg_req_data[112]"]
reason = "the configuration request carries the tag's four zero bits"

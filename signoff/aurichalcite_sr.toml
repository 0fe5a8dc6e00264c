# Aurichalcite-SR sign-off configuration
include = "signoff/aurichalcite_sr.limits.toml"
design = "design.json"
patience = 4

[vars]
build = "build/recover"
start = "build/release_1_1/build/eco"

[files]
synth = "$build/1_synth.v"
odb = "$build/6_final.odb"
gds = "$build/6_final.gds"

# Release 1.1 is a functional ECO on the release 1.0 layout
[frozen]
start = "$start/6_final.odb"
keep = ["placement", "pins", "pin_order", "outline", "clock_tree"]
except = [
  "_55525_",
  "_55527_",
  "_55528_",
  "_55529_",
  "_55533_",
  "_55596_",
  "_55597_",
  "_55598_",
  "_55623_",
  "_55624_",
  "_55625_",
  "_55626_",
  "_55627_",
  "_55628_",
  "_57527_",
  "_57528_",
  "_57529_",
  "_57537_",
  "_57539_",
  "_57540_",
  "_57541_",
  "_57542_",
  "_57543_",
  "_58509_",
  "_58510_",
  "_58515_",
  "_58518_",
  "_58523_",
  "_58526_",
  "_58529_",
  "_58532_",
  "_58535_",
  "_58538_",
  "_58542_",
  "_58545_",
  "_58548_",
  "_58552_",
  "_58556_",
  "_58559_",
  "_58562_",
  "_58565_",
  "_58568_",
  "_58571_",
  "_58575_",
  "_58578_",
  "_58581_",
  "_58585_",
  "_58589_",
  "_58592_",
  "_58595_",
  "_58598_",
  "_58601_",
  "_58604_",
  "_58607_",
  "_58610_",
  "_58613_",
  "_58616_",
  "_74196_",
  "_74197_",
  "_74198_",
  "_74199_",
  "_74200_",
  "_74201_",
  "_74202_",
  "_74203_",
  "_74204_",
  "_74205_",
  "_74206_",
  "_74207_",
  "_74208_",
  "_74211_",
  "_74271_",
  "_74272_",
  "_74273_",
  "_74274_",
  "_74275_",
  "_74276_",
  "_74277_",
  "_74290_",
  "_74304_",
  "_74325_",
  "_74326_",
  "_74327_",
  "_74350_",
  "_74351_",
  "_77332_",
  "_77333_",
  "_77334_",
  "_77335_",
  "_77336_",
  "_77337_",
  "_77359_",
  "_77360_",
  "_77361_",
  "_77362_",
  "_77374_",
  "_77375_",
  "_77376_",
  "_77458_",
  "_77459_",
  "_77472_",
  "hold10616",
  "hold10617",
  "hold10619",
  "hold10620",
  "hold10622",
  "hold10623",
  "hold10625",
  "hold10626",
  "hold10628",
  "hold10629",
  "hold10631",
  "hold10632",
  "hold10634",
  "hold10635",
  "hold10637",
  "hold10638",
  "hold10640",
  "hold10641",
  "hold10643",
  "hold10644",
  "hold10646",
  "hold10647",
  "hold10649",
  "hold10650",
  "hold10652",
  "hold10653",
  "hold10655",
  "hold10656",
  "hold10658",
  "hold10659",
  "hold10661",
  "hold10662",
  "hold10664",
  "hold10665",
  "hold10667",
  "hold10668",
  "hold10670",
  "hold10671",
  "hold10673",
  "hold10674",
  "hold10676",
  "hold10677",
  "hold10679",
  "hold10680",
  "hold10682",
  "hold10683",
  "hold10685",
  "hold10686",
  "hold10688",
  "hold10689",
  "hold10691",
  "hold10692",
  "hold10702",
  "hold10703",
  "hold10705",
  "hold10706",
  "hold10713",
  "hold10714",
  "hold10719",
  "hold10720",
  "hold10722",
  "hold10723",
  "hold10724",
  "hold10725",
  "hold10726",
  "hold10727",
  "hold10736",
  "hold10737",
  "hold10863",
  "hold10864",
  "hold10897",
  "hold10898",
  "hold10907",
  "hold10908",
  "hold10926",
  "hold10927",
  "hold10928",
  "hold10942",
  "hold10997",
  "hold10998",
  "hold10999",
  "hold11000",
  "hold11003",
  "hold11004",
  "hold11005",
  "hold11006",
  "hold11009",
  "hold11010",
  "hold11011",
  "hold11012",
  "hold11015",
  "hold11016",
  "hold11017",
  "hold11018",
  "hold11021",
  "hold11022",
  "hold11023",
  "hold11024",
  "hold11027",
  "hold11028",
  "hold11029",
  "hold11030",
  "hold11033",
  "hold11034",
  "hold11035",
  "hold11036",
  "hold11039",
  "hold11040",
  "hold11041",
  "hold11042",
  "hold11045",
  "hold11046",
  "hold11047",
  "hold11048",
  "hold11051",
  "hold11052",
  "hold11053",
  "hold11054",
  "hold11057",
  "hold11058",
  "hold11059",
  "hold11060",
  "hold11063",
  "hold11064",
  "hold11065",
  "hold11066",
  "hold11069",
  "hold11070",
  "hold11071",
  "hold11072",
  "hold11075",
  "hold11076",
  "hold11077",
  "hold11078",
  "hold11081",
  "hold11082",
  "hold11083",
  "hold11084",
  "hold11087",
  "hold11088",
  "hold11089",
  "hold11092",
  "hold11093",
  "hold11094",
  "hold11095",
  "hold11098",
  "hold11099",
  "hold11100",
  "hold11103",
  "hold11104",
  "hold11105",
  "hold11106",
  "hold11109",
  "hold11110",
  "hold11111",
  "hold11114",
  "hold11115",
  "hold11116",
  "hold11119",
  "hold11120",
  "hold11121",
  "hold11122",
  "hold11129",
  "hold11130",
  "hold11131",
  "hold11134",
  "hold11135",
  "hold11136",
  "hold11139",
  "hold11140",
  "hold11153",
  "hold11154",
  "hold11162",
  "hold11163",
  "hold11166",
  "hold11167",
  "hold11175",
  "hold11176",
  "hold11179",
  "hold11180",
  "hold11183",
  "hold11184",
  "hold11187",
  "hold11205",
  "hold11206",
  "hold11207",
  "load_slew7209",
  "place4561",
  "place4562",
  "wire7208",
  "wire7210",
  "u_apb_slave.core_reset_seen$_DFF_P_",
  "u_config_bridge.ready_delay[0]$_SDFFE_PN0P_",
  "u_config_bridge.ready_delay[1]$_SDFFE_PN0P_",
  "u_config_bridge.ready_delay[2]$_SDFFE_PN0P_",
  "u_config_bridge.ready_delay[3]$_SDFFE_PN0P_",
  "u_config_bridge.ready_delay[4]$_SDFFE_PN0P_",
]
reason = "the ECO of the handshake across a reset removes the 292 gates and repair buffers of the old next-state cones of 56 registers and clock-gate enables, which nothing else reads (eco_removed.txt of the ECO stage lists them), and adds the six registers of the change (core_reset_seen and the five bits of ready_delay) as new clock-tree sinks"

[[mode]]
name = "func"
sdc = ["flow/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["flow/constraints/capture.sdc"]

[[macro]]
name = "fakeram7_2048x39"
model = ["tb/macros/fakeram7_2048x39.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/macros/fakeram7_64x256.sv"]

# Clock and reset pins
[[timing.port]]
name = "clk"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "pclk"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "rst_n"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "presetn"
driver = "BUFx2_ASAP7_75t_R"

# Test pins in functional mode, 40% of the core period each way
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.376]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3

[[timing.port]]
name = "scan_en"
modes = ["func"]
input_ns = [0.0, 0.376]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3

[[timing.port]]
name = "test_mode"
modes = ["func"]
input_ns = [0.0, 0.376]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.376]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3

# Every port in scan shift and capture, on the 10 ns test clock
# In capture the tester drives both resets like the scan inputs, within 40% of the period
[[timing.port]]
name = "rst_n"
modes = ["capture"]
input_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3

[[timing.port]]
name = "presetn"
modes = ["capture"]
input_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3

[[timing.port]]
name = "vin_*"
modes = ["shift", "capture"]
input_ns = [0.0, 0.425]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3

[[timing.port]]
name = "dout_*"
modes = ["shift", "capture"]
output_ns = [0.0, 0.375]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3

[[timing.port]]
name = "p*"
modes = ["shift", "capture"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3

[[timing.port]]
name = "scan_*"
modes = ["shift", "capture"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3

[[timing.port]]
name = "test_mode"
modes = ["shift", "capture"]
input_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3

# Test logic added in the layout
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow stitches the scan chains after placement, and synthesis ties scan_out low"

# Clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_slave.request", "u_config_bridge.ack", "u_config_bridge.core_ready"]
reason = "the four-phase request and acknowledge and the core's ready flag each pass a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "the core reset is caught by two asynchronously cleared flops and passed on through two plain stages, in the core and on the APB side"

[[crossing]]
scheme = "reset"
from = ["presetn"]
modes = ["func"]
reason = "the APB reset is caught by two asynchronously cleared flops and passed on through two plain stages"

[[crossing]]
scheme = "qualified"
from = ["u_apb_slave.request_write*", "u_apb_slave.request_address*", "u_apb_slave.request_wdata*", "u_apb_slave.request_strobe*"]
reason = "the payload is loaded before the request rises and held while it is high, and the core takes it only on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_config_bridge.response_rdata", "u_config_bridge.response_error"]
reason = "the response is loaded before the acknowledge rises and held while it is high, and the APB side takes it only on the synchronized acknowledge"

# Inputs that the design does not need
[[allow]]
what = "unread_input"
names = ["paddr[0]", "paddr[1]"]
reason = "registers and table words are 32 bits wide and word aligned, and pstrb selects the bytes"

[[allow]]
what = "unread_input"
names = ["pprot"]
reason = "the specification grants every access whatever its protection type"

[[allow]]
what = "unread_input"
names = ["penable"]
reason = "the slave answers at the earliest in the cycle after it samples psel, which APB makes the first access cycle"

# Planted faults
[[fault]]
patch = "tests/cases/faults/r1_pipeline_takes_leaf_port.patch"
fails = "bench:run/test=tables"

[[fault]]
patch = "tests/cases/faults/r2_transfer_kept_over_core_reset.patch"
fails = "bench:run/test=reset_core"

[[fault]]
patch = "tests/cases/faults/r2_core_serves_old_request.patch"
fails = "bench:run/test=reset_core"

[[fault]]
patch = "tests/cases/faults/r2_short_core_reset_unseen.patch"
fails = "bench:run/test=ratio"

[[fault]]
patch = "tests/cases/faults/r2_release_1_0_handshake.patch"
fails = "bench:run/test=ratio"

[[fault]]
patch = "tests/cases/faults/m_core_ready_first_stage_high.patch"
fails = "bench:run/test=ratio"

[[fault]]
patch = "tests/cases/faults/r3_input_stage_follows_valid.patch"
fails = "bench:run/test=reset_core"

[[fault]]
patch = "tests/cases/faults/r4_enable_keeps_frame_processed.patch"
fails = "bench:run/test=enable"

[[fault]]
patch = "tests/cases/faults/s1_node_records_load_in_reset.patch"
fails = "bench:run/test=review"

[[fault]]
patch = "tests/cases/faults/s2_busy_from_events.patch"
fails = "bench:run/test=review"

[[fault]]
patch = "tests/cases/faults/s3_reset_asserted_between_edges.patch"
fails = "bench:run/test=reset_core"

[[fault]]
patch = "tests/cases/faults/s4_frame_lines_followed.patch"
fails = "bench:run/test=review"

[[fault]]
name = "reset_xcheck_input_stage_follows_valid"
patch = "tests/cases/faults/r3_input_stage_follows_valid.patch"
build = "python3 tests/cases/faults/detach_build.py --empty build/scripts"
command = "make reset-xcheck"
says = "a control output was unknown after reset"

[[fault]]
name = "vt_mix_all_slvt"
build = "python3 tests/cases/faults/detach_build.py $build/6_final.odb && openroad -python -no_splash -threads 4 -exit tests/cases/faults/swap_to_slvt.py $build/6_final.odb"
command = "make vt-mix OWN_PLACED=$build/6_final.odb"
needs = ["$build/6_final.odb"]
says = "FAIL vt_mix: SLVT 100.00%"

[[fault]]
name = "clone_count_merged_copies"
build = "python3 tests/cases/faults/detach_build.py $build/1_synth.v $build/reports/clones.txt && cp tests/cases/own_checks/synth_merged.v $build/1_synth.v && cp tests/cases/own_checks/clones_empty.txt $build/reports/clones.txt"
command = "make clone-count FLOW_BUILD=$build"
says = "tree 1 has no s02_sample registers of its own"

[[fault]]
name = "utilization_overfilled"
build = "python3 tests/cases/faults/detach_build.py $build/6_final.odb && openroad -python -no_splash -threads 4 -exit tests/cases/faults/overfill_core.py $build/6_final.odb"
command = "make utilization OWN_PLACED=$build/6_final.odb"
needs = ["$build/6_final.odb"]
says = "above the 70% routability bound"

[[fault]]
name = "idle_power_pipeline_gates_open"
build = "python3 tests/cases/faults/detach_build.py --empty build/scripts $build/6_final.odb && openroad -python -no_splash -threads 4 -exit tests/cases/faults/open_pipeline_gates.py $build/6_final.odb"
command = "make idle-power OWN_PLACED=$build/6_final.odb"
needs = ["$build/6_final.odb"]
says = "of the workload standard-cell power, above 15%"
release = true

[[fault]]
name = "scan_shift_moved_flop"
build = "python3 tests/cases/faults/detach_build.py --empty build/scripts $build/reports/scan_chains.txt && python3 tests/cases/faults/move_scan_flop.py tests/cases/own_checks/scan_shift_moved_flop.json $build/reports/scan_chains.txt"
command = "make scan-shift FLOW_BUILD=$build OWN_PLACED=$build/6_final.odb"
needs = ["$build/6_final.odb"]
says = "differ by more than one flop"
release = true

# Hand-off views that the repository keeps, against those that make handoff builds
[[rebuilt]]
committed = "handoff/aurichalcite_sr.lef"
built = "$build/handoff/aurichalcite_sr.lef"

[[rebuilt]]
committed = "handoff/aurichalcite_sr_*.lib"
built = "$build/handoff/aurichalcite_sr_*.lib"

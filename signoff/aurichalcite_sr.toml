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

# Release 1.2 is a recovery ECO on the release 1.1 layout
# The except list is written by eco/frozen_except.py from the recovery's removal list.
[frozen]
start = "$start/6_final.odb"
keep = ["placement", "pins", "pin_order", "outline", "clock_tree"]
except = [
  "handshake_scan_link_1",
  "handshake_scan_link_10",
  "handshake_scan_link_11",
  "handshake_scan_link_4",
  "handshake_scan_link_7",
  "handshake_scan_link_8",
  "hold10105",
  "hold10175",
  "hold10189",
  "hold10300",
  "hold10333",
  "hold10362",
  "hold10388",
  "hold10487",
  "hold10610",
  "hold10611",
  "hold10612",
  "hold10613",
  "hold10614",
  "hold10615",
  "hold10618",
  "hold10621",
  "hold10624",
  "hold10627",
  "hold10630",
  "hold10633",
  "hold10636",
  "hold10639",
  "hold10642",
  "hold10645",
  "hold10648",
  "hold10651",
  "hold10654",
  "hold10657",
  "hold10660",
  "hold10663",
  "hold10666",
  "hold10669",
  "hold10672",
  "hold10675",
  "hold10678",
  "hold10681",
  "hold10684",
  "hold10687",
  "hold10690",
  "hold10701",
  "hold10704",
  "hold10709",
  "hold10710",
  "hold10711",
  "hold10712",
  "hold10718",
  "hold10721",
  "hold10735",
  "hold10742",
  "hold10749",
  "hold10760",
  "hold10776",
  "hold10777",
  "hold10782",
  "hold10790",
  "hold10798",
  "hold10801",
  "hold10802",
  "hold10807",
  "hold10809",
  "hold10815",
  "hold10821",
  "hold10826",
  "hold10830",
  "hold10836",
  "hold10844",
  "hold10845",
  "hold10849",
  "hold10853",
  "hold10855",
  "hold10856",
  "hold10861",
  "hold10862",
  "hold10873",
  "hold10880",
  "hold10881",
  "hold10882",
  "hold10894",
  "hold10903",
  "hold10904",
  "hold10911",
  "hold10915",
  "hold10921",
  "hold10930",
  "hold10931",
  "hold10935",
  "hold10938",
  "hold10939",
  "hold10941",
  "hold10949",
  "hold10952",
  "hold10957",
  "hold10958",
  "hold10961",
  "hold10962",
  "hold10963",
  "hold10964",
  "hold10965",
  "hold10973",
  "hold10978",
  "hold10979",
  "hold10980",
  "hold10984",
  "hold10985",
  "hold10986",
  "hold10987",
  "hold10988",
  "hold10989",
  "hold10990",
  "hold10991",
  "hold10992",
  "hold10994",
  "hold10995",
  "hold10996",
  "hold11001",
  "hold11002",
  "hold11007",
  "hold11008",
  "hold11013",
  "hold11014",
  "hold11019",
  "hold11020",
  "hold11025",
  "hold11026",
  "hold11031",
  "hold11032",
  "hold11037",
  "hold11038",
  "hold11043",
  "hold11044",
  "hold11049",
  "hold11050",
  "hold11055",
  "hold11056",
  "hold11061",
  "hold11062",
  "hold11067",
  "hold11068",
  "hold11073",
  "hold11074",
  "hold11079",
  "hold11080",
  "hold11085",
  "hold11086",
  "hold11090",
  "hold11091",
  "hold11096",
  "hold11097",
  "hold11101",
  "hold11102",
  "hold11107",
  "hold11108",
  "hold11112",
  "hold11113",
  "hold11117",
  "hold11118",
  "hold11124",
  "hold11127",
  "hold11128",
  "hold11132",
  "hold11133",
  "hold11137",
  "hold11138",
  "hold11147",
  "hold11151",
  "hold11152",
  "hold11160",
  "hold11161",
  "hold11164",
  "hold11165",
  "hold11173",
  "hold11174",
  "hold11177",
  "hold11178",
  "hold11181",
  "hold11182",
  "hold11185",
  "hold11186",
  "hold11197",
  "hold11199",
  "hold11203",
  "hold11219",
  "hold11230",
  "hold11231",
  "hold11232",
  "hold11233",
  "hold11235",
  "hold11236",
  "hold8210",
  "hold8222",
  "hold8224",
  "hold8232",
  "hold8236",
  "hold8238",
  "hold8240",
  "hold8242",
  "hold8244",
  "hold8246",
  "hold8248",
  "hold8250",
  "hold8329",
  "hold8335",
  "hold8586",
  "hold8590",
  "hold8680",
  "hold9139",
  "hold9144",
  "hold9146",
  "hold9238",
  "hold9268",
  "hold9348",
  "hold9354",
  "hold9357",
  "hold9361",
  "hold9364",
  "hold9373",
  "hold9381",
  "hold9384",
  "hold9389",
  "hold9393",
  "hold9401",
  "hold9404",
  "hold9405",
  "hold9408",
  "hold9412",
  "hold9416",
  "hold9456",
  "hold9608",
  "hold9613",
  "hold9644",
  "hold9676",
  "hold9738",
  "hold9879",
  "hold9893",
  "hold9966",
  "hold9985",
  "scan_link10513",
  "scan_link10514",
  "scan_link10515",
  "scan_link10516",
  "scan_link10517",
  "scan_link10518",
  "scan_link10519",
  "scan_link10520",
  "scan_link10521",
  "scan_link10522",
  "scan_link10523",
  "scan_link10524",
  "scan_link10525",
  "scan_link10526",
  "scan_link10527",
  "scan_link10528",
  "scan_link10530",
  "scan_link10531",
  "scan_link10532",
  "scan_link10535",
  "scan_link10536",
  "scan_link10539",
  "scan_link10540",
  "scan_link10541",
  "scan_link10542",
  "scan_link10543",
  "scan_link10544",
  "scan_link10545",
  "scan_link10546",
  "scan_link10547",
  "scan_link10548",
  "scan_link10549",
  "scan_link10550",
  "scan_link10551",
  "scan_link10552",
  "scan_link10554",
  "scan_link10557",
  "scan_link10558",
  "scan_link10559",
  "scan_link10560",
  "scan_link10561",
  "scan_link10562",
  "scan_link10563",
  "scan_link10564",
  "scan_link10565",
  "scan_link10566",
  "scan_link10567",
  "scan_link10568",
  "scan_link10569",
  "scan_link10570",
  "scan_link10571",
  "scan_link10572",
  "scan_link10573",
  "scan_link10574",
  "scan_link10575",
  "scan_link10576",
  "scan_link10577",
  "scan_link10578",
  "scan_link10579",
  "scan_link10580",
  "scan_link10581",
  "scan_link10582",
  "scan_link10583",
  "scan_link10584",
  "scan_link10585",
  "scan_link10586",
  "scan_link10587",
  "scan_link10588",
  "scan_link10589",
  "scan_link10590",
  "scan_link10591",
  "scan_link10592",
  "scan_link10593",
  "scan_link10594",
  "scan_link10595",
  "scan_link10596",
  "scan_link10597",
  "scan_link10598",
  "scan_link10599",
  "scan_link10600",
  "scan_link10602",
  "scan_link10603",
  "scan_link10604",
  "scan_link10605",
  "scan_link10606",
]
reason = "the recovery ECO removes the hold buffers, scan-link delay buffers and ECO scan-link buffers that no mode and corner needs (build/recover/reports/removals.txt), and adds four delay buffers on the test-mode branch of presetn into the APB reset synchronizer, which join no clock tree"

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

# Aurichalcite-SR sign-off configuration
include = "signoff/aurichalcite_sr.limits.toml"
design = "design.json"
patience = 4

[vars]
build = "build/eco"
start = "build/release_1_0/build/flow"

[files]
synth = "$build/1_synth.v"
odb = "$build/6_final.odb"
gds = "$build/6_final.gds"

# Release 1.1 is a functional ECO on the release 1.0 layout
[frozen]
start = "$start/6_final.odb"
keep = ["placement", "pins", "pin_order", "outline", "clock_tree"]
except = [
  "_55533_",
  "_74196_",
  "_74197_",
  "_74198_",
  "_74199_",
  "_74271_",
  "_74272_",
  "_74273_",
  "_74274_",
  "_74275_",
  "_74276_",
  "_74277_",
  "_74290_",
  "_74304_",
  "_77332_",
  "_77333_",
  "_77334_",
  "_77360_",
  "_77361_",
  "_77374_",
  "_77375_",
  "_77376_",
  "_77472_",
  "load_slew7209",
  "wire7208",
  "wire7210",
]
reason = "the ECO of the handshake across a reset removes the gates and repair buffers of the old next-state cones of nine registers and clock-gate enables, which nothing else reads (eco_removed.txt of the ECO stage lists them)"

[[mode]]
name = "func"
sdc = ["flow/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/shift.sdc"]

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

# Every port in scan shift, on the 10 ns test clock
[[timing.port]]
name = "vin_*"
modes = ["shift"]
input_ns = [0.0, 0.425]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3

[[timing.port]]
name = "dout_*"
modes = ["shift"]
output_ns = [0.0, 0.375]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3

[[timing.port]]
name = "p*"
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3

[[timing.port]]
name = "test_mode"
modes = ["shift"]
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

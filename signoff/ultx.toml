include = "signoff/ultx.limits.toml"
design = "design.json"
patience = 4

[[mode]]
name = "func"
sdc = ["flow/ultx.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/ultx.sdc"]

# the flow's build folder, ULTX_BUILD
[vars]
build = "build/ultx"

[files]
synth = "$build/1_synth.v"
odb = "$build/final.odb"
gds = "$build/final.gds"

# macro models for simulation; the kit ships no model of fakeram7_64x256
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.v"]

# scan chains are stitched after global placement; the RTL has the ports only
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after the floorplan and chained after global placement"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "out_rst_n"]
to = ["u_core_reset_sync.u_first", "u_core_reset_sync.u_second", "u_out_in_core_sync.u_first", "u_out_in_core_sync.u_second", "u_out_reset_sync.u_first", "u_out_reset_sync.u_second", "u_core_view_sync.stage1"]
modes = ["func"]
reason = "asynchronous reset pins, released through DFFASRHQN synchronizers in each domain; the output domain uses the core reset as data, so its view crosses through a plain two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_fifo.write_gray", "u_fifo.read_gray", "u_fifo.read_bin[4]", "u_mapper.layer_aborted"]
reason = "FIFO gray pointers both ways (synthesis keeps the read pointer's top gray bit as read_bin[4]), and the mapper's layer-abort level into the parser"

[[crossing]]
scheme = "qualified"
from = ["u_fifo.entry[*].data"]
reason = "an entry is read only after its write pointer has crossed"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latch on core_clk where a scan chain passes into out_clk flops"

# the three mends after RTL freeze, each undone in a copy
[[fault]]
patch = "tests/cases/faults/sch_zero_words_counted.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/core_view_unsynchronized.patch"
build = "make floorplan FLOW_THREADS=4 && cp build/ultx/2_5_scan.odb build/ultx/final.odb"
fails = "crossings"

# the bench at LANES = 8 has vectors of its own, made before sign-off
[[fault]]
patch = "tests/cases/faults/grid_settings_every_edge.patch"
command = "make -o tb/vectors/lanes_tail_pair/sizes.hex -o tb/vectors/lanes_tail_random/sizes.hex bench-lanes8"
says = "expected tdata"

# one-line faults that only the errors_stream_wait and uci_spans cases catch
[[fault]]
patch = "tests/cases/faults/sch_discard_grant_lost.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/mux_one_re_step_skipped.patch"
fails = "bench"

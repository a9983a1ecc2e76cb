# Cabimas-DPD estimator, one flat level
include = ["signoff/dpd_estimator.limits.toml", "signoff/bumps.toml"]
design = "design.json"
patience = 3

[vars]
flow = "build/flow"
layout = "final"

[files]
synth = "build/synth/dpd_estimator.v"
def = "$flow/$layout.def"
gds = "$flow/dpd_estimator.gds"

[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.v"]

[[mode]]
name = "func_a"
sdc = ["constraints/dpd_estimator_func_a.sdc"]

[[mode]]
name = "func_b"
sdc = ["constraints/dpd_estimator_func_b.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dpd_estimator_shift.sdc"]

# Clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_capture.u_front.overflow_toggle", "u_capture.u_obs_fifo.rd_gray", "u_capture.u_obs_fifo.wr_gray",
    "u_capture.u_ref_fifo.rd_gray", "u_capture.u_ref_fifo.wr_gray", "u_capture.u_store.start_toggle",
    "u_clk.sel_current", "u_clk.u_smp_mux.enable_a", "u_clk.u_smp_mux.enable_b", "u_pass.drained",
    "u_seq.u_switch.hold", "u_capture.u_front.reset_seen"]
reason = "Gray-coded FIFO pointers, toggles, the sample source select, the mux's enables and the sample domain's reset flag, each through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "smp_rst_n"]
reason = "each reset is synchronized into both domains by two flops that it clears asynchronously"

[[crossing]]
scheme = "qualified"
from = ["u_capture.u_ref_fifo.storage", "u_capture.u_obs_fifo.storage"]
reason = "FIFO words, read only below the synchronized write pointer"

[[crossing]]
scheme = "qualified"
from = ["u_seq.u_decoder.delay", "u_seq.u_decoder.capture_len"]
reason = "configuration words that a busy capture refuses to change, taken by the sample domain on the synchronized start toggle"

[[crossing]]
scheme = "qualified"
from = ["u_capture.u_front.hist_data"]
reason = "the three samples before the capture, held from its start and read by the build only after the capture's words have crossed the FIFO"

# Scan, stitched after the first global placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in at the floorplan and the chains stitched after global placement"

# Faults of the design's own hazards
[[fault]]
patch = "tests/cases/faults/drained_east_stage.patch"
fails = "bench:run/test=switch"

[[fault]]
patch = "tests/cases/faults/read_pointer_reset.patch"
fails = "bench:run/test=reset_smp"

[[fault]]
patch = "tests/cases/faults/delay_sign.patch"
fails = "bench:run/test=capture_limits"

# Committed abstract views, equal to the ones that make views builds
[[rebuilt]]
committed = "views/dpd_estimator.lef"
built = "build/views/handoff/dpd_estimator.lef"

[[rebuilt]]
committed = "views/dpd_estimator_*.lib"
built = "build/views/handoff/dpd_estimator_*.lib"

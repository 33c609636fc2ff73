# Sign-off configuration of the base outline
include = "signoff/fonyod_mep.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/fonyod_mep/synth.v"
odb = "build/fonyod_mep/final.odb"
gds = "build/fonyod_mep/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# Functional mode and scan shift
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Scan chains are stitched in the layout
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after synthesis; functional mode holds scan_en and test_mode low"

# Crossings between clk and pclk
[[crossing]]
scheme = "synchroniser"
from = ["settings_request", "settings_acknowledge", "status_request", "status_acknowledge"]
reason = "request and acknowledge levels of the two four-phase handshakes, each through a sync_2ff"

[[crossing]]
scheme = "qualified"
from = ["settings_data", "settings_index", "settings_start", "settings_end"]
reason = "held settings word, loaded only out of presetn while request and acknowledge are low, so never while the clk side can see its request high, and taken by the clk side on its synchronized request"

[[crossing]]
scheme = "qualified"
from = ["status_gate_count", "status_error_count", "status_framing_error", "status_ingest_idle", "status_settings_valid"]
reason = "held status word, loaded only out of rst_n while request and acknowledge are low, so never while the pclk side can see its request high, and taken by the pclk side on its synchronized request"

[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "each reset is asserted asynchronously and released through its two-stage reset synchronizer"

# Read data above the widest register
[[allow]]
what = "constant_output"
names = ["apb_prdata[16]", "apb_prdata[17]", "apb_prdata[18]", "apb_prdata[19]", "apb_prdata[20]", "apb_prdata[21]", "apb_prdata[22]", "apb_prdata[23]", "apb_prdata[24]", "apb_prdata[25]", "apb_prdata[26]", "apb_prdata[27]", "apb_prdata[28]", "apb_prdata[29]", "apb_prdata[30]", "apb_prdata[31]"]
reason = "every register is at most 16 bits wide, so the upper half of the read data is always 0"

# Faults that the tests must catch. The RTL is the same at both levels, so
# only the base configuration plants them.
[[fault]]
patch = "tests/cases/fault_fft_tie_above.patch"
fails = "bench:run/test=fullscale,more=scaling"

[[fault]]
patch = "tests/cases/fault_scan_out_undriven.patch"
command = "make reset-x"
says = "FAIL reset x: scan_out not 0"

include = "signoff/yass_pfc.limits.toml"
design = "designs/yass_pfc.json"

[files]
synth = "build/yass_pfc/synth.v"
def = "build/yass_pfc/final.def"
gds = "build/yass_pfc/final.gds"

# PORT BUDGETS
[[timing.port]]
name = ["fft*"]
modes = ["shift"]
input_ns = [0.0, 0.47]

[[timing.port]]
name = ["s_axis*", "m_axis*"]
modes = ["shift"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

[[timing.port]]
name = ["scan_en"]
input_ns = [0.0, 0.0]

[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.6]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.6]

[[timing.port]]
name = ["scan_in*"]
modes = ["shift"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = ["scan_out*"]
modes = ["shift"]
output_ns = [0.0, 4.0]

[[mode]]
name = "func"
sdc = ["constraints/yass_pfc.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/yass_pfc_shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

[[macro]]
name = "pfc_antenna"
lef = "build/pfc_antenna/abstract/pfc_antenna.lef"
gds = "build/pfc_antenna/final.gds"
lib = { slow = "build/pfc_antenna/abstract/pfc_antenna_slow.lib", typical = "build/pfc_antenna/abstract/pfc_antenna_typical.lib", fast = "build/pfc_antenna/abstract/pfc_antenna_fast.lib" }

# RESETS
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "mac_rst_n"]
modes = ["func"]
reason = "asynchronous reset inputs, each taken into both domains by its own reset synchronizer"

# CONFIGURATION HANDSHAKE
[[crossing]]
scheme = "synchroniser"
from = ["u_config_mac.request", "u_config_core.acknowledge"]
reason = "request and acknowledge toggles of the configuration handshake"

[[crossing]]
scheme = "qualified"
from = ["u_config_mac.cross_*"]
reason = "crossing register, held from the request toggle until the acknowledge returns"

# RESULT FIFO
[[crossing]]
scheme = "synchroniser"
from = ["u_result_fifo.write_gray", "u_result_fifo.read_gray"]
reason = "Gray-coded packet counts of the result FIFO"

[[crossing]]
scheme = "qualified"
from = ["u_result_fifo.slot*"]
reason = "packet slots, written whole before the write count that publishes them"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops are swapped to scan cells after the floorplan and stitched by location after placement"

# MUTANTS
[[mutants.keep]]
module = "pfc_antenna"
reason = "a hardened partition: its mutants are drawn and caught by its own bench at its own level"

[[mutants.keep]]
module = "pfc_estimate_store"
reason = "part of the hardened partition, judged by the partition's own mutants"

[[mutants.keep]]
module = "pfc_lltf_filter"
reason = "part of the hardened partition, judged by the partition's own mutants"

[[mutants.keep]]
module = "pfc_noise_estimate"
reason = "part of the hardened partition, judged by the partition's own mutants"

[[mutants.keep]]
module = "pfc_product"
reason = "part of the hardened partition, judged by the partition's own mutants"

[[mutants.keep]]
module = "pfc_sram_256x64"
reason = "part of the hardened partition, judged by the partition's own mutants"

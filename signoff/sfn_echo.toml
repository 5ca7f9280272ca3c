include = "signoff/sfn_echo.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/sfn_echo/1_synth.v"
odb = "build/sfn_echo/6_final.odb"
gds = "build/sfn_echo/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "fe_rst_n", "hresetn"]
modes = ["func"]
reason = "asynchronous resets of the three domains, released through reset_sync"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched by location after global placement, which connects scan_in and drives scan_out"

# Clock, reset and test ports, which the specification's port entries leave out: driven like the
# other inputs, with the BIST budget of the core clock for the scan ports.
[[timing.port]]
name = "*"
input_ns = [0.0, 4.3]
output_ns = [0.0, 4.3]
driver = "sg13g2_buf_2"
load_ff = 10

# COVERAGE EXCLUSIONS
[[coverage.exclude]]
module = "integration_control"
text = ["default: begin"]
reason = "state is reset to IDLE and only ever assigned one of the seven named codes, so the eighth code never occurs"

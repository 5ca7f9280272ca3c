include = "signoff/sfn_echo.limits.toml"
design = "design.json"
patience = 4

# WORKLOAD POWER
# The specification's power at the workload for release 1.1, 20% below release 1.0's 105.6 mW (signoff-12). The
# limits file carries no power figure, so the goal stands here.
[[goal]]
figure = "power_mw"
max = 84

[files]
synth = "build/sfn_echo/1_synth.v"
odb = "build/sfn_echo/6_final.odb"
gds = "build/sfn_echo/6_final.gds"

# The extra rule groups are left out, as a release run leaves them out for a block of over 10,000 cells. Two of them
# ran for over two hours on this die without finishing (drc-2); the other four found nothing.
[decks]
extra_rules = false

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

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "fe_rst_n"]
modes = ["func"]
reason = "asynchronous resets of the core and front-end domains, released through reset_sync"

[[crossing]]
scheme = "other"
from = ["hresetn"]
modes = ["func"]
reason = "the AHB system releases hresetn synchronously to hclk, so the bus-facing flops take it directly; its copies into the core domain pass through the fabric reset flag's synchroniser"

[[crossing]]
scheme = "reset"
from = ["u_ahb.fabric_in_reset", "u_handshake.core_in_reset", "u_pilot_fifo.write_flag"]
modes = ["func"]
reason = "a domain's reset flag, asserted at once with its reset and released on its own clock, resets the other domain's two-stage flag synchroniser"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "fe_rst_n", "u_ahb.fabric_in_reset", "u_handshake.core_in_reset", "u_pilot_fifo.write_flag"]
modes = ["shift"]
reason = "in shift test_mode bypasses the reset synchronisers and scan_en is left free, so the raw resets and the domains' reset flags reach the flops' functional inputs and the clock gates' enables; the tester holds every reset inactive through the shift, as the scan bench does (integration notes, Resets), so none of them changes during it"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.request_toggle", "u_handshake.acknowledge_toggle", "u_pilot_fifo.read_gray", "u_pilot_fifo.write_gray", "u_registers.overflow_flag", "u_report_fifo.read_gray", "u_report_fifo.record_count[4]", "u_report_fifo.record_gray"]
reason = "request and acknowledge toggles, Gray FIFO pointers (record_count[4] is merged by synthesis with the top bit of the Gray record count) and the sticky overflow flag, each into a sync_bit"

[[crossing]]
scheme = "qualified"
from = ["u_pilot_fifo.g_entry*.entry"]
to = ["u_ingest_back.word", "u_ingest_back.word_tag"]
reason = "pilot FIFO words, each entry behind its own write clock gate, read only below the synchronised write pointer"

[[crossing]]
scheme = "qualified"
from = ["u_registers.response_data", "u_report_fifo.g_entry*.entry"]
to = ["u_ahb.ahb_hrdata"]
reason = "register response data held until the acknowledge toggle is seen, and report FIFO words read only below the synchronised record pointer"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.request_address", "u_ahb.request_data", "u_ahb.request_write"]
reason = "a register request's address, data and direction are held while its toggle is in flight"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_htrans[0]"]
reason = "registers are 32-bit words, so the byte address bits are not decoded, and the slave treats SEQ and NONSEQ transfers alike"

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

# HAND-OFF VIEWS
# The released abstract and timing models against those that make handoff writes from the routed database.
[[rebuilt]]
committed = "views/sfn_echo.lef"
built = "build/sfn_echo/handoff/sfn_echo.lef"

[[rebuilt]]
committed = "views/sfn_echo_*.lib"
built = "build/sfn_echo/handoff/sfn_echo_*.lib"

# OWN CHECKS
# Each input that a -bad target spoils is planted in the copy in place of the real one, and the plain check must
# fail on it with the line that names the spoiled item.
[[fault]]
name = "xprop_state_reset"
build = "sed -i '/if (!hresetn) begin/,/end else begin/{/state <= READY;/d}' rtl/ahb_slave.sv"
command = "make xprop"
says = "ahb_hreadyout=x"

[[fault]]
name = "xprop_irq_enable_reset"
build = "sed -i \"/if (!hresetn) begin/,/end else begin/{/irq_enable <= 2'b00;/d}\" rtl/ahb_slave.sv"
command = "make xprop"
says = "read of 0x004 returned"

[[fault]]
name = "power_up_tracker_gates"
build = '''sed -i -E 's/(\.enable +\((delay|doppler)_store\[s\]) \|\| !rst_n\)/\1)/' rtl/site_tracker.sv'''
command = "make power-up"
says = "at reset is"

[[fault]]
name = "withdrawn_unfiltered"
build = "sed -i 's/ if shape not in WITHDRAWN//' scripts/memory_list.py"
command = "make withdrawn-check"
says = "FAIL withdrawn macro is not in the memory list"

[[fault]]
name = "floorplan_swapped_scan_inputs"
build = "openroad -python -exit checks/faults.py swap-scan-inputs --input build/sfn_echo/6_final.odb --output build/sfn_echo/6_final.odb"
command = "make floorplan-check-routed"
says = "FAIL scan chain"
needs = ["build/sfn_echo/6_final.odb", "build/sfn_echo/6_final.def", "build/sfn_echo/2_1_floorplan.odb"]
release = true

[[fault]]
name = "floorplan_scan_controls"
build = "openroad -python -exit checks/faults.py scan-controls --input build/sfn_echo/6_final.odb --output build/sfn_echo/6_final.odb --plan build/sfn_echo/scan_chains.json --plan-output build/sfn_echo/scan_chains.json"
command = "make floorplan-check-routed"
says = "FAIL scan enable"
needs = ["build/sfn_echo/6_final.odb", "build/sfn_echo/6_final.def", "build/sfn_echo/2_1_floorplan.odb"]
release = true

[[fault]]
name = "floorplan_lowered_bank"
build = "openroad -python -exit checks/faults.py lowered-bank --input build/sfn_echo/6_final.odb --output build/sfn_echo/6_final.odb"
command = "make floorplan-check-routed"
says = "FAIL accumulator top row on the top edge"
needs = ["build/sfn_echo/6_final.odb", "build/sfn_echo/6_final.def", "build/sfn_echo/2_1_floorplan.odb"]
release = true

# The clock report's faults run at the slow corner alone, which is enough to see the tree and lead checks fail. A
# clean copy is timed on the hand-off SPEF of make handoff; each fault removes it with the database that it no longer
# fits.
[[fault]]
name = "clock_report_unbuilt"
build = "cp build/sfn_echo/3_3_detail.odb build/sfn_echo/6_final.odb && rm build/sfn_echo/handoff/sfn_echo_slow.spef"
command = "make clock-report-slow"
says = "FAIL core_clk tree"
needs = ["build/sfn_echo/6_final.odb", "build/sfn_echo/3_3_detail.odb", "build/sfn_echo/handoff/sfn_echo_slow.spef"]
release = true

[[fault]]
name = "clock_report_late_macro"
build = "openroad -python -exit checks/faults.py late-macro-clock --input build/sfn_echo/6_final.odb --output build/sfn_echo/6_final.odb && rm build/sfn_echo/handoff/sfn_echo_slow.spef"
command = "make clock-report-slow"
says = "FAIL macro clock lead u_accumulator.g_bank\\[0\\].u_bank.u_macro"
needs = ["build/sfn_echo/6_final.odb", "build/sfn_echo/handoff/sfn_echo_slow.spef"]
release = true

[[fault]]
name = "targets_withdrawn_netlist"
build = "sed -i '0,/ RM_IHPSG13_1P_512x64_c2_bm_bist /s// RM_IHPSG13_1P_2048x64_c2_bm_bist /' build/sfn_echo/6_final.v"
command = "make targets-check"
says = "FAIL withdrawn macro in the netlist"
needs = ["build/sfn_echo/6_final.odb", "build/sfn_echo/6_final.v", "build/sfn_echo/6_final.gds", "build/sfn_echo/2_1_floorplan.odb"]
release = true

# targets-check reads the layout from the DEF here, which the fault spoils apart from the database.
[[fault]]
name = "targets_withdrawn_def"
build = "sed -i '0,/ RM_IHPSG13_1P_512x64_c2_bm_bist /s// RM_IHPSG13_1P_2048x64_c2_bm_bist /' build/sfn_echo/6_final.def"
command = "make targets-check FINAL_ODB=build/sfn_echo/6_final.def"
says = "FAIL withdrawn macro in the layout"
needs = ["build/sfn_echo/6_final.def", "build/sfn_echo/6_final.v", "build/sfn_echo/6_final.gds", "build/sfn_echo/2_1_floorplan.odb"]
release = true

[[fault]]
name = "targets_withdrawn_gds"
build = "openroad -python -exit checks/faults.py withdrawn-gds --output build/sfn_echo/6_final.gds"
command = "make targets-check"
says = "FAIL withdrawn macro in the GDS"
needs = ["build/sfn_echo/6_final.odb", "build/sfn_echo/6_final.v", "build/sfn_echo/6_final.gds", "build/sfn_echo/2_1_floorplan.odb"]
release = true

[[fault]]
name = "scan_sim_swapped_chains"
build = "python3 tests/scan/scan_chains.py swap --netlist build/sfn_echo/6_final.v --chains build/sfn_echo/scan_chains.json --out build/sfn_echo/6_final.v --first 1 --second 2 --position 900"
command = "make scan-sim"
says = "SCAN FAIL chain 1: its last 64 bits are the pattern of chain 2"
needs = ["build/sfn_echo/6_final.v"]
release = true

[[fault]]
name = "wells_floating_nwell"
build = "openroad -python -exit checks/faults.py floating-nwell --output build/sfn_echo/6_final.gds"
command = "make wells-check"
says = "FAIL wells rule NW.b1"
needs = ["build/sfn_echo/6_final.gds"]
release = true

# SYNCHRONISER DELAY BENCH
# The define lets every sync_bit take a change of its input one edge late at random, and the bench seed moves the
# resets and with them the draws. Mutants simulate the RTL as Yosys reads it, without the define, so there these are
# plain runs at other seeds.
[[extra_bench]]
top = "sfn_echo_tb"
files = ["tb/sfn_echo_tb.sv"]
defines = ["SYNC_BIT_RANDOM_DELAY"]
plusargs = ["+test=resets +seed=1", "+test=resets +seed=2", "+test=resets +seed=3", "+test=reset_traffic +seed=1"]

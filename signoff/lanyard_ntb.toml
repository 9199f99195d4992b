include = "signoff/lanyard_ntb.limits.toml"
design = "design.json"

[files]
synth = "build/synth/lanyard_ntb.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"

# The macros' Liberty views are the kit's. make spec-reading points macro_views at copies without
# their power, for the specification-only reading of macro power in a power and drop run of its own.
[vars]
macro_views = "$FLOW_HOME/platforms/asap7/lib/NLDM"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/bist.sdc"]

# TEST PORT BUDGETS
# The specification budgets only the functional ports. The scan ports take the constraints' own
# budgets: the fabric side's 330 ps at speed, and 3 ns from the tester in shift.
[[timing.port]]
name = ["scan_in", "scan_en", "scan_out"]
modes = ["func", "bist"]
input_ns = [0.0, 0.33]
output_ns = [0.0, 0.33]

[[timing.port]]
name = ["scan_in", "scan_en", "scan_out"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# MACROS
[[macro]]
name = "fakeram_256x64"
lib = "$macro_views/fakeram_256x64.lib"

[[macro]]
name = "fakeram_256x128"
lib = "$macro_views/fakeram_256x128.lib"

# The kit's model of the register file has the pins of a single-port memory, so the project's own
# model with the LEF's two ports stands in for it.
[[macro]]
name = "fakeregfile_128x64"
lib = "$macro_views/fakeregfile_128x64.lib"
model = ["tb/models/fakeregfile_128x64.sv"]

# REGISTER PORT CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.request"]
reason = "the register request level, from reg_clk into clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.ack"]
reason = "the register acknowledge level, from clk back into reg_clk"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.request_write", "u_reg_port.request_addr", "u_reg_port.request_wdata"]
reason = "captured when a request is taken and held until its acknowledge returns, so clk reads them only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.rdata", "u_regs.err"]
reason = "held from the acknowledge until the request falls, so reg_clk takes them only after the synchronized acknowledge"

# SHIFT
# In shift the functional pins carry no port delay: they are only bounded by one shift period.
[[crossing]]
scheme = "other"
from = ["host_rx_valid", "host_rx_hdr", "host_rx_sb", "host_tx_ready", "host_ats_tx_ready", "host_ats_rx_valid", "host_ats_rx_msg", "fab_rx_valid", "fab_rx_hdr", "fab_rx_sb", "fab_tx_ready", "fab_ats_tx_ready", "fab_ats_rx_valid", "fab_ats_rx_msg", "reg_req", "reg_write", "reg_addr", "reg_wdata", "rst_n", "reg_rst_n", "mbist_mode"]
modes = ["shift"]
reason = "while the chains shift the tester holds every functional pin and both resets steady, and scan_mode bypasses the reset synchronizers, so these pins change only between shift sequences"

# RESETS AND STRAPS
[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func", "bist"]
reason = "each reset asserts asynchronously at its two-flop reset synchronizer, which releases it on its own clock"

[[crossing]]
scheme = "static"
from = ["scan_mode", "mbist_mode"]
reason = "test straps that change only while rst_n is low, so every register that they select is held in reset"

# UNREAD INPUTS
[[allow]]
what = "unread_input"
names = ["fab_ats_rx_msg[96]", "fab_ats_rx_msg[97]", "fab_ats_rx_msg[98]", "fab_ats_rx_msg[99]", "fab_ats_rx_msg[100]", "fab_ats_rx_msg[101]", "fab_ats_rx_msg[102]", "fab_ats_rx_msg[103]", "fab_ats_rx_msg[104]", "fab_ats_rx_msg[105]", "fab_ats_rx_msg[106]", "fab_ats_rx_msg[107]", "fab_ats_rx_msg[108]", "fab_ats_rx_msg[109]", "fab_ats_rx_msg[110]", "fab_ats_rx_msg[111]", "fab_ats_rx_msg[112]", "fab_ats_rx_msg[113]", "fab_ats_rx_msg[114]", "fab_ats_rx_msg[115]", "fab_ats_rx_msg[116]", "fab_ats_rx_msg[117]", "fab_ats_rx_msg[118]", "fab_ats_rx_msg[119]", "fab_ats_rx_msg[120]", "fab_ats_rx_msg[121]", "fab_ats_rx_msg[122]", "fab_ats_rx_msg[123]", "fab_ats_rx_msg[124]", "fab_ats_rx_msg[125]", "fab_ats_rx_msg[126]", "fab_ats_rx_msg[127]", "host_ats_rx_msg[96]", "host_ats_rx_msg[97]", "host_ats_rx_msg[98]", "host_ats_rx_msg[99]", "host_ats_rx_msg[100]", "host_ats_rx_msg[101]", "host_ats_rx_msg[102]", "host_ats_rx_msg[103]", "host_ats_rx_msg[104]", "host_ats_rx_msg[105]", "host_ats_rx_msg[106]", "host_ats_rx_msg[107]", "host_ats_rx_msg[108]", "host_ats_rx_msg[109]", "host_ats_rx_msg[110]", "host_ats_rx_msg[111]", "host_ats_rx_msg[112]", "host_ats_rx_msg[113]", "host_ats_rx_msg[114]", "host_ats_rx_msg[115]", "host_ats_rx_msg[116]", "host_ats_rx_msg[117]", "host_ats_rx_msg[118]", "host_ats_rx_msg[119]", "host_ats_rx_msg[120]", "host_ats_rx_msg[121]", "host_ats_rx_msg[122]", "host_ats_rx_msg[123]", "host_ats_rx_msg[124]", "host_ats_rx_msg[125]", "host_ats_rx_msg[126]", "host_ats_rx_msg[127]"]
reason = "bits 127:96 of a received ATS message carry no field of either message type, and the interface specification says that they are ignored"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops are swapped for scan flops and stitched into 16 chains in the layout; the RTL leaves scan_in unread and scan_out at 0"

# OWN CHECKS
# Each of the project's own checks must catch its bad input from tests/cases.
[[fault]]
name = "floorplan_turned_macro"
build = "cp tests/cases/floorplan_bad.def build/flow/5_place.def"
command = "FLOORPLAN_DEF=build/flow/5_place.def FLOW_SETTINGS=flow/settings.tcl openroad -exit -no_init -no_splash scripts/check_floorplan.tcl"
says = "FAIL orientation"

[[fault]]
name = "floorplan_pin_side"
build = "cp tests/cases/floorplan_bad.def build/flow/5_place.def"
command = "FLOORPLAN_DEF=build/flow/5_place.def FLOW_SETTINGS=flow/settings.tcl openroad -exit -no_init -no_splash scripts/check_floorplan.tcl"
says = "FAIL pin_sides"

[[fault]]
name = "floorplan_cell_in_channel"
build = "cp tests/cases/floorplan_bad.def build/flow/5_place.def"
command = "FLOORPLAN_DEF=build/flow/5_place.def FLOW_SETTINGS=flow/settings.tcl openroad -exit -no_init -no_splash scripts/check_floorplan.tcl"
says = "FAIL channel_cells"

[[fault]]
name = "floorplan_layers"
build = "cp tests/cases/floorplan_bad_settings.tcl flow/settings.tcl"
command = "FLOORPLAN_DEF=build/flow/5_place.def FLOW_SETTINGS=flow/settings.tcl openroad -exit -no_init -no_splash scripts/check_floorplan.tcl"
says = "FAIL setting_signal_layers"
needs = ["build/flow/5_place.def"]

[[fault]]
name = "macro_slack"
build = "cp tests/cases/macro_slack_bad.sdc constraints/func.sdc"
command = "LAYOUT_DEF=build/flow/final.def LAYOUT_SPEF=build/flow/6_eco.spef openroad -exit -no_init -no_splash scripts/check_macro_slack.tcl"
says = "FAIL macro_slack"
needs = ["build/flow/final.def", "build/flow/6_eco.spef"]

[[fault]]
name = "scan_balance"
build = "cp tests/cases/scan_bad.def build/flow/5_place.def"
command = "LAYOUT_DEF=build/flow/5_place.def openroad -exit -no_init -no_splash scripts/check_scan.tcl"
says = "FAIL scan_balance"

[[fault]]
name = "slvt_share"
build = "cp tests/cases/slvt_bad.v build/synth/lanyard_ntb.v"
command = "tclsh scripts/check_slvt.tcl build/synth/lanyard_ntb.v"
says = "FAIL slvt"

[[fault]]
name = "shift_si_hold"
build = "cp tests/cases/shift_si_bad.sdc constraints/shift.sdc"
command = "LAYOUT_DEF=build/flow/final.def LAYOUT_SPEF=build/flow/6_eco.spef openroad -exit -no_init -no_splash scripts/check_shift_si.tcl"
says = "FAIL si_hold_checked"
needs = ["build/flow/final.def", "build/flow/6_eco.spef"]

[[fault]]
name = "hold_margin"
build = "cp tests/cases/hold_margin_bad.sdc constraints/func.sdc"
command = "LAYOUT_DEF=build/flow/final.def LAYOUT_SPEF=build/flow/6_eco.spef HOLD_MODE=func openroad -exit -no_init -no_splash scripts/check_hold_margin.tcl"
says = "FAIL hold_margin"
needs = ["build/flow/final.def", "build/flow/6_eco.spef"]

# The drop is signed off at the workload's miss burst: a burst without misses leaves the stall
# queues idle, and the queue activity check, which only make bench binds into the design, fails it.
[[fault]]
name = "burst_without_misses"
patch = "tests/faults/burst_without_misses.patch"
command = "make bench"
says = "below 0.90"

[[fault]]
name = "lef_moved_pin"
build = "sed -i -f tests/cases/lef_moved_pin.sed build/handoff/lanyard_ntb.lef"
command = "python3 scripts/check_lef.py build/handoff/lanyard_ntb.lef build/flow/final.def build/handoff/lanyard_ntb.gds"
says = "FAIL pin_shapes"
needs = ["build/flow/final.def", "build/handoff/lanyard_ntb.gds"]

[[fault]]
name = "lef_m8_shape"
build = "sed -i -f tests/cases/lef_m8_shape.sed build/handoff/lanyard_ntb.lef"
command = "python3 scripts/check_lef.py build/handoff/lanyard_ntb.lef build/flow/final.def build/handoff/lanyard_ntb.gds"
says = "FAIL chip_layers"
needs = ["build/flow/final.def", "build/handoff/lanyard_ntb.gds"]

[[fault]]
name = "scan_swapped_flops"
build = "sed -i -f tests/cases/scan_swapped.sed build/handoff/lanyard_ntb_scan.txt"
command = "make -o build/handoff/lanyard_ntb.v -o build/handoff/lanyard_ntb_scan.txt scanshift"
says = "SCANSHIFT FAIL"
needs = ["build/handoff/lanyard_ntb.v", "build/handoff/lanyard_ntb_scan.txt"]

[[fault]]
name = "scan_inverted_flop"
build = "sed -i -f tests/cases/scan_inverted.sed build/handoff/lanyard_ntb_scan.txt"
command = "make -o build/handoff/lanyard_ntb.v -o build/handoff/lanyard_ntb_scan.txt scanshift"
says = "SCANSHIFT FAIL"
needs = ["build/handoff/lanyard_ntb.v", "build/handoff/lanyard_ntb_scan.txt"]

[[fault]]
name = "bist_moved_macro"
build = "sed -i -f tests/cases/bist_moved_macro.sed build/handoff/lanyard_ntb_bist.txt"
command = "tclsh scripts/check_bist.tcl build/handoff/lanyard_ntb_bist.txt build/flow/final.def"
says = "FAIL placement"
needs = ["build/flow/final.def"]

[[fault]]
name = "bist_wrong_word"
build = "sed -i -f tests/cases/bist_wrong_word.sed build/handoff/lanyard_ntb_bist.txt"
command = "tclsh scripts/check_bist.tcl build/handoff/lanyard_ntb_bist.txt build/flow/final.def"
says = "FAIL bench_sequence"
needs = ["build/flow/final.def"]

[[fault]]
name = "handoff_model_shifted_arc"
build = "tclsh tests/cases/model_shifted_arc.tcl build/handoff/lanyard_ntb_FF.lib"
command = "MODEL_CORNER=FF sta -no_init -no_splash -exit scripts/check_model.tcl"
says = "FAIL model_hold"
needs = ["build/handoff/lanyard_ntb.v", "build/handoff/lanyard_ntb.spef", "build/handoff/lanyard_ntb_FF.lib"]

[[fault]]
name = "handoff_sdc_old_names"
build = "cp tests/cases/handoff_sdc_bad.sdc build/handoff/lanyard_ntb_func.sdc"
command = "SDC_MODE=func sta -no_init -no_splash -exit scripts/check_handoff_sdc.tcl"
says = "FAIL sdc_objects"
needs = ["build/handoff/lanyard_ntb.v", "build/handoff/lanyard_ntb.spef"]

[[fault]]
name = "pin_map_stale"
build = "sed -i 's/^Signal pins by side: west 584/Signal pins by side: west 583/' doc/pin_map.rst"
command = "make -o build/flow/final.odb -o build/handoff/pin_map.rst handoff-pin-map-check"
says = "FAIL pin_map"
needs = ["build/handoff/pin_map.rst"]

# POWER
# The chip grid feeds the block where its M8 straps cross the block's M7 straps. M8 straps of each
# rail are 40 um apart, VSS 20 um above VDD, as the integration notes state. The feed points are
# printed by scripts/power_sources.tcl from the final layout.
[power]
mode = "func"
# The grid is signed off at its busiest sustained activity: the workload's miss burst, in which
# every stall queue regfile writes and reads in about 96% of the cycles.
from_ns = "burst_start_ns"
to_ns = "burst_end_ns"
sources.VDD = [
    ["M7", 5.863, 20.0], ["M7", 5.863, 60.0], ["M7", 5.863, 100.0], ["M7", 5.863, 140.0], ["M7", 5.863, 180.0], ["M7", 5.863, 220.0],
    ["M7", 5.863, 260.0], ["M7", 5.863, 300.0], ["M7", 8.039, 20.0], ["M7", 8.039, 60.0], ["M7", 8.039, 100.0], ["M7", 8.039, 140.0],
    ["M7", 8.039, 180.0], ["M7", 8.039, 220.0], ["M7", 8.039, 260.0], ["M7", 8.039, 300.0], ["M7", 10.215, 20.0], ["M7", 10.215, 60.0],
    ["M7", 10.215, 100.0], ["M7", 10.215, 140.0], ["M7", 10.215, 180.0], ["M7", 10.215, 220.0], ["M7", 10.215, 260.0], ["M7", 10.215, 300.0],
    ["M7", 16.663, 20.0], ["M7", 16.663, 60.0], ["M7", 16.663, 100.0], ["M7", 16.663, 140.0], ["M7", 16.663, 180.0], ["M7", 16.663, 220.0],
    ["M7", 16.663, 260.0], ["M7", 16.663, 300.0], ["M7", 27.463, 20.0], ["M7", 27.463, 60.0], ["M7", 27.463, 100.0], ["M7", 27.463, 140.0],
    ["M7", 27.463, 180.0], ["M7", 27.463, 220.0], ["M7", 27.463, 260.0], ["M7", 27.463, 300.0], ["M7", 38.263, 20.0], ["M7", 38.263, 60.0],
    ["M7", 38.263, 100.0], ["M7", 38.263, 140.0], ["M7", 38.263, 180.0], ["M7", 38.263, 220.0], ["M7", 38.263, 260.0], ["M7", 38.263, 300.0],
    ["M7", 49.063, 20.0], ["M7", 49.063, 60.0], ["M7", 49.063, 100.0], ["M7", 49.063, 140.0], ["M7", 49.063, 180.0], ["M7", 49.063, 220.0],
    ["M7", 49.063, 260.0], ["M7", 49.063, 300.0], ["M7", 59.863, 20.0], ["M7", 59.863, 60.0], ["M7", 59.863, 100.0], ["M7", 59.863, 140.0],
    ["M7", 59.863, 180.0], ["M7", 59.863, 220.0], ["M7", 59.863, 260.0], ["M7", 59.863, 300.0], ["M7", 70.663, 20.0], ["M7", 70.663, 60.0],
    ["M7", 70.663, 100.0], ["M7", 70.663, 140.0], ["M7", 70.663, 180.0], ["M7", 70.663, 220.0], ["M7", 70.663, 260.0], ["M7", 70.663, 300.0],
    ["M7", 81.463, 20.0], ["M7", 81.463, 60.0], ["M7", 81.463, 100.0], ["M7", 81.463, 140.0], ["M7", 81.463, 180.0], ["M7", 81.463, 220.0],
    ["M7", 81.463, 260.0], ["M7", 81.463, 300.0], ["M7", 92.263, 20.0], ["M7", 92.263, 60.0], ["M7", 92.263, 100.0], ["M7", 92.263, 140.0],
    ["M7", 92.263, 180.0], ["M7", 92.263, 220.0], ["M7", 92.263, 260.0], ["M7", 92.263, 300.0], ["M7", 103.063, 20.0], ["M7", 103.063, 60.0],
    ["M7", 103.063, 100.0], ["M7", 103.063, 140.0], ["M7", 103.063, 180.0], ["M7", 103.063, 220.0], ["M7", 103.063, 260.0], ["M7", 103.063, 300.0],
    ["M7", 113.863, 20.0], ["M7", 113.863, 60.0], ["M7", 113.863, 100.0], ["M7", 113.863, 140.0], ["M7", 113.863, 180.0], ["M7", 113.863, 220.0],
    ["M7", 113.863, 260.0], ["M7", 113.863, 300.0], ["M7", 124.663, 20.0], ["M7", 124.663, 60.0], ["M7", 124.663, 100.0], ["M7", 124.663, 140.0],
    ["M7", 124.663, 180.0], ["M7", 124.663, 220.0], ["M7", 124.663, 260.0], ["M7", 124.663, 300.0], ["M7", 135.463, 20.0], ["M7", 135.463, 60.0],
    ["M7", 135.463, 100.0], ["M7", 135.463, 140.0], ["M7", 135.463, 180.0], ["M7", 135.463, 220.0], ["M7", 135.463, 260.0], ["M7", 135.463, 300.0],
    ["M7", 146.263, 20.0], ["M7", 146.263, 60.0], ["M7", 146.263, 100.0], ["M7", 146.263, 140.0], ["M7", 146.263, 180.0], ["M7", 146.263, 220.0],
    ["M7", 146.263, 260.0], ["M7", 146.263, 300.0], ["M7", 157.063, 20.0], ["M7", 157.063, 60.0], ["M7", 157.063, 100.0], ["M7", 157.063, 140.0],
    ["M7", 157.063, 180.0], ["M7", 157.063, 220.0], ["M7", 157.063, 260.0], ["M7", 157.063, 300.0], ["M7", 167.863, 20.0], ["M7", 167.863, 60.0],
    ["M7", 167.863, 100.0], ["M7", 167.863, 140.0], ["M7", 167.863, 180.0], ["M7", 167.863, 220.0], ["M7", 167.863, 260.0], ["M7", 167.863, 300.0],
    ["M7", 178.663, 20.0], ["M7", 178.663, 60.0], ["M7", 178.663, 100.0], ["M7", 178.663, 140.0], ["M7", 178.663, 180.0], ["M7", 178.663, 220.0],
    ["M7", 178.663, 260.0], ["M7", 178.663, 300.0], ["M7", 189.463, 20.0], ["M7", 189.463, 60.0], ["M7", 189.463, 100.0], ["M7", 189.463, 140.0],
    ["M7", 189.463, 180.0], ["M7", 189.463, 220.0], ["M7", 189.463, 260.0], ["M7", 189.463, 300.0], ["M7", 200.263, 20.0], ["M7", 200.263, 60.0],
    ["M7", 200.263, 100.0], ["M7", 200.263, 140.0], ["M7", 200.263, 180.0], ["M7", 200.263, 220.0], ["M7", 200.263, 260.0], ["M7", 200.263, 300.0],
    ["M7", 211.063, 20.0], ["M7", 211.063, 60.0], ["M7", 211.063, 100.0], ["M7", 211.063, 140.0], ["M7", 211.063, 180.0], ["M7", 211.063, 220.0],
    ["M7", 211.063, 260.0], ["M7", 211.063, 300.0], ["M7", 221.863, 20.0], ["M7", 221.863, 60.0], ["M7", 221.863, 100.0], ["M7", 221.863, 140.0],
    ["M7", 221.863, 180.0], ["M7", 221.863, 220.0], ["M7", 221.863, 260.0], ["M7", 221.863, 300.0], ["M7", 232.663, 20.0], ["M7", 232.663, 60.0],
    ["M7", 232.663, 100.0], ["M7", 232.663, 140.0], ["M7", 232.663, 180.0], ["M7", 232.663, 220.0], ["M7", 232.663, 260.0], ["M7", 232.663, 300.0],
    ["M7", 239.111, 20.0], ["M7", 239.111, 60.0], ["M7", 239.111, 100.0], ["M7", 239.111, 140.0], ["M7", 239.111, 180.0], ["M7", 239.111, 220.0],
    ["M7", 239.111, 260.0], ["M7", 239.111, 300.0], ["M7", 241.287, 20.0], ["M7", 241.287, 60.0], ["M7", 241.287, 100.0], ["M7", 241.287, 140.0],
    ["M7", 241.287, 180.0], ["M7", 241.287, 220.0], ["M7", 241.287, 260.0], ["M7", 241.287, 300.0], ["M7", 243.463, 20.0], ["M7", 243.463, 60.0],
    ["M7", 243.463, 100.0], ["M7", 243.463, 140.0], ["M7", 243.463, 180.0], ["M7", 243.463, 220.0], ["M7", 243.463, 260.0], ["M7", 243.463, 300.0],
]
sources.VSS = [
    ["M7", 4.775, 40.0], ["M7", 4.775, 80.0], ["M7", 4.775, 120.0], ["M7", 4.775, 160.0], ["M7", 4.775, 200.0], ["M7", 4.775, 240.0],
    ["M7", 4.775, 280.0], ["M7", 4.775, 320.0], ["M7", 6.951, 40.0], ["M7", 6.951, 80.0], ["M7", 6.951, 120.0], ["M7", 6.951, 160.0],
    ["M7", 6.951, 200.0], ["M7", 6.951, 240.0], ["M7", 6.951, 280.0], ["M7", 6.951, 320.0], ["M7", 9.127, 40.0], ["M7", 9.127, 80.0],
    ["M7", 9.127, 120.0], ["M7", 9.127, 160.0], ["M7", 9.127, 200.0], ["M7", 9.127, 240.0], ["M7", 9.127, 280.0], ["M7", 9.127, 320.0],
    ["M7", 15.575, 40.0], ["M7", 15.575, 80.0], ["M7", 15.575, 120.0], ["M7", 15.575, 160.0], ["M7", 15.575, 200.0], ["M7", 15.575, 240.0],
    ["M7", 15.575, 280.0], ["M7", 15.575, 320.0], ["M7", 26.375, 40.0], ["M7", 26.375, 80.0], ["M7", 26.375, 120.0], ["M7", 26.375, 160.0],
    ["M7", 26.375, 200.0], ["M7", 26.375, 240.0], ["M7", 26.375, 280.0], ["M7", 26.375, 320.0], ["M7", 37.175, 40.0], ["M7", 37.175, 80.0],
    ["M7", 37.175, 120.0], ["M7", 37.175, 160.0], ["M7", 37.175, 200.0], ["M7", 37.175, 240.0], ["M7", 37.175, 280.0], ["M7", 37.175, 320.0],
    ["M7", 47.975, 40.0], ["M7", 47.975, 80.0], ["M7", 47.975, 120.0], ["M7", 47.975, 160.0], ["M7", 47.975, 200.0], ["M7", 47.975, 240.0],
    ["M7", 47.975, 280.0], ["M7", 47.975, 320.0], ["M7", 58.775, 40.0], ["M7", 58.775, 80.0], ["M7", 58.775, 120.0], ["M7", 58.775, 160.0],
    ["M7", 58.775, 200.0], ["M7", 58.775, 240.0], ["M7", 58.775, 280.0], ["M7", 58.775, 320.0], ["M7", 69.575, 40.0], ["M7", 69.575, 80.0],
    ["M7", 69.575, 120.0], ["M7", 69.575, 160.0], ["M7", 69.575, 200.0], ["M7", 69.575, 240.0], ["M7", 69.575, 280.0], ["M7", 69.575, 320.0],
    ["M7", 80.375, 40.0], ["M7", 80.375, 80.0], ["M7", 80.375, 120.0], ["M7", 80.375, 160.0], ["M7", 80.375, 200.0], ["M7", 80.375, 240.0],
    ["M7", 80.375, 280.0], ["M7", 80.375, 320.0], ["M7", 91.175, 40.0], ["M7", 91.175, 80.0], ["M7", 91.175, 120.0], ["M7", 91.175, 160.0],
    ["M7", 91.175, 200.0], ["M7", 91.175, 240.0], ["M7", 91.175, 280.0], ["M7", 91.175, 320.0], ["M7", 101.975, 40.0], ["M7", 101.975, 80.0],
    ["M7", 101.975, 120.0], ["M7", 101.975, 160.0], ["M7", 101.975, 200.0], ["M7", 101.975, 240.0], ["M7", 101.975, 280.0], ["M7", 101.975, 320.0],
    ["M7", 112.775, 40.0], ["M7", 112.775, 80.0], ["M7", 112.775, 120.0], ["M7", 112.775, 160.0], ["M7", 112.775, 200.0], ["M7", 112.775, 240.0],
    ["M7", 112.775, 280.0], ["M7", 112.775, 320.0], ["M7", 123.575, 40.0], ["M7", 123.575, 80.0], ["M7", 123.575, 120.0], ["M7", 123.575, 160.0],
    ["M7", 123.575, 200.0], ["M7", 123.575, 240.0], ["M7", 123.575, 280.0], ["M7", 123.575, 320.0], ["M7", 134.375, 40.0], ["M7", 134.375, 80.0],
    ["M7", 134.375, 120.0], ["M7", 134.375, 160.0], ["M7", 134.375, 200.0], ["M7", 134.375, 240.0], ["M7", 134.375, 280.0], ["M7", 134.375, 320.0],
    ["M7", 145.175, 40.0], ["M7", 145.175, 80.0], ["M7", 145.175, 120.0], ["M7", 145.175, 160.0], ["M7", 145.175, 200.0], ["M7", 145.175, 240.0],
    ["M7", 145.175, 280.0], ["M7", 145.175, 320.0], ["M7", 155.975, 40.0], ["M7", 155.975, 80.0], ["M7", 155.975, 120.0], ["M7", 155.975, 160.0],
    ["M7", 155.975, 200.0], ["M7", 155.975, 240.0], ["M7", 155.975, 280.0], ["M7", 155.975, 320.0], ["M7", 166.775, 40.0], ["M7", 166.775, 80.0],
    ["M7", 166.775, 120.0], ["M7", 166.775, 160.0], ["M7", 166.775, 200.0], ["M7", 166.775, 240.0], ["M7", 166.775, 280.0], ["M7", 166.775, 320.0],
    ["M7", 177.575, 40.0], ["M7", 177.575, 80.0], ["M7", 177.575, 120.0], ["M7", 177.575, 160.0], ["M7", 177.575, 200.0], ["M7", 177.575, 240.0],
    ["M7", 177.575, 280.0], ["M7", 177.575, 320.0], ["M7", 188.375, 40.0], ["M7", 188.375, 80.0], ["M7", 188.375, 120.0], ["M7", 188.375, 160.0],
    ["M7", 188.375, 200.0], ["M7", 188.375, 240.0], ["M7", 188.375, 280.0], ["M7", 188.375, 320.0], ["M7", 199.175, 40.0], ["M7", 199.175, 80.0],
    ["M7", 199.175, 120.0], ["M7", 199.175, 160.0], ["M7", 199.175, 200.0], ["M7", 199.175, 240.0], ["M7", 199.175, 280.0], ["M7", 199.175, 320.0],
    ["M7", 209.975, 40.0], ["M7", 209.975, 80.0], ["M7", 209.975, 120.0], ["M7", 209.975, 160.0], ["M7", 209.975, 200.0], ["M7", 209.975, 240.0],
    ["M7", 209.975, 280.0], ["M7", 209.975, 320.0], ["M7", 220.775, 40.0], ["M7", 220.775, 80.0], ["M7", 220.775, 120.0], ["M7", 220.775, 160.0],
    ["M7", 220.775, 200.0], ["M7", 220.775, 240.0], ["M7", 220.775, 280.0], ["M7", 220.775, 320.0], ["M7", 231.575, 40.0], ["M7", 231.575, 80.0],
    ["M7", 231.575, 120.0], ["M7", 231.575, 160.0], ["M7", 231.575, 200.0], ["M7", 231.575, 240.0], ["M7", 231.575, 280.0], ["M7", 231.575, 320.0],
    ["M7", 238.023, 40.0], ["M7", 238.023, 80.0], ["M7", 238.023, 120.0], ["M7", 238.023, 160.0], ["M7", 238.023, 200.0], ["M7", 238.023, 240.0],
    ["M7", 238.023, 280.0], ["M7", 238.023, 320.0], ["M7", 240.199, 40.0], ["M7", 240.199, 80.0], ["M7", 240.199, 120.0], ["M7", 240.199, 160.0],
    ["M7", 240.199, 200.0], ["M7", 240.199, 240.0], ["M7", 240.199, 280.0], ["M7", 240.199, 320.0], ["M7", 242.375, 40.0], ["M7", 242.375, 80.0],
    ["M7", 242.375, 120.0], ["M7", 242.375, 160.0], ["M7", 242.375, 200.0], ["M7", 242.375, 240.0], ["M7", 242.375, 280.0], ["M7", 242.375, 320.0],
]

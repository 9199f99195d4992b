# The outline part holds what follows the outline: the chip grid's feed points and any goal of its
# own. The release part names the design description and the built files of the release.
include = ["signoff/lanyard_ntb.limits.toml", "signoff/outline_$outline.toml", "signoff/release_$release.toml", "signoff/power_window_$power_window.toml"]

# The outline and the release name their parts (make passes OUTLINE and RELEASE on). The macros'
# Liberty views are the kit's. make spec-reading points macro_views at copies without their power,
# for the specification-only reading of macro power in a power and drop run of its own.
[vars]
outline = "1.1"
release = "1.5"
power_window = "burst"
macro_views = "$FLOW_HOME/platforms/asap7/lib/NLDM"

# AREA
# Release 1.1 recovers area on the frozen design for die cost, 10% below release 1.0's die.
[[goal]]
figure = "die_area_um2"
max = 72000

# POWER
# Release 1.2 recovers power on release 1.1's outline: the cache and window memories are clocked
# only in the cycles that access them. The burst's power was 359.4 mW in release 1.1.
[[goal]]
figure = "power_mw"
max = 335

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
reason = "test straps that change only while rst_n is low, and scan_mode, which also clocks the register port, only while reg_rst_n is low as well, so every register that they select or clock is held in reset"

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
# Each of the project's own checks must catch its bad input from tests/cases. The faults read the
# release's layout in build/flow.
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
needs = ["build/synth/lanyard_ntb.v"]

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
name = "handoff_sdc_open_clock"
build = "sed -i -f tests/cases/handoff_sdc_open_clock.sed build/handoff/lanyard_ntb.v"
command = "SDC_MODE=func sta -no_init -no_splash -exit scripts/check_handoff_sdc.tcl"
says = "FAIL sdc_setup"
needs = ["build/handoff/lanyard_ntb.v", "build/handoff/lanyard_ntb.spef", "build/handoff/lanyard_ntb_func.sdc"]

[[fault]]
name = "pin_map_stale"
build = "sed -i 's/^Signal pins by side: west 584/Signal pins by side: west 583/' doc/pin_map.rst"
command = "make -o build/flow/final.odb -o build/handoff/pin_map.rst handoff-pin-map-check"
says = "FAIL pin_map"
needs = ["build/handoff/pin_map.rst"]

# POWER
# The chip grid feeds the block where its M8 straps cross the block's M7 straps, at the pitch and
# offsets that the integration notes state for each outline. The feed points are printed from the
# final layout into the release part (make feed-points).
[power]
mode = "func"
# The window comes from signoff/power_window_$power_window.toml.

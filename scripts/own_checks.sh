#!/bin/bash
set -u
cd "$(dirname "$0")/.."
source scripts/steps.sh

# The bench runs here too, since its white-box checks (the stall queue's capture) stay out of the
# sign-off command's bench. The floorplan is judged on the placed layout, the scan chains, the
# macro slack, the shift hold and the hold margin on the routed one, with its tree and parasitics.
# The checks start after the steps named by $1 (placed layout), $2 (routed layout) and $3 (the
# release's patched sources), where CI builds them. RELEASE=1.3 runs the bench and the reset check
# on rtl/ and tb/ as they stand, release 1.5 on the patched copies. make passes RELEASE on.
own_checks() {
    local placed=${1:+needs $1}
    local routed=${2:+needs $2}
    local sources=${3:+needs $3}
    local bench=bench
    local placed_def=build/flow/5_place.def
    local final_def=build/flow/final.def
    local final_spef=build/flow/6_eco.spef
    local final_netlist=build/flow/final.v
    case ${RELEASE:-1.5} in
        1.3)
            ;;
        1.5)
            bench=release-bench
            ;;
        *)
            start_step release 1 -- sh -c "echo 'RELEASE is 1.3 or 1.5, not $RELEASE'; exit 1"
            return
            ;;
    esac

    # The bench's model is compiled at -O0 and Verilator's runtime at -O1; make hands these
    # settings down to Verilator's makefile. Release 1.5's bench puts its tests in one coroutine of
    # about 137,000 lines, which took the C++ compiler 24 minutes at -O1 and stopped CI at this
    # step's limit; at -O0 the build and its twelve runs took 5.2 minutes on 4 cores.
    start_step bench 20 $sources -- make $bench BENCH_JOBS=4 OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O1

    start_step xcheck 10 $sources -- make xcheck

    start_step scanshift 15 $routed -- make scanshift

    start_step floorplan 10 check $placed -- env FLOORPLAN_DEF=$placed_def FLOW_SETTINGS=flow/settings.tcl \
        openroad -exit -no_init -no_splash scripts/check_floorplan.tcl

    start_step scan 10 check $routed -- env LAYOUT_DEF=$final_def \
        openroad -exit -no_init -no_splash scripts/check_scan.tcl

    start_step macro_slack 10 check $routed -- env LAYOUT_DEF=$final_def LAYOUT_SPEF=$final_spef \
        openroad -exit -no_init -no_splash scripts/check_macro_slack.tcl

    start_step shift_si 10 check $routed -- env LAYOUT_DEF=$final_def LAYOUT_SPEF=$final_spef \
        openroad -exit -no_init -no_splash scripts/check_shift_si.tcl

    for mode in func bist shift; do
        start_step hold_$mode 15 check $routed -- env LAYOUT_DEF=$final_def LAYOUT_SPEF=$final_spef HOLD_MODE=$mode \
            openroad -exit -no_init -no_splash scripts/check_hold_margin.tcl
    done

    start_step slvt 10 check $routed -- tclsh scripts/check_slvt.tcl $final_netlist
}

if [ "${BASH_SOURCE[0]}" = "$0" ]; then
    log_dir=build/own
    mkdir -p $log_dir
    rm -rf $log_dir/*
    own_checks
    finish_steps
    echo "$passed passed, $failed failed"
    [ "$failed" -eq 0 ]
fi

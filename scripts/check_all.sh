#!/bin/bash
set -u
cd "$(dirname "$0")/.."
source scripts/steps.sh
source scripts/own_checks.sh

if [ ! -e build ]; then
    mkdir build
fi
log_dir=build/ci
mkdir -p $log_dir
rm -rf $log_dir/*
config=signoff/lanyard_ntb.toml

# Release 1.4 is the default: a metal-only change on release 1.3's final layout, whose RTL and
# bench are patched copies of rtl/ and tb/. CI runs release 1.3's flow, which is the change's base,
# and the change on it, and judges both releases' functions.
export RELEASE=1.4

# LAYOUT
# The early check needs only the placed layout, so it runs beside the rest of the flow. Its
# audit of the shift mode takes one core for about ten minutes and is the longest step of CI. The
# equivalence check proves the flow's netlist against rtl/; the sign-off command proves release
# 1.4's changed netlist in make signoff.
start_step place 20 -- make place

start_step flow 60 needs place -- make flow

start_step eco 15 needs flow -- make eco-finish

start_step early 25 needs place -- signoff run $config -D release=1.3 -j 9 --early build/flow/5_place.def --out build/ci/early

start_step equiv 30 needs flow -- make RELEASE=1.3 equiv

# FUNCTION
# Each run needs only the sources. Release 1.3's bench is the locked tb/ on rtl/, release 1.4's
# the patched copies, which make writes first. The mutants start when the function runs end, and
# release 1.4's runs when release 1.3's end, so the four take 8 cores between them.
start_step function 30 -- signoff run $config -D release=1.3 -j 4 --only lock,design,bench,coverage --out build/ci/function

start_step mutants 60 after function -- signoff run $config -D release=1.3 -j 4 --only lock,mutants --out build/ci/mutants

start_step eco_sources 5 -- make eco-sources

start_step function_1.4 30 needs eco_sources after function -- signoff run $config -D release=1.4 -j 4 --only lock,design,bench,coverage --out build/ci/function_1.4

start_step mutants_1.4 60 needs eco_sources after mutants -- signoff run $config -D release=1.4 -j 4 --only lock,mutants --out build/ci/mutants_1.4

# OWN CHECKS
# Release 1.4's, on its patched sources and its changed layout.
own_checks place eco eco_sources

finish_steps
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]

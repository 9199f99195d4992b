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

# Release 1.5 is the default: a layout of its own from patched copies of rtl/ and tb/. CI builds
# those copies, runs the flow on them, and judges release 1.5's function and release 1.3's, whose
# bench is the locked tb/ on rtl/.
export RELEASE=1.5

start_step sources 5 -- make release-sources

# LAYOUT
# The early check needs only the placed layout, so it runs beside the rest of the flow. Its
# audit of the shift mode takes one core for about ten minutes and is the longest step of CI. The
# equivalence check proves the flow's netlist against the release's RTL.
start_step place 20 needs sources -- make place

start_step flow 60 needs place -- make flow

start_step early 25 needs place -- signoff run $config -j 9 --early build/flow/5_place.def --out build/ci/early

start_step equiv 30 needs flow -- make equiv

# FUNCTION
# Each run needs only the sources. The mutants start when the function runs end, and release
# 1.5's runs when release 1.3's end, so the four take 8 cores between them.
start_step function 30 -- signoff run $config -D release=1.3 -j 4 --only lock,design,bench,coverage --out build/ci/function

start_step mutants 60 after function -- signoff run $config -D release=1.3 -j 4 --only lock,mutants --out build/ci/mutants

start_step function_1.5 30 needs sources after function -- signoff run $config -D release=1.5 -j 4 --only lock,design,bench,coverage --out build/ci/function_1.5

start_step mutants_1.5 60 needs sources after mutants -- signoff run $config -D release=1.5 -j 4 --only lock,mutants --out build/ci/mutants_1.5

# OWN CHECKS
# Release 1.5's, on its patched sources and its layout.
own_checks place flow sources

finish_steps
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]

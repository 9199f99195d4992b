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

# LAYOUT
# The early check needs only the placed layout, so it runs beside the rest of the flow. Its
# audit of the shift mode takes one core for about ten minutes and is the longest step of CI.
start_step place 20 -- make place

start_step flow 60 needs place -- make flow

start_step early 25 needs place -- signoff run $config -j 9 --early build/flow/5_place.def --out build/ci/early

start_step equiv 30 needs flow -- make equiv

# FUNCTION
# Both runs need only the sources. The mutants start when the function run ends, so the two
# take 4 cores between them.
start_step function 30 -- signoff run $config -j 4 --only lock,design,bench,coverage --out build/ci/function

start_step mutants 60 after function -- signoff run $config -j 4 --only lock,mutants --out build/ci/mutants

# OWN CHECKS
own_checks place flow

finish_steps
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]

# Each step runs in the background once the steps that it needs have passed, with its log in
# $log_dir. Its verdict goes to NAME.result: pass, open or fail, its start and run time in seconds
# and a reason. A step that fails, times out or can't start because a needed step failed is failed.
passed=0
failed=0
step_names=()
own_check_names=""
steps_start=$(date +%s)

# Waits for the verdict of step $1; true when it passed or is open.
step_passed() {
    local result=$log_dir/$1.result
    until [ -e "$result" ]; do
        sleep 2
    done
    [ "$(cut -d' ' -f1 "$result")" != fail ]
}

# Writes verdict $2 of step $1, which started at $3, with reason $4.
record_step() {
    local now
    now=$(date +%s)
    echo "$2 $(($3 - steps_start)) $((now - $3)) ${4:-}" > "$log_dir/$1.result.new"
    mv "$log_dir/$1.result.new" "$log_dir/$1.result"
    echo "--- $1 $2 at $((now - steps_start)) s, after $((now - $3)) s"
}

# An own check whose every failed rule has its row in signoff/pending is open, not failed.
judge_own_check() {
    local log=$1
    local rules
    rules=$(sed -n 's/^FAIL \([a-z_A-Z]*\):.*/\1/p' "$log")
    if [ -z "$rules" ]; then
        return 1
    fi
    local rule
    for rule in $rules; do
        if ! grep -qE "^$rule[[:space:]]" signoff/pending 2>/dev/null; then
            return 1
        fi
    done
}

# Runs step NAME with a limit in minutes and the options that start_step takes.
run_step() {
    local name=$1 minutes=$2
    shift 2
    local kind=step needs="" after=""
    while [ $# -gt 0 ] && [ "$1" != -- ]; do
        case $1 in
            check) kind=check; shift ;;
            needs) needs="$needs $2"; shift 2 ;;
            after) after="$after $2"; shift 2 ;;
            *) echo "run_step $name: unknown option $1"; record_step "$name" fail "$(date +%s)" "unknown option $1"; return ;;
        esac
    done
    shift

    local log=$log_dir/$name.log
    local step
    for step in $after; do
        step_passed "$step" || true
    done
    for step in $needs; do
        if ! step_passed "$step"; then
            echo "not run, since $step failed" > "$log"
            record_step "$name" fail "$(date +%s)" "not run, since $step failed"
            return
        fi
    done

    local start
    start=$(date +%s)
    echo "=== $name started at $((start - steps_start)) s"
    timeout --kill-after=60 "${minutes}m" "$@" > "$log" 2>&1
    local status=$?
    if [ $status -eq 0 ]; then
        record_step "$name" pass "$start"
    elif [ $status -eq 124 ] || [ $status -eq 137 ]; then
        record_step "$name" fail "$start" "timed out after $minutes min"
    elif [ "$kind" = check ] && judge_own_check "$log"; then
        record_step "$name" open "$start" "every failed rule is listed in signoff/pending"
    else
        record_step "$name" fail "$start" "exit code $status"
    fi
}

# Starts step NAME in the background with a limit in minutes, then options and, after --, the
# command. Options: needs STEP (which must pass first), after STEP (which must end first, with
# any verdict), check (an own check, which may be open).
start_step() {
    step_names+=("$1")
    local word
    for word in "$@"; do
        if [ "$word" = -- ]; then
            break
        elif [ "$word" = check ]; then
            own_check_names+=" $1 "
        fi
    done
    rm -f "$log_dir/$1.result"
    run_step "$@" &
}

# WAIT AND REPORT
# Steps are reported in the order in which they were started, whatever order they ended in.
finish_steps() {
    wait
    local name verdict start seconds reason log
    for name in "${step_names[@]}"; do
        log=$log_dir/$name.log
        if [ -e "$log_dir/$name.result" ]; then
            read -r verdict start seconds reason < "$log_dir/$name.result"
        else
            verdict=fail start=- seconds=- reason="no verdict recorded"
        fi
        echo
        echo "=== $name: $verdict, started at $start s, ran $seconds s${reason:+, $reason}"
        if [ "$verdict" = fail ]; then
            failed=$((failed + 1))
            tail -n 40 "$log" 2>/dev/null
        else
            passed=$((passed + 1))
            if [[ $own_check_names == *" $name "* ]]; then
                grep -E '^(PASS|FAIL) ' "$log"
            else
                tail -n 3 "$log"
            fi
        fi
    done

    echo
    echo "=== step times"
    for name in "${step_names[@]}"; do
        if [ -e "$log_dir/$name.result" ]; then
            read -r verdict start seconds reason < "$log_dir/$name.result"
            printf '%-12s %-5s start %5s s  ran %5s s\n' "$name" "$verdict" "$start" "$seconds"
        fi
    done
    echo "total $(($(date +%s) - steps_start)) s"
}

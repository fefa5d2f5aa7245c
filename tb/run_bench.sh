#!/usr/bin/env bash
# Top-level testbench runner
set -uo pipefail

cd "$(dirname "$0")/.."

revision=base
extra=()
build=1
jobs=4
out=build/tb
selected=()

# Take --final, --checked, --lowpower, --no-build, --jobs N, --out DIR and the names of the runs to do (all when none is named)
while [ $# -gt 0 ]; do
    case "$1" in
        --final) revision=final; extra+=("+rev=final"); shift ;;
        --checked) revision=checked; extra+=("+rev=checked"); shift ;;
        --lowpower) revision=lowpower; extra+=("+rev=checked"); shift ;;
        --no-build) build=0; shift ;;
        --jobs) jobs=$2; shift 2 ;;
        --out) out=$2; shift 2 ;;
        *) selected+=("$1"); shift ;;
    esac
done
build_dir=$out/obj-$revision
log_dir=$out/logs-$revision
mkdir -p "$build_dir" "$log_dir"

# Take the runs from the revision's design description, one plusargs entry each
runs_from=designs/dar_top.json
if [ "$revision" = final ]; then
    runs_from=designs/dar_lane_final.json
elif [ "$revision" = checked ]; then
    runs_from=designs/dar_top_checked.json
elif [ "$revision" = lowpower ]; then
    runs_from=designs/dar_top_lowpower.json
fi
mapfile -t runs < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' "$runs_from")

# Take the RTL files in the order of the design description
rtl_dir=rtl
if [ "$revision" != base ] && [ "$build" = 1 ]; then
    # Apply the final lane drop, for the checked state the descriptor check, and for the lowpower state both and
    # the lowpower patch, to a copy of the RTL, as make does
    rtl_dir=$out/rtl-$revision
    rm -rf "$rtl_dir"
    cp -r rtl "$rtl_dir"
    patches=(eco/dar_lane_wrap.patch)
    if [ "$revision" = checked ] || [ "$revision" = lowpower ]; then
        patches+=(eco/dar_top_check.patch)
    fi
    if [ "$revision" = lowpower ]; then
        patches+=(eco/dar_lowpower.patch)
    fi
    for patch_file in "${patches[@]}"; do
        if ! patch -s -d "$rtl_dir" -p2 < "$patch_file"; then
            echo "bench: $patch_file does not apply"
            exit 1
        fi
    done
fi
rtl=$(python3 - "$rtl_dir" <<'PY'
import json, os, sys
folder = sys.argv[1]
files = [f.replace("rtl/", folder + "/", 1) for f in json.load(open("designs/dar_top.json"))["files"]]
files += sorted(os.path.join(folder, f) for f in os.listdir(folder)
                if f.endswith(".sv") and os.path.join(folder, f) not in files)
print(" ".join(files))
PY
)
bench="tb/macros/fakeram7_64x21.sv tb/macros/fakeram7_64x256.sv tb/macros/fakeram_256x128.sv
       tb/cells/ICGx1_ASAP7_75t_L.sv tb/dar_tb_axi.sv tb/dar_tb_apb.sv tb/dar_tb_lane.sv tb/dar_tb.sv"

# Build once
if [ "$build" = 1 ]; then
    echo "bench: building with Verilator"
    start=$(date +%s)
    # shellcheck disable=SC2086
    if ! verilator --binary --timing -j "$jobs" --top-module dar_tb --timescale 1ns/1ps \
            -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-TIMESCALEMOD \
            --Mdir "$build_dir" -o Vdar_tb $rtl $bench > "$log_dir/build.log" 2>&1; then
        grep -m 20 '%Error' "$log_dir/build.log"
        echo "bench: build failed, see $log_dir/build.log"
        exit 1
    fi
    echo "bench: built in $(( $(date +%s) - start )) s"
fi

# Run each entry from the repository root, with the clock period last
failures=0
done_runs=0
total_start=$(date +%s.%N)
printf '%-30s %-6s %8s  %s\n' "run" "result" "seconds" "figures"
for entry in "${runs[@]}"; do
    test=${entry#+test=}
    test=${test%% *}
    if [ ${#selected[@]} -gt 0 ] && [[ ! " ${selected[*]} " =~ " ${test} " ]]; then
        continue
    fi
    name=$(echo "$entry" | tr -d '+' | tr ' ' ',')
    done_runs=$((done_runs + 1))
    log="$log_dir/$name.log"
    start=$(date +%s.%N)
    # shellcheck disable=SC2086
    timeout 300 "$build_dir/Vdar_tb" $entry "${extra[@]}" +period_ns=0.937 > "$log" 2>&1
    status=$?
    seconds=$(echo "$(date +%s.%N) - $start" | bc)
    last=$(grep -v '^- ' "$log" | grep -v '^\s*$' | tail -n 1)
    if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] \
            && ! grep -q -E 'BENCH FAIL|%Error|Assertion failed' "$log"; then
        result=pass
    else
        result=FAIL
        failures=$((failures + 1))
    fi
    figures=$(grep '^FIGURE ' "$log" | sed 's/^FIGURE //' | tr '\n' ' ')
    printf '%-30s %-6s %8.2f  %s\n' "$name" "$result" "$seconds" "$figures"
    if [ "$result" = FAIL ]; then
        grep -m 5 -E 'BENCH ERROR|%Error|Assertion' "$log" | sed 's/^/    /'
    fi
done
total=$(echo "$(date +%s.%N) - $total_start" | bc)
printf 'bench: %d of %d runs failed, %.1f s in all runs, logs in %s\n' "$failures" "$done_runs" "$total" "$log_dir"
[ "$done_runs" -gt 0 ] && [ "$failures" -eq 0 ]

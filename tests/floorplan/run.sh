#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run.sh : floorplan check on databases with one fault each
# ----------------------------------------------------------------------------
set -uo pipefail
cd "$(dirname "$0")/../.."

placed=${1:-build/cmu/5_dpl.odb}
work=${2:-build/floorplan_faults}
pyroad="openroad -no_init -threads 1 -python"

# Fault and the check item that must fail on it
faults=(
    "sram_names      sram names"
    "sram_order      sram order"
    "sram_flush      sram flush north"
    "sram_fixed      sram fixed"
    "sram_grid       sram grid"
    "sram_inside     sram inside core"
    "channels        channels"
    "keep_out        macro keep-out"
    "placed          placed"
    "pin_layers      pin layers"
    "routing_layers  routing layers"
    "taps_end        taps"
    "taps_gap        taps"
    "outline         outline"
    "utilization     utilization"
    "slvt            slvt share"
    "scan_enable     scan flops"
)

mkdir -p "$work"
misses=0
printf '%-15s %-17s %-6s %s\n' fault item result "other items failed" | tee "$work/summary.txt"
for entry in "${faults[@]}"; do
    fault=${entry%% *}
    item=$(echo "${entry#* }" | sed 's/^ *//')
    dir=$work/$fault
    rm -rf "$dir"
    mkdir -p "$dir"
    script=flow/scripts/check_floorplan.py

    # The routing layer item reads the settings alone, so its fault is a
    # copy of config.mk with M8 as the top layer, beside a copy of the check.
    if [ "$fault" = routing_layers ]; then
        mkdir -p "$dir/flow/scripts"
        cp flow/scripts/check_floorplan.py "$dir/flow/scripts/"
        sed 's/^\(export MAX_ROUTING_LAYER *= *\)M7/\1M8/' flow/config.mk > "$dir/flow/config.mk"
        if grep -q '^export MAX_ROUTING_LAYER *= *M8' "$dir/flow/config.mk"; then
            echo "$fault: MAX_ROUTING_LAYER set to M8 in a copy of flow/config.mk" > "$dir/break.log"
        else
            echo "$fault: MAX_ROUTING_LAYER = M7 not found in flow/config.mk" > "$dir/break.log"
        fi
        ln -s "$(realpath "$placed")" "$dir/$(basename "$placed")"
        ln -s "$(realpath "$(dirname "$placed")")/2_floorplan.odb" "$dir/2_floorplan.odb"
        script=$dir/flow/scripts/check_floorplan.py
    else
        $pyroad tests/floorplan/floorplan_break.py "$placed" "$dir" "$fault" > "$dir/break.log" 2>&1
    fi

    if [ -e "$dir/$(basename "$placed")" ]; then
        $pyroad "$script" "$dir/$(basename "$placed")" > "$dir/check.log" 2>&1
        status=$?
    else
        echo "no database written, see $dir/break.log" > "$dir/check.log"
        status=0
    fi
    line=$(grep -E "^FAIL  $item +" "$dir/check.log" | head -n 1)
    others=$(grep -E '^FAIL  ' "$dir/check.log" | grep -v -E "^FAIL  $item +" \
             | cut -c7-26 | sed 's/ *$//' | paste -sd, -)
    if [ -n "$line" ] && [ $status -ne 0 ]; then
        result=failed
    else
        result=MISSED
        misses=$((misses + 1))
    fi
    printf '%-15s %-17s %-6s %s\n' "$fault" "$item" "$result" "${others:-none}" | tee -a "$work/summary.txt"
    grep -E "^$fault: " "$dir/break.log" | sed 's/^/    /' | tee -a "$work/summary.txt"
    echo "    ${line:-no FAIL line for $item, check exited $status}" | tee -a "$work/summary.txt"
done

echo "$misses of ${#faults[@]} faults missed by their item" | tee -a "$work/summary.txt"
[ $misses -eq 0 ]

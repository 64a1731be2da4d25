#!/bin/sh
set -u
if [ $# -ne 3 ]; then
    echo "usage: run.sh runs|mutants LIST OUTDIR" >&2
    exit 2
fi
mode=$1
list=$2
out=$3
limit=300

# TOOLS
for tool in rumur gcc timeout; do
    if ! command -v $tool >/dev/null 2>&1; then
        echo "model: $tool not found (rumur comes from the Debian package rumur)" >&2
        exit 2
    fi
done
mkdir -p "$out" || exit 2
summary="$out/$mode.txt"
: > "$summary" || exit 2

field() {
    printf '%s\n' "$1" | awk -F'|' -v n="$2" '{ gsub(/^[ \t]+|[ \t]+$/, "", $n); print $n }'
}

# GENERATE, BUILD AND RUN ONE MODEL
# check NAME MODEL SETTINGS DROP THREADS SEDSCRIPT; leaves $result and $detail
check() {
    name=$1; src=$2; settings=$3; drop=$4; threads=$5; edit=$6
    m="$out/$name.m"
    log="$out/$name.log"
    result=fail
    detail=""
    states=-
    seconds=-

    if [ ! -f "$src" ]; then detail="model $src missing"; return; fi
    cp "$src" "$m" || { detail="cannot copy $src"; return; }

    for kv in $settings; do
        key=${kv%%=*}
        value=${kv#*=}
        hits=$(grep -c -E "^  $key +: [^;]+;" "$m")
        if [ "$hits" != 1 ]; then detail="setting $key matches $hits lines"; return; fi
        sed -i -E "s/^(  $key +: )[^;]+;/\1$value;/" "$m"
    done

    old_ifs=$IFS
    IFS=';'
    for cover in $drop; do
        IFS=$old_ifs
        hits=$(grep -c -F "cover \"$cover\"" "$m")
        if [ "$hits" != 1 ]; then detail="cover \"$cover\" matches $hits lines"; return; fi
        awk -v c="cover \"$cover\"" '
            index($0, c) == 1 { skip = 1 }
            !skip { print }
            skip && /;[ \t]*$/ { skip = 0 }' "$m" > "$m.tmp" && mv "$m.tmp" "$m"
        IFS=';'
    done
    IFS=$old_ifs

    if [ -n "$edit" ]; then
        cp "$m" "$m.orig"
        sed -i -E "$edit" "$m" || { detail="sed script fails"; return; }
        if cmp -s "$m" "$m.orig"; then detail="sed script changes nothing"; return; fi
        rm -f "$m.orig"
    fi

    if ! rumur --threads "$threads" --deadlock-detection stuttering \
            --output "$out/$name.c" "$m" < /dev/null > "$out/$name.rumur.log" 2>&1; then
        detail="rumur rejects the model, see $out/$name.rumur.log"; return
    fi
    if ! gcc -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread < /dev/null > "$out/$name.gcc.log" 2>&1; then
        detail="gcc fails, see $out/$name.gcc.log"; return
    fi

    start=$(date +%s)
    timeout $limit "$out/$name" < /dev/null > "$log" 2>&1
    rc=$?
    seconds=$(( $(date +%s) - start ))
    states=$(sed -n -E 's/^[ \t]*([0-9]+) states, [0-9]+ rules fired.*/\1/p' "$log" | tail -1)
    [ -n "$states" ] || states=-

    if [ $rc = 124 ]; then detail="time-out after $limit s"; return; fi
    if [ $rc = 0 ] && grep -q "No error found" "$log"; then
        result=pass
        return
    fi
    detail=$(awk '
        trace == 1 && NF { sub(/^[ \t]+/, ""); first = $0; trace = 2 }
        /error trace for the error/ && !trace { trace = 1 }
        /liveness property .* violated/ && !live { sub(/^[ \t]+/, ""); live = $0 }
        /cover .* not hit/ && !cover { sub(/^[ \t]+/, ""); cover = $0 }
        END { if (first) print first; else if (live) print live; else if (cover) print cover }' "$log")
    [ -n "$detail" ] || detail="verifier exit $rc without a reason in $log"
}

# MAIN
bad=0
while IFS= read -r line; do
    case "$line" in ''|'#'*) continue ;; esac
    name=$(field "$line" 1)
    src=$(field "$line" 2)
    settings=$(field "$line" 3)
    if [ "$mode" = runs ]; then
        drop=$(field "$line" 4)
        threads=$(field "$line" 5)
        check "$name" "$src" "$settings" "$drop" "$threads" ""
        if [ $result = pass ]; then
            verdict=pass
        else
            verdict=FAIL
            bad=1
        fi
    else
        expect=$(field "$line" 4)
        threads=$(field "$line" 5)
        edit=$(printf '%s\n' "$line" | cut -d'|' -f6- | sed -E 's/^[ \t]+//')
        check "$name" "$src" "$settings" "" "$threads" "$edit"
        if [ $result = fail ] && printf '%s' "$detail" | grep -q -F "$expect"; then
            verdict=caught
        else
            verdict=SURVIVED
            bad=1
        fi
    fi
    printf '%-28s %-9s %10s states %5s s  %s\n' "$name" "$verdict" "$states" "$seconds" "$detail" | tee -a "$summary"
done < "$list"

exit $bad

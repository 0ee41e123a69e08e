#!/usr/bin/env bash
# Induction proof that a text mutation of one module changes none of its outputs
# usage: prove_equivalent.sh FILE MODULE ORIGINAL MUTATED OUT
set -euo pipefail
file=$1
module=$2
original=$3
mutated=$4
out=$5

mkdir -p "$out"
count=$(grep -cF -- "$original" "$file" || true)
if [ "$count" -ne 1 ]; then
    echo "FAIL '$original' occurs $count times in $file"
    exit 1
fi
python3 - "$file" "$module" "$original" "$mutated" "$out/mutated.sv" <<'PY'
import sys
path, module, original, mutated, target = sys.argv[1:]
text = open(path).read().replace(original, mutated)
text = text.replace(f"module {module} ", f"module {module}_mutated ", 1)
open(target, "w").write(text)
PY
grep -q "module ${module}_mutated" "$out/mutated.sv" || { echo "FAIL module $module not found in $file"; exit 1; }

cat > "$out/prove.ys" <<YS
read_slang $file $out/mutated.sv --top $module --top ${module}_mutated
proc
memory
async2sync
miter -equiv -flatten -make_outputs $module ${module}_mutated miter
hierarchy -top miter
sat -verify -tempinduct -prove trigger 0 -set-init-zero -seq 1 -maxsteps 40 miter
YS
if yosys -q -l "$out/prove.log" "$out/prove.ys" > /dev/null 2>&1; then
    echo "PASS $module: '$mutated' for '$original' changes no output (induction, $out/prove.log)"
else
    grep -E "ERROR|failed|FAIL" "$out/prove.log" | head -3 || true
    echo "FAIL $module: '$mutated' for '$original' is not proved equivalent ($out/prove.log)"
    exit 1
fi

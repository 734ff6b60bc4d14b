#!/bin/sh
# Rewind with and without x_keep[0]: SAT on every output, 12 cycles from reset and a
# k-induction, then on a copy that zeroes group 0, which must fail
# (runs/rewind-keep-equiv.sh from the project's root; needs git and yosys)
set -eu
out=build/rewind-keep-equiv
rm -rf "$out"
mkdir -p "$out"

# Designs
git show 1452e65^:rtl/bsync_rewind.sv | sed 's/^module bsync_rewind /module rewind_old /' > "$out/old.sv"
sed 's/^module bsync_rewind /module rewind_new /' rtl/bsync_rewind.sv > "$out/new.sv"
sed 's/assign x_kept\[4\*i +: 4\] = x_data\[4\*i +: 4\];/assign x_kept[4*i +: 4] = 4'"'"'d0;/' \
  "$out/new.sv" > "$out/bad.sv"
cmp -s "$out/new.sv" "$out/bad.sv" && { echo "rewind-keep-equiv: FAIL, bad copy not made"; exit 1; }

# Proofs
# No opt pass: opt_dff would drop the old x_keep[0] as synthesis did.
prove() {
  cat > "$out/$1.ys" <<SCRIPT
read_slang --top rewind_old --top rewind_new $out/old.sv $out/$1.sv
proc
miter -equiv -flatten -make_outputs rewind_old rewind_new miter
hierarchy -top miter
flatten
opt_clean
sat -verify -seq 12 -set-at 1 in_rst 1 -set-init-zero -prove trigger 0 miter
sat -verify -tempinduct -maxsteps 8 -set-init-zero -prove trigger 0 miter
SCRIPT
  yosys -q -l "$out/$1.log" "$out/$1.ys" > /dev/null 2>&1
}

if prove new; then
  echo "rewind-keep-equiv: new rewind equal on every output ($(grep -c 'Trying induction' "$out/new.log") induction lengths tried)"
else
  echo "rewind-keep-equiv: FAIL, new rewind differs, see $out/new.log"
  exit 1
fi
if prove bad; then
  echo "rewind-keep-equiv: FAIL, the copy that zeroes group 0 passed"
  exit 1
fi
echo "rewind-keep-equiv: PASS, and the copy that zeroes group 0 fails"

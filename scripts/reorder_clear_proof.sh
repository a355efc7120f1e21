#!/bin/sh
# Reorder clear value proof
# Usage: reorder_clear_proof.sh OUT HIGH STRETCH
# Sets bit 7 of the clear value in the exchange stage with this HIGH and proves the
# reorder's outputs equal to the original's (STRETCH 1: reset low for two cycles or more).
set -eu
out=$1
high=$2
stretch=$3
root=$(cd "$(dirname "$0")/.." && pwd)
mkdir -p "$out"
cd "$out"

# make the mutant copies
sed -e 's/module band_reorder_exchange/module band_reorder_exchange_mutant/' \
    -e "s/  assign kept_hits = clear ? '0 : hit_line;/  logic [LENGTH-1:0] clear_value;\n  always_comb begin clear_value = '0; if (HIGH == $high) clear_value[7] = 1'b1; end\n  assign kept_hits = clear ? clear_value : hit_line;/" \
    "$root/rtl/band/band_reorder_exchange.sv" > exchange_mutant.sv
grep -q "clear ? clear_value" exchange_mutant.sv || { echo "mutation not applied"; exit 1; }
sed -e 's/module band_reorder (/module band_reorder_mutant (/' -e 's/band_reorder_exchange #(/band_reorder_exchange_mutant #(/' \
    "$root/rtl/band/band_reorder.sv" > reorder_mutant.sv

# drop the stretch for the one-cycle case
if [ "$stretch" = 1 ]; then
  cp "$root/tests/cases/reorder_clear/miter.sv" miter.sv
else
  sed -e "s/if (!reset_n \&\& low_once)/if (1'b0)/" "$root/tests/cases/reorder_clear/miter.sv" > miter.sv
fi

# build the miter as an AIGER file
echo "building miter for HIGH=$high stretch=$stretch"
yosys -q -l yosys.log -p "read_verilog -sv $root/rtl/band/band_reorder_exchange.sv exchange_mutant.sv $root/rtl/band/band_reorder.sv reorder_mutant.sv miter.sv; hierarchy -top miter; proc; flatten; memory; opt -full; setattr -unset init; dffunmap; techmap; opt_clean; dfflegalize -cell \$_DFF_P_ 0; setundef -zero -init; aigmap; opt_clean; write_aiger -zinit miter.aig" > /dev/null 2>&1 || { echo "yosys failed, see yosys.log"; exit 1; }

# prove with PDR
yosys-abc -c 'read_aiger miter.aig; strash; scleanup; &get; &lcorr; &scl; &put; pdr -T 600' > abc.log 2>&1 || true
verdict=$(grep -E 'proved|asserted|Timeout|Undecided' abc.log || echo "no verdict")
echo "HIGH=$high stretch=$stretch: $verdict"
case "$verdict" in
  *"Property proved"*) echo "REORDER CLEAR EQUAL" ;;
  *asserted*) echo "REORDER CLEAR DIFFERS" ;;
  *) echo "REORDER CLEAR UNDECIDED"; exit 2 ;;
esac

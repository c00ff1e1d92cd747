#!/bin/bash
# Transmit slip queue and demapper J1 and REI-P benches: run.sh [RTL folder]; OUT selects the build folder
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
rtl=$(cd "${1:-$root/rtl}" && pwd) || exit 1
out=${OUT:-$root/build/unit_fixes}
flags="--binary --timing --assert --threads 1 -j 2 -O2 -Wno-fatal -Wno-lint -Wno-style"
mkdir -p "$out"
failed=0

build() {
  local bench=$1
  shift
  verilator $flags --top-module $bench -Mdir "$out/$bench" "$rtl/lodicule_pkg.sv" "$@" "$here/$bench.sv" \
    > "$out/$bench.build.log" 2>&1
}

run() {
  local bench=$1
  local log=$2
  shift 2
  "$out/$bench/V$bench" "$@" > "$out/$log.log" 2>&1
  local status=$?
  grep -E "^(ERROR|PASS|FAIL)" "$out/$log.log" || echo "FAIL $log: no verdict"
  if [ $status -ne 0 ] || ! grep -q "^PASS" "$out/$log.log"; then
    failed=1
  fi
}

# Both builds at once, two compile jobs each
build tb_tx_slips "$rtl/clock_gate.sv" "$rtl/tx_m12.sv" "$here/../ds2/sg13g2_slgcp_1.sv" "$here/../ds2/bench_sram.sv" &
slips_build=$!
build tb_demapper_poh "$rtl/rx_demapper.sv" &
poh_build=$!

if wait $slips_build; then
  run tb_tx_slips tx_slips
else
  tail -20 "$out/tb_tx_slips.build.log"
  failed=1
fi

if wait $poh_build; then
  run tb_demapper_poh markers +case=markers
  run tb_demapper_poh rei +case=rei
else
  tail -20 "$out/tb_demapper_poh.build.log"
  failed=1
fi

exit $failed

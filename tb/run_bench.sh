#!/bin/sh
# Builds the testbenches with Verilator and runs every run; "top" or "chipbuf" limits it to one
# bench, and a run's label after "top" (test=workload) to that run

set -u
cd "$(dirname "$0")/.."

which="${1:-all}"
build=build/tb
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
period=8.680

# The kit's SRAM views simulate only with FUNCTIONAL set; the 2P core is the ideal one.
models="$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v $cells/sg13g2_udp.v"
flags="--binary --timing -j 4 --build-jobs 4 +define+FUNCTIONAL -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps"
search="-y rtl -y $sram -v $cells/sg13g2_stdcell.v +libext+.sv+.v"

top_runs="test=workload test=track test=blocked test=cases test=backpressure,seed=1 test=core_reset test=sample_reset
test=both_resets,seed=3 test=windows test=collision test=track_epoch test=epoch_last_pass
test=epoch_split"
if [ $# -gt 1 ]; then
  top_runs=$2
fi

mkdir -p $build
failed=0

build() {
  name=$1
  shift
  echo "building $name"
  if ! verilator $flags $search --top-module $name -Mdir $build/$name rtl/mps_pkg.sv "$@" $models \
      > $build/$name.build.log 2>&1; then
    echo "  build failed, see $build/$name.build.log"
    grep -m 10 "%Error" $build/$name.build.log
    failed=1
    return 1
  fi
}

run() {
  bench=$1
  label=$2
  log=$build/run.$label.log
  start=$(date +%s.%N)
  $build/$bench/V$bench $(echo "+$label" | sed 's/,/ +/g') +period_ns=$period > "$log" 2>&1
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  verdict=$(grep -v -e '^- ' -e '^FIGURE ' "$log" | grep -v '^\s*$' | tail -1)
  figures=$(grep '^FIGURE ' "$log" | sed 's/^FIGURE //' | tr '\n' ' ')
  if grep -q "BENCH FAIL" "$log"; then
    verdict=$(grep -m 1 "BENCH FAIL" "$log")
  fi
  if [ "$verdict" != "BENCH PASS" ]; then
    failed=1
  fi
  printf '%-26s %6.2f s  %s  %s\n' "$label" "$seconds" "$verdict" "$figures"
}

if [ "$which" = all ] || [ "$which" = top ]; then
  # The read probe and the reset skew reach into the slices, so they stay out of the sign-off
  # bench, which also runs on netlists
  if build mps_tb tb/mps_tb.sv tb/mps_read_probe.sv tb/mps_reset_skew.sv; then
    for label in $top_runs; do
      run mps_tb "$label"
    done
  fi
fi

if [ "$which" = all ] || [ "$which" = chipbuf ]; then
  if build mps_chipbuf_tb tb/mps_chipbuf_tb.sv; then
    run mps_chipbuf_tb test=chipbuf
  fi
fi

exit $failed

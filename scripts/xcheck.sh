#!/bin/sh
# usage: scripts/xcheck.sh [-r rtl_dir] [-p package.sv] [-o out_dir] tre_top|tre_slice [netlist.v ...]
# without netlists the level's rtl is simulated. The package, by default the
# one in rtl_dir, sets the bank count of the bench's probes.
set -eu

usage() {
  echo "usage: $0 [-r rtl_dir] [-p package.sv] [-o out_dir] tre_top|tre_slice [netlist.v ...]" >&2
  exit 2
}

fail() {
  echo "XCHECK FAIL: $*"
  exit 1
}

root=$(cd "$(dirname "$0")/.." && pwd)
flow_home=${FLOW_HOME:-/opt/orfs/flow}
rtl_dir=$root/rtl
package=
out_dir=
while getopts r:p:o: option; do
  case $option in
    r) rtl_dir=$OPTARG ;;
    p) package=$OPTARG ;;
    o) out_dir=$OPTARG ;;
    *) usage ;;
  esac
done
shift $((OPTIND - 1))
package=${package:-$rtl_dir/tre_pkg.sv}
[ $# -ge 1 ] || usage
level=$1
shift

case $level in
  tre_top) bench=xcheck_tb ;;
  tre_slice) bench=xcheck_slice_tb ;;
  *) usage ;;
esac

if [ $# -eq 0 ]; then
  mode=rtl
else
  mode=netlist
fi
out_dir=${out_dir:-$root/build/owncheck/xcheck/$level-$mode}
mkdir -p "$out_dir"
log=$out_dir/xcheck.log

# tools and inputs
for tool in iverilog vvp timeout; do
  command -v $tool > /dev/null || fail "$tool not found"
done
kit=$flow_home/platforms/asap7/verilog/stdcell
for file in "$package" "$root/tests/cases/xcheck_tb.sv" "$root/tests/cases/xcheck_icg.sv" "$@"; do
  [ -s "$file" ] || fail "missing $file"
done
iverilog -V 2>&1 | head -n 1 > "$log"

# sources
list=$out_dir/files.f
if [ $mode = rtl ]; then
  {
    echo "$package"
    ls "$rtl_dir"/*.sv | grep -v '/tre_pkg\.sv$'
    ls "$root"/models/*.sv
    echo "$root/tests/cases/xcheck_icg.sv"
  } > "$list"
  defines=-DXCHECK_RTL
else
  # the kit models only the RVT cells, so the LVT and SLVT cells are renamed
  # copies. flops get 10 ps from clock to output, because in a zero-delay
  # netlist a flop behind a clock gate or buffer would take data of the same edge
  cells=$out_dir/asap7_cells.v
  : > "$cells"
  for tag in R L SL; do
    for group in AO_RVT_TT_201020 INVBUF_RVT_TT_201020 OA_RVT_TT_201020 SIMPLE_RVT_TT_201020 SEQ_RVT_TT_220101; do
      [ -s "$kit/asap7sc7p5t_$group.v" ] || fail "missing $kit/asap7sc7p5t_$group.v"
      sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$tag/g" \
          -e 's/^\(\s*buf\) (\(QN\?\), /\1 #0.01 (\2, /' \
          "$kit/asap7sc7p5t_$group.v" >> "$cells"
    done
  done
  {
    echo "$package"
    for netlist in "$@"; do
      echo "$netlist"
    done
    ls "$root"/models/*.sv
    echo "$cells"
    echo "$kit/empty.v"
  } > "$list"

  # every clock gate below the level, by hierarchical name, to probe its enable
  awk -v top="$level" '
    function walk(module, path,    i) {
      for (i = 1; i <= count[module]; i++) {
        if (type[module, i] ~ /^ICG/) {
          print path name[module, i] " "
        } else if (type[module, i] in defined) {
          walk(type[module, i], path name[module, i] " .")
        }
      }
    }
    $1 == "module" {
      module = $2
      sub(/\(.*/, "", module)
      defined[module] = 1
      next
    }
    /^[ \t]+[A-Za-z_][A-Za-z0-9_$]*[ \t]+(\\[^ \t]+|[A-Za-z_][A-Za-z0-9_$]*)[ \t]*\(/ {
      split($0, word, /[ \t]+/)
      count[module]++
      type[module, count[module]] = word[2]
      name[module, count[module]] = word[3]
    }
    END {
      walk(top, "dut.")
    }
  ' "$@" > "$out_dir/gates.txt"
  gates=$(wc -l < "$out_dir/gates.txt")
  [ "$gates" -gt 0 ] || fail "no clock gates found in the netlist of $level"
  {
    echo "  logic [$gates-1:0] gate_enable;"
    echo
    awk '{ printf "  assign gate_enable[%d] = %s.ENA;\n", NR - 1, $0 }' "$out_dir/gates.txt"
    echo
    echo "  xcheck_probe #(.WIDTH($gates), .NAME(\"clock gate enables\")) u_gates (.clk(clk), .judged(core_judged), .value(gate_enable));"
  } > "$out_dir/xcheck_gates.svh"
  defines="-DXCHECK_GATES -I$out_dir"
fi
echo "$root/tests/cases/xcheck_tb.sv" >> "$list"

# build
start=$(date +%s)
if ! iverilog -g2012 $defines -s $bench -o "$out_dir/xcheck.vvp" -c "$list" >> "$log" 2>&1; then
  grep 'error' "$log" | tail -n 30
  fail "iverilog could not build $level ($mode), see $log"
fi
built=$(date +%s)

# run
status=0
timeout 1800 vvp -n "$out_dir/xcheck.vvp" >> "$log" 2>&1 || status=$?
finish=$(date +%s)
grep '^XCHECK' "$log" || true
echo "xcheck $level ($mode): build $((built - start)) s, run $((finish - built)) s"
[ $status -eq 0 ] || fail "vvp ended with status $status"
verdict=$(grep '^XCHECK \(PASS\|FAIL\)' "$log" | tail -n 1)
case $verdict in
  "XCHECK PASS") exit 0 ;;
  "") fail "no verdict in $log" ;;
  *) exit 1 ;;
esac

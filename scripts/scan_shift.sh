#!/bin/sh
# usage: scripts/scan_shift.sh [-c chains.txt] [-b block_chains.txt] [-d database.odb | -n netlist.v] [-o out_dir] tre_slice|tre_top [block_netlist.v]
# the block netlist is that of the hardened block that the level instantiates,
# and its chain list joins the level's own into the chains through the block
set -eu

usage() {
  echo "usage: $0 [-c chains.txt] [-b block_chains.txt] [-d database.odb | -n netlist.v] [-o out_dir] tre_slice|tre_top [block_netlist.v]" >&2
  exit 2
}

fail() {
  echo "SCAN FAIL: $*"
  exit 1
}

root=$(cd "$(dirname "$0")/.." && pwd)
flow_home=${FLOW_HOME:-/opt/orfs/flow}
chains=
block_chains=
database=
netlist=
out_dir=
while getopts c:b:d:n:o: option; do
  case $option in
    c) chains=$OPTARG ;;
    b) block_chains=$OPTARG ;;
    d) database=$OPTARG ;;
    n) netlist=$OPTARG ;;
    o) out_dir=$OPTARG ;;
    *) usage ;;
  esac
done
shift $((OPTIND - 1))
[ $# -ge 1 ] || usage
level=$1
shift
case $level in
  tre_slice | tre_top) ;;
  *) usage ;;
esac
[ $# -le 1 ] || usage
[ -z "$block_chains" ] || [ $# -eq 1 ] || fail "a block chain list needs the block netlist"
[ $# -eq 0 ] || [ -n "$block_chains" ] || fail "the block netlist needs its chain list (-b)"

chains=${chains:-$root/build/$level/scan_chains.txt}
database=${database:-$root/build/$level/place.odb}
out_dir=${out_dir:-$root/build/owncheck/scan/$level}
case $level in
  tre_slice) design=$root/designs/tre_slice.json ;;
  tre_top) design=$root/design.json ;;
esac
mkdir -p "$out_dir"
log=$out_dir/scan_shift.log
: > "$log"

# tools and inputs
for tool in iverilog vvp timeout python3; do
  command -v $tool > /dev/null || fail "$tool not found"
done
kit=$flow_home/platforms/asap7/verilog/stdcell
for file in "$chains" "$design" "$kit/empty.v" "$root/tests/cases/scan_shift_tb.sv" "$root/scripts/scan_compose.py" ${block_chains:+"$block_chains"} "$@"; do
  [ -s "$file" ] || fail "missing $file"
done
start=$(date +%s)

# netlist of the placed database
if [ -z "$netlist" ]; then
  command -v openroad > /dev/null || fail "openroad not found"
  [ -s "$database" ] || fail "missing $database"
  netlist=$out_dir/$level.v
  rm -f "$netlist"
  cat > "$out_dir/write_netlist.tcl" << EOF
read_db {$database}
write_verilog {$netlist}
EOF
  if ! timeout 900 openroad -exit -no_init -threads 2 "$out_dir/write_netlist.tcl" >> "$log" 2>&1; then
    tail -n 20 "$log"
    fail "openroad could not write the netlist of $database"
  fi
fi
[ -s "$netlist" ] || fail "missing $netlist"

# ports of the level and its clocks
awk -v top="$level" '
  $1 == "module" {
    module = $2
    sub(/\(.*/, "", module)
    next
  }
  module == top && ($1 == "input" || $1 == "output" || $1 == "inout") {
    width = 1
    name = $2
    if ($2 ~ /^\[/) {
      name = $3
      split($2, range, /[\[\]:]/)
      width = range[2] - range[3]
      width = (width < 0 ? -width : width) + 1
    }
    sub(/;.*/, "", name)
    print $1, name, width
  }
' "$netlist" > "$out_dir/ports.txt"
[ -s "$out_dir/ports.txt" ] || fail "no module $level in $netlist"
clocks=$(python3 -c 'import json, sys; print(" ".join(c["port"] for c in json.load(open(sys.argv[1]))["clocks"]))' "$design")
[ -n "$clocks" ] || fail "no clocks in $design"
scan_width=$(awk '$1 == "input" && $2 == "scan_in" { print $3 }' "$out_dir/ports.txt")
[ -n "$scan_width" ] || fail "$level has no scan_in port"
[ "$(awk '$1 == "output" && $2 == "scan_out" { print $3 }' "$out_dir/ports.txt")" = "$scan_width" ] || fail "scan_out of $level is not as wide as scan_in"
grep -q '^input scan_en 1$' "$out_dir/ports.txt" || fail "$level has no scan_en port"

# chains through the block, from the block's list and the level's wiring
if [ -n "$block_chains" ]; then
  block=$(awk '$1 == "module" { sub(/\(.*/, "", $2); print $2; exit }' "$1")
  [ -n "$block" ] || fail "no module in $1"
  python3 "$root/scripts/scan_compose.py" "$level" "$netlist" "$chains" "$block" "$1" "$block_chains" > "$out_dir/chains.txt" || {
    cat "$out_dir/chains.txt"
    exit 1
  }
  chains=$out_dir/chains.txt
fi

# chain list into chain sizes and one check for every flop. a slash in a name
# separates the hierarchy, and an escaped one belongs to the name
awk -v width="$scan_width" -v sizes="$out_dir/scan_shift_sizes.svh" -v checks="$out_dir/checks.svh" -v own="$out_dir/own_flops.txt" '
  function stop(message) {
    print "SCAN FAIL: " message
    failed = 1
    exit 1
  }
  function reference(name,    parts, count, i, path) {
    gsub(/\\\//, "\001", name)
    count = split(name, parts, "/")
    path = ""
    for (i = 1; i <= count; i++) {
      gsub(/\\/, "", parts[i])
      gsub(/\001/, "/", parts[i])
      path = path (i > 1 ? "." : "") "\\" parts[i] " "
    }
    return path
  }
  /^#/ || NF == 0 {
    next
  }
  $1 == "chain" {
    if (NF != 3 || $2 !~ /^[0-9]+$/ || $3 !~ /^[0-9]+$/) {
      stop("bad line " FNR ": " $0)
    }
    chain = $2 + 0
    if (chain in declared) {
      stop("chain " chain " listed twice")
    }
    if (chain >= width) {
      stop("chain " chain " has no scan_in bit (" width " chains)")
    }
    declared[chain] = $3 + 0
    stages[chain] = 0
    next
  }
  {
    if (chain == "") {
      stop("flop before the first chain: " $0)
    }
    if (NF != 1) {
      stop("bad line " FNR ": " $0)
    }
    if ($1 in seen) {
      stop("flop " $1 " listed twice")
    }
    seen[$1] = 1
    stages[chain]++
    display = $1
    gsub(/\\/, "", display)
    printf "    check_flop(%d, %d, cycle, dut.%s.QN, \"%s\");\n", chain, stages[chain], reference($1), display > checks
    copy = $1
    gsub(/\\\//, "", copy)
    if (index(copy, "/") == 0) {
      flops++
    }
  }
  END {
    if (failed) {
      exit 1
    }
    longest = 0
    for (chain = 0; chain < width; chain++) {
      if (!(chain in declared)) {
        stop("scan_out[" chain "] has no chain in the list")
      }
      if (stages[chain] != declared[chain]) {
        stop("chain " chain " is declared with " declared[chain] " flops and lists " stages[chain])
      }
      if (stages[chain] == 0) {
        stop("chain " chain " is empty")
      }
      if (stages[chain] > longest) {
        longest = stages[chain]
      }
    }
    print "  localparam int CHAINS = " width ";" > sizes
    print "  localparam int LONGEST = " longest ";" > sizes
    print "" > sizes
    print "  function automatic int chain_length(int chain);" > sizes
    print "    case (chain)" > sizes
    for (chain = 0; chain < width; chain++) {
      print "      " chain ": return " stages[chain] ";" > sizes
    }
    print "      default: return 0;" > sizes
    print "    endcase" > sizes
    print "  endfunction" > sizes
    print flops + 0 > own
  }
' "$chains" || exit 1

# every scan flop of the level itself is on a listed chain
listed=$(cat "$out_dir/own_flops.txt")
placed=$(awk -v top="$level" '
  $1 == "module" {
    module = $2
    sub(/\(.*/, "", module)
    next
  }
  module == top && $1 ~ /^SDFH/ {
    count++
  }
  END {
    print count + 0
  }
' "$netlist")
[ "$listed" = "$placed" ] || fail "$placed scan flops in the netlist of $level, $listed in the chain list"

# dut with every clock on the shift clock and other inputs at 0
{
  echo "  $level dut ("
  awk -v clocks=" $clocks " -v high="1'b1" -v low="'0" '
    {
      value = ""
      if ($2 == "scan_en") {
        value = high
      } else if ($2 == "scan_in" || $2 == "scan_out") {
        value = $2
      } else if (index(clocks, " " $2 " ")) {
        value = "shift_clk"
      } else if ($1 == "input") {
        value = low
      }
      line[NR] = "    ." $2 "(" value ")"
    }
    END {
      for (i = 1; i <= NR; i++) {
        print line[i] (i < NR ? "," : "")
      }
    }
  ' "$out_dir/ports.txt"
  echo "  );"
  echo
  echo "  task automatic check_flops(int cycle);"
  cat "$out_dir/checks.svh"
  echo "  endtask"
} > "$out_dir/scan_shift_dut.svh"

# the kit models only the RVT cells, so the LVT and SLVT cells are renamed
# copies. flops get 10 ps from clock to output, because in a zero-delay netlist
# a flop behind a clock gate or buffer would take data of the same edge.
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

# build and run
list=$out_dir/files.f
{
  echo "$netlist"
  for block in "$@"; do
    echo "$block"
  done
  ls "$root"/models/*.sv
  echo "$cells"
  echo "$kit/empty.v"
  echo "$root/tests/cases/scan_shift_tb.sv"
} > "$list"
built=$(date +%s)
if ! iverilog -g2012 -I"$out_dir" -s scan_shift_tb -o "$out_dir/scan_shift.vvp" -c "$list" >> "$log" 2>&1; then
  grep 'error' "$log" | tail -n 30
  fail "iverilog could not build the scan bench of $level, see $log"
fi
compiled=$(date +%s)
status=0
timeout 3600 vvp -n "$out_dir/scan_shift.vvp" >> "$log" 2>&1 || status=$?
finish=$(date +%s)
grep '^SCAN' "$log" || true
echo "scan_shift $level: netlist and bench $((built - start)) s, build $((compiled - built)) s, run $((finish - compiled)) s"
[ $status -eq 0 ] || fail "vvp ended with status $status"
verdict=$(grep '^SCAN \(PASS\|FAIL\)' "$log" | tail -n 1)
case $verdict in
  "SCAN PASS") exit 0 ;;
  "") fail "no verdict in $log" ;;
  *) exit 1 ;;
esac

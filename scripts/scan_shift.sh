#!/bin/sh
set -u
cd "$(dirname "$0")/.." || exit 1

fail() {
    echo "SCAN FAIL: $1"
    exit 1
}

[ $# -eq 1 ] || fail "usage: scripts/scan_shift.sh NETLIST.v"
netlist=$1
[ -f "$netlist" ] || fail "no netlist $netlist"
for tool in yosys verilator python3; do
    command -v "$tool" >/dev/null || fail "$tool not found"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
export TMPDIR=/tmp
work=build/checks/scan/$(basename "$netlist" .v)
models=build/checks/scan/models
mkdir -p "$work" "$models"

# cell models from liberty, macros as empty shells
cell_lib=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
sram_lib=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib
macros=""
for macro in RM_IHPSG13_1P_512x16_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist \
             RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist; do
    [ -f "$sram_lib/${macro}_typ_1p20V_25C.lib" ] || fail "no liberty for $macro"
    macros="$macros read_liberty -lib $sram_lib/${macro}_typ_1p20V_25C.lib;"
done
yosys -q -l "$models/cells.log" -p "read_liberty -ignore_miss_func $cell_lib; write_verilog -noattr $models/cells.v" \
    >/dev/null 2>&1 || fail "yosys could not model the cells, log in $models/cells.log"
yosys -q -l "$models/macros.log" -p "$macros write_verilog -noattr -blackboxes $models/macros.v" \
    >/dev/null 2>&1 || fail "yosys could not read the macro views, log in $models/macros.log"

# trace the chains in the netlist
python3 - "$netlist" "$models/cells.v" "$models/macros.v" tb/scan/mbist_scan_tb.sv "$work/chains.txt" <<'EOF' \
    || fail "chain trace failed"
import re, sys

netlist_path, model_paths, out_path = sys.argv[1], sys.argv[2:5], sys.argv[5]
chains = 8
clock_of_chain = ["apb_pclk"] + ["test_clk"] * 7
errors = []

# port directions of every cell
direction = {}
for path in model_paths:
    module = None
    for line in open(path):
        found = re.match(r"\s*module\s+(\w+)", line)
        if found:
            module = found.group(1)
            direction[module] = {}
            continue
        found = re.match(r"\s*(input|output|inout)\s+(?:logic\s+)?(?:\[[^\]]*\]\s*)?(\w+)", line)
        if found and module:
            direction[module][found.group(2)] = found.group(1)

text = open(netlist_path).read()
text = re.sub(r"//[^\n]*", "", text)
top = re.search(r"\bmodule\s+mbist\b(.*?)\bendmodule\b", text, re.S)
if not top:
    sys.exit("no module mbist in " + netlist_path)
body = top.group(1)

ports = {}
for kind, width, names in re.findall(r"\b(input|output)\s*(\[\d+:\d+\])?\s*([^;]+);", body):
    for name in names.split(","):
        name = name.strip()
        if width:
            high, low = map(int, width[1:-1].split(":"))
            for bit in range(min(high, low), max(high, low) + 1):
                ports[f"{name}[{bit}]"] = kind
        else:
            ports[name] = kind

instances = {}
statement = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
pin = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^(){},\s]+)?\s*\)")
direction["assign"] = {"A": "input", "X": "output"}
for part in body.split(";"):
    alias = re.match(r"^\s*assign\s+(\\\S+\s|[^\s=]+)\s*=\s*(\\\S+\s|[^\s=]+)\s*$", part)
    if alias:
        instances[f"assign {alias.group(1).strip()}"] = ("assign", {"X": alias.group(1).strip(), "A": alias.group(2).strip()})
        continue
    found = statement.match(part)
    if not found or found.group(1) in ("input", "output", "wire", "assign", "inout"):
        continue
    master, name, connections = found.groups()
    if master not in direction:
        errors.append(f"instance {name} of unknown cell {master}")
        continue
    pins = {}
    if not master.startswith("RM_"):
        for pin_name, net in pin.findall(connections):
            if net:
                pins[pin_name] = net.strip()
    instances[name.strip()] = (master, pins)
if not instances:
    sys.exit("no instances parsed")

drivers = {}
loads = {}
for name, (master, pins) in instances.items():
    for pin_name, net in pins.items():
        kind = direction[master].get(pin_name)
        if kind == "output":
            drivers.setdefault(net, []).append((name, pin_name))
        elif kind == "input":
            loads.setdefault(net, []).append((name, pin_name))
        else:
            errors.append(f"pin {pin_name} of {master} has no direction")

def is_scan_flop(master):
    return master.startswith("sg13g2_sdfrbpq_")

def is_buffer(master):
    return master == "assign" or master.startswith(("sg13g2_buf_", "sg13g2_dlygate"))

def is_inverter(master):
    return master.startswith("sg13g2_inv_")

flops = [name for name, (master, _) in instances.items() if is_scan_flop(master)]
for name, (master, _) in instances.items():
    if not is_scan_flop(master) and re.match(r"sg13g2_(s?df|s?edf|dl[hl])", master):
        errors.append(f"flop or latch {name} ({master}) is not a scan flop")

def driver_of(net):
    if ports.get(net) == "input":
        return ("port", net)
    found = drivers.get(net, [])
    if len(found) != 1:
        return None
    return found[0]

# clock port behind buffers, inverters and clock gates
def clock_port(flop):
    net = instances[flop][1].get("CLK")
    for _ in range(100):
        if net is None:
            return None
        source = driver_of(net)
        if source is None:
            return None
        if source[0] == "port":
            return source[1]
        master, pins = instances[source[0]]
        if master.startswith(("sg13g2_slgcp_", "sg13g2_lgcp_")):
            net = pins.get("CLK")
        elif is_buffer(master) or is_inverter(master):
            net = pins.get("A")
        else:
            return None
    return None

clock = {flop: clock_port(flop) for flop in flops}

# source of a net through buffers and inverters: a port name, or an instance
def source_of(net):
    for _ in range(100):
        if net is None:
            return None
        source = driver_of(net)
        if source is None or source[0] == "port":
            return source
        master, pins = instances[source[0]]
        if not (is_buffer(master) or is_inverter(master)):
            return source
        net = pins.get("A")
    return None

# a synchronizer's first stage takes its data from a flop of the other clock, or,
# in a reset synchronizer, from a tie with its reset straight from the reset port
def first_stage(flop):
    source = source_of(instances[flop][1].get("D"))
    if source is None or source[0] == "port":
        return False
    master = instances[source[0]][0]
    if is_scan_flop(master):
        return clock[source[0]] != clock[flop]
    if master.startswith("sg13g2_tie"):
        reset = source_of(instances[flop][1].get("RESET_B"))
        return reset is not None and reset[0] == "port"
    return False

first_stages = {flop for flop in flops if first_stage(flop)}
for domain in ("apb_pclk", "test_clk"):
    if not any(clock[flop] == domain for flop in first_stages):
        errors.append(f"no synchronizer first stage found on {domain}, so the end check would be empty")
for flop in flops:
    q_net = instances[flop][1].get("Q", "")
    for label in (flop, q_net):
        if re.search(r"sync\.stage\[0\]", label) and flop not in first_stages:
            errors.append(f"{flop} is named as a first stage but was not found as one")

# follow a net through buffers and inverters to scan data pins and scan_out ports
def scan_loads(net):
    found = []
    pending = [(net, 0)]
    seen = set()
    while pending:
        net, inverted = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        if net.startswith("scan_out[") and ports.get(net) == "output":
            found.append(("port", net, inverted))
        for name, pin_name in loads.get(net, []):
            master, pins = instances[name]
            if is_scan_flop(master) and pin_name == "SCD":
                found.append(("flop", name, inverted))
            elif (is_buffer(master) or is_inverter(master)) and pin_name == "A":
                output = pins.get("X") or pins.get("Y")
                if output:
                    pending.append((output, inverted ^ int(is_inverter(master))))
    return found

on_chain = {}
report = []
lengths = []
for index in range(chains):
    start = f"scan_in[{index}]"
    members = []
    net = start
    ok = True
    if ports.get(start) != "input":
        errors.append(f"chain {index}: no port {start}")
        lengths.append(-1)
        continue
    while True:
        found = scan_loads(net)
        if len(found) != 1:
            targets = ", ".join(item[1] for item in found) or "nothing"
            errors.append(f"chain {index} broken after {members[-1] if members else start}: reaches {targets}")
            ok = False
            break
        kind, name, inverted = found[0]
        if inverted:
            errors.append(f"chain {index} inverts before {name}")
            ok = False
        if kind == "port":
            if name != f"scan_out[{index}]":
                errors.append(f"chain {index} ends on {name}")
                ok = False
            break
        if name in on_chain:
            errors.append(f"chain {index} reaches {name} of chain {on_chain[name]} again")
            ok = False
            break
        on_chain[name] = index
        members.append(name)
        net = instances[name][1].get("Q")
        if net is None:
            errors.append(f"chain {index}: {name} has no Q net")
            ok = False
            break
    wrong = [flop for flop in members if clock[flop] != clock_of_chain[index]]
    for flop in wrong[:5]:
        errors.append(f"chain {index}: {flop} is clocked by {clock[flop]}, not {clock_of_chain[index]}")
    if len(wrong) > 5:
        errors.append(f"chain {index}: {len(wrong) - 5} more flops on the wrong clock")
    if members and members[-1] in first_stages:
        errors.append(f"chain {index} ends on synchronizer first stage {members[-1]}")
    if not members:
        errors.append(f"chain {index} holds no flop")
        ok = False
    lengths.append(len(members) if ok else -1)
    report.append(f"chain {index} {clock_of_chain[index]} length {len(members)} "
                  f"first {members[0] if members else '-'} last {members[-1] if members else '-'}"
                  + ("" if ok else " (broken)"))

off_chain = [flop for flop in flops if flop not in on_chain]
for flop in off_chain[:5]:
    errors.append(f"flop {flop} is on no chain")
if len(off_chain) > 5:
    errors.append(f"{len(off_chain) - 5} more flops on no chain")

for line in report:
    print("SCAN " + line)
print(f"SCAN {len(flops)} scan flops, {len(on_chain)} on chains, "
      f"{len(first_stages)} synchronizer first stages")
with open(out_path, "w") as stream:
    stream.write(" ".join(f"+length{index}={length}" for index, length in enumerate(lengths)) + "\n")
for error in errors:
    print("SCAN FAIL: " + error)
sys.exit(1 if errors else 0)
EOF

# shift
plusargs=$(cat "$work/chains.txt")
longest=$(echo "$plusargs" | tr ' ' '\n' | sed 's/.*=//' | sort -n | tail -n 1)
cycles=$((longest + 500))
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
    --x-initial unique --top-module mbist_scan_tb --Mdir "$work/obj" -j 2 -CFLAGS -O1 \
    tb/scan/mbist_scan_tb.sv "$models/cells.v" "$models/macros.v" "$netlist" \
    >"$work/build.log" 2>&1 || { tail -n 20 "$work/build.log"; fail "verilator build failed, log in $work/build.log"; }
# shellcheck disable=SC2086
timeout 600 "$work/obj/Vmbist_scan_tb" $plusargs +cycles=$cycles +verilator+rand+reset+2 +verilator+seed+7 \
    >"$work/sim.log" 2>&1
code=$?
grep '^SCAN' "$work/sim.log"
[ "$code" -eq 0 ] || fail "simulation exited with $code, log in $work/sim.log"
grep -q 'SCAN FAIL' "$work/sim.log" && exit 1
grep -q '^SCAN PASS' "$work/sim.log" || fail "no pass line, log in $work/sim.log"
exit 0

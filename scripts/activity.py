import argparse
import os
import re
import sys

from netlist import Netlist

# share of MAC slots that the window must keep busy
BUSY_LIMIT = 0.95
SLOT_CYCLES = 4


def read_toggles(path, scope):
    """Toggle counts of every signal bit below the scope, by dotted name."""
    prefix = scope.replace("/", ".")
    counts = {}
    with open(path) as handle:
        for line in handle:
            if not line.startswith("C '"):
                continue
            body, count = line.rsplit("' ", 1)
            fields = dict(field.split("\x02", 1) for field in body[3:].split("\x01") if "\x02" in field)
            if fields.get("t") != "toggle":
                continue
            hierarchy = fields.get("h", "")
            if hierarchy != prefix and not hierarchy.startswith(prefix + "."):
                continue
            signal = fields["o"].rsplit(":", 1)[0]
            name = ".".join(filter(None, [hierarchy[len(prefix) + 1:], signal]))
            counts[name] = counts.get(name, 0) + int(count)
    return counts


def escaped(name):
    return re.sub(r"([^A-Za-z0-9_])", r"\\\1", name)


def record_text(pin, toggles, duration):
    # the counts carry no state times, so every signal is taken as high half the time
    return f"({escaped(pin)} (T0 {duration - duration // 2}) (T1 {duration // 2}) (TX 0) (TC {toggles}) (IG 0))"


def pins(args):
    """Map the RTL's toggle counts onto the layout netlist as SAIF.

    Each scan flop's QN takes the counts of its register, each SRAM output
    those of its model's port, and each top port its own. The timer
    propagates the rest."""
    signals = read_toggles(args.toggles, args.scope)
    with open(args.log) as handle:
        window = re.search(r"^activity: window closes at \S+ ns, (\S+) ns long", handle.read(), re.M)
    if not window or not signals:
        sys.exit(f"FAULT: no window or no toggle counts in {args.log} and {args.toggles}")
    duration = round(1000 * float(window.group(1)))
    netlist = Netlist(args.netlist)
    # instance names go in as they stand, since read_saif finds none of them escaped
    lines = []
    flops = matched = macro_pins = 0
    for name, (master, connections) in sorted(netlist.cells.items()):
        if master.startswith("SDFH"):
            flops += 1
            register = re.sub(r"\$_.*$", "", name)
            if register in signals:
                matched += 1
                lines.append(f"  (INSTANCE {name} (NET {record_text('QN', signals[register], duration)}))")
        elif master.startswith("fakeram"):
            outputs = [pin for pin in connections if pin.startswith("rd_out")]
            found = [record_text(pin, signals[f"{name}.{pin}"], duration) for pin in outputs
                     if f"{name}.{pin}" in signals]
            macro_pins += len(found)
            if found:
                lines.append(f"  (INSTANCE {name} (NET {' '.join(found)}))")
    ports = [record_text(port, signals[port], duration) for port in sorted(netlist.ports) if port in signals]
    top, dut_name = args.scope.split("/")
    with open(args.out, "w") as out:
        out.write('(SAIFILE\n(SAIFVERSION "2.0")\n(DIRECTION "backward")\n(DESIGN "mie")\n(DIVIDER / )\n')
        out.write(f"(TIMESCALE 1 ps)\n(DURATION {duration})\n")
        out.write(f"(INSTANCE {top}\n (INSTANCE {dut_name}\n  (NET\n")
        out.write("".join(f"   {text}\n" for text in ports))
        out.write("  )\n")
        out.write("\n".join(lines))
        out.write("\n )\n)\n)\n")
    print(f"activity: {matched} of {flops} scan flops, {macro_pins} SRAM outputs and {len(ports)} of "
          f"{len(netlist.ports)} ports found in {os.path.basename(args.toggles)}")
    if matched < flops:
        missing = [name for name, (master, _) in netlist.cells.items()
                   if master.startswith("SDFH") and re.sub(r"\$_.*$", "", name) not in signals]
        for name in sorted(missing)[:10]:
            print(f"activity: no register for {name}")


def judge(args):
    with open(args.log) as handle:
        text = handle.read()
    faults = []
    errors = re.search(r"^activity: bench errors (\d+)", text, re.M)
    if not errors or int(errors.group(1)):
        faults.append("the bench reported errors up to the end of the window, or never reached it")
    window = re.search(r"^activity: window closes at \S+ ns, (\S+) ns long", text, re.M)
    if not window:
        faults.append("the window of saturated demand beside a sweep was not recorded")

    # demand takes one slot a line and the sweep two (check and re-tag)
    share = re.search(r"^demand at (\S+) cycles a line with the refresh writing back (\d+) lines in (\d+) cycles",
                      text, re.M)
    if share:
        per_line, sweep_lines, cycles = float(share.group(1)), int(share.group(2)), int(share.group(3))
        busy = (cycles / per_line + 2 * sweep_lines) / (cycles / SLOT_CYCLES)
        print(f"activity: demand every {per_line:.3f} cycles, {sweep_lines} swept lines in {cycles} cycles, "
              f"{100 * busy:.1f}% of MAC slots busy")
        if busy < BUSY_LIMIT:
            faults.append(f"only {100 * busy:.1f}% of MAC slots busy, under {100 * BUSY_LIMIT:.0f}%")
    else:
        faults.append("the bench gave no slot share for the window")

    if window:
        length = float(window.group(1))
        print(f"activity: window of {length:.1f} ns, {length / args.period:.0f} cycles of clk_core")
    if not os.path.isfile(args.saif) or os.path.getsize(args.saif) == 0:
        faults.append(f"no activity in {args.saif}")
    else:
        print(f"activity: {args.saif}, {os.path.getsize(args.saif) / 1e6:.1f} MB")

    for fault in faults:
        print(f"FAULT: {fault}")
    sys.exit(1 if faults else 0)


def main():
    parser = argparse.ArgumentParser()
    sub = parser.add_subparsers(dest="step", required=True)
    step = sub.add_parser("pins")
    step.add_argument("--toggles", required=True)
    step.add_argument("--log", required=True)
    step.add_argument("--netlist", required=True)
    step.add_argument("--scope", default="mie_tb/dut")
    step.add_argument("--out", required=True)
    step = sub.add_parser("judge")
    step.add_argument("--log", required=True)
    step.add_argument("--saif", required=True)
    step.add_argument("--period", type=float, required=True)
    args = parser.parse_args()
    pins(args) if args.step == "pins" else judge(args)


if __name__ == "__main__":
    main()

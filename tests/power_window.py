#!/usr/bin/env python3
import argparse
import re
import sys

CLOCK_NS = 8.695


def fail(message):
    print(f"ERROR: {message}", flush=True)
    sys.exit(1)


# VCD HEADER
# Verilator gives one identifier code to nets that it proves equal, such as the nets along
# a buffer chain or a clock tree. Each code is weighted by the number of nets of the scope
# that share it, so that every net's toggles count.
def read_header(handle, scope):
    units = {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1.0, "ps": 1e-3, "fs": 1e-6}
    timescale_ns = None
    path = []
    codes = {}
    text = b""
    for line in handle:
        text += line
        if b"$end" not in line:
            continue
        words = text.split()
        text = b""
        if not words:
            continue
        keyword = words[0]
        if keyword == b"$timescale":
            match = re.fullmatch(rb"(\d+)\s*([munpf]?s)", b"".join(words[1:-1]))
            if match is None:
                fail(f"unreadable timescale {b' '.join(words[1:-1]).decode()}")
            timescale_ns = int(match.group(1)) * units[match.group(2).decode()]
        elif keyword == b"$scope":
            path.append(words[2].decode())
        elif keyword == b"$upscope":
            path.pop()
        elif keyword == b"$var" and ".".join(path) == scope and words[1] != b"real":
            width, nets = codes.get(words[3], (int(words[2]), 0))
            codes[words[3]] = (width, nets + 1)
        elif keyword == b"$enddefinitions":
            if timescale_ns is None:
                fail("the dump has no timescale")
            return timescale_ns, codes
    fail("the dump ends inside its header")


# TOGGLES PER BIN
def count_toggles(path, scope, bin_ns):
    with open(path, "rb") as handle:
        timescale_ns, codes = read_header(handle, scope)
        if not codes:
            fail(f"no signal in scope {scope}")
        previous = {}
        bins = []
        current_bin = 0
        last_time = None
        for line in handle:
            if not line.endswith(b"\n"):
                fail(f"the dump is cut inside a line after {last_time:.0f} ns")
            head = line[:1]
            if head == b"#":
                time = int(line[1:]) * timescale_ns
                if last_time is not None and time < last_time:
                    fail(f"time runs backwards at {time} ns")
                last_time = time
                current_bin = int(time // bin_ns)
                if current_bin >= len(bins):
                    bins.extend([0] * (current_bin + 1 - len(bins)))
                continue
            if head in (b"0", b"1", b"x", b"z", b"X", b"Z"):
                value = line[:1]
                code = line[1:].rstrip()
            elif head in (b"b", b"B"):
                fields = line[1:].split()
                if len(fields) != 2:
                    fail(f"unreadable value change: {line.decode(errors='replace').rstrip()}")
                value, code = fields
            elif head in (b"r", b"R", b"$", b"\n", b" "):
                continue
            else:
                fail(f"unreadable line: {line.decode(errors='replace').rstrip()}")
            if code not in codes:
                continue
            if last_time is None:
                fail("a value change comes before the first time stamp")
            old = previous.get(code)
            previous[code] = value
            if old is None:
                continue
            width, nets = codes[code]
            if width == 1:
                bins[current_bin] += nets * (value != old)
            else:
                old_bits = old.rjust(width, b"0")
                new_bits = value.rjust(width, b"0")
                bins[current_bin] += nets * sum(a != b for a, b in zip(old_bits, new_bits))
    if last_time is None or last_time <= 0:
        fail("the dump holds no time after 0")
    return bins, last_time


# END OF THE BENCH RUN
# The bench log gives the time of $finish. A dump that stops short of it was cut, even where
# the cut fell between two lines.
def finish_time(log):
    text = open(log, errors="replace").read()
    if "BENCH PASS" not in text:
        fail(f"{log} has no BENCH PASS, so its activity is not the workload's")
    match = re.search(r"\$finish at ([\d.]+)(s|ms|us|ns|ps)", text)
    if match is None:
        fail(f"{log} gives no time for \\$finish")
    scale = {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1.0, "ps": 1e-3}[match.group(2)]
    return float(match.group(1)) * scale


def main():
    parser = argparse.ArgumentParser(
        description="Heaviest window of gate-level net toggles in a VCD, for the [power] window.")
    parser.add_argument("vcd", help="value change dump of the netlist run")
    parser.add_argument("--log", help="bench log of the same run, to check that the dump is whole")
    parser.add_argument("--scope", default="power_activity.tb.dut", help="scope of the netlist's nets")
    parser.add_argument("--window-ns", type=float, default=1000 * CLOCK_NS, help="window length")
    parser.add_argument("--bin-ns", type=float, default=100.0, help="step of the window's start")
    parser.add_argument("--profile-ns", type=float, help="also print the activity per stretch of this length")
    args = parser.parse_args()

    try:
        bins, last_time = count_toggles(args.vcd, args.scope, args.bin_ns)
    except OSError as error:
        fail(str(error))
    if args.log:
        end = finish_time(args.log)
        if last_time < end - args.bin_ns:
            fail(f"the dump ends at {last_time:.0f} ns, before the run's end at {end:.0f} ns")

    # Only bins that lie wholly inside the run are counted, so the last short bin is dropped.
    whole_bins = int(last_time // args.bin_ns)
    bins = bins[:whole_bins]
    span = int(round(args.window_ns / args.bin_ns))
    if whole_bins == 0 or sum(bins) == 0:
        fail("no net toggles in the dump")
    if span < 1 or span > whole_bins:
        fail(f"a window of {args.window_ns:.0f} ns does not fit into the run of {last_time:.0f} ns")

    # SLIDING WINDOW
    total = sum(bins[:span])
    best_total, best_start = total, 0
    for start in range(1, whole_bins - span + 1):
        total += bins[start + span - 1] - bins[start - 1]
        if total > best_total:
            best_total, best_start = total, start

    run_ns = whole_bins * args.bin_ns
    window_ns = span * args.bin_ns
    run_rate = sum(bins) / run_ns
    window_rate = best_total / window_ns
    from_ns = best_start * args.bin_ns
    print(f"scope {args.scope}, bins of {args.bin_ns:g} ns")
    print(f"whole run      0 to {run_ns:.0f} ns: {sum(bins)} toggles, {run_rate:.2f} per ns, "
          f"{run_rate * CLOCK_NS:.1f} per clk cycle")
    print(f"heaviest window {from_ns:.0f} to {from_ns + window_ns:.0f} ns ({window_ns / CLOCK_NS:.0f} clk cycles): "
          f"{best_total} toggles, {window_rate:.2f} per ns, {window_rate * CLOCK_NS:.1f} per clk cycle, "
          f"{window_rate / run_rate:.3f} times the whole run")

    # The busy stretch runs from the first to the last bin above the mean of the quietest bin
    # and the window, because the clock tree alone keeps an idle netlist well above zero.
    threshold = (min(bins) / args.bin_ns + window_rate) / 2
    busy = [index for index, count in enumerate(bins) if count / args.bin_ns >= threshold]
    busy_rate = sum(bins[busy[0]:busy[-1] + 1]) / ((busy[-1] + 1 - busy[0]) * args.bin_ns)
    print(f"busy stretch   {busy[0] * args.bin_ns:.0f} to {(busy[-1] + 1) * args.bin_ns:.0f} ns: "
          f"{busy_rate * CLOCK_NS:.1f} per clk cycle, the window {window_rate / busy_rate:.3f} times that")

    if args.profile_ns:
        step = max(1, int(round(args.profile_ns / args.bin_ns)))
        for start in range(0, whole_bins, step):
            part = bins[start:start + step]
            rate = sum(part) / (len(part) * args.bin_ns)
            print(f"  {start * args.bin_ns:9.0f} ns  {rate * CLOCK_NS:8.1f} per clk cycle")

    print(f"from_ns = {from_ns:.0f}")
    print(f"to_ns = {from_ns + window_ns:.0f}")


if __name__ == "__main__":
    main()
